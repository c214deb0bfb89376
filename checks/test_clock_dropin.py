#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("clock_dropin.py")


def run_check(logs, fixed):
    command = [sys.executable, str(SCRIPT), "--handoff", str(logs["handoff_ss"]), str(logs["handoff_ff"]),
               "--sram", str(logs["sram_ss"]), str(logs["sram_ff"]), *fixed]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# BAD INPUTS
def shift_handoff(text, corner, amount):
    def shifted(match):
        return f"{match.group(1)}{float(match.group(2)) + amount:.1f} ps late"
    edited, count = re.subn(rf"^(handoff {corner}: mean clock arrival at \d+ registers )([-0-9.]+) ps late", shifted,
                            text, flags=re.M)
    if count != 1:
        raise ValueError(f"no {corner} mean in the hand-off log")
    return edited


def late_sram_pin(text, lead):
    mean = float(re.search(r"registers' mean late arrival ([-0-9.]+) ps", text).group(1))
    edited, count = re.subn(r"^(sram clocks FF: \S+/clk\s+)[-0-9.]+ ps,\s+[-0-9.]+ ps before the mean$",
                            lambda match: f"{match.group(1)}{mean - lead:.1f} ps, {lead:5.1f} ps before the mean",
                            text, count=1, flags=re.M)
    if count != 1:
        raise ValueError("no SRAM pin line in the FF log")
    return edited


def drop_mean(text):
    kept = [line for line in text.splitlines() if "registers' mean late arrival" not in line]
    return "\n".join(kept) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", nargs=2, required=True, type=Path)
    parser.add_argument("--sram", nargs=2, required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("fixed", nargs=argparse.REMAINDER, help="the check's other arguments, after --")
    args = parser.parse_args()
    fixed = args.fixed[1:] if args.fixed[:1] == ["--"] else args.fixed

    shutil.rmtree(args.work, ignore_errors=True)
    args.work.mkdir(parents=True)
    originals = {"handoff_ss": args.handoff[0], "handoff_ff": args.handoff[1], "sram_ss": args.sram[0],
                 "sram_ff": args.sram[1]}
    texts = {key: path.read_text() for key, path in originals.items()}
    cases = [
        ("unchanged", {}, 0, "clock_dropin: PASS"),
        ("ff_mean_late", {"handoff_ff": shift_handoff(texts["handoff_ff"], "FF", 6.0)}, 1, "beyond the tolerance"),
        ("ss_mean_early", {"handoff_ss": shift_handoff(texts["handoff_ss"], "SS", -10.0)}, 1, "beyond the tolerance"),
        ("sram_pin_late", {"sram_ff": late_sram_pin(texts["sram_ff"], 28.0)}, 1, "outside"),
        ("no_register_mean", {"sram_ss": drop_mean(texts["sram_ss"])}, 1, "no registers' mean"),
        ("unreadable_line", {"sram_ff": texts["sram_ff"] + "sram clocks FF: garbled\n"}, 1, "cannot be read"),
    ]
    failed = 0
    for name, edits, expected, message in cases:
        logs = {}
        for key, path in originals.items():
            logs[key] = args.work / f"{name}_{key}.log"
            logs[key].write_text(edits.get(key, texts[key]))
        status, output = run_check(logs, fixed)
        good = status == expected and message in output
        failed += not good
        print(f"{'passed' if good else 'FAILED'} {name}: exit {status}, {output.strip().splitlines()[-1]}")
    print(f"clock-dropin-selftest: {len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
