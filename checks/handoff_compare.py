#!/usr/bin/env python3
import argparse
import csv
import re
import sys

FIGURES = ("setup", "hold")

# rst_n is bounded by a maximum delay without clock latency. The Liberty view gives it a setup
# arc that counts the inner clock latency, so its slack on the view is not the block's.
NOT_COMPARED = {("rst_n", "setup"): "maximum delay without clock latency"}


def read_figures(path):
    figures = {}
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        sys.exit(f"handoff-check: cannot read {path}: {error}")
    for number, row in enumerate(rows, start=2):
        try:
            key = (row["pin"], row["figure"], row["edge"])
            value = float(row["ps"])
        except (KeyError, TypeError, ValueError):
            sys.exit(f"handoff-check: {path} line {number} cannot be read")
        if key[1] not in FIGURES or key[2] not in ("rise", "fall"):
            sys.exit(f"handoff-check: {path} line {number} has an unknown figure")
        figures[key] = value
    if not figures:
        sys.exit(f"handoff-check: {path} holds no figures")
    return figures


def group_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--view", required=True, help="slacks of the hand-off SDC on the Liberty view")
    parser.add_argument("--block", required=True, help="slacks of the block's own constraints on the layout")
    parser.add_argument("--tolerance", type=float, required=True)
    args = parser.parse_args()

    view = read_figures(args.view)
    block = read_figures(args.block)
    faults = []
    for key in sorted(set(view) ^ set(block)):
        side = "hand-off SDC" if key in view else "block"
        faults.append(f"{key[0]} {key[1]} {key[2]}: only the {side} has this figure")

    # GROUPS
    groups = {}
    for key in sorted(set(view) & set(block)):
        pin, figure, edge = key
        difference = view[key] - block[key]
        entry = groups.setdefault((group_of(pin), figure), {"pins": set(), "rows": []})
        entry["pins"].add(pin)
        entry["rows"].append((view[key], block[key], difference))
        if (pin, figure) in NOT_COMPARED or abs(difference) <= args.tolerance:
            continue
        faults.append(f"{pin} {figure} {edge}: hand-off SDC {view[key]:.2f} ps, block {block[key]:.2f} ps, "
                      f"difference {difference:+.2f} ps")

    # TABLE
    print(f"Corner {args.corner.upper()}, slack in ps, tolerance {args.tolerance:g} ps")
    print()
    header = ("port group", "check", "pins", "hand-off", "block", "largest difference", "note")
    lines = []
    for (group, figure), entry in sorted(groups.items()):
        rows = entry["rows"]
        largest = max(rows, key=lambda row: abs(row[2]))
        note = ""
        if (group, figure) in NOT_COMPARED:
            note = "not compared: " + NOT_COMPARED[(group, figure)]
        lines.append((group, figure, str(len(entry["pins"])), f"{min(row[0] for row in rows):.2f}",
                      f"{min(row[1] for row in rows):.2f}", f"{largest[2]:+.2f}", note))
    widths = [max(len(line[column]) for line in lines + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)
    print()

    compared = [(key, view[key] - block[key]) for key in set(view) & set(block) if key[:2] not in NOT_COMPARED]
    ports = {key[0] for key in set(view) | set(block)}
    if faults:
        for fault in faults[:20]:
            print(f"handoff-check: {fault}")
        if len(faults) > 20:
            print(f"handoff-check: and {len(faults) - 20} more")
        print(f"HANDOFF FAIL {args.corner.upper()}: {len(faults)} of {len(compared)} figures")
        return 1
    worst = max(compared, key=lambda item: abs(item[1]))
    print(f"HANDOFF PASS {args.corner.upper()}: {len(ports)} ports, {len(compared)} figures within "
          f"{args.tolerance:g} ps, largest difference {worst[1]:+.2f} ps ({worst[0][0]} {worst[0][1]} {worst[0][2]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
