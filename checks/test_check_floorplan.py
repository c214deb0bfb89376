#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).with_name("check_floorplan.py")


# The specification's keep-out, typed here as in the check and not read from the settings.
KEEPOUT_SIZE = 20.0
KEEPOUT_X_SHARE = 0.35
KEEPOUT_Y_SHARE = 0.60


def run_check(def_file, chains, settings, units):
    result = subprocess.run([sys.executable, str(CHECK), "--def", str(def_file), "--chains", str(chains),
                             "--settings", str(settings), "--synth-units", str(units)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def units_of(text):
    return int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))


def keepout_centre(text, settings_text):
    numbers = [int(n) for n in re.search(r"^DIEAREA (.*);", text, re.M).group(1).replace("(", " ")
               .replace(")", " ").split()]
    return round(max(numbers[0::2]) * KEEPOUT_X_SHARE), round(max(numbers[1::2]) * KEEPOUT_Y_SHARE)


# BAD INPUTS
def cell_in_keepout(text, settings_text, chains_text):
    x, y = keepout_centre(text, settings_text)
    pattern = re.compile(r"^(\s*- \S+ (?!TAP|fakeram)\S+ \+ PLACED \( )-?\d+ -?\d+( \) \S+)", re.M)
    return pattern.sub(rf"\g<1>{x} {y}\g<2>", text, count=1), settings_text, chains_text


def pin_on_wrong_side(text, settings_text, chains_text):
    numbers = [int(n) for n in re.search(r"^DIEAREA (.*);", text, re.M).group(1).replace("(", " ")
               .replace(")", " ").split()]
    start = text.index("- s_axis_tdata[0] ")
    end = text.index(";", start)
    pin = re.sub(r"PLACED \( -?\d+ (-?\d+) \) \S+", rf"PLACED ( {max(numbers[0::2])} \g<1> ) FW",
                 text[start:end])
    return text[:start] + pin + text[end:], settings_text, chains_text


def macro_turned(text, settings_text, chains_text):
    pattern = re.compile(r"^(\s*- \S+ fakeram7_64x256 \+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) )\S+", re.M)
    return pattern.sub(r"\g<1>S", text, count=1), settings_text, chains_text


def rail_in_keepout(text, settings_text, chains_text):
    x, y = keepout_centre(text, settings_text)
    wire = f"- VDD ( * VDD ) + USE POWER + ROUTED M2 18 ( {x - 1000} {y} ) ( {x + 1000} * ) ;\n"
    start = text.index("\n", text.index("\nSPECIALNETS") + 1) + 1
    return text[:start] + wire + text[start:], settings_text, chains_text


# A grid via stack whose M4 pads end 0.048 um below the keep-out, over the plain spacing of
# M4 but under its wide-metal spacing. The M3 pads keep their margin.
def via_stack_at_edge(text, settings_text, chains_text):
    x, y = keepout_centre(text, settings_text)
    edge = y - round(KEEPOUT_SIZE * units_of(text) / 2)
    point = f"( {x} {edge - 60} )"
    vias = " NEW ".join(f"M{layer} 0 + SHAPE STRIPE {point} VIA{layer}{layer + 1}" for layer in (2, 3, 4))
    wire = f"- VSS ( * VSS ) + USE GROUND + ROUTED {vias} ;\n"
    start = text.index("\n", text.index("\nSPECIALNETS") + 1) + 1
    return text[:start] + wire + text[start:], settings_text, chains_text


# A signal routed on M6 straight across the access window.
def route_in_window(text, settings_text, chains_text):
    x, y = keepout_centre(text, settings_text)
    wire = f"- window_probe + ROUTED M6 ( {x - 3000} {y} ) ( {x + 3000} * ) ;\n"
    start = text.index("\n", text.index("\nNETS") + 1) + 1
    return text[:start] + wire + text[start:], settings_text, chains_text


def chains_unbalanced(text, settings_text, chains_text):
    lines = chains_text.splitlines()
    first = [i for i, line in enumerate(lines) if line.startswith("chain ")]
    moved = lines[first[1] + 1:first[1] + 4]
    del lines[first[1] + 1:first[1] + 4]
    lines[first[0] + 1:first[0] + 1] = moved
    return text, settings_text, "\n".join(lines) + "\n"


def chain_ends_on_sync(text, settings_text, chains_text):
    lines = chains_text.splitlines()
    sync = next(i for i, line in enumerate(lines) if "u_reset_sync" in line)
    heads = [i for i, line in enumerate(lines) if line.startswith("chain ")] + [len(lines)]
    end = next(head for head in heads if head > sync) - 1
    lines[sync], lines[end] = lines[end], lines[sync]
    return text, settings_text, "\n".join(lines) + "\n"


def flop_left_out(text, settings_text, chains_text):
    lines = chains_text.splitlines()
    first = next(i for i, line in enumerate(lines) if line.startswith("chain "))
    header = lines[first].split()
    lines[first] = " ".join(header[:-1] + [str(int(header[-1]) - 1)])
    del lines[first + 1]
    return text, settings_text, "\n".join(lines) + "\n"


def layers_too_high(text, settings_text, chains_text):
    return text, re.sub(r"^set signal_layers \S+", "set signal_layers M2-M8", settings_text, flags=re.M), chains_text


# Each of the floorplan's settings moved off the specification.
def setting_moved(name, value):
    def move(text, settings_text, chains_text):
        return text, re.sub(rf"^set {name} \S+", f"set {name} {value}", settings_text, flags=re.M), chains_text
    move.__name__ = f"{name}_{value}"
    return move


# Cells enough to lift the placed utilization to about 75%, in the die's north-east corner.
def utilization_75(text, settings_text, chains_text):
    numbers = [int(n) for n in re.search(r"^DIEAREA (.*);", text, re.M).group(1).replace("(", " ")
               .replace(")", " ").split()]
    x, y = max(numbers[0::2]) - 5000, max(numbers[1::2]) - 5000
    area_um2 = (max(numbers[0::2]) / 1000) * (max(numbers[1::2]) / 1000)
    count = int(0.2 * area_um2 / (1.35 * 0.27))
    extra = "".join(f"- utilization_probe_{i} SDFHx1_ASAP7_75t_L + PLACED ( {x} {y} ) N ;\n" for i in range(count))
    start = re.search(r"^COMPONENTS \d+ ;\n", text, re.M).end()
    return text[:start] + extra + text[start:], settings_text, chains_text


CASES = [
    (cell_in_keepout, "cells overlap the keep-out"),
    (pin_on_wrong_side, "pin s_axis_tdata[0] is on the east edge"),
    (macro_turned, "has orientation S"),
    (rail_in_keepout, "lie in the keep-out"),
    (via_stack_at_edge, "come within their layer's margin of the keep-out edge, such as M4"),
    (route_in_window, "lie in the access window"),
    (chains_unbalanced, "scan chains are unbalanced"),
    (chain_ends_on_sync, "ends on the synchronizer flop"),
    (flop_left_out, "scan flops are in no chain"),
    (layers_too_high, "signal_layers M2-M8 go above M7"),
    (setting_moved("keepout_x_share", "0.40"), "setting keepout_x_share 0.40 is not the specification's 0.35"),
    (setting_moved("keepout_y_share", "0.55"), "setting keepout_y_share 0.55 is not the specification's 0.6"),
    (setting_moved("keepout_size", "18.0"), "setting keepout_size 18.0 is not the specification's 20.0"),
    (setting_moved("aspect_ratio", "1.5"), "setting aspect_ratio 1.5 is not the specification's 1.6"),
    (setting_moved("start_utilization", "0.60"), "setting start_utilization 0.60 is not the specification's 0.53"),
    (utilization_75, "at the placed stage is outside"),
]

# A synthesized netlist 5% larger than the one laid out starts above 53%.
UNITS_CASES = [
    (lambda units: re.sub(r"^(standard cells \d+, area )([0-9.]+)",
                          lambda m: m.group(1) + f"{float(m.group(2)) * 1.05:.1f}", units, flags=re.M),
     "larger_netlist", "starting utilization"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--synth-units", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    code, output = run_check(args.def_file, args.chains, args.settings, args.synth_units)
    if code != 0:
        print(output)
        print("selftest: FAIL, the check does not pass the placed layout, so bad inputs prove nothing")
        return 1
    print("selftest: the placed layout passes")

    text = Path(args.def_file).read_text()
    settings_text = Path(args.settings).read_text()
    chains_text = Path(args.chains).read_text()
    failures = 0
    for make_bad, expected in CASES:
        bad_def, bad_settings, bad_chains = make_bad(text, settings_text, chains_text)
        if (bad_def, bad_settings, bad_chains) == (text, settings_text, chains_text):
            print(f"selftest: FAIL {make_bad.__name__} changed nothing")
            failures += 1
            continue
        paths = work / f"{make_bad.__name__}.def", work / f"{make_bad.__name__}.chains", \
            work / f"{make_bad.__name__}.settings.tcl"
        for path, content in zip(paths, (bad_def, bad_chains, bad_settings)):
            path.write_text(content)
        code, output = run_check(*paths, args.synth_units)
        if code != 0 and expected in output:
            print(f"selftest: {make_bad.__name__} is refused ({expected})")
        else:
            print(output)
            print(f"selftest: FAIL {make_bad.__name__} exit {code}, wanted a fault with '{expected}'")
            failures += 1
    units_text = Path(args.synth_units).read_text()
    for make_bad, name, expected in UNITS_CASES:
        bad_units = make_bad(units_text)
        if bad_units == units_text:
            print(f"selftest: FAIL {name} changed nothing")
            failures += 1
            continue
        path = work / f"{name}.units.txt"
        path.write_text(bad_units)
        code, output = run_check(args.def_file, args.chains, args.settings, path)
        if code != 0 and f"FAIL {expected}" in output:
            print(f"selftest: {name} is refused ({expected})")
        else:
            print(output)
            print(f"selftest: FAIL {name} exit {code}, wanted a fault with '{expected}'")
            failures += 1
    total = len(CASES) + len(UNITS_CASES)
    print(f"selftest: {'FAIL' if failures else 'PASS'} ({total - failures} of {total} bad inputs refused)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
