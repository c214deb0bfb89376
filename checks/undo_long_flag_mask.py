#!/usr/bin/env python3
"""Copy of the RTL whose ingress reads long_q at a packet's first beat.

The case long_query must fail on this copy: at query_count 1 the first beat of
a query packet is also its last, and the window's flag then takes the packet
before's "beats dropped" flag.
"""
import argparse
import shutil
import sys
from pathlib import Path

UNIT = "xsa_ingress.sv"
MASKED = "assign query_error = (packet_q & long_q) | query_beyond | ~query_final;"
UNMASKED = "assign query_error = long_q | query_beyond | ~query_final;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, type=Path, nargs="+")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    shutil.rmtree(args.out, ignore_errors=True)
    args.out.mkdir(parents=True)
    for source in args.rtl:
        shutil.copy(source, args.out / source.name)
    unit = args.out / UNIT
    if not unit.exists():
        print(f"undo_long_flag_mask: no {UNIT} among the RTL")
        return 1
    text = unit.read_text()
    if text.count(MASKED) != 1:
        print(f"undo_long_flag_mask: {UNIT} has no single '{MASKED}'")
        return 1
    unit.write_text(text.replace(MASKED, UNMASKED))
    print(f"undo_long_flag_mask: long_q read unmasked in {unit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
