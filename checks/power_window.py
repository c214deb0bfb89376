#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

UNITS_PS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
CHUNK = 1 << 24


def bench_window(log):
    text = Path(log).read_text()
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise ValueError(f"{log}: the bench did not pass")
    figures = dict(re.findall(r"^FIGURE (measure_(?:start|end)_ns) (\d+)$", text, re.M))
    if len(figures) != 2:
        raise ValueError(f"{log}: no measure_start_ns and measure_end_ns figures")
    start, end = int(figures["measure_start_ns"]), int(figures["measure_end_ns"])
    if end <= start:
        raise ValueError(f"{log}: window {start} to {end} ns is empty")
    return start, end


def last_dumpoff(path):
    size = os.path.getsize(path)
    with open(path, "rb") as file:
        position = size
        carry = b""
        while position > 0:
            step = min(CHUNK, position)
            position -= step
            file.seek(position)
            block = file.read(step) + carry
            found = block.rfind(b"\n$dumpoff")
            if found >= 0:
                return position + found + 1
            carry = block[:16]
    return None


def timestamps(path):
    """The timescale in ps and the first and last time of a cut VCD."""
    scale = None
    first = None
    with open(path, "rb") as file:
        for raw in file:
            line = raw.decode(errors="replace").strip()
            if scale is None and line.startswith("$timescale"):
                words = line.replace("$timescale", "").replace("$end", "").split()
                if not words:
                    words = next(file).decode().replace("$end", "").split()
                match = re.fullmatch(r"(\d+)\s*([munpf]?s)", "".join(words))
                if not match:
                    raise ValueError(f"{path}: timescale {line} cannot be read")
                scale = int(match.group(1)) * UNITS_PS[match.group(2)]
            if line.startswith("#"):
                first = int(line[1:])
                break
        size = os.path.getsize(path)
        file.seek(max(0, size - CHUNK))
        tail = file.read().decode(errors="replace")
    last = re.findall(r"^#(\d+)\s*$", tail, re.M)
    if scale is None or first is None or not last:
        raise ValueError(f"{path}: no timescale or no time stamps")
    return scale, first, int(last[-1])


def cut(vcd, start, end):
    # The simulator writes every signal as x at $dumpoff. Those values and the
    # time stamp behind them would count as transitions, so the file ends just
    # before them.
    offset = last_dumpoff(vcd)
    if offset is None:
        raise ValueError(f"{vcd}: no $dumpoff, the dump did not end at the window")
    os.truncate(vcd, offset)
    scale, first, last = timestamps(vcd)
    if round(first * scale) != start * 1000 or round(last * scale) != end * 1000:
        raise ValueError(f"{vcd}: dump runs from {first * scale / 1000:g} to {last * scale / 1000:g} ns, "
                         f"not {start} to {end} ns")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    window = commands.add_parser("window")
    window.add_argument("--log", required=True)
    window.add_argument("--expect")
    trim = commands.add_parser("cut")
    trim.add_argument("--vcd", required=True)
    trim.add_argument("--window", required=True)
    args = parser.parse_args()

    try:
        if args.command == "window":
            start, end = bench_window(args.log)
            if args.expect:
                expected = tuple(int(n) for n in Path(args.expect).read_text().split())
                if expected != (start, end):
                    raise ValueError(f"{args.log}: window {start} to {end} ns, the reference run gave "
                                     f"{expected[0]} to {expected[1]} ns")
            print(start, end)
        else:
            start, end = (int(n) for n in Path(args.window).read_text().split())
            cut(args.vcd, start, end)
            print(f"power_window: {args.vcd} holds {start} to {end} ns")
    except (OSError, ValueError, StopIteration) as error:
        print(f"power_window: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
