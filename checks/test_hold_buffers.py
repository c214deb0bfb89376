#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).with_name("hold_buffers.py")


def run_check(def_file, lefs, extra=()):
    command = [sys.executable, str(CHECK), "--def", str(def_file)]
    for lef in lefs:
        command += ["--lef", str(lef)]
    result = subprocess.run(command + list(extra), capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# BAD INPUTS
def first_hold(text):
    found = re.search(r"^\s*- (hold\d+) (\S+)", text, re.M)
    if not found:
        raise SystemExit("test_hold_buffers: the layout has no hold buffer to edit")
    return found


def no_nets(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS") + len("\nEND NETS")
    return text[:start] + text[end:]


def open_hold_output(text):
    name = first_hold(text).group(1)
    return re.sub(rf"\( {name} Y \) ?", "", text, count=1)


def hold_on_logic(text):
    found = first_hold(text)
    return text[:found.start(2)] + "AND2x2_ASAP7_75t_L" + text[found.end(2):]


def unknown_master(text):
    return re.sub(r"^(\s*- \S+ )INVx1_ASAP7_75t_L(\s)", r"\g<1>INVx1_OTHERKIT\g<2>", text, count=1, flags=re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lef", action="append", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    args = parser.parse_args()

    code, output = run_check(args.def_file, args.lef)
    if code != 0:
        print(f"the real layout is refused:\n{output}")
        return 1
    summary = [line for line in output.splitlines() if line.startswith("all ")]
    print(f"accepted the real layout: {' '.join(summary[0].split()) if summary else output.strip()}")

    args.work.mkdir(parents=True, exist_ok=True)
    text = args.def_file.read_text()
    cases = [
        ("no_nets", no_nets, (), "has no NETS section"),
        ("open_hold_output", open_hold_output, (), "has an open pin"),
        ("hold_on_logic", hold_on_logic, (), "is named as a hold buffer but is a AND2x2"),
        ("unknown_master", unknown_master, (), "masters without a LEF view: INVx1_OTHERKIT"),
        ("no_hold_names", None, ("--pattern", "^nohold$"), "no component matches"),
        ("missing_def", "missing", (), "No such file"),
    ]

    passed = failed = 0
    for name, edit, extra, expected in cases:
        def_file = args.work / f"{name}.def"
        if edit == "missing":
            def_file.unlink(missing_ok=True)
        elif edit:
            def_file.write_text(edit(text))
        else:
            def_file = args.def_file
        code, output = run_check(def_file, args.lef, extra)
        if def_file != args.def_file:
            def_file.unlink(missing_ok=True)
        if code != 0 and expected in output:
            passed += 1
            print(f"refused {name}: {output.strip().splitlines()[-1]}")
        else:
            failed += 1
            print(f"NOT refused {name}: exit {code}, expected '{expected}'\n{output}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
