#!/usr/bin/env python3
import argparse
import shutil
import sys
from pathlib import Path

UNIT = "xsa_egress.sv"
WITH_RESET = "m_axis_tvalid <= reset_sync_n & ("
WITHOUT_RESET = "m_axis_tvalid <= ("


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    shutil.rmtree(args.out, ignore_errors=True)
    args.out.mkdir(parents=True)
    for source in sorted(args.rtl.glob("*.sv")):
        shutil.copy(source, args.out / source.name)
    unit = args.out / UNIT
    text = unit.read_text()
    if text.count(WITH_RESET) != 1:
        print(f"break_reset: {UNIT} has no single '{WITH_RESET}'")
        return 1
    unit.write_text(text.replace(WITH_RESET, WITHOUT_RESET))
    print(f"break_reset: m_axis_tvalid has no reset in {unit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
