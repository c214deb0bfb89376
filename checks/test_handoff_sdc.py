#!/usr/bin/env python3
import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("handoff_sdc.tcl")
COMPARE = Path(__file__).with_name("handoff_compare.py")


def read_back(tool, corner, sdc, views_dir, figures, log):
    """Reads an SDC on the Liberty view alone and writes its port slacks."""
    figures.unlink(missing_ok=True)
    log.unlink(missing_ok=True)
    environment = dict(os.environ, XSA_VIEW_CORNER=corner.upper(), XSA_HANDOFF_SOURCE="view",
                       XSA_HANDOFF_SDC=str(sdc), XSA_HANDOFF_FIGURES=str(figures), XSA_VIEWS_DIR=str(views_dir))
    result = subprocess.run(shlex.split(tool) + ["-log", str(log), str(SCRIPT)],
                            capture_output=True, text=True, env=environment)
    output = (log.read_text() if log.exists() else "") + result.stdout + result.stderr
    return result.returncode, output


def compare(corner, view, block, tolerance):
    result = subprocess.run([sys.executable, str(COMPARE), "--corner", corner, "--view", str(view),
                             "--block", str(block), "--tolerance", str(tolerance)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# BAD INPUTS
def without_delays(lines, port):
    """The delay lines of one port are dropped."""
    kept = [line for line in lines if not (line.startswith(("set_input_delay", "set_output_delay"))
                                            and f"[get_ports {port}]" in line)]
    if len(kept) == len(lines):
        raise SystemExit(f"no delay line names {port}")
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--block", required=True, type=Path, help="slacks of the block's own constraints")
    parser.add_argument("--sdc", required=True, type=Path, help="the hand-off SDC of the corner")
    parser.add_argument("--other-sdc", required=True, type=Path, help="the hand-off SDC of the other corner")
    parser.add_argument("--inner-sdc", required=True, type=Path, help="an SDC that names pins inside the block")
    parser.add_argument("--views-dir", required=True, type=Path)
    parser.add_argument("--tolerance", required=True, type=float)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--tool", required=True)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    lines = args.sdc.read_text().splitlines()
    cases = [("own_corner", args.sdc, None), ("other_corner", args.other_sdc, f"HANDOFF FAIL {args.corner.upper()}"),
             ("inner_pins", args.inner_sdc, "matches nothing"), ("missing_file", args.work / "absent.sdc", "cannot read")]
    for port in ("m_axis_tready", "s_axis_tready"):
        copy = args.work / f"no_{port}.sdc"
        copy.write_text("\n".join(without_delays(list(lines), port)) + "\n")
        cases.append((f"no_{port}_delay", copy, "leaves the macro's ports untimed"))

    passed = failed = 0
    for name, sdc, expected in cases:
        figures = args.work / f"{name}.tsv"
        code, output = read_back(args.tool, args.corner, sdc, args.views_dir, figures, args.work / f"{name}.log")
        if code == 0:
            code, output = compare(args.corner, figures, args.block, args.tolerance)
        last = output.strip().splitlines()[-1] if output.strip() else f"exit {code}"
        if expected is None:
            good = code == 0 and "HANDOFF PASS" in output
            print(f"{'accepted' if good else 'NOT accepted'} {name}: {last}")
        else:
            good = code != 0 and expected in output
            reason = [line for line in output.splitlines() if expected in line]
            print(f"{'refused' if good else 'NOT refused'} {name}: {reason[-1] if reason else last}")
        passed += good
        failed += not good
        if sdc.parent == args.work:
            sdc.unlink(missing_ok=True)

    # A figure file that cannot be read must stop the comparison as well.
    figures = args.work / "own_corner.tsv"
    if figures.exists():
        broken = args.work / "unreadable_line.tsv"
        rows = figures.read_text().splitlines()
        broken.write_text("\n".join(rows[:1] + ["m_axis_tvalid\tsetup\trise\tlate"] + rows[1:]) + "\n")
        code, output = compare(args.corner, broken, args.block, args.tolerance)
        good = code != 0 and "cannot be read" in output
        print(f"{'refused' if good else 'NOT refused'} unreadable_line: {output.strip().splitlines()[-1]}")
        passed += good
        failed += not good
        broken.unlink()
    else:
        print("NOT refused unreadable_line: no figures of the own corner to damage")
        failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
