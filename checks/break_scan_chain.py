#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from netlist import connections, instances


def read_chain(path, chain):
    flops = []
    current = None
    for line in Path(path).read_text().splitlines():
        header = re.match(r"chain (\d+) ", line)
        if header:
            current = int(header.group(1))
        elif current == chain and line.strip():
            flops.append(line.strip())
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    flops = read_chain(args.chains, args.chain)
    if len(flops) < 3:
        print(f"break_scan_chain: chain {args.chain} has {len(flops)} flops")
        return 1
    middle = len(flops) // 2
    skipped, target = flops[middle - 1], flops[middle]

    # The middle flop takes the scan input of the flop before it, so the chain
    # loses one stage and its parity.
    text = args.netlist.read_text()
    found = {}
    for _, name, body, span in instances(text):
        if name in (skipped, target):
            found[name] = (body, span)
    if len(found) != 2:
        print(f"break_scan_chain: {skipped} or {target} is not in {args.netlist}")
        return 1
    source_net = connections(found[skipped][0])["SI"]
    body, (start, end) = found[target]
    broken, count = re.subn(r"\.SI\s*\(\s*.*?\s*\)(\s*(?:,|$))", lambda m: f".SI({source_net} ){m.group(1)}",
                            body, count=1, flags=re.S)
    if count != 1:
        print(f"break_scan_chain: {target} has no SI pin")
        return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text[:start] + broken + text[end:])
    print(f"break_scan_chain: chain {args.chain} flop {middle + 1} ({target}) takes SI from {source_net}, "
          f"skipping {skipped}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
