#!/usr/bin/env python3
import argparse
import os
import re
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


def spare_tie_toggling(idle_vcd, work):
    """The idle dump with both tie nets of one spare cluster switching with the clock, as if the
    cluster's flip-flop had D on a functional net and were still counted as idle."""
    copy = work / "spare_tie_toggling.vcd"
    clock = None
    cluster = None
    ties = []
    with open(idle_vcd, "rb") as source, open(copy, "wb") as target:
        for line in source:
            target.write(line)
            words = line.split()
            if words[:1] == [b"$var"] and len(words) >= 6:
                if words[4] == b"clk" and clock is None:
                    clock = words[3]
                found = re.fullmatch(rb"(u_spare_\d+_\d+)_tie\d+_low", words[4])
                if found and cluster in (None, found[1]):
                    cluster = found[1]
                    ties.append(words[3])
            if words[:2] == [b"$enddefinitions", b"$end"]:
                break
        if clock is None or not ties:
            raise ValueError(f"{idle_vcd}: no clk or no spare tie net in its definitions")
        # Every change of the clock is written for the tie nets too.
        changes = {value + clock: [value + tie + b"\n" for tie in ties] for value in (b"0", b"1")}
        for line in source:
            target.write(line)
            copies = changes.get(line.rstrip())
            if copies:
                target.writelines(copies)
    return copy, cluster.decode()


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
    toggling, cluster = spare_tie_toggling(idle, args.work)
    cases = [
        ("every_run_idle", {"sustained": idle, "idle": idle, "quarter": idle}, None,
         "power_ratios: FAIL idle is 100.0% of sustained"),
        ("slow_timescale", {"sustained": slow, "idle": idle, "quarter": idle}, None,
         "the clock period of the dump differs from the constraints"),
        ("empty_dump", {"sustained": idle, "idle": empty, "quarter": idle}, None, "which spans no time"),
        ("wrong_scope", {"sustained": idle, "idle": idle, "quarter": idle}, "xsa_tb/dut", "no activity read from"),
        ("missing_dump", {"sustained": args.work / "missing.vcd", "idle": idle, "quarter": idle}, None,
         "cannot read"),
        ("spare_tie_toggling", {"sustained": toggling, "idle": idle, "quarter": idle}, None,
         f"{cluster}_flop0/D ("),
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
    toggling.unlink()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
