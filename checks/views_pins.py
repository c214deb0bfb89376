#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LEF_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
SUPPLY_USES = {"POWER": "primary_power", "GROUND": "primary_ground"}
BIT = re.compile(r"^(.+)\[(\d+)\]$")


class Unreadable(Exception):
    pass


# LEF
def read_lef(path, macro):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    size = None
    pins = {}
    in_macro = False
    pin = None
    layer = None
    for number, line in enumerate(lines, start=1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[:2] == ["MACRO", macro]:
            in_macro = True
        elif not in_macro:
            continue
        elif words[:2] == ["END", macro]:
            in_macro = False
        elif words[0] == "SIZE":
            try:
                size = (float(words[1]), float(words[3]))
            except (IndexError, ValueError):
                raise Unreadable(f"{path} line {number}: cannot read the size")
        elif words[0] == "PIN" and pin is None:
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
        elif pin is not None and words[:2] == ["END", pin["name"]]:
            if pin["direction"] is None:
                raise Unreadable(f"{path}: pin {pin['name']} has no direction")
            pins[pin["name"]] = pin
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            if words[1] not in LEF_DIRECTIONS:
                raise Unreadable(f"{path} line {number}: unknown direction {words[1]}")
            pin["direction"] = LEF_DIRECTIONS[words[1]]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            try:
                box = tuple(float(value) for value in words[-5:-1])
            except ValueError:
                raise Unreadable(f"{path} line {number}: cannot read the rectangle")
            pin["shapes"].append((layer, box))
    if size is None:
        raise Unreadable(f"{path} has no macro {macro} with a size")
    if not pins:
        raise Unreadable(f"{path}: macro {macro} has no pins")
    return size, pins


# LIBERTY
TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[(){}:;,]|[^\s(){}:;,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return [token[1:-1] if token.startswith('"') else token for token in TOKEN.findall(text)]


def parse_group(words, at, path):
    """Reads statements up to the closing brace; gives (attributes, groups, next index)."""
    attributes, groups = {}, []
    while at < len(words) and words[at] != "}":
        name = words[at]
        if at + 1 >= len(words):
            raise Unreadable(f"{path}: the file ends inside a statement")
        if words[at + 1] == ":":
            try:
                end = words.index(";", at + 2)
            except ValueError:
                raise Unreadable(f"{path}: attribute {name} has no end")
            attributes[name] = " ".join(words[at + 2:end])
            at = end + 1
        elif words[at + 1] == "(":
            try:
                close = words.index(")", at + 2)
            except ValueError:
                raise Unreadable(f"{path}: {name} has no closing parenthesis")
            arguments = [word for word in words[at + 2:close] if word != ","]
            if close + 1 < len(words) and words[close + 1] == "{":
                inner, children, at = parse_group(words, close + 2, path)
                if at >= len(words):
                    raise Unreadable(f"{path}: group {name} has no closing brace")
                groups.append((name, arguments, inner, children))
                at += 1
            else:
                at = close + 1
                if at < len(words) and words[at] == ";":
                    at += 1
        else:
            raise Unreadable(f"{path}: cannot read '{name} {words[at + 1]}'")
    return attributes, groups, at


def read_liberty(path, cell_name):
    try:
        words = tokens(Path(path).read_text())
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    _, top, at = parse_group(words, 0, path)
    if at != len(words) or len(top) != 1 or top[0][0] != "library":
        raise Unreadable(f"{path}: not one library group")
    _, _, _, library = top[0]
    types = {}
    for name, arguments, attributes, _ in library:
        if name == "type":
            try:
                low, high = sorted((int(attributes["bit_from"]), int(attributes["bit_to"])))
                width = int(attributes["bit_width"])
            except (KeyError, ValueError):
                raise Unreadable(f"{path}: bus type {arguments} cannot be read")
            if width != high - low + 1:
                raise Unreadable(f"{path}: bus type {arguments[0]} is {width} bits wide over {low} to {high}")
            types[arguments[0]] = set(range(low, high + 1))
    cells = [group for group in library if group[0] == "cell" and group[1] == [cell_name]]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells named {cell_name}")
    pins, supplies = {}, {}
    for name, arguments, attributes, children in cells[0][3]:
        if name == "pg_pin":
            supplies[arguments[0]] = attributes.get("pg_type")
        elif name == "pin":
            pins[arguments[0]] = (attributes.get("direction"), None)
        elif name == "bus":
            bus_type = attributes.get("bus_type")
            if bus_type not in types:
                raise Unreadable(f"{path}: bus {arguments[0]} has an unknown type {bus_type}")
            bits = types[bus_type]
            for child, child_arguments, child_attributes, _ in children:
                if child != "pin":
                    continue
                match = BIT.match(child_arguments[0])
                if not match or match.group(1) != arguments[0] or int(match.group(2)) not in bits:
                    raise Unreadable(f"{path}: bus {arguments[0]} holds pin {child_arguments[0]}")
                if child_attributes.get("direction", attributes.get("direction")) != attributes.get("direction"):
                    raise Unreadable(f"{path}: pin {child_arguments[0]} turns against its bus")
            pins[arguments[0]] = (attributes.get("direction"), bits)
    if not pins:
        raise Unreadable(f"{path}: cell {cell_name} has no pins")
    for name, (direction, _) in pins.items():
        if direction not in ("input", "output", "inout"):
            raise Unreadable(f"{path}: pin {name} has the direction {direction}")
    return pins, supplies


# COMPARISON
def lef_ports(lef_pins):
    """Groups the LEF's bits into ports, as a Liberty cell has them."""
    ports, supplies, faults = {}, {}, []
    for name, pin in lef_pins.items():
        if pin["use"] in SUPPLY_USES:
            supplies[name] = SUPPLY_USES[pin["use"]]
            continue
        match = BIT.match(name)
        if not match:
            ports[name] = (pin["direction"], None)
            continue
        base, bit = match.group(1), int(match.group(2))
        direction, bits = ports.get(base, (pin["direction"], set()))
        if bits is None:
            faults.append(f"LEF: {base} is both a single pin and a bus")
            continue
        if direction != pin["direction"]:
            faults.append(f"LEF: bit {name} is {pin['direction']}, the bus {direction}")
        ports[base] = (direction, bits | {bit})
    return ports, supplies, faults


def describe(bits):
    return "single pin" if bits is None else f"{len(bits)} bits [{max(bits)}:{min(bits)}]"


def compare(lef, liberty, label):
    faults = []
    for name in sorted(set(lef) | set(liberty)):
        if name not in liberty:
            faults.append(f"{label}: {name} is in the LEF only")
        elif name not in lef:
            faults.append(f"{label}: {name} is in the Liberty view only")
        else:
            (lef_direction, lef_bits), (lib_direction, lib_bits) = lef[name], liberty[name]
            if lef_direction != lib_direction:
                faults.append(f"{label}: {name} is {lef_direction} in the LEF, {lib_direction} in the Liberty view")
            if lef_bits != lib_bits:
                faults.append(f"{label}: {name} is {describe(lef_bits)} in the LEF, "
                              f"{describe(lib_bits)} in the Liberty view")
    return faults


def edge_of(box, size):
    x1, y1, x2, y2 = box
    width, height = size
    sides = [("west", x1), ("east", width - x2), ("south", y1), ("north", height - y2)]
    side, distance = min(sides, key=lambda item: item[1])
    return side if distance < 0.001 else "inside"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True, action="append")
    parser.add_argument("--cell", default="xsa")
    args = parser.parse_args()

    try:
        size, lef_pins = read_lef(args.lef, args.cell)
        ports, lef_supplies, faults = lef_ports(lef_pins)
        views = [(path, read_liberty(path, args.cell)) for path in args.lib]
    except Unreadable as error:
        print(f"views-pins: {error}")
        return 1

    for path, (lib_ports, lib_supplies) in views:
        label = Path(path).name
        faults += compare(ports, lib_ports, label)
        for name in sorted(set(lef_supplies) | set(lib_supplies)):
            if lef_supplies.get(name) != lib_supplies.get(name):
                faults.append(f"{label}: supply {name} is {lef_supplies.get(name)} in the LEF, "
                              f"{lib_supplies.get(name)} in the Liberty view")

    # PORT TABLE
    rows = []
    for name in sorted(ports):
        direction, bits = ports[name]
        members = [name] if bits is None else [f"{name}[{bit}]" for bit in bits]
        layers = sorted({layer for member in members for layer, _ in lef_pins[member]["shapes"]})
        edges = sorted({edge_of(box, size) for member in members for _, box in lef_pins[member]["shapes"]})
        width = "1" if bits is None else str(len(bits))
        rows.append((name, direction, width, ", ".join(layers), ", ".join(edges)))
    for name in sorted(lef_supplies):
        layers = sorted({layer for layer, _ in lef_pins[name]["shapes"]})
        rows.append((name, lef_supplies[name].replace("primary_", ""), "-", ", ".join(layers), "-"))
    header = ("port", "direction", "width", "layers", "edge")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)

    bits = sum(1 if bits is None else len(bits) for _, bits in ports.values())
    if faults:
        for fault in faults:
            print(f"views-pins: {fault}")
        print(f"PINS FAIL: {len(faults)} differences between the LEF and the Liberty views")
        return 1
    names = ", ".join(Path(path).name for path in args.lib)
    print(f"PINS PASS: {len(ports)} ports ({bits} pins) and {len(lef_supplies)} supplies agree "
          f"between {Path(args.lef).name} and {names}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
