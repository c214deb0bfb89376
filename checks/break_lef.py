#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    # The last obstruction rectangle of the layer is dropped, which opens the macro beside the keep-out.
    lines = args.lef.read_text().splitlines(keepends=True)
    in_obstructions = False
    layer = None
    last = None
    for index, line in enumerate(lines):
        words = line.split()
        if words == ["OBS"]:
            in_obstructions = True
        elif in_obstructions and words == ["END"]:
            in_obstructions = False
        elif in_obstructions and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obstructions and layer == args.layer and words[:1] == ["RECT"]:
            last = index
    if last is None:
        sys.exit(f"break-lef: {args.lef} has no obstruction on {args.layer}")
    del lines[last]
    args.out.write_text("".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
