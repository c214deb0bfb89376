#!/usr/bin/env python3
import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("power_ratios.tcl")


def run_check(tool, vcds, log, scope=None):
    environment = dict(os.environ)
    environment.pop("XSA_POWER_FIGURES", None)
    for run, vcd in vcds.items():
        environment[f"XSA_VCD_{run.upper()}"] = str(vcd)
    if scope:
        environment["XSA_VCD_SCOPE"] = scope
    log.unlink(missing_ok=True)
    result = subprocess.run(shlex.split(tool) + ["-log", str(log), str(SCRIPT)],
                            capture_output=True, text=True, env=environment)
    output = log.read_text() if log.exists() else ""
    return result.returncode, output + result.stdout + result.stderr


# BAD INPUTS
def slow_timescale(idle_vcd, work):
    """The idle dump with its time unit ten times too long, as a dump read over the wrong window."""
    copy = work / "slow_timescale.vcd"
    with open(idle_vcd, "rb") as source, open(copy, "wb") as target:
        header = source.read(1 << 16)
        if b"$timescale 1 ps $end" not in header:
            raise ValueError(f"{idle_vcd}: no timescale of 1 ps")
        target.write(header.replace(b"$timescale 1 ps $end", b"$timescale 10 ps $end", 1))
        while block := source.read(1 << 24):
            target.write(block)
    return copy


def empty_dump(idle_vcd, work):
    """The idle dump cut after its definitions, so that it spans no time."""
    copy = work / "empty_dump.vcd"
    with open(idle_vcd, "rb") as source:
        header = source.read(1 << 26)
    end = header.find(b"$enddefinitions $end")
    if end < 0:
        raise ValueError(f"{idle_vcd}: no $enddefinitions in its first 64 MB")
    copy.write_bytes(header[:header.index(b"\n", end) + 1])
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--idle-vcd", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--tool", required=True)
    args = parser.parse_args()

    for name in ("XSA_DB", "XSA_CORNER", "XSA_VCD_SCOPE"):
        if not os.environ.get(name):
            print(f"test_power_ratios: {name} is not set")
            return 1
    args.work.mkdir(parents=True, exist_ok=True)
    idle = args.idle_vcd
    slow = slow_timescale(idle, args.work)
    empty = empty_dump(idle, args.work)
    cases = [
        ("every_run_idle", {"sustained": idle, "idle": idle, "quarter": idle}, None,
         "power_ratios: FAIL idle is 100.0% of sustained"),
        ("slow_timescale", {"sustained": slow, "idle": idle, "quarter": idle}, None,
         "the clock period of the dump differs from the constraints"),
        ("empty_dump", {"sustained": idle, "idle": empty, "quarter": idle}, None, "which spans no time"),
        ("wrong_scope", {"sustained": idle, "idle": idle, "quarter": idle}, "xsa_tb/dut", "no activity read from"),
        ("missing_dump", {"sustained": args.work / "missing.vcd", "idle": idle, "quarter": idle}, None,
         "cannot read"),
    ]

    passed = failed = 0
    for name, vcds, scope, expected in cases:
        code, output = run_check(args.tool, vcds, args.work / f"{name}.log", scope)
        if code != 0 and expected in output:
            passed += 1
            lines = [line for line in output.splitlines() if "FAIL" in line or "Error" in line]
            print(f"refused {name}: {lines[0] if lines else 'exit ' + str(code)}")
        else:
            failed += 1
            print(f"NOT refused {name}: exit {code}, expected '{expected}'")
    slow.unlink()
    empty.unlink()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
