#!/usr/bin/env python3
import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("clock_skew.tcl")
BREAK_SCRIPT = Path(__file__).with_name("move_to_clock_root.tcl")
REGISTER = "u_egress.m_axis_tvalid$_DFF_P_"


def run_tool(tool, script, log, **variables):
    environment = dict(os.environ, **variables)
    result = subprocess.run(shlex.split(tool) + ["-log", str(log), str(script)],
                            capture_output=True, text=True, env=environment)
    output = log.read_text() if log.exists() else ""
    return result.returncode, output + result.stdout + result.stderr


# BAD INPUTS
def register_on_clock_root(tool, db_file, work):
    """The m_axis_tvalid flop is taken off its leaf and hung on the clock port's net."""
    broken = work / "register_on_clock_root.odb"
    code, output = run_tool(tool, BREAK_SCRIPT, work / "register_on_clock_root_edit.log",
                            XSA_DB=str(db_file), XSA_BROKEN_DB=str(broken), XSA_REGISTER=REGISTER)
    if code != 0 or not broken.exists():
        raise RuntimeError(f"the broken database was not written: {output.strip().splitlines()[-1:]}")
    return broken


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, type=Path)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--tool", required=True)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    try:
        broken = register_on_clock_root(args.tool, args.db, args.work)
    except RuntimeError as error:
        print(f"test_clock_skew: {error}")
        return 1
    cases = [
        ("register_on_clock_root", broken, "port registers lie outside the window"),
        ("missing_db", args.work / "missing.odb", "cannot read"),
    ]

    passed = failed = 0
    for name, db_file, expected in cases:
        log = args.work / f"{name}.log"
        log.unlink(missing_ok=True)
        code, output = run_tool(args.tool, SCRIPT, log, XSA_DB=str(db_file), XSA_CORNER=args.corner, XSA_SPEF="")
        if code != 0 and expected in output:
            passed += 1
            lines = [line for line in output.splitlines() if "FAIL" in line or "Error" in line]
            print(f"refused {name}: {lines[-1] if lines else 'exit ' + str(code)}")
        else:
            failed += 1
            print(f"NOT refused {name}: exit {code}, expected '{expected}'")
    broken.unlink()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
