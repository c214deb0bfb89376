#!/usr/bin/env python3
import argparse
import math
import re
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).with_name("slvt_share.py")


def run_check(netlist):
    result = subprocess.run([sys.executable, str(CHECK), "--netlist", str(netlist)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# BAD INPUTS
def slvt_above_limit(text):
    """Just enough LVT cells become SLVT to put the share one cell above 28%."""
    cell = r"^(\s*)(?!TAPCELL|FILLER|DECAP)(\w+)_ASAP7_75t_{}(\s)"
    total = len(re.findall(cell.format("S?L"), text, re.M))
    needed = math.floor(0.28 * total) + 1 - len(re.findall(cell.format("SL"), text, re.M))
    return re.sub(cell.format("L"), r"\g<1>\g<2>_ASAP7_75t_SL\g<3>", text, count=needed, flags=re.M)


def unknown_cell(text):
    return re.sub(r"^(\s*)INVx1_ASAP7_75t_L(\s)", r"\g<1>INVx1_OTHERKIT\g<2>", text, count=1, flags=re.M)


def taps_only(text):
    header = text[:text.index(";", text.index("module ")) + 1]
    return header + "\n TAPCELL_ASAP7_75t_L tap_0 ();\nendmodule\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    text = args.netlist.read_text()
    cases = [
        ("slvt_above_limit", slvt_above_limit, "is above 28%"),
        ("unknown_cell", unknown_cell, "cells of no known library: INVx1_OTHERKIT"),
        ("taps_only", taps_only, "no standard cells"),
        ("missing_netlist", None, "cannot read"),
    ]

    passed = failed = 0
    for name, edit, expected in cases:
        netlist = args.work / f"{name}.v"
        if edit:
            netlist.write_text(edit(text))
        else:
            netlist.unlink(missing_ok=True)
        code, output = run_check(netlist)
        netlist.unlink(missing_ok=True)
        if code != 0 and expected in output:
            passed += 1
            print(f"refused {name}: {output.strip().splitlines()[-1]}")
        else:
            failed += 1
            print(f"NOT refused {name}: exit {code}, expected '{expected}'\n{output}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
