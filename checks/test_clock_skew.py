#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("clock_skew.tcl")
REGISTER = "u_egress.m_axis_tvalid$_DFF_P_"


def run_check(def_file, corner, threads):
    environment = dict(os.environ, XSA_DEF=str(def_file), XSA_CORNER=corner, XSA_SPEF="")
    result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", str(threads), str(SCRIPT)],
                            capture_output=True, text=True, env=environment)
    return result.returncode, result.stdout + result.stderr


# BAD INPUTS
def register_on_clock_root(text):
    """The m_axis_tvalid flop is taken off its leaf and hung on the clock port's net."""
    pin = f"( {REGISTER} CLK )"
    start = text.index("\nNETS ")
    leaf = text.index(pin, start)
    text = text[:leaf] + text[leaf + len(pin):]
    root = re.compile(r"^(\s*- clk \( PIN clk \))", re.M)
    text, count = root.subn(rf"\g<1> {pin}", text, count=1)
    if count != 1:
        raise ValueError("no net clk in the DEF")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    broken = args.work / "register_on_clock_root.def"
    broken.write_text(register_on_clock_root(args.def_file.read_text()))
    cases = [
        ("register_on_clock_root", broken, "port registers lie outside the window"),
        ("missing_def", args.work / "missing.def", "cannot read"),
    ]

    passed = failed = 0
    for name, def_file, expected in cases:
        code, output = run_check(def_file, args.corner, args.threads)
        (args.work / f"{name}.log").write_text(output)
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
