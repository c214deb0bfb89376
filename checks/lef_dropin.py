#!/usr/bin/env python3
import argparse
import sys
from decimal import ROUND_HALF_UP, Decimal, InvalidOperation
from fractions import Fraction
from pathlib import Path

DIRECTIONS = {"INPUT", "OUTPUT", "OUTPUT TRISTATE", "INOUT", "FEEDTHRU"}
USES = {"SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK", "TIEOFF", "SCAN"}
SHOWN_ROWS = 20


class Unreadable(Exception):
    pass


class Tokens:
    def __init__(self, path):
        try:
            text = Path(path).read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise Unreadable(f"cannot read {path}: {error}")
        self.path = path
        self.words = []
        for number, line in enumerate(text.splitlines(), start=1):
            line = line.split("#", 1)[0].replace(";", " ; ")
            self.words += [(word, number) for word in line.split()]
        self.at = 0
        self.scale = None

    def fail(self, message):
        line = self.words[max(self.at - 1, 0)][1] if self.words else 0
        raise Unreadable(f"{self.path} line {line}: {message}")

    def next(self):
        if self.at >= len(self.words):
            self.fail("the file ends inside the macro")
        self.at += 1
        return self.words[self.at - 1][0]

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def number(self, text):
        """Rounds to the database grid and gives nanometres."""
        try:
            units = (Decimal(text) * self.scale).to_integral_value(ROUND_HALF_UP)
        except InvalidOperation:
            self.fail(f"'{text}' is not a number")
        return Fraction(int(units) * 1000, self.scale)


# MACRO
def read_shapes(tokens, owner):
    shapes, layer = set(), None
    while (word := tokens.next()) != "END":
        words = tokens.statement()
        if word == "LAYER" and len(words) == 1:
            layer = words[0]
        elif word == "RECT" and layer and len(words) == 4:
            x1, y1, x2, y2 = (tokens.number(value) for value in words)
            shapes.add((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        else:
            tokens.fail(f"cannot read '{' '.join([word] + words)}' in {owner}")
    return shapes


def read_pin(tokens, name):
    pin = {"DIRECTION": None, "USE": None, "ports": []}
    while (word := tokens.next()) != "END":
        if word == "PORT":
            pin["ports"].append(frozenset(read_shapes(tokens, f"pin {name}")))
            continue
        value = " ".join(tokens.statement())
        if value in {"DIRECTION": DIRECTIONS, "USE": USES}.get(word, ()):
            pin[word] = value
        else:
            tokens.fail(f"cannot read '{word} {value}' in pin {name}")
    if tokens.next() != name:
        tokens.fail(f"pin {name} is not closed by its own END")
    pin["ports"] = sorted(pin["ports"], key=sorted)
    return pin


def read_macro(path, macro):
    tokens = Tokens(path)
    words = [word for word, _ in tokens.words]
    units = [index for index in range(len(words) - 2) if words[index:index + 2] == ["DATABASE", "MICRONS"]]
    starts = [index for index in range(len(words) - 1) if words[index:index + 2] == ["MACRO", macro]]
    if len(starts) != 1:
        raise Unreadable(f"{path}: {len(starts)} macros named {macro}, expected one")
    if len(units) != 1 or not words[units[0] + 2].isdigit() or int(words[units[0] + 2]) == 0:
        raise Unreadable(f"{path}: no single DATABASE MICRONS statement")
    tokens.scale = int(words[units[0] + 2])
    tokens.at = starts[0] + 2

    outline = {"SIZE": None, "ORIGIN": (0, 0), "FOREIGN": [], "CLASS": None, "SYMMETRY": None}
    pins, obstructions = {}, set()
    while (word := tokens.next()) != "END":
        if word == "PIN":
            name = tokens.next()
            if name in pins:
                tokens.fail(f"pin {name} is given twice")
            pins[name] = read_pin(tokens, name)
            continue
        if word == "OBS":
            obstructions |= read_shapes(tokens, "OBS")
            continue
        values = tokens.statement()
        if word == "SIZE" and len(values) == 3 and values[1] == "BY":
            outline[word] = (tokens.number(values[0]), tokens.number(values[2]))
        elif word == "ORIGIN" and len(values) == 2:
            outline[word] = tuple(tokens.number(value) for value in values)
        elif word == "FOREIGN" and len(values) in (1, 3, 4):
            point = tuple(tokens.number(value) for value in values[1:3]) or (0, 0)
            orient = values[3] if len(values) == 4 else "N"
            outline[word] = sorted(outline[word] + [(values[0], point, orient)])
        elif word in ("CLASS", "SYMMETRY") and values:
            outline[word] = " ".join(sorted(values) if word == "SYMMETRY" else values)
        else:
            tokens.fail(f"cannot read '{' '.join([word] + values)}' in macro {macro}")
    if tokens.next() != macro:
        tokens.fail(f"macro {macro} is not closed by its own END")
    if outline["SIZE"] is None or not pins:
        raise Unreadable(f"{path}: macro {macro} has no size or no pins")
    return outline, pins, obstructions


# COMPARISON
def show(value):
    if isinstance(value, (tuple, list)):
        return " ".join(show(item) for item in value)
    if isinstance(value, (Fraction, int)):
        return f"{float(value) / 1000:.4f}".rstrip("0").rstrip(".")
    return "-" if value is None else value


def shape_rows(label, old, new):
    rows = [(f"{label} {layer}", show(box), "-") for layer, box in sorted(old - new)]
    return rows + [(f"{label} {layer}", "-", show(box)) for layer, box in sorted(new - old)]


def compare(reference, candidate):
    old_outline, old_pins, old_obstructions = reference
    new_outline, new_pins, new_obstructions = candidate
    rows = [(key, show(old_outline[key]), show(new_outline[key]))
            for key in old_outline if old_outline[key] != new_outline[key]]
    for name in sorted(set(old_pins) | set(new_pins)):
        old, new = old_pins.get(name), new_pins.get(name)
        if old is None or new is None:
            rows.append((f"pin {name}", "-" if old is None else "present", "-" if new is None else "present"))
            continue
        for key in ("DIRECTION", "USE"):
            if old[key] != new[key]:
                rows.append((f"pin {name} {key}", show(old[key]), show(new[key])))
        old_shapes, new_shapes = set().union(*old["ports"]), set().union(*new["ports"])
        rows += shape_rows(f"pin {name}", old_shapes, new_shapes)
        if old_shapes == new_shapes and old["ports"] != new["ports"]:
            rows.append((f"pin {name} ports", f"{len(old['ports'])} ports", f"{len(new['ports'])} ports, regrouped"))
    return rows + shape_rows("OBS", old_obstructions, new_obstructions)


def main():
    parser = argparse.ArgumentParser(description="Checks that an abstract LEF is a drop-in for a released one")
    parser.add_argument("--reference", required=True, help="abstract LEF of the released macro")
    parser.add_argument("--lef", required=True, help="abstract LEF to check against the reference")
    parser.add_argument("--macro", default="xsa", help="macro name in both files (default xsa)")
    args = parser.parse_args()

    try:
        reference = read_macro(args.reference, args.macro)
        candidate = read_macro(args.lef, args.macro)
    except Unreadable as error:
        print(f"lef-dropin: {error}")
        print("LEF DROP-IN FAIL: unreadable input")
        return 2

    rows = compare(reference, candidate)
    if not rows:
        print(f"LEF DROP-IN PASS: {len(reference[1])} pins, {len(reference[2])} obstruction shapes identical")
        return 0
    header = ("difference", "reference", "new")
    shown = rows[:SHOWN_ROWS]
    widths = [max(len(row[column]) for row in shown + [header]) for column in range(3)]
    for row in [header] + shown:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    if len(rows) > SHOWN_ROWS:
        print(f"... {len(rows) - SHOWN_ROWS} more differences")
    print(f"LEF DROP-IN FAIL: {len(rows)} differences")
    return 1


if __name__ == "__main__":
    sys.exit(main())
