#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).with_name("lef_dropin.py")
GRID_STEP = 0.054
NUMBER = re.compile(r"(?<![\w.])-?\d+(\.\d+)?(?![\w.])")


def run_check(reference, lef):
    result = subprocess.run([sys.executable, str(CHECK), "--reference", str(reference), "--lef", str(lef)],
                            capture_output=True, text=True)
    output = (result.stdout + result.stderr).strip()
    return result.returncode, output, output.splitlines()[-1] if output else ""


# MACRO LAYOUT
def split_macro(lines, macro):
    """Gives the lines before the macro, its blocks (a statement, a PIN or the OBS) and the lines after."""
    words = [line.split() for line in lines]
    start = words.index(["MACRO", macro])
    end = words.index(["END", macro])
    blocks, at = [], start + 1
    while at < end:
        closing = {"PIN": ["END", words[at][-1]], "OBS": ["END"]}.get(words[at][0])
        last = words.index(closing, at + 1) if closing else at
        blocks.append(lines[at:last + 1])
        at = last + 1
    return lines[:start + 1], blocks, lines[end:]


def joined(head, blocks, tail):
    return head + [line for block in blocks for line in block] + tail


def signal_pins(blocks):
    return [block for block in blocks if block[0].split()[0] == "PIN" and "USE SIGNAL ;" in " ".join(block)]


def size_of(blocks):
    words = next(block[0].split() for block in blocks if block[0].split()[0] == "SIZE")
    return float(words[1]), float(words[3])


def rect_values(line):
    return [float(value) for value in line.split()[1:5]]


def rect_line(line, values):
    indent = line[:len(line) - len(line.lstrip())]
    return indent + "RECT  " + " ".join(f"{value:.3f}" for value in values) + " ;"


# BAD INPUTS
def moved_pin(lines, macro):
    head, blocks, tail = split_macro(lines, macro)
    width, height = size_of(blocks)
    pin = signal_pins(blocks)[0]
    rects = [index for index, line in enumerate(pin) if line.split()[0] == "RECT"]
    boxes = [rect_values(pin[index]) for index in rects]
    on_horizontal_edge = any(abs(y1) < 1e-6 or abs(y2 - height) < 1e-6 for _, y1, _, y2 in boxes)
    axis = (0, 2) if on_horizontal_edge else (1, 3)
    limit = width if on_horizontal_edge else height
    step = GRID_STEP if max(box[axis[1]] for box in boxes) + GRID_STEP <= limit + 1e-6 else -GRID_STEP
    for index, box in zip(rects, boxes):
        for position in axis:
            box[position] += step
        pin[index] = rect_line(pin[index], box)
    name = pin[0].split()[1]
    note = f"{name} moved {step:+.3f} um in {'x' if on_horizontal_edge else 'y'}"
    return joined(head, blocks, tail), f"pin {name}", note


def renamed_pin(lines, macro):
    head, blocks, tail = split_macro(lines, macro)
    pin = signal_pins(blocks)[-1]
    name = pin[0].split()[1]
    pin[0] = pin[0].replace(f"PIN {name}", f"PIN {name}_renamed")
    pin[-1] = pin[-1].replace(f"END {name}", f"END {name}_renamed")
    return joined(head, blocks, tail), f"pin {name}_renamed", f"{name} renamed"


def changed_obstruction(lines, macro):
    head, blocks, tail = split_macro(lines, macro)
    obstruction = next(block for block in blocks if block[0].split() == ["OBS"])
    index = next(index for index, line in enumerate(obstruction) if line.split()[0] == "RECT")
    layer = next(line.split()[1] for line in reversed(obstruction[:index]) if line.split()[0] == "LAYER")
    box = rect_values(obstruction[index])
    box[2] -= GRID_STEP
    obstruction[index] = rect_line(obstruction[index], box)
    return joined(head, blocks, tail), f"OBS {layer}", f"{layer} obstruction narrowed"


def unknown_statement(lines, macro):
    head, blocks, tail = split_macro(lines, macro)
    blocks.insert(1, ["  PROPERTY release 11 ;"])
    return joined(head, blocks, tail), "cannot read 'PROPERTY", "PROPERTY in the macro"


def empty_file(lines, macro):
    return [], "0 macros", "empty file"


# EQUIVALENT INPUT
def reversed_shapes(lines):
    """Reverses the layers of a PORT or OBS, and the rectangles of each layer."""
    groups = []
    for line in lines:
        if line.split()[0] == "LAYER":
            groups.append([line])
        else:
            groups[-1].append(line)
    return [line for group in reversed(groups) for line in [group[0]] + group[:0:-1]]


def padded(line):
    if line.split()[0] not in ("RECT", "SIZE", "FOREIGN"):
        return line
    return NUMBER.sub(lambda match: match.group(0) + ("0" if "." in match.group(0) else ".0"), line)


def reordered(lines, macro):
    head, blocks, tail = split_macro(lines, macro)
    result = []
    for block in reversed(blocks):
        if block[0].split()[0] == "PIN":
            statements = [line.strip() for line in block[1:-1] if line.split()[0] in ("DIRECTION", "USE")]
            ports, at = [], block.index("    PORT")
            while block[at].strip() == "PORT":
                last = block.index("    END", at)
                ports.append(["\tPORT"] + reversed_shapes(block[at + 1:last]) + ["\tEND"])
                at = last + 1
            result += [block[0], "\t" + "   ".join(reversed(statements))]
            result += [line for port in reversed(ports) for line in port] + [block[-1], ""]
        elif block[0].split() == ["OBS"]:
            result += ["OBS"] + reversed_shapes(block[1:-1]) + ["END"]
        else:
            result.append(block[0])
    result = [padded(re.sub(r" +", "  ", line.strip())) if line else line for line in result]
    result = ["\t" + line if line.startswith("RECT") else line for line in result]
    header = ["# written again by the self-test"] + [line for line in head if not line.startswith("#")]
    return header + result + tail, "LEF DROP-IN PASS", "order, indent, blank space and number format changed"


def main():
    parser = argparse.ArgumentParser(description="Shows that the drop-in check refuses changed abstracts")
    parser.add_argument("--lef", required=True, type=Path, help="abstract LEF the cases are made from")
    parser.add_argument("--macro", default="xsa", help="macro name (default xsa)")
    parser.add_argument("--work", required=True, type=Path, help="folder for the edited copies")
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    lines = args.lef.read_text().splitlines()
    cases = [
        ("moved_pin", moved_pin, 1),
        ("renamed_pin", renamed_pin, 1),
        ("changed_obstruction", changed_obstruction, 1),
        ("reordered", reordered, 0),
        ("unknown_statement", unknown_statement, 2),
        ("empty_file", empty_file, 2),
    ]

    code, output, last = run_check(args.lef, args.lef)
    good = code == 0 and last.startswith("LEF DROP-IN PASS")
    print(f"{'passed' if good else 'FAILED'} itself: exit {code}, {last}")
    failed = 0 if good else 1
    for name, edit, expected_code in cases:
        edited, expected, note = edit(list(lines), args.macro)
        copy = args.work / f"{name}.lef"
        copy.write_text("\n".join(edited) + ("\n" if edited else ""))
        code, output, last = run_check(args.lef, copy)
        verdict = "PASS" if expected_code == 0 else "FAIL"
        good = (code == expected_code and expected in output and edited != lines
                and last.startswith(f"LEF DROP-IN {verdict}"))
        failed += not good
        print(f"{'passed' if good else 'FAILED'} {name} ({note}): exit {code}, {last}")
        if not good:
            print(output)
    print(f"lef-dropin-selftest: {len(cases) + 1 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
