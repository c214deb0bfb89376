#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).with_name("views_compare.py")


def run_check(corner, layout, model, tolerance):
    result = subprocess.run([sys.executable, str(CHECK), "--corner", corner, "--layout", str(layout),
                             "--model", str(model), "--tolerance", str(tolerance)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# BAD INPUTS
def shifted_setup(lines):
    """The first setup figure of s_axis_tdata is 10 ps later than the model gives."""
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if fields[0].startswith("s_axis_tdata[") and fields[1] == "setup":
            fields[3] = f"{float(fields[3]) + 10:.2f}"
            lines[index] = "\t".join(fields)
            return lines, f"{fields[0]} setup {fields[2]}"
    raise SystemExit("no setup figure of s_axis_tdata")


def missing_output(lines):
    """The model loses the late output figures of m_axis_tvalid."""
    kept = [line for line in lines if not line.startswith("m_axis_tvalid\toutput_max")]
    return kept, "only the layout has this figure"


def unreadable_line(lines):
    return lines[:1] + ["m_axis_tvalid\toutput_max\trise\tlate"] + lines[1:], "cannot be read"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--layout", required=True, type=Path)
    parser.add_argument("--model", required=True, type=Path)
    parser.add_argument("--other-model", required=True, type=Path, help="the model of another corner")
    parser.add_argument("--tolerance", required=True, type=float)
    parser.add_argument("--work", required=True, type=Path)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    lines = args.model.read_text().splitlines()
    passed = failed = 0

    def judge(name, model, expected):
        nonlocal passed, failed
        code, output = run_check(args.corner, args.layout, model, args.tolerance)
        if code != 0 and expected in output:
            passed += 1
            print(f"refused {name}: {output.strip().splitlines()[-1]}")
        else:
            failed += 1
            print(f"NOT refused {name}: exit {code}, expected '{expected}'\n{output}")

    judge("other_corner", args.other_model, f"VIEWS FAIL {args.corner.upper()}")
    for name, edit in (("shifted_setup", shifted_setup), ("missing_output", missing_output),
                       ("unreadable_line", unreadable_line)):
        edited, expected = edit(list(lines))
        copy = args.work / f"{name}.tsv"
        copy.write_text("\n".join(edited) + "\n")
        judge(name, copy, expected)
        copy.unlink()
    judge("missing_file", args.work / "absent.tsv", "cannot read")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
