#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("power_report.py")
RUNS = ("sustained", "idle", "quarter")


def run_report(figures, windows, out):
    result = subprocess.run([sys.executable, str(SCRIPT), "--figures", str(figures), "--windows", str(windows),
                             "--out", str(out)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# BAD INPUTS
def drop_line(text, pattern):
    lines = text.splitlines()
    kept = [line for line in lines if not re.fullmatch(pattern, line)]
    if len(kept) != len(lines) - 1:
        raise ValueError(f"{len(lines) - len(kept)} lines match {pattern}, 1 expected")
    return "\n".join(kept) + "\n"


def edit_line(text, pattern, replacement):
    edited, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        raise ValueError(f"no line matches {pattern}")
    return edited


def spare_power_case(text):
    """Spares in use with a power that cannot be: some with none in use, none with some in use."""
    found = re.search(r"^spares_used sustained (\d+) \S+ \S+$", text, re.M)
    if not found:
        raise ValueError("no line spares_used sustained")
    if int(found[1]) == 0:
        return ("spares_used_without_power", edit_line(text, r"^(spares_used sustained 0 )\S+", r"\g<1>1.0e-09"),
                None, "no spare cell in use draws")
    return ("spares_used_without_leakage", edit_line(text, r"^(spares_used sustained \d+ \S+) \S+$", r"\1 0.0"),
            None, "W of leakage")


def spare_flop_case(text):
    """Idle spare flip-flops with a power that cannot be: some with none idle, none with some idle."""
    found = re.search(r"^spare_flops sustained (\d+) \S+ \S+$", text, re.M)
    if not found:
        raise ValueError("no line spare_flops sustained")
    if int(found[1]) == 0:
        return ("spare_flops_without_flops", edit_line(text, r"^(spare_flops sustained 0 )\S+", r"\g<1>1.0e-09"),
                None, "no idle spare flip-flop draws")
    return ("spare_flops_without_leakage", edit_line(text, r"^(spare_flops sustained \d+ \S+) \S+$", r"\1 0.0"),
            None, "idle spare flip-flops with 0.0 W of leakage")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True, type=Path)
    parser.add_argument("--windows", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    args = parser.parse_args()

    shutil.rmtree(args.work, ignore_errors=True)
    args.work.mkdir(parents=True)
    windows = args.work / "windows"
    windows.mkdir()
    for run in RUNS:
        shutil.copy(args.windows / f"{run}.window", windows / f"{run}.window")
    text = args.figures.read_text()
    cases = [
        ("no_clock_leakage", drop_line(text, r"power idle Clock leakage \S+"), None,
         "no leakage power of Clock in the run idle"),
        ("unreadable_figure", edit_line(text, r"^(power quarter Sequential total) \S+$", r"\1 -nan"), None,
         "is not a finite number"),
        ("estimated_parasitics", edit_line(text, r"^parasitics extracted \S+$", "parasitics estimated"), None,
         "parasitics were estimated"),
        ("no_ratio", drop_line(text, r"ratio quarter .*"), None, "no ratio of the run quarter"),
        ("no_period", drop_line(text, r"period \S+"), None, "no period"),
        ("wrong_verdict", edit_line(text, r"^(ratio idle \S+ \S+) PASS$", r"\1 FAIL"), None,
         "does not follow from"),
        ("no_spares", drop_line(text, r"spares idle .*"), None, "no spare cells in the run idle"),
        ("spares_switching", edit_line(text, r"^(spares sustained \S+) \S+ (\S+)$", r"\1 1.0e-06 \2"), None,
         "spare gates draw 1e-06 W of dynamic power"),
        ("no_spare_flops", drop_line(text, r"spare_flops idle .*"), None, "no idle spare flip-flops in the run idle"),
        ("spare_flops_drawing_back", edit_line(text, r"^(spare_flops quarter \S+) \S+ (\S+)$", r"\1 -1.0e-06 \2"),
         None, "-1e-06 W of dynamic power in the run quarter"),
        spare_flop_case(text),
        ("no_spares_used", drop_line(text, r"spares_used quarter .*"), None,
         "no count of spare cells in use in the run quarter"),
        ("unnamed_spare_used", edit_line(text, r"^(spares_used idle) (\d+) ", lambda m: f"{m[1]} {int(m[2]) + 1} "),
         None, "spare cells in use in the run idle"),
        spare_power_case(text),
        ("no_window", text, "idle", "idle.window"),
    ]

    failed = 0
    code, output = run_report(args.figures, windows, args.work / "real.rpt")
    if code != 0 or not (args.work / "real.rpt").exists():
        print(f"the real figures give no report: {output.strip()}")
        failed += 1
    passed = 0
    for name, figures, missing_window, expected in cases:
        figures_file = args.work / f"{name}.txt"
        figures_file.write_text(figures)
        case_windows = windows
        if missing_window:
            case_windows = args.work / f"{name}_windows"
            shutil.copytree(windows, case_windows)
            (case_windows / f"{missing_window}.window").unlink()
        out = args.work / f"{name}.rpt"
        out.write_text("left from an earlier run\n")
        code, output = run_report(figures_file, case_windows, out)
        if code != 0 and expected in output and not out.exists():
            passed += 1
            print(f"refused {name}: {output.strip().splitlines()[-1]}")
        else:
            failed += 1
            print(f"NOT refused {name}: exit {code}, report {'left' if out.exists() else 'gone'}, "
                  f"expected '{expected}'")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
