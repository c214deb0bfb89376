#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

WINDOW_UM = 10.0
# A window beside an SRAM has shapes on one side only, which moves the centre that
# checks/drc_windows.py reads by up to about 2.3 um. A window is about 9.9 um, so a
# centre within 3 um of the grid still names one window.
CENTRE_SLACK_UM = 3.0
FILL_CLASSES = ("CORE SPACER", "CORE WELLTAP")
ROTATED = ("E", "W", "FE", "FW")


class InputError(Exception):
    pass


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": None}
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    return masters


# DEF SECTIONS
def section(text, keyword):
    match = re.search(rf"^{keyword} \d+ ;(.*?)^END {keyword}\b", text, re.M | re.S)
    if not match:
        raise InputError(f"no {keyword} section")
    return [item for item in match.group(1).split(";") if item.strip()]


class Layout:
    def __init__(self, def_path, lef_paths):
        text = Path(def_path).read_text()
        masters = read_lefs(lef_paths)
        self.units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
        die = [int(n) for n in re.findall(r"-?\d+", re.search(r"^DIEAREA (.*);", text, re.M).group(1))]
        self.die = (min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))
        self.columns = math.ceil((self.die[2] - self.die[0]) / self.units / WINDOW_UM)
        self.rows = math.ceil((self.die[3] - self.die[1]) / self.units / WINDOW_UM)
        self.pitch = ((self.die[2] - self.die[0]) / self.columns, (self.die[3] - self.die[1]) / self.rows)

        self.cells = {}
        self.fill = {}
        self.macros = {}
        self.blockages = {}
        self.nets = {}
        self.read_components(section(text, "COMPONENTS"), masters)
        self.read_blockages(text)
        self.read_nets(section(text, "NETS"))
        for item in section(text, "SPECIALNETS"):
            if not re.search(r"\+ USE (POWER|GROUND)\b", item):
                raise InputError(f"special net {item.split()[1]} is not a supply net")

    # WINDOW RANGES
    def span(self, low, high, axis, closed):
        origin = self.die[axis]
        count = (self.columns, self.rows)[axis]
        pitch = self.pitch[axis]
        if closed:
            first, last = math.ceil((low - origin) / pitch) - 1, math.floor((high - origin) / pitch)
        else:
            first, last = math.floor((low - origin) / pitch), math.ceil((high - origin) / pitch) - 1
        return range(max(first, 0), min(last, count - 1) + 1)

    def windows_of(self, box, closed=False):
        for column in self.span(box[0], box[2], 0, closed):
            for row in self.span(box[1], box[3], 1, closed):
                yield column, row

    # COMPONENTS
    def read_components(self, items, masters):
        pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
        for item in items:
            match = pattern.search(item)
            if not match:
                raise InputError(f"component {item.split()[1]} is not placed")
            name, master, x, y, orient = match.groups()
            if master not in masters or masters[master]["size"] is None:
                raise InputError(f"{name}: cell {master} is in none of the LEFs")
            width, height = (round(v * self.units) for v in masters[master]["size"])
            if orient in ROTATED:
                width, height = height, width
            box = (int(x), int(y), int(x) + width, int(y) + height)
            kind = masters[master]["class"]
            # Fill, decap, tap, end cap and tie cells count as cells. All but the tie cells are
            # also counted apart, so that a window of fill alone can be told.
            if kind.startswith("BLOCK"):
                target = self.macros
            elif kind.startswith(("CORE", "ENDCAP")):
                target = self.fill if kind in FILL_CLASSES or kind.startswith("ENDCAP") else self.cells
            else:
                continue
            for window in self.windows_of(box):
                if target is self.macros:
                    target.setdefault(window, []).append(name)
                else:
                    target[window] = target.get(window, 0) + 1

    # BLOCKAGES
    def read_blockages(self, text):
        if not re.search(r"^BLOCKAGES \d+ ;", text, re.M):
            return
        for item in section(text, "BLOCKAGES"):
            words = item.split()
            if words[1] == "LAYER":
                label = f"route-{words[2]}"
            else:
                label = "place-soft" if "SOFT" in words else "place-partial" if "PARTIAL" in words else "place"
            for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
                x1, y1, x2, y2 = (int(v) for v in rect)
                for window in self.windows_of((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))):
                    labels = self.blockages.setdefault(window, [])
                    if label not in labels:
                        labels.append(label)

    # NETS
    def read_nets(self, items):
        for item in items:
            tokens = item.replace("(", " ( ").replace(")", " ) ").split()
            if tokens[0] != "-":
                continue
            name = tokens[1]
            if re.search(r"\+ USE (POWER|GROUND)\b", item):
                continue
            # A wire on a window's edge counts in both windows, because its width straddles the edge.
            for box in wire_boxes(tokens):
                for window in self.windows_of(box, closed=True):
                    self.nets.setdefault(window, set()).add(name)


def wire_boxes(tokens):
    index = 0
    wiring = False
    last = None
    expect_layer = False
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            wiring = index + 1 < len(tokens) and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            expect_layer = wiring
            last = None
            index += 2
            continue
        if not wiring:
            index += 1
            continue
        if token == "NEW":
            expect_layer = True
            last = None
            index += 1
        elif expect_layer:
            expect_layer = False
            index += 1
        elif token in ("TAPER",):
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "(":
            end = tokens.index(")", index)
            x, y = tokens[index + 1], tokens[index + 2]
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            start = last or point
            yield (min(start[0], point[0]), min(start[1], point[1]), max(start[0], point[0]), max(start[1], point[1]))
            last = point
            index = end + 1
        elif token == "RECT":
            dx1, dy1, dx2, dy2 = (int(v) for v in tokens[index + 2:index + 6])
            yield (last[0] + min(dx1, dx2), last[1] + min(dy1, dy2), last[0] + max(dx1, dx2), last[1] + max(dy1, dy2))
            index += 7
        elif token == "VIRTUAL":
            # A virtual point joins the wiring logically, with no metal from the last point.
            x, y = tokens[index + 2], tokens[index + 3]
            last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            index += 5
        else:
            if last is not None:
                yield last + last
            index += 1


# JUDGED RUNS
CENTRE = re.compile(r"^\((-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)\)$")


def read_judged(paths, layout):
    runs = {}
    off_grid = []
    for path in paths:
        lines = Path(path).read_text().splitlines()
        for number, line in enumerate(lines, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            where = f"{path}:{number}"
            words = line.split()
            if len(words) < 2 or not words[1].isdigit():
                raise InputError(f"{where}: not a line of NAME COUNT (x,y) ...")
            name, count, centres = words[0], int(words[1]), words[2:]
            if count != len(centres):
                raise InputError(f"{where}: {name} gives a count of {count} but {len(centres)} centres")
            windows = set()
            for centre in centres:
                match = CENTRE.match(centre)
                if not match:
                    raise InputError(f"{where}: {name} has a centre {centre!r} that is not (x,y)")
                x, y = float(match.group(1)), float(match.group(2))
                window, offset = nearest_window(layout, x, y)
                if window is None:
                    raise InputError(f"{where}: {name} centre ({x},{y}) lies in no window of the die")
                if offset > CENTRE_SLACK_UM + 1e-9:
                    off_grid.append((name, centre, window, offset))
                if window in windows:
                    raise InputError(f"{where}: {name} names window {window[0]},{window[1]} twice")
                windows.add(window)
            if name in runs and runs[name] != windows:
                raise InputError(f"{where}: run {name} is given twice with other windows")
            runs[name] = windows
    if not runs:
        raise InputError("no run in " + ", ".join(str(p) for p in paths))
    return runs, off_grid


def nearest_window(layout, x, y):
    scale = layout.units
    position = ((x * scale - layout.die[0]) / layout.pitch[0], (y * scale - layout.die[1]) / layout.pitch[1])
    column, row = (math.floor(p) for p in position)
    if not (0 <= column < layout.columns and 0 <= row < layout.rows):
        return None, None
    centre = window_centre(layout, (column, row))
    return (column, row), max(abs(x - centre[0]), abs(y - centre[1]))


def window_centre(layout, window):
    return tuple((layout.die[axis] + (window[axis] + 0.5) * layout.pitch[axis]) / layout.units for axis in (0, 1))


# TABLE
def classes_of(layout, window):
    found = []
    if layout.cells.get(window) or layout.fill.get(window):
        found.append("cells")
    if layout.nets.get(window):
        found.append("wires")
    if window in layout.macros:
        found.append("sram")
    if window in layout.blockages:
        found.append("blockage")
    return found


def write_table(layout, runs, out):
    um = layout.units
    out.write(f"# {layout.columns} x {layout.rows} windows of {layout.pitch[0] / um:.3f} x {layout.pitch[1] / um:.3f} um\n")
    out.write("# class cells: any row cell (CLASS CORE or ENDCAP) with area in the window, "
              "fill, decap, tap, end cap and tie cells included\n")
    out.write("# column cells: row cells but fill, decap, taps and end caps; fill_tap: CLASS CORE SPACER, CORE WELLTAP, ENDCAP\n")
    out.write("# nets: non-supply nets with routed wiring on or in the window, any layer\n")
    out.write("# sram: block macros (CLASS BLOCK) with area in the window; blockages: entries of BLOCKAGES\n")
    out.write("# col row centre_um box_um classes cells fill_tap nets sram blockages judged_by\n")
    for row in range(layout.rows):
        for column in range(layout.columns):
            window = (column, row)
            x, y = window_centre(layout, window)
            left = (layout.die[0] + column * layout.pitch[0]) / um
            bottom = (layout.die[1] + row * layout.pitch[1]) / um
            box = f"{left:.3f},{bottom:.3f},{left + layout.pitch[0] / um:.3f},{bottom + layout.pitch[1] / um:.3f}"
            by = sorted(name for name, windows in runs.items() if window in windows)
            out.write(" ".join([
                f"{column:3d} {row:3d}", f"({x:.2f},{y:.2f})", box,
                ",".join(classes_of(layout, window)) or "empty",
                str(layout.cells.get(window, 0)), str(layout.fill.get(window, 0)),
                str(len(layout.nets.get(window, ()))),
                ",".join(layout.macros.get(window, [])) or "-",
                ",".join(layout.blockages.get(window, [])) or "-",
                ",".join(by) or "-",
            ]) + "\n")


def judge(layout, judged_paths, runs_max=None, table=None):
    try:
        for path in judged_paths:
            if not Path(path).is_file():
                raise InputError(f"{path} is missing")
        runs, off_grid = read_judged(judged_paths, layout)
        if table:
            with open(table, "w") as out:
                write_table(layout, runs, out)
        else:
            write_table(layout, runs, sys.stdout)
    except (OSError, InputError, ValueError) as error:
        print(f"drc_window_table: cannot run: {error}")
        return 1

    # SUMMARY
    names = sorted(runs)
    total = layout.columns * layout.rows
    judged_windows = set().union(*runs.values())
    busy = [(c, r) for r in range(layout.rows) for c in range(layout.columns)
            if {"cells", "wires"} & set(classes_of(layout, (c, r)))]
    sram_only = [(c, r) for r in range(layout.rows) for c in range(layout.columns)
                 if classes_of(layout, (c, r)) and set(classes_of(layout, (c, r))) <= {"sram", "blockage"}]
    empty = [(c, r) for r in range(layout.rows) for c in range(layout.columns) if not classes_of(layout, (c, r))]
    unjudged = [window for window in busy if window not in judged_windows]
    print(f"drc_window_table: {total} windows, {len(runs)} runs ({', '.join(names)})")
    print(f"windows with cells or signal wires: {len(busy)}, judged {len(busy) - len(unjudged)}, "
          f"not judged {len(unjudged)}")
    for window in unjudged:
        x, y = window_centre(layout, window)
        print(f"  not judged: window {window[0]},{window[1]} ({x:.2f},{y:.2f}) "
              f"{','.join(classes_of(layout, window))}, missed by {' '.join(names)}")
    sram_judged = [window for window in sram_only if window in judged_windows]
    print(f"windows on an SRAM alone (no cell, no signal wire): {len(sram_only)}, judged {len(sram_judged)}")
    for window in sram_only:
        x, y = window_centre(layout, window)
        by = sorted(name for name in names if window in runs[name])
        holds = " ".join(layout.macros[window])
        if window in layout.blockages:
            holds += ", blockage " + ",".join(layout.blockages[window])
        print(f"  sram only: window {window[0]},{window[1]} ({x:.2f},{y:.2f}) holds {holds}; "
              f"judged by {', '.join(by) if by else 'no run'}")
    if empty:
        print(f"empty windows: {len(empty)} ({' '.join(f'{c},{r}' for c, r in empty)})")
    for name, centre, window, offset in off_grid:
        print(f"  off grid: {name} centre {centre} is {offset:.3f} um from the centre of window {window[0]},{window[1]}")

    # VERDICT
    failures = []
    if unjudged:
        failures.append(f"{len(unjudged)} windows with cells or signal wires not judged")
    if off_grid:
        failures.append(f"{len(off_grid)} centres more than {CENTRE_SLACK_UM:g} um off the window grid")
    if runs_max is not None and len(runs) > runs_max:
        failures.append(f"{len(runs)} runs given, more than {runs_max}")
    if failures:
        print("drc_window_table: FAIL " + "; ".join(failures))
        return 1
    print(f"drc_window_table: PASS every window with cells or signal wires was judged by one of {len(runs)} runs")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEFs")
    parser.add_argument("--judged", action="append", required=True, help="lines of checks/drc_windows.py")
    parser.add_argument("--runs-max", type=int, help="most distinct runs allowed")
    parser.add_argument("--table", help="file for the window table (default: printed)")
    args = parser.parse_args()

    try:
        for path in [args.def_path, *args.lef, *args.judged]:
            if not Path(path).is_file():
                raise InputError(f"{path} is missing")
        if not args.lef:
            raise InputError("no LEF given")
        layout = Layout(args.def_path, args.lef)
    except (OSError, InputError, ValueError, AttributeError, IndexError) as error:
        print(f"drc_window_table: cannot run: {error}")
        return 1
    return judge(layout, args.judged, args.runs_max, args.table)


if __name__ == "__main__":
    sys.exit(main())
