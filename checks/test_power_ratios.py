#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("power_ratios.tcl")


def run_check(vcds, threads, scope=None):
    environment = dict(os.environ)
    for run, vcd in vcds.items():
        environment[f"XSA_VCD_{run.upper()}"] = str(vcd)
    if scope:
        environment["XSA_VCD_SCOPE"] = scope
    result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", str(threads), str(SCRIPT)],
                            capture_output=True, text=True, env=environment)
    return result.returncode, result.stdout + result.stderr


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--idle-vcd", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    for name in ("XSA_DEF", "XSA_CORNER", "XSA_VCD_SCOPE"):
        if not os.environ.get(name):
            print(f"test_power_ratios: {name} is not set")
            return 1
    args.work.mkdir(parents=True, exist_ok=True)
    idle = args.idle_vcd
    slow = slow_timescale(idle, args.work)
    cases = [
        ("every_run_idle", {"sustained": idle, "idle": idle, "quarter": idle}, None,
         "power_ratios: FAIL idle is 100.0% of sustained"),
        ("slow_timescale", {"sustained": slow, "idle": idle, "quarter": idle}, None, "differs from SDC clock period"),
        ("wrong_scope", {"sustained": idle, "idle": idle, "quarter": idle}, "xsa_tb/dut", "annotated no pin"),
        ("missing_dump", {"sustained": args.work / "missing.vcd", "idle": idle, "quarter": idle}, None,
         "cannot read"),
    ]

    passed = failed = 0
    for name, vcds, scope, expected in cases:
        code, output = run_check(vcds, args.threads, scope)
        (args.work / f"{name}.log").write_text(output)
        if code != 0 and expected in output:
            passed += 1
            lines = [line for line in output.splitlines() if "FAIL" in line or "Error" in line]
            print(f"refused {name}: {lines[0] if lines else 'exit ' + str(code)}")
        else:
            failed += 1
            print(f"NOT refused {name}: exit {code}, expected '{expected}'")
    slow.unlink()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
