#!/usr/bin/env python3
import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("power_split.tcl")

# A latch is storage that the split counts as no register, so it must fall in no class.
ADD_LATCH = """read_db $::env(XSA_DB)
set master [[ord::get_db] findMaster DHLx1_ASAP7_75t_L]
if {$master eq "NULL"} { error "no DHLx1_ASAP7_75t_L in the database" }
odb::dbInst_create [ord::get_db_block] $master stray_latch
write_db $::env(XSA_DB_OUT)
"""


def run_split(tool, work, name, vcd, window, scope=None, database=None):
    environment = dict(os.environ)
    environment.update({"XSA_VCD": str(vcd), "XSA_POWER_WINDOW": str(window), "XSA_POWER_RUN": "idle",
                        "XSA_POWER_SPLIT": str(work / f"{name}.txt")})
    if scope:
        environment["XSA_VCD_SCOPE"] = scope
    if database:
        environment["XSA_DB"] = str(database)
    log = work / f"{name}.log"
    log.unlink(missing_ok=True)
    result = subprocess.run(shlex.split(tool) + ["-log", str(log), str(SCRIPT)],
                            capture_output=True, text=True, env=environment)
    output = log.read_text() if log.exists() else ""
    return result.returncode, output + result.stdout + result.stderr


# BAD INPUTS
def truncated_dump(idle_vcd, work):
    """The idle dump cut at a line two thirds into its changes, as a simulation that stopped early."""
    copy = work / "truncated.vcd"
    data = idle_vcd.read_bytes()
    start = data.find(b"$enddefinitions")
    if start < 0:
        raise ValueError(f"{idle_vcd}: no $enddefinitions")
    cut = data.index(b"\n", start + (len(data) - start) * 2 // 3) + 1
    copy.write_bytes(data[:cut])
    return copy


def database_with_latch(tool, work):
    script = work / "add_latch.tcl"
    script.write_text(ADD_LATCH)
    database = work / "stray_latch.odb"
    environment = dict(os.environ, XSA_DB_OUT=str(database))
    result = subprocess.run(shlex.split(tool) + ["-log", str(work / "add_latch.log"), str(script)],
                            capture_output=True, text=True, env=environment)
    if result.returncode != 0 or not database.exists():
        raise RuntimeError(f"the database with a latch was not written, see {work / 'add_latch.log'}")
    script.unlink()
    return database


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--idle-vcd", required=True, type=Path)
    parser.add_argument("--idle-window", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--tool", required=True)
    args = parser.parse_args()

    for name in ("XSA_DB", "XSA_CORNER", "XSA_VCD_SCOPE"):
        if not os.environ.get(name):
            print(f"test_power_split: {name} is not set")
            return 1
    args.work.mkdir(parents=True, exist_ok=True)
    truncated = truncated_dump(args.idle_vcd, args.work)
    latch_database = database_with_latch(args.tool, args.work)

    failed = 0
    code, output = run_split(args.tool, args.work, "good", args.idle_vcd, args.idle_window)
    table = args.work / "good.txt"
    if code == 0 and "power_split: PASS" in output and table.exists() and "standard cells: split" in table.read_text():
        line = next(line for line in table.read_text().splitlines() if line.startswith("standard cells"))
        print(f"idle dump: {line}")
    else:
        failed += 1
        print(f"idle dump: exit {code}, no table or no PASS")

    cases = [
        ("truncated_dump", truncated, args.idle_window, None, None, "not the window"),
        ("missing_dump", args.work / "missing.vcd", args.idle_window, None, None, "cannot read"),
        ("missing_window", args.idle_vcd, args.work / "missing.window", None, None, "cannot read"),
        ("wrong_scope", args.idle_vcd, args.idle_window, "xsa_tb/dut", None, "no activity read from"),
        ("stray_latch", args.idle_vcd, args.idle_window, None, latch_database, "cells fall in no class"),
    ]
    for name, vcd, window, scope, database, expected in cases:
        code, output = run_split(args.tool, args.work, name, vcd, window, scope, database)
        if code != 0 and expected in output:
            lines = [line for line in output.splitlines() if line.startswith(("power_split:", "Error"))]
            print(f"refused {name}: {lines[0] if lines else 'exit ' + str(code)}")
        else:
            failed += 1
            print(f"NOT refused {name}: exit {code}, expected '{expected}'")
    truncated.unlink()
    latch_database.unlink()
    print("test_power_split: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
