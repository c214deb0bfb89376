#!/usr/bin/env python3
"""Sign-off DRC windows that hold the wires of a metal-only fix, and the seeds that judged them.

The wires are those of the nets whose routing differs between the start DEF and the fixed
one. The sign-off's report names no window; it gives the die's window count, 360 here,
and the clipped GDS files show 24 columns and 15 rows of equal windows from the die's lower
left corner (9.936 um square, with a margin of about 0.56 um). The count of columns and
rows is taken as the die's size over 10 um, rounded up, and the windows that a run judged
are read from the centres that checks/drc_windows.py prints.
"""
import argparse
import math
import re
import sys
from pathlib import Path

WINDOW = 10.0


def net_wiring(path):
    """Each net's text in the NETS section, and the DEF's units and die."""
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(n) for n in re.findall(r"-?\d+", re.search(r"^DIEAREA (.*);", text, re.M).group(1))]
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = {}
    for item in text[start:end].split(";"):
        match = re.search(r"^\s*- (\S+)", item, re.M)
        if match:
            nets[match.group(1).replace("\\", "")] = " ".join(item.split())
    return nets, units, (max(die[0::2]) / units, max(die[1::2]) / units)


def points(wiring, units):
    """Every point of a net's routed wiring, with a '*' taken from the point before."""
    found = []
    routed = wiring.split("ROUTED", 1)
    if len(routed) < 2:
        return found
    for statement in re.split(r"\bNEW\b", routed[1]):
        last = None
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            found.append((x / units, y / units))
    return found


def windows_of(start_def, fixed_def):
    start, units, die = net_wiring(start_def)
    fixed, fixed_units, fixed_die = net_wiring(fixed_def)
    if (units, die) != (fixed_units, fixed_die):
        raise ValueError("the two DEFs differ in units or die")
    changed = sorted(name for name in set(start) | set(fixed) if start.get(name) != fixed.get(name))
    columns, rows = math.ceil(die[0] / WINDOW), math.ceil(die[1] / WINDOW)
    pitch = (die[0] / columns, die[1] / rows)
    windows = set()
    for name in changed:
        route = points(fixed.get(name, ""), units)
        if not route:
            raise ValueError(f"changed net {name} has no routed wiring in {fixed_def}")
        # A segment between two points of one window row or column stays in the windows
        # that its ends and the windows between them span.
        xs = [p[0] for p in route]
        ys = [p[1] for p in route]
        for column in range(int(min(xs) // pitch[0]), int(max(xs) // pitch[0]) + 1):
            for row in range(int(min(ys) // pitch[1]), int(max(ys) // pitch[1]) + 1):
                windows.add((column, row))
    return changed, sorted(windows), (columns, rows), pitch


def judged(path, pitch):
    """Windows judged by each seed, from the lines of checks/drc_windows.py."""
    seeds = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        name, count, *centres = line.split()
        cells = set()
        for centre in centres:
            x, y = (float(v) for v in centre.strip("()").split(","))
            cells.add((int(x // pitch[0]), int(y // pitch[1])))
        if len(cells) != int(count):
            raise ValueError(f"{path}: {name} gives {count} windows but {len(cells)} distinct ones")
        seeds[name] = cells
    if not seeds:
        raise ValueError(f"{path}: no seed")
    return seeds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF before the fix")
    parser.add_argument("--fixed", required=True, help="DEF after the fix")
    parser.add_argument("--judged", help="window lines of checks/drc_windows.py")
    args = parser.parse_args()
    try:
        changed, windows, (columns, rows), pitch = windows_of(args.start, args.fixed)
        seeds = judged(args.judged, pitch) if args.judged else {}
    except (OSError, ValueError, AttributeError, IndexError) as error:
        print(f"eco_windows: cannot run: {error}")
        return 1
    if not changed:
        print("eco_windows: FAIL no net differs between the two DEFs")
        return 1
    print(f"eco_windows: {len(changed)} nets changed, in {len(windows)} of {columns * rows} windows")
    open_windows = []
    for window in windows:
        by = sorted(name for name, cells in seeds.items() if window in cells)
        centre = f"({(window[0] + 0.5) * pitch[0]:.1f},{(window[1] + 0.5) * pitch[1]:.1f})"
        print(f"window {window[0]},{window[1]} centre {centre}: {'judged by ' + ', '.join(by) if by else 'not judged'}")
        if not by:
            open_windows.append(window)
    if not args.judged:
        return 0
    if open_windows:
        print(f"eco_windows: FAIL {len(open_windows)} windows with changed wires not judged")
        return 1
    print("eco_windows: PASS every window with changed wires was judged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
