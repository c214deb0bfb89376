#!/usr/bin/env python3
import argparse
import shutil
import sys
from pathlib import Path

# KNOWN FAULTS
# Each is a one-line change of one unit that a named bench run must catch.
FAULTS = {
    # At query_count 1 the first beat of a query packet is also its last, and
    # the window's flag then takes the packet before's "beats dropped" flag.
    "long_unmasked": (
        "xsa_ingress.sv",
        "assign query_error = (packet_q & long_q) | query_beyond | ~query_final;",
        "assign query_error = long_q | query_beyond | ~query_final;",
    ),
    # The last queue entry follows queue_in in every cycle but the push, so
    # it holds the window only when the beat at the head gives the same word.
    "queue_tail_inverted": (
        "xsa_ingress.sv",
        "end else begin : g_tail\n      always_ff @(posedge gated_clk)\n        if (slot[i])\n",
        "end else begin : g_tail\n      always_ff @(posedge gated_clk)\n        if (!(slot[i]))\n",
    ),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", required=True, choices=sorted(FAULTS))
    parser.add_argument("--rtl", required=True, type=Path, nargs="+")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    name, old, new = FAULTS[args.fault]
    shutil.rmtree(args.out, ignore_errors=True)
    args.out.mkdir(parents=True)
    for source in args.rtl:
        shutil.copy(source, args.out / source.name)
    unit = args.out / name
    if not unit.exists():
        print(f"rtl_fault: no {name} among the RTL")
        return 1
    text = unit.read_text()
    if text.count(old) != 1:
        print(f"rtl_fault: {name} has no single {old!r}")
        return 1
    unit.write_text(text.replace(old, new))
    print(f"rtl_fault: {args.fault} written into {unit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
