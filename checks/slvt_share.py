#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from netlist import instances

CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = {"fakeram7_64x256"}


def count_cells(text):
    flavours = Counter()
    physical = Counter()
    macros = Counter()
    unknown = Counter()
    for master, _, _, _ in instances(text):
        match = CELL.match(master)
        if match and PHYSICAL.match(match.group(1)):
            physical[match.group(1)] += 1
        elif match:
            flavours[match.group(2)] += 1
        elif master in MACROS:
            macros[master] += 1
        else:
            unknown[master] += 1
    return flavours, physical, macros, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--max-pct", type=float, default=28.0)
    args = parser.parse_args()

    try:
        text = args.netlist.read_text()
    except OSError as error:
        print(f"slvt_share: cannot read {args.netlist}: {error}")
        return 2
    flavours, physical, macros, unknown = count_cells(text)
    if unknown:
        names = ", ".join(f"{name} ({count})" for name, count in unknown.most_common(5))
        print(f"slvt_share: FAIL cells of no known library: {names}")
        return 1
    total = sum(flavours.values())
    if total == 0:
        print(f"slvt_share: FAIL no standard cells in {args.netlist}")
        return 1

    print(f"slvt_share: {args.netlist}")
    print(f"{'threshold':<12}{'cells':>9}{'share':>9}")
    for flavour in ("L", "SL", "R", "SRAM"):
        if flavours[flavour]:
            print(f"{flavour:<12}{flavours[flavour]:>9}{100.0 * flavours[flavour] / total:>8.1f}%")
    print(f"{'all':<12}{total:>9}")
    left_out = ", ".join(f"{name} {count}" for name, count in sorted(physical.items())) or "none"
    print(f"left out: physical cells ({left_out}), macros ({sum(macros.values())})")

    share = 100.0 * flavours["SL"] / total
    figure = f"SLVT share {share:.2f}% ({flavours['SL']} of {total} cells)"
    if share > args.max_pct:
        print(f"slvt_share: FAIL {figure} is above {args.max_pct:g}%")
        return 1
    print(f"slvt_share: PASS {figure}, limit {args.max_pct:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
