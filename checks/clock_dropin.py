#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

HANDOFF = re.compile(r"^handoff (SS|FF): mean clock arrival at (\d+) registers ([-0-9.]+) ps late, ([-0-9.]+) ps early$")
SRAM_MEAN = re.compile(r"^sram clocks (SS|FF): registers' mean late arrival ([-0-9.]+) ps over (\d+) pins$")
SRAM_PIN = re.compile(r"^sram clocks (SS|FF): (\S+/clk)\s+([-0-9.]+) ps,\s+([-0-9.]+) ps before the mean$")
SRAM_SPAN = re.compile(r"^sram clocks (SS|FF): [-0-9.]+ to [-0-9.]+ ps, [-0-9.]+ ps apart$")
SRAM_COUNT = 7


class CheckError(Exception):
    pass


def read_handoff(path, corner):
    found = [HANDOFF.match(line) for line in Path(path).read_text().splitlines() if line.startswith("handoff ")]
    means = [match for match in found if match and match.group(1) == corner]
    if len(means) != 1:
        raise CheckError(f"{path}: {len(means)} mean clock arrival lines for {corner}, one expected")
    return float(means[0].group(3)), float(means[0].group(4))


def read_sram(path, corner):
    mean = None
    pins = {}
    for line in Path(path).read_text().splitlines():
        if not line.startswith("sram clocks "):
            continue
        if match := SRAM_MEAN.match(line):
            mean = float(match.group(2))
        elif match := SRAM_PIN.match(line):
            pins[match.group(2)] = (float(match.group(3)), float(match.group(4)))
        elif not SRAM_SPAN.match(line):
            raise CheckError(f"{path}: line cannot be read: {line}")
        if match and match.group(1) != corner:
            raise CheckError(f"{path}: a line of corner {match.group(1)} in the {corner} log")
    if mean is None:
        raise CheckError(f"{path}: no registers' mean")
    if len(pins) != SRAM_COUNT:
        raise CheckError(f"{path}: {len(pins)} SRAM clock pins, {SRAM_COUNT} expected")
    for name, (arrival, lead) in pins.items():
        if abs(mean - arrival - lead) > 0.15:
            raise CheckError(f"{path}: {name} lead {lead} ps does not follow from {arrival} and {mean} ps")
    return mean, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", nargs=2, required=True, metavar=("SS_LOG", "FF_LOG"),
                        help="logs of the hand-off SDCs, mean arrival from an ideal edge at clk")
    parser.add_argument("--sram", nargs=2, required=True, metavar=("SS_LOG", "FF_LOG"),
                        help="logs of make sram-clocks, arrivals with the clock port's driver")
    parser.add_argument("--ideal", nargs=4, type=float, required=True, metavar=("SS_LATE", "SS_EARLY", "FF_LATE", "FF_EARLY"),
                        help="the reference release's means from an ideal edge, ps")
    parser.add_argument("--driven", nargs=2, type=float, required=True, metavar=("SS", "FF"),
                        help="the reference release's late means with the driver, ps")
    parser.add_argument("--tolerance", type=float, required=True, help="ps either way")
    parser.add_argument("--sram-lead", nargs=2, type=float, required=True, metavar=("LEAST", "MOST"),
                        help="window of each SRAM pin's lead on the registers' mean at FF, ps")
    args = parser.parse_args()

    rows = []
    try:
        ss_late, ss_early = read_handoff(args.handoff[0], "SS")
        ff_late, ff_early = read_handoff(args.handoff[1], "FF")
        ss_mean, _ = read_sram(args.sram[0], "SS")
        ff_mean, ff_pins = read_sram(args.sram[1], "FF")
    except (OSError, CheckError) as error:
        print(f"clock_dropin: FAIL {error}")
        return 1
    measured = [("ideal edge, SS late", ss_late), ("ideal edge, SS early", ss_early),
                ("ideal edge, FF late", ff_late), ("ideal edge, FF early", ff_early),
                ("with driver, SS late", ss_mean), ("with driver, FF late", ff_mean)]
    faults = 0
    print(f"{'register mean':24s}{'reference':>11s}{'measured':>11s}{'change':>9s}")
    for (name, value), reference in zip(measured, list(args.ideal) + list(args.driven)):
        change = value - reference
        verdict = "" if abs(change) <= args.tolerance else "  beyond the tolerance"
        faults += bool(verdict)
        print(f"{name:24s}{reference:11.1f}{value:11.1f}{change:+9.1f}{verdict}")
    least, most = args.sram_lead
    print(f"{'SRAM clock pin at FF':48s}{'lead':>8s}")
    for name, (arrival, lead) in sorted(ff_pins.items()):
        verdict = "" if least <= lead <= most else f"  outside {least:g} to {most:g} ps"
        faults += bool(verdict)
        print(f"{name:48s}{lead:8.1f}{verdict}")
    if faults:
        print(f"clock_dropin: FAIL {faults} figures outside their windows")
        return 1
    print(f"clock_dropin: PASS register means within {args.tolerance:g} ps of the reference, "
          f"SRAM pins {least:g} to {most:g} ps ahead at FF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
