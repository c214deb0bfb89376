#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import statistics
import sys
import tomllib
from pathlib import Path

SIDE_OF_PORT = [("s_axis_*", "west"), ("m_axis_*", "east"),
                ("clk", "south"), ("rst_n", "south"), ("scan_*", "south")]
LEGAL_ORIENTS = {"N", "FN"}

# SPECIFICATION
# The targets are typed here, not read from the flow's settings, which are held to them
# (architecture note, sections Floorplan and Utilization).
SPEC_ASPECT_RATIO = 1.6
SPEC_KEEPOUT_SIZE = 20.0
SPEC_KEEPOUT_X_SHARE = 0.35
SPEC_KEEPOUT_Y_SHARE = 0.60
SPEC_START_UTILIZATION = 0.53
SPEC_SETTINGS = {"aspect_ratio": SPEC_ASPECT_RATIO, "keepout_size": SPEC_KEEPOUT_SIZE,
                 "keepout_x_share": SPEC_KEEPOUT_X_SHARE, "keepout_y_share": SPEC_KEEPOUT_Y_SHARE,
                 "start_utilization": SPEC_START_UTILIZATION}
# The outline's height is rounded up to whole steps of eight rows (0.27 um) and M4 tracks
# (0.048 um), and the width is 1.6 times the height.
OUTLINE_STEP = 2.16
# Cells that the flow adds to the synthesized netlist, in points of the die area: scan
# flip-flops, taps, spares and the placer's buffers up to placement; the clock tree, hold
# and port buffers after it.
PLACED_ALLOWANCE = 0.040
TREE_ALLOWANCE = 0.015
TREE_STAGES = ("cts", "global_route", "routed", "eco", "final")


# SETTINGS
def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^set\s+(\w+)\s+(.*?)\s*(;#.*)?$", line)
        if not match or "[" in match.group(2) or "$" in match.group(2):
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1].split()
        settings[match.group(1)] = value
    return settings


def number(settings, name):
    if name not in settings:
        raise KeyError(f"settings have no {name}")
    return float(settings[name])


# LEF
def lef_words(text):
    words = re.findall(r'"[^"]*"|#[^\n]*|;|[^\s;"#]+', text)
    return [word for word in words if not word.startswith("#")]


NAMED_BLOCKS = ("MACRO", "LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE")
PLAIN_BLOCKS = ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT")


def read_lef(paths):
    lef = {"sizes": {}, "layers": {}, "vias": {}}
    for path in paths:
        words = lef_words(Path(path).read_text())
        index = 0
        while index < len(words):
            word = words[index]
            if word in NAMED_BLOCKS + PLAIN_BLOCKS and index + 1 < len(words):
                name = words[index + 1] if word in NAMED_BLOCKS else word
                end = index + 1
                while end + 1 < len(words) and not (words[end] == "END" and words[end + 1] == name):
                    end += 1
                if end + 1 >= len(words):
                    raise ValueError(f"{path}: {word} {name} has no END")
                body = words[index + 2:end]
                if word == "MACRO":
                    if "SIZE" in body:
                        at = body.index("SIZE")
                        lef["sizes"][name] = (float(body[at + 1]), float(body[at + 3]))
                elif word == "LAYER":
                    lef["layers"][name] = read_layer(body)
                elif word == "VIA":
                    lef["vias"][name] = read_via(body)
                index = end + 2
                continue
            index += 1
    return lef


def lef_statements(body):
    statement = []
    for word in body:
        if word == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(word)


def read_layer(body):
    layer = {"type": None, "width": 0.0, "spacing": 0.0, "table": None, "line_end": 0.0}
    for words in lef_statements(body):
        if words[0] == "TYPE":
            layer["type"] = words[1]
        elif words[0] == "WIDTH" and len(words) == 2:
            layer["width"] = float(words[1])
        elif words[0] == "SPACING":
            layer["spacing"] = max(layer["spacing"], float(words[1]))
        elif words[0] == "SPACINGTABLE" and words[1] == "PARALLELRUNLENGTH":
            rows = " ".join(words[2:]).split("WIDTH")
            lengths = [float(value) for value in rows[0].split()]
            table = []
            for row in rows[1:]:
                values = [float(value) for value in row.split()]
                table.append((values[0], values[1:]))
            layer["table"] = (lengths, table)
        elif words[0] == "PROPERTY" and len(words) == 3:
            layer["line_end"] = max(layer["line_end"], line_end_spacing(words[1], words[2].strip('"')))
    return layer


# A line end of the macro that faces the edge must keep the end-to-end spacing from a line
# end of the chip there, and the forward extent of its end-of-line keep-out from any shape.
def line_end_spacing(name, text):
    spacing = 0.0
    for rule in text.split(";"):
        words = rule.split()
        if name == "LEF58_SPACING" and "ENDOFLINE" in words and "ENDTOEND" in words:
            spacing = max(spacing, float(words[words.index("ENDTOEND") + 1]))
        elif name == "LEF58_EOLKEEPOUT" and words[:1] == ["EOLKEEPOUT"] and "EXTENSION" in words:
            spacing = max(spacing, float(words[words.index("EXTENSION") + 3]))
    return spacing


def read_via(body):
    shapes, layer = [], None
    for words in lef_statements(body):
        if "LAYER" in words:
            layer = words[words.index("LAYER") + 1]
        elif words[0] == "RECT" and layer:
            x1, y1, x2, y2 = (float(value) for value in words[-4:])
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
    return shapes


# The chip can draw shapes as wide as the area itself there, so the wide-metal spacing counts.
def edge_margin(layer, width):
    margin = max(layer["spacing"], layer["line_end"])
    if layer["table"]:
        lengths, table = layer["table"]
        column = max(i for i, length in enumerate(lengths) if length <= width)
        for row_width, values in table:
            if row_width <= width:
                margin = max(margin, values[column])
    return margin


# DEF
def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []


WIRING_STARTS = ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD", "NOSHIELD")
WIRING_OPTIONS = ("SHAPE", "STYLE", "MASK", "TAPERRULE")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def moved(box, x, y):
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


def turned(box, orient):
    x1, y1, x2, y2 = box
    corners = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
               "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
               "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}[orient]
    (ax, ay), (bx, by) = corners(x1, y1), corners(x2, y2)
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def segment_box(start, end, width, extension):
    half = width / 2
    if start[1] == end[1]:
        return (min(start[0], end[0]) - extension, start[1] - half,
                max(start[0], end[0]) + extension, start[1] + half)
    return (start[0] - half, min(start[1], end[1]) - extension,
            start[0] + half, max(start[1], end[1]) + extension)


def read_point(words, index, last, units):
    end = words.index(")", index)
    values = words[index + 1:end]
    x = last[0] if values[0] == "*" else int(values[0]) / units
    y = last[1] if values[1] == "*" else int(values[1]) / units
    extension = int(values[2]) / units if len(values) > 2 else None
    return (x, y), extension, end + 1


def read_wiring(words, units, special, design):
    layer, width, last, virtual = None, 0.0, None, False
    index = 0
    while index < len(words):
        word = words[index]
        if word in WIRING_STARTS and index + 1 < len(words):
            layer, last = words[index + 1], None
            index += 2
            if special and index < len(words) and re.fullmatch(r"\d+", words[index]):
                width = int(words[index]) / units
                index += 1
            else:
                width = design["widths"].get(layer, 0.0)
            continue
        if word == "+" and index + 1 < len(words) and words[index + 1] not in WIRING_OPTIONS + ("RECT", "POLYGON"):
            layer, last = None, None
            index += 1
            continue
        if word == "+" and index + 1 < len(words) and words[index + 1] in ("RECT", "POLYGON") and special:
            rect_layer = words[index + 2]
            end = words.index(";", index) if ";" in words[index:] else len(words)
            following = [i for i in range(index + 3, end) if words[i] == "+"]
            stop = following[0] if following else end
            numbers = [int(value) / units for value in words[index + 3:stop] if re.fullmatch(r"-?\d+", value)]
            xs, ys = numbers[0::2], numbers[1::2]
            design["add"](rect_layer, (min(xs), min(ys), max(xs), max(ys)))
            index = stop
            continue
        if layer is None or word in ("+", ";", "TAPER"):
            index += 1
            continue
        if word == "VIRTUAL":
            virtual = True
            index += 1
            continue
        if word in WIRING_OPTIONS:
            index += 2
            continue
        if word == "RECT" and not special and last is not None:
            dx1, dy1, dx2, dy2 = (int(value) / units for value in words[index + 2:index + 6])
            design["add"](layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            index += 7
            continue
        if word == "(":
            point, extension, index = read_point(words, index, last, units)
            if last is not None and not virtual and point != last:
                if extension is None:
                    extension = 0.0 if special else width / 2
                design["add"](layer, segment_box(last, point, width, extension))
            last, virtual = point, False
            continue
        if last is not None:
            orient = "N"
            if index + 1 < len(words) and words[index + 1] in ORIENTS:
                orient = words[index + 1]
                index += 1
            columns, rows, step_x, step_y = 1, 1, 0.0, 0.0
            if index + 6 < len(words) and words[index + 1] == "DO":
                columns, rows = int(words[index + 2]), int(words[index + 4])
                step_x, step_y = int(words[index + 6]) / units, int(words[index + 7]) / units
                index += 7
            shapes = design["via_shapes"].get(word)
            if shapes is None:
                raise ValueError(f"via {word} has no definition in the LEF or the DEF")
            for column in range(columns):
                for row in range(rows):
                    x, y = last[0] + column * step_x, last[1] + row * step_y
                    for via_layer, box in shapes:
                        design["add"](via_layer, moved(turned(box, orient), x, y))
            if not special:
                layer = next((name for name, _ in shapes if name in design["widths"] and name != layer), layer)
                width = design["widths"].get(layer, width)
        index += 1


def generated_via(words, units):
    values = {}
    for i, word in enumerate(words):
        if word in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN", "OFFSET", "ENCLOSURE", "LAYERS"):
            count = {"ENCLOSURE": 4, "OFFSET": 4, "LAYERS": 3}.get(word, 2)
            values[word] = words[i + 1:i + 1 + count]
    bottom, _, top = values["LAYERS"]
    cut_x, cut_y = (int(value) / units for value in values["CUTSIZE"])
    space_x, space_y = (int(value) / units for value in values["CUTSPACING"])
    rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
    bottom_x, bottom_y, top_x, top_y = (int(value) / units for value in values["ENCLOSURE"])
    origin_x, origin_y = (int(value) / units for value in values.get("ORIGIN", ["0", "0"]))
    offsets = [int(value) / units for value in values.get("OFFSET", ["0"] * 4)]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    shapes = []
    for layer, (enclose_x, enclose_y), (offset_x, offset_y) in (
            (bottom, (bottom_x, bottom_y), offsets[0:2]), (top, (top_x, top_y), offsets[2:4])):
        x, y = origin_x + offset_x, origin_y + offset_y
        shapes.append((layer, (x - half_x - enclose_x, y - half_y - enclose_y,
                               x + half_x + enclose_x, y + half_y + enclose_y)))
    return shapes


# Only the shapes that near() accepts, once the die is known, are kept; all are counted.
def read_def(path, lef, near=None):
    design = {"components": [], "pins": [], "shapes": [], "counts": {},
              "via_shapes": dict(lef["vias"]), "keep": lambda layer, box: True,
              "widths": {name: layer["width"] for name, layer in lef["layers"].items()
                         if layer["type"] == "ROUTING"}}

    def add(layer, box):
        design["counts"][layer] = design["counts"].get(layer, 0) + 1
        if design["keep"](layer, box):
            design["shapes"].append((layer, box))
    design["add"] = add
    section = None
    units = 1000
    body = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                xs, ys = points[0::2], points[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
                if near:
                    design["keep"] = near(design["die"])
            elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS"):
                section, body = words[0], []
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, body, units)
            section = None
            continue
        body.append(line)
    if "die" not in design:
        raise ValueError(f"{path} has no DIEAREA")
    return design


def parse_section(design, section, body, units):
    for words in statements(body):
        if words[0] != "-":
            continue
        if section == "COMPONENTS":
            place = next((i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
            if place is None:
                design["components"].append((words[1], words[2], None, None, None))
                continue
            x, y = int(words[place + 2]) / units, int(words[place + 3]) / units
            design["components"].append((words[1], words[2], x, y, words[place + 5]))
        elif section == "PINS":
            pin = {"name": words[1], "layers": [], "use": "SIGNAL", "boxes": []}
            pending = []
            for i, word in enumerate(words):
                if word == "USE":
                    pin["use"] = words[i + 1]
                elif word == "LAYER":
                    pin["layers"].append(words[i + 1])
                    numbers = [int(value) / units for value in words[i + 2:i + 12] if re.fullmatch(r"-?\d+", value)]
                    x1, y1, x2, y2 = numbers[:4]
                    pending.append((words[i + 1], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                elif word in ("PLACED", "FIXED", "COVER"):
                    pin["x"], pin["y"] = int(words[i + 2]) / units, int(words[i + 3]) / units
                    for layer, box in pending:
                        pin["boxes"].append((layer, moved(turned(box, words[i + 5]), pin["x"], pin["y"])))
                    pending = []
            design["pins"].append(pin)
        elif section in ("SPECIALNETS", "NETS"):
            read_wiring(words[2:], units, section == "SPECIALNETS", design)
        elif section == "VIAS":
            if "RECT" in words or "POLYGON" in words:
                shapes = []
                for i, word in enumerate(words):
                    if word in ("RECT", "POLYGON"):
                        stop = next((j for j in range(i + 2, len(words)) if words[j] in ("+", ";")), len(words))
                        numbers = [int(value) / units for value in words[i + 2:stop] if re.fullmatch(r"-?\d+", value)]
                        xs, ys = numbers[0::2], numbers[1::2]
                        shapes.append((words[i + 1], (min(xs), min(ys), max(xs), max(ys))))
                design["via_shapes"][words[1]] = shapes
            else:
                design["via_shapes"][words[1]] = generated_via(words, units)


# GEOMETRY
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def gap(a, b):
    dx = max(0.0, b[0] - a[2], a[0] - b[2])
    dy = max(0.0, b[1] - a[3], a[1] - b[3])
    return math.hypot(dx, dy)


def on_grid(value, step=0.001):
    return round(round(value / step) * step, 6)


def component_box(component, sizes):
    name, master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def layer_index(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ValueError(f"{name} is no metal layer")
    return int(match.group(1))


def layers_of_range(text):
    return [layer_index(part) for part in str(text).split("-")]


def side_of(pin, die):
    x1, y1, x2, y2 = die
    distance = {"west": pin["x"] - x1, "east": x2 - pin["x"], "south": pin["y"] - y1, "north": y2 - pin["y"]}
    return min(distance, key=distance.get)


# CHAINS
def read_chains(path):
    chains, current = [], None
    for line in Path(path).read_text().splitlines():
        if line.startswith("chain "):
            words = line.split()
            current = {"index": int(words[1]), "scan_in": words[2], "scan_out": words[3],
                       "length": int(words[4]), "flops": []}
            chains.append(current)
        elif line.strip():
            if current is None:
                raise ValueError(f"{path}: flop before the first chain line")
            current["flops"].append(line.strip())
    return chains


# The synthesis report's line "standard cells N, area A um2".
def synthesized_area(path):
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^standard cells \d+, area ([0-9.]+) um2", line)
        if match:
            return float(match.group(1))
    raise ValueError(f"{path} has no line 'standard cells N, area A um2'")


# CHECKS
def check(args):
    faults, notes = [], []
    settings = read_settings(args.settings)
    for name, target in SPEC_SETTINGS.items():
        if abs(number(settings, name) - target) > 1e-9:
            faults.append(f"setting {name} {settings[name]} is not the specification's {target}")
    platform = Path(settings.get("platform_dir", "/opt/orfs/flow/platforms/asap7"))
    lef = read_lef(sorted((platform / "lef").glob("*.lef")))
    sizes = lef["sizes"]
    size = SPEC_KEEPOUT_SIZE
    access_size = number(settings, "access_size")
    low_layers = settings.get("keepout_layers", ["M1", "M2", "M3", "M4"])
    high_layers = settings.get("access_layers", ["M5", "M6", "M7"])
    missing = [name for name in low_layers + high_layers if name not in lef["layers"]]
    if missing:
        raise ValueError(f"the technology LEF has no layer {missing[0]}")
    margins = {name: edge_margin(lef["layers"][name], size) for name in low_layers}
    margins.update({name: edge_margin(lef["layers"][name], access_size) for name in high_layers})

    # The access window is centred on the keep-out and open on the layers above it.
    def areas_of(die):
        centre_x = die[0] + SPEC_KEEPOUT_X_SHARE * (die[2] - die[0])
        centre_y = die[1] + SPEC_KEEPOUT_Y_SHARE * (die[3] - die[1])
        keepout = (on_grid(centre_x - size / 2), on_grid(centre_y - size / 2),
                   on_grid(centre_x + size / 2), on_grid(centre_y + size / 2))
        middle_x, middle_y = (keepout[0] + keepout[2]) / 2, (keepout[1] + keepout[3]) / 2
        access = (on_grid(middle_x - access_size / 2), on_grid(middle_y - access_size / 2),
                  on_grid(middle_x + access_size / 2), on_grid(middle_y + access_size / 2))
        return {name: keepout for name in low_layers} | {name: access for name in high_layers}

    def near(die):
        area = areas_of(die)
        return lambda layer, box: layer in area and gap(box, area[layer]) < 1.0

    design = read_def(args.def_file, lef, near)
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    components = design["components"]
    unknown = sorted({c[1] for c in components if c[1] not in sizes})
    if unknown:
        faults.append(f"masters without a LEF size: {unknown[:5]}")
        return faults, notes

    # Outline and utilization
    ratio = die_width / die_height
    notes.append(f"die {die_width:.3f} x {die_height:.3f} um, ratio {ratio:.3f}")
    if abs(ratio - SPEC_ASPECT_RATIO) > 1e-3:
        faults.append(f"outline ratio {ratio:.4f}, specification {SPEC_ASPECT_RATIO}")
    steps = die_height / OUTLINE_STEP
    if abs(steps - round(steps)) > 1e-6:
        faults.append(f"die height {die_height:.3f} um is no whole number of {OUTLINE_STEP} um steps")
    unplaced = [c[0] for c in components if c[2] is None]
    if unplaced:
        faults.append(f"{len(unplaced)} components are unplaced, such as {unplaced[0]}")
    placed = [c for c in components if c[2] is not None]
    fillers = set(settings.get("filler_cells", []))
    used = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in placed if c[1] not in fillers)
    utilization = used / (die_width * die_height)
    notes.append(f"utilization {100 * utilization:.1f}% ({used:.0f} of {die_width * die_height:.0f} um2, "
                 f"without {sum(1 for c in placed if c[1] in fillers)} fill cells)")
    # Rounding the height up by less than one step leaves the starting utilization between
    # 53% times the square of (height - step) / height and 53%.
    low = SPEC_START_UTILIZATION * ((die_height - OUTLINE_STEP) / die_height) ** 2
    master = settings.get("sram_master", "fakeram7_64x256")
    sram_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in placed if c[1] == master)
    start = (synthesized_area(args.synth_units) + sram_area) / (die_width * die_height)
    notes.append(f"starting utilization {100 * start:.2f}% (synthesized cells and SRAMs), "
                 f"window {100 * low:.2f}% to {100 * SPEC_START_UTILIZATION:.2f}%")
    if not low <= start <= SPEC_START_UTILIZATION:
        faults.append(f"starting utilization {100 * start:.2f}% is outside {100 * low:.2f}% to "
                      f"{100 * SPEC_START_UTILIZATION:.2f}%")
    high = SPEC_START_UTILIZATION + PLACED_ALLOWANCE + (TREE_ALLOWANCE if args.stage in TREE_STAGES else 0.0)
    notes.append(f"{args.stage} utilization window {100 * low:.2f}% to {100 * high:.2f}%")
    if not low <= utilization <= high:
        faults.append(f"utilization {100 * utilization:.1f}% at the {args.stage} stage is outside "
                      f"{100 * low:.2f}% to {100 * high:.2f}%")

    # Keep-out and access window
    area = areas_of(die)
    keepout, access = area[low_layers[0]], area[high_layers[0]]
    notes.append("keep-out " + " ".join(f"{value:.3f}" for value in keepout) + ", access window " +
                 " ".join(f"{value:.3f}" for value in access) + ", margins " +
                 ", ".join(f"{name} {margin:.3f}" for name, margin in margins.items()) + " um")
    cell_margin = margins.get("M1", 0.0)
    inside = [c[0] for c in placed
              if overlaps(component_box(c, sizes), keepout) or gap(component_box(c, sizes), keepout) < cell_margin - 1e-6]
    if inside:
        faults.append(f"{len(inside)} cells overlap the keep-out or come within {cell_margin:.3f} um of it, "
                      f"such as {inside[0]}")
    pin_shapes = [box for pin in design["pins"] for box in pin["boxes"]
                  if box[0] in area and gap(box[1], area[box[0]]) < 1.0]
    shapes = design["shapes"] + pin_shapes
    for label, layers in (("keep-out", low_layers), ("access window", high_layers)):
        own = [s for s in shapes if s[0] in layers]
        names = "/".join(layers)
        within = [s for s in own if overlaps(s[1], area[s[0]])]
        if within:
            faults.append(f"{len(within)} shapes on {names} lie in the {label}, such as {within[0][0]} at "
                          + " ".join(f"{value:.3f}" for value in within[0][1]))
        close = [(gap(s[1], area[s[0]]), s) for s in own if not overlaps(s[1], area[s[0]])
                 and gap(s[1], area[s[0]]) < margins[s[0]] - 1e-6]
        if close:
            distance, (layer, box) = min(close)
            faults.append(f"{len(close)} shapes on {names} come within their layer's margin of the {label} edge, "
                          f"such as {layer} at " + " ".join(f"{value:.3f}" for value in box) +
                          f", {distance:.3f} um from it against {margins[layer]:.3f}")
        closest = {}
        for layer, box in own:
            if not overlaps(box, area[layer]):
                closest[layer] = min(closest.get(layer, math.inf), gap(box, area[layer]))
        notes.append(f"{len(own)} shapes on {names} within 1 um of the {label}" + (", closest on " +
                     ", ".join(f"{name} {closest[name]:.3f}" for name in layers if name in closest) + " um"
                     if closest else ""))

    # Macros
    macros = [c for c in placed if c[1] == master]
    expected = len(settings.get("sram_names", [])) or 7
    if len(macros) != expected:
        faults.append(f"{len(macros)} placed {master}, expected {expected}")
    for macro in macros:
        box = component_box(macro, sizes)
        if macro[4] not in LEGAL_ORIENTS:
            faults.append(f"{macro[0]} has orientation {macro[4]}, allowed {sorted(LEGAL_ORIENTS)}")
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            faults.append(f"{macro[0]} lies outside the die")
        if overlaps(box, keepout):
            faults.append(f"{macro[0]} overlaps the keep-out")
    south_row_end = max((component_box(m, sizes)[2] for m in macros
                         if component_box(m, sizes)[1] <= die[1] + 1e-6), default=die[0])

    # Pins
    side_layers = set(settings.get("pin_layers_side", ["M4", "M6"]))
    south_layers = set(settings.get("pin_layers_south", ["M5"]))
    south = []
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        name = pin["name"].replace("\\", "")
        if "x" not in pin:
            faults.append(f"pin {name} is not placed")
            continue
        wanted = next((side for pattern, side in SIDE_OF_PORT if fnmatch.fnmatchcase(name, pattern)), None)
        side = side_of(pin, die)
        if wanted and side != wanted:
            faults.append(f"pin {name} is on the {side} edge, wanted {wanted}")
        legal = side_layers if side in ("west", "east") else south_layers
        if not set(pin["layers"]) <= legal:
            faults.append(f"pin {name} on {side} edge uses {pin['layers']}, allowed {sorted(legal)}")
        if wanted == "south":
            south.append((pin["x"], name))
            if pin["x"] <= south_row_end:
                faults.append(f"pin {name} at x {pin['x']:.3f} is not east of the south SRAM row ({south_row_end:.3f})")
    if south:
        xs = sorted(x for x, _ in south)
        clk = [x for x, name in south if name == "clk"]
        middle = statistics.median(xs)
        pitch = (xs[-1] - xs[0]) / max(len(xs) - 1, 1)
        if not clk or abs(clk[0] - middle) > pitch + 1e-6:
            faults.append(f"clk is not in the middle of the south pins (median x {middle:.3f})")

    # Scan chains
    chains = read_chains(args.chains)
    count = int(number(settings, "scan_chain_count"))
    lengths = [len(chain["flops"]) for chain in chains]
    notes.append(f"scan chains {lengths}")
    if len(chains) != count:
        faults.append(f"{len(chains)} scan chains, expected {count}")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"scan chains are unbalanced: {lengths}")
    masters = {c[0].replace("\\", ""): c[1] for c in components}
    seen = set()
    sync_pattern = " ".join(settings.get("sync_pattern", ["*u_reset_sync*"]))
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            faults.append(f"chain {chain['index']} lists {len(chain['flops'])} flops, header says {chain['length']}")
        for flop in chain["flops"]:
            if flop in seen:
                faults.append(f"{flop} is in two chains")
            seen.add(flop)
            if not masters.get(flop, "").startswith("SDFH"):
                faults.append(f"chain {chain['index']} holds {flop}, which is no scan flop in the DEF")
                break
        if chain["flops"] and fnmatch.fnmatchcase(chain["flops"][-1], sync_pattern):
            faults.append(f"chain {chain['index']} ends on the synchronizer flop {chain['flops'][-1]}")
    # Spare flops stay out of the chains until a fix in metal uses them.
    if "spare_prefix" not in settings:
        raise KeyError("settings have no spare_prefix")
    spare_pattern = f"{settings['spare_prefix']}_*"
    scan_flops = {name for name, cell in masters.items()
                  if cell.startswith("SDFH") and not fnmatch.fnmatchcase(name, spare_pattern)}
    if scan_flops - seen:
        faults.append(f"{len(scan_flops - seen)} scan flops are in no chain, such as {sorted(scan_flops - seen)[0]}")

    # Routing layers
    top = "M7"
    if args.limits and Path(args.limits).exists():
        limits = tomllib.loads(Path(args.limits).read_text())
        top = limits.get("routing", {}).get("top_layer", top)
    for name in ("signal_layers", "clock_layers"):
        if name not in settings:
            faults.append(f"settings have no {name}")
        elif max(layers_of_range(settings[name])) > layer_index(top):
            faults.append(f"{name} {settings[name]} go above {top}")
    if "top_routing_layer" in settings and layer_index(settings["top_routing_layer"]) > layer_index(top):
        faults.append(f"top_routing_layer {settings['top_routing_layer']} is above {top}")
    high = {layer: count for layer, count in design["counts"].items()
            if re.fullmatch(r"M\d+", layer) and layer_index(layer) > layer_index(top)}
    if high:
        faults.append(f"{sum(high.values())} wires above {top}, such as {next(iter(high))}")
    return faults, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", default="signoff/xsa.limits.toml")
    parser.add_argument("--synth-units", required=True, help="synthesis unit table with the standard-cell area")
    parser.add_argument("--stage", default="placed", help="the layout stage of the DEF")
    args = parser.parse_args()
    try:
        faults, notes = check(args)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_floorplan: cannot check: {error}")
        return 1
    for note in notes:
        print(f"check_floorplan: {note}")
    for fault in faults:
        print(f"check_floorplan: FAIL {fault}")
    print(f"check_floorplan: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
