#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).with_name("hold_gap.py")


def run_check(flow, signoff):
    command = [sys.executable, str(CHECK), "--flow", str(flow), "--signoff", *map(str, signoff)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# BAD INPUTS
def cut_flow(text):
    lines = text.splitlines(keepends=True)
    return "".join(lines[: len(lines) // 2])


def garbled_flow(text):
    lines = text.splitlines(keepends=True)
    lines.insert(8, "this line is not an end\n")
    return "".join(lines)


def no_hold_rows(text):
    return "".join(line for line in text.splitlines(keepends=True) if not line.startswith("slack\tmin"))


def garbled_slack(text):
    return text.replace("slack\tmin\thold\t0\t", "slack\tmin\thold\t0\tfast\t", 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, type=Path)
    parser.add_argument("--signoff", required=True, type=Path, nargs="+")
    parser.add_argument("--work", required=True, type=Path)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    code, text = run_check(args.flow, args.signoff)
    if code != 0:
        print(text)
        print("test_hold_gap: FAIL the check does not pass on the real reports")
        return 1

    flow_text = args.flow.read_text()
    signoff_text = args.signoff[0].read_text()
    cases = [
        ("flow report cut in half", cut_flow(flow_text), None),
        ("flow report with a line not understood", garbled_flow(flow_text), None),
        ("sign-off report without hold rows", None, no_hold_rows(signoff_text)),
        ("sign-off hold row with a field too many", None, garbled_slack(signoff_text)),
        ("missing flow report", "", None),
    ]
    failures = 0
    for label, flow_case, signoff_case in cases:
        flow_file = args.flow
        signoff_files = list(args.signoff)
        if flow_case is not None:
            flow_file = args.work / "flow.rpt"
            if flow_case == "":
                flow_file = args.work / "missing.rpt"
                flow_file.unlink(missing_ok=True)
            else:
                flow_file.write_text(flow_case)
        if signoff_case is not None:
            signoff_files[0] = args.work / "sta.tsv"
            signoff_files[0].write_text(signoff_case)
        code, text = run_check(flow_file, signoff_files)
        refused = code != 0 and "FAIL" in text
        print(f"{'refused' if refused else 'ACCEPTED'}: {label}")
        if not refused:
            failures += 1
    if failures:
        print(f"test_hold_gap: FAIL {failures} bad inputs were accepted")
        return 1
    print("test_hold_gap: every bad input was refused")
    return 0


if __name__ == "__main__":
    sys.exit(main())
