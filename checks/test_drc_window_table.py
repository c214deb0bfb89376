#!/usr/bin/env python3
import argparse
import contextlib
import io
import subprocess
import sys
from pathlib import Path

import drc_window_table as table

CHECK = Path(__file__).with_name("drc_window_table.py")


def run_check(layout, judged, runs_max=40):
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        code = table.judge(layout, [judged], runs_max, table=str(judged) + ".table")
    return code, output.getvalue()


def run_command(def_path, lefs, judged, table_path):
    command = [sys.executable, str(CHECK), "--def", str(def_path), *sum((["--lef", str(lef)] for lef in lefs), []),
               "--judged", str(judged), "--runs-max", "40", "--table", str(table_path)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def centre_text(layout, window, shift=(0.0, 0.0)):
    x, y = table.window_centre(layout, window)
    return f"({x + shift[0]:.1f},{y + shift[1]:.1f})"


def run_line(name, centres):
    return f"{name} {len(centres)} {' '.join(centres)}\n"


# GOOD INPUT
# The real runs with each centre put on its window's centre, and extra runs that judge
# every window with cells or wires that the real runs missed.
def good_runs(layout, judged):
    runs, _ = table.read_judged([judged], layout)
    busy = [(c, r) for r in range(layout.rows) for c in range(layout.columns)
            if {"cells", "wires"} & set(table.classes_of(layout, (c, r)))]
    missed = [window for window in busy if not any(window in windows for windows in runs.values())]
    for start in range(0, len(missed), 72):
        runs[f"cover_{start // 72 + 1}"] = set(missed[start:start + 72])
    return {name: sorted(windows) for name, windows in runs.items()}


def write_runs(layout, runs, path, edit=None):
    lines = ["# centres of the windows each run judged\n"]
    for name, windows in runs.items():
        lines.append(run_line(name, [centre_text(layout, window) for window in windows]))
    if edit:
        lines = edit(lines)
    path.write_text("".join(lines))
    return path


# BAD INPUTS
def drop_window(runs, window):
    return {name: [w for w in windows if w != window] for name, windows in runs.items()}


def shift_centre(lines):
    name, count, first, *rest = lines[1].split()
    x, y = (float(v) for v in first.strip("()").split(","))
    lines[1] = run_line(name, [f"({x + 3.5:.1f},{y:.1f})", *rest])
    return lines


def wrong_count(lines):
    name, count, *rest = lines[1].split()
    lines[1] = f"{name} {int(count) + 1} {' '.join(rest)}\n"
    return lines


def bad_centre(lines):
    name, count, first, *rest = lines[1].split()
    lines[1] = f"{name} {count} {first.replace(',', ';')} {' '.join(rest)}\n"
    return lines


def no_count(lines):
    name, count, *rest = lines[1].split()
    lines[1] = f"{name} {' '.join(rest)}\n"
    return lines


def outside_die(lines):
    name, count, first, *rest = lines[1].split()
    lines[1] = run_line(name, ["(-12.0,4.9)", *rest])
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, type=Path)
    parser.add_argument("--lef", action="append", default=[], type=Path)
    parser.add_argument("--judged", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    layout = table.Layout(args.def_path, args.lef)
    runs = good_runs(layout, args.judged)
    good = write_runs(layout, runs, args.work / "good.txt")
    code, text = run_command(args.def_path, args.lef, good, args.work / "good.table")
    if code != 0 or "drc_window_table: PASS" not in text:
        print(text)
        print("test_drc_window_table: FAIL the check does not pass on the good input")
        return 1
    print(f"passed: the real runs on the grid and {len(runs)} runs in all")

    # A window with logic cells judged by the fewest real runs.
    cell_windows = [w for windows in runs.values() for w in windows if layout.cells.get(w)]
    dropped = min(cell_windows, key=lambda w: (sum(w in windows for windows in runs.values()), w))
    extra = {f"extra_{n}": runs[next(iter(runs))] for n in range(1, 41 - len(runs) + 1)}

    cases = [
        (f"window {dropped[0]},{dropped[1]} with cells left unjudged",
         write_runs(layout, drop_window(runs, dropped), args.work / "unjudged.txt"),
         f"not judged: window {dropped[0]},{dropped[1]} "),
        ("a centre 3.5 um off the grid", write_runs(layout, runs, args.work / "off_grid.txt", shift_centre), "off grid:"),
        ("a count one more than the centres", write_runs(layout, runs, args.work / "count.txt", wrong_count),
         "gives a count of"),
        ("a centre written (x;y)", write_runs(layout, runs, args.work / "centre.txt", bad_centre), "is not (x,y)"),
        ("a line without its count", write_runs(layout, runs, args.work / "no_count.txt", no_count),
         "not a line of NAME COUNT"),
        ("a centre outside the die", write_runs(layout, runs, args.work / "outside.txt", outside_die),
         "lies in no window"),
        ("41 runs", write_runs(layout, {**runs, **extra}, args.work / "runs_41.txt"), "41 runs given, more than 40"),
        ("a judged file that is missing", args.work / "missing.txt", "missing.txt is missing"),
    ]
    (args.work / "missing.txt").unlink(missing_ok=True)

    failures = 0
    for label, path, expected in cases:
        code, text = run_check(layout, path)
        refused = code != 0 and expected in text
        print(f"{'refused' if refused else 'ACCEPTED'}: {label}")
        if not refused:
            print(text[-2000:])
            failures += 1

    code, text = run_command(args.def_path, args.lef, args.work / "missing.txt", args.work / "missing.table")
    refused = code != 0 and "is missing" in text
    print(f"{'refused' if refused else 'ACCEPTED'}: a missing judged file on the command line")
    failures += not refused

    if failures:
        print(f"test_drc_window_table: FAIL {failures} bad inputs were accepted")
        return 1
    print("test_drc_window_table: every bad input was refused")
    return 0


if __name__ == "__main__":
    sys.exit(main())
