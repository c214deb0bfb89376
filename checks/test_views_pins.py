#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).with_name("views_pins.py")


def run_check(lef, lib, cell):
    result = subprocess.run([sys.executable, str(CHECK), "--cell", cell, "--lef", str(lef), "--lib", str(lib)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# BAD INPUTS
def turned_pin(lef, lib):
    """m_axis_tready becomes an output in the Liberty view."""
    edited = re.sub(r'(pin\("m_axis_tready"\) \{\s*direction : )input', r"\1output", lib, count=1)
    return lef, edited


def renamed_pin(lef, lib):
    """scan_en is called scan_enable in the LEF."""
    return re.sub(r"\b(PIN|END) scan_en\b", r"\1 scan_enable", lef), lib


def narrow_bus(lef, lib):
    """The LEF loses the top bit of scan_in."""
    return re.sub(r"  PIN scan_in\[7\]\n.*?  END scan_in\[7\]\n", "", lef, count=1, flags=re.S), lib


def missing_lib(lef, lib):
    return lef, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--lib", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--cell", default="xsa")
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    lef_text = args.lef.read_text()
    lib_text = args.lib.read_text()
    cases = [
        ("turned_pin", turned_pin, "m_axis_tready is input in the LEF, output in the Liberty view"),
        ("renamed_pin", renamed_pin, "scan_en is in the Liberty view only"),
        ("narrow_bus", narrow_bus, "scan_in is 7 bits [6:0] in the LEF, 8 bits [7:0] in the Liberty view"),
        ("missing_lib", missing_lib, "cannot read"),
    ]

    passed = failed = 0
    for name, edit, expected in cases:
        lef, lib = edit(lef_text, lib_text)
        lef_copy = args.work / f"{name}.lef"
        lib_copy = args.work / f"{name}.lib"
        lef_copy.write_text(lef)
        lib_copy.unlink(missing_ok=True)
        if lib is not None:
            lib_copy.write_text(lib)
        unchanged = lef == lef_text and lib == lib_text
        code, output = run_check(lef_copy, lib_copy, args.cell)
        lef_copy.unlink(missing_ok=True)
        lib_copy.unlink(missing_ok=True)
        if code != 0 and expected in output and not unchanged:
            passed += 1
            print(f"refused {name}: {expected}")
        else:
            failed += 1
            print(f"NOT refused {name}: exit {code}, expected '{expected}'\n{output}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
