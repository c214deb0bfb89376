#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

END_LINE = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
FRAME = re.compile(r"^(min_delay/hold group \S+|\s*Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)$")


class ReportError(Exception):
    pass


def read_ends(path):
    ends = {}
    groups = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.rstrip()
        if not line:
            continue
        if line.startswith("min_delay/hold group"):
            groups += 1
            continue
        if FRAME.match(line):
            continue
        found = END_LINE.match(line)
        if not found:
            raise ReportError(f"{path}:{number}: line not understood: {line[:80]}")
        name = found.group(1)
        if name in ends:
            raise ReportError(f"{path}:{number}: {name} is listed twice")
        ends[name] = float(found.group(5))
    if groups == 0 or not ends:
        raise ReportError(f"{path}: no hold group or no endpoint")
    return ends


def kind(name):
    pin = name.rsplit("/", 1)[-1]
    if pin == "SI":
        return "scan SI"
    if "u_macro/" in name:
        return "SRAM pin"
    if "/" not in name:
        return "port"
    return "functional"


def share(values, fraction):
    values = sorted(values)
    return values[min(len(values) - 1, int(fraction * len(values)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True, type=Path, help="every hold end at global route")
    parser.add_argument("--extracted", required=True, type=Path, help="every hold end on extracted wires")
    parser.add_argument("--near", type=float, default=15.0, help="ends within this slack at global route, ps")
    args = parser.parse_args()

    try:
        estimate = read_ends(args.estimate)
        extracted = read_ends(args.extracted)
    except (OSError, ReportError) as error:
        print(f"hold_drift: FAIL {error}")
        return 1
    common = sorted(set(estimate) & set(extracted))
    if len(common) < 0.9 * len(estimate):
        print(f"hold_drift: FAIL only {len(common)} of {len(estimate)} ends are found in both reports")
        return 1

    drift = {name: extracted[name] - estimate[name] for name in common}
    near = [name for name in common if estimate[name] < args.near]
    print(f"hold_drift: {args.estimate} to {args.extracted}")
    print(f"ends in both {len(common)}, only at global route {len(set(estimate) - set(extracted))}, "
          f"only extracted {len(set(extracted) - set(estimate))}")
    print(f"{'ends':<24}{'count':>7}{'worst':>9}{'0.1%':>8}{'1%':>8}{'median':>8}{'99%':>8}")
    rows = [("all", common), (f"under {args.near:g} ps estimated", near)]
    for label in ("scan SI", "functional", "SRAM pin", "port"):
        rows.append((f"  {label}", [name for name in near if kind(name) == label]))
    for label, names in rows:
        if not names:
            print(f"{label:<24}{0:>7}")
            continue
        values = [drift[name] for name in names]
        print(f"{label:<24}{len(values):>7}{min(values):>9.1f}{share(values, 0.001):>8.1f}"
              f"{share(values, 0.01):>8.1f}{share(values, 0.5):>8.1f}{share(values, 0.99):>8.1f}")
    worst = sorted(common, key=lambda name: drift[name])[:5]
    for name in worst:
        print(f"  drift {drift[name]:6.1f} ps: {name} ({estimate[name]:.1f} to {extracted[name]:.1f})")
    print(f"worst slack estimated {min(estimate.values()):.1f} ps, extracted {min(extracted.values()):.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
