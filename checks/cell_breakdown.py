#!/usr/bin/env python3
"""Count the placed cells of a DEF by kind, as the README's cells row gives them."""
import argparse
import re
import sys
from pathlib import Path

# First match wins. Masters are matched without their drive and flavour.
KINDS = [
    ("SRAMs", "master", r"^fakeram7_"),
    ("fill", "master", r"^(FILLER|DECAP)"),
    ("taps", "master", r"^TAPCELL"),
    ("spare ties", "name", r"^u_spare_\d+_\d+_tie\d+$"),
    ("spares", "name", r"^u_spare_\d+_\d+_[a-z]+\d+$"),
    ("registers", "master", r"^(SDF|DFF|DHL|DLL)"),
    ("clock gates", "master", r"^ICG"),
    ("clock tree", "name", r"^(clk(buf|inv|load)_|sram_clock_)"),
    ("hold buffers", "name", r"^hold\d+$"),
    ("port buffers", "name", r"^(port_buffer|input|output)\d+$"),
    ("repair buffers", "name", r"^(rebuffer|load_slew|split|wire|max_length|max_cap)\d+$"),
    ("logic", "any", r""),
]
PLACED = [kind for kind, _, _ in KINDS if kind not in ("SRAMs", "fill")]


def components(path):
    text = Path(path).read_text()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        raise ValueError(f"{path}: no COMPONENTS section")
    declared = int(text[start:].split()[1])
    found = re.findall(r"^\s*- (\S+) (\S+)", text[start:end], re.M)
    if len(found) != declared:
        raise ValueError(f"{path}: {len(found)} components read, {declared} declared")
    return [(name.replace("\\", ""), master) for name, master in found]


def classify(name, master):
    base = re.sub(r"x[0-9p]+f?_ASAP7_75t_(L|SL|R)$", "", master)
    for kind, field, pattern in KINDS:
        subject = {"master": base, "name": name, "any": ""}[field]
        if re.search(pattern, subject):
            return kind
    raise ValueError(f"{name} ({master}) fits no kind")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    try:
        cells = components(args.def_file)
    except (OSError, ValueError) as error:
        sys.exit(f"cell breakdown: {error}")
    counts = {kind: 0 for kind, _, _ in KINDS}
    for name, master in cells:
        counts[classify(name, master)] += 1
    placed = sum(counts[kind] for kind in PLACED)
    if counts["SRAMs"] != 7 or counts["registers"] == 0 or counts["logic"] == 0:
        sys.exit(f"cell breakdown: {counts['SRAMs']} SRAMs, {counts['registers']} registers, "
                 f"{counts['logic']} logic cells")
    for kind in PLACED:
        print(f"{kind:16s} {counts[kind]:7d}  {100.0 * counts[kind] / placed:5.1f}%")
    print(f"{'placed cells':16s} {placed:7d}")
    print(f"{'without taps':16s} {placed - counts['taps']:7d}")
    print(f"{'SRAMs':16s} {counts['SRAMs']:7d}")
    print(f"{'fill':16s} {counts['fill']:7d}")


if __name__ == "__main__":
    main()
