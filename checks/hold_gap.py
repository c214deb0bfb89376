#!/usr/bin/env python3
"""Hold slack end by end: the flow's last stage against the sign-off.

Reads every hold end of the flow's final report (flow/hold_ends.tcl) and every
hold slack that the sign-off's timer recorded for the same mode and corner
(its sta.tsv, rows 'slack min hold'), and prints the gap, sign-off less flow,
by class of end. The ECO's hold margin has to cover the worst gap over the
ends that the flow leaves near zero, so that an end repaired to that margin in
the flow still signs off at zero or above.
"""
import argparse
import sys
from pathlib import Path

from hold_drift import ReportError, kind, read_ends, share


def read_signoff(path):
    ends = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) < 2 or fields[1] != "min":
            continue
        if len(fields) != 7 or fields[2] not in ("hold", "output hold"):
            raise ReportError(f"{path}:{number}: hold row not understood: {line[:80]}")
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            raise ReportError(f"{path}:{number}: slack not a number: {fields[4]}")
        name = fields[5]
        # A pin can be checked by more than one path; the worst counts.
        ends[name] = min(slack, ends.get(name, slack))
    if not ends:
        raise ReportError(f"{path}: no hold slack rows")
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, type=Path, help="every hold end of the flow's final stage")
    parser.add_argument("--signoff", required=True, type=Path, nargs="+",
                        help="the sign-off timer's sta.tsv of each mode, same corner; the worst slack of a pin counts")
    parser.add_argument("--near", type=float, default=15.0, help="ends within this slack in the flow, ps")
    args = parser.parse_args()

    try:
        flow = read_ends(args.flow)
        signoff = {}
        for path in args.signoff:
            for name, slack in read_signoff(path).items():
                signoff[name] = min(slack, signoff.get(name, slack))
    except (OSError, ReportError) as error:
        print(f"hold_gap: FAIL {error}")
        return 1
    common = sorted(set(flow) & set(signoff))
    # The flow also times the scan enable pins, which the sign-off's modes hold constant.
    if len(common) < 0.99 * len(signoff):
        print(f"hold_gap: FAIL only {len(common)} of {len(signoff)} sign-off ends are found in the flow")
        return 1
    gap = {name: signoff[name] - flow[name] for name in common}
    near = [name for name in common if flow[name] < args.near]
    print(f"hold_gap: {args.flow} to {' and '.join(map(str, args.signoff))}")
    print(f"ends in both {len(common)}, only in the flow {len(set(flow) - set(signoff))}, "
          f"only in the sign-off {len(set(signoff) - set(flow))}")
    print(f"{'ends':<24}{'count':>7}{'worst':>9}{'0.1%':>8}{'1%':>8}{'median':>8}{'99%':>8}")
    rows = [("all", common), (f"under {args.near:g} ps in flow", near)]
    for label in ("scan SI", "functional", "SRAM pin", "port"):
        rows.append((f"  {label}", [name for name in near if kind(name) == label]))
    for label, names in rows:
        if not names:
            print(f"{label:<24}{0:>7}")
            continue
        values = [gap[name] for name in names]
        print(f"{label:<24}{len(values):>7}{min(values):>9.1f}{share(values, 0.001):>8.1f}"
              f"{share(values, 0.01):>8.1f}{share(values, 0.5):>8.1f}{share(values, 0.99):>8.1f}")
    for name in sorted(near, key=lambda name: gap[name])[:5]:
        print(f"  gap {gap[name]:6.1f} ps: {name} (flow {flow[name]:.1f}, sign-off {signoff[name]:.1f})")
    print(f"worst slack in the flow {min(flow.values()):.1f} ps, at sign-off {min(signoff.values()):.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
