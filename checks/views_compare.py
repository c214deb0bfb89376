#!/usr/bin/env python3
import argparse
import csv
import re
import sys

FIGURES = ("setup", "hold", "output_max", "output_min")

# rst_n is bounded by a maximum delay without clock latency, which Liberty cannot hold. The
# model's arc counts the inner clock latency, so the chip must bound rst_n as the block does.
NOT_COMPARED = {"rst_n": "maximum delay without clock latency"}


def read_figures(path):
    figures = {}
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        sys.exit(f"views-check: cannot read {path}: {error}")
    for number, row in enumerate(rows, start=2):
        try:
            key = (row["pin"], row["figure"], row["edge"])
            value = float(row["ps"])
        except (KeyError, TypeError, ValueError):
            sys.exit(f"views-check: {path} line {number} cannot be read")
        if key[1] not in FIGURES or key[2] not in ("rise", "fall"):
            sys.exit(f"views-check: {path} line {number} has an unknown figure")
        figures[key] = value
    if not figures:
        sys.exit(f"views-check: {path} holds no figures")
    return figures


def group_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    args = parser.parse_args()

    layout = read_figures(args.layout)
    model = read_figures(args.model)
    faults = []
    for key in sorted(set(layout) ^ set(model)):
        side = "layout" if key in layout else "model"
        faults.append(f"{key[0]} {key[1]} {key[2]}: only the {side} has this figure")

    # GROUPS
    groups = {}
    for key in sorted(set(layout) & set(model)):
        pin, figure, edge = key
        difference = model[key] - layout[key]
        entry = groups.setdefault((group_of(pin), figure), {"pins": set(), "rows": []})
        entry["pins"].add(pin)
        entry["rows"].append((key, model[key], layout[key], difference))
        if pin in NOT_COMPARED or abs(difference) <= args.tolerance:
            continue
        faults.append(f"{pin} {figure} {edge}: model {model[key]:.2f} ps, layout {layout[key]:.2f} ps, "
                      f"difference {difference:+.2f} ps")

    # TABLE
    print(f"Corner {args.corner.upper()}, tolerance {args.tolerance:g} ps")
    print()
    header = ("port group", "figure", "pins", "model ps", "layout ps", "largest difference ps", "note")
    lines = []
    for (group, figure), entry in sorted(groups.items()):
        rows = entry["rows"]
        pick = max if figure != "output_min" else min
        worst_model = pick(row[1] for row in rows)
        worst_layout = pick(row[2] for row in rows)
        largest = max(rows, key=lambda row: abs(row[3]))
        note = ""
        if group in NOT_COMPARED:
            note = "not compared: " + NOT_COMPARED[group]
        lines.append((group, figure, str(len(entry["pins"])), f"{worst_model:.2f}", f"{worst_layout:.2f}",
                      f"{largest[3]:+.2f}", note))
    widths = [max(len(line[column]) for line in lines + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)
    print()

    compared = sum(len(entry["rows"]) for (group, _), entry in groups.items() if group not in NOT_COMPARED)
    if faults:
        for fault in faults[:20]:
            print(f"views-check: {fault}")
        if len(faults) > 20:
            print(f"views-check: and {len(faults) - 20} more")
        print(f"VIEWS FAIL {args.corner.upper()}: {len(faults)} of {compared} figures")
        return 1
    print(f"VIEWS PASS {args.corner.upper()}: {compared} figures within {args.tolerance:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
