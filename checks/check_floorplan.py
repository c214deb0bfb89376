#!/usr/bin/env python3
import argparse
import fnmatch
import re
import statistics
import sys
import tomllib
from pathlib import Path

SIDE_OF_PORT = [("s_axis_*", "west"), ("m_axis_*", "east"),
                ("clk", "south"), ("rst_n", "south"), ("scan_*", "south")]
LEGAL_ORIENTS = {"N", "FN"}


# SETTINGS
def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^set\s+(\w+)\s+(.*?)\s*$", line)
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
def read_lef(paths):
    sizes, via_layers = {}, {}
    for path in paths:
        macro = via = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "VIA" and len(words) > 1:
                via = words[1]
                via_layers[via] = set()
            elif words[0] == "LAYER" and via:
                via_layers[via].add(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] in (macro, via):
                macro = via = None
    return sizes, via_layers


# DEF
def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []


WIRING_STARTS = ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD")
WIRING_OPTIONS = ("SHAPE", "STYLE", "MASK", "TAPERRULE")


def segment_box(start, end, width, extension):
    half = width / 2
    if start[1] == end[1]:
        return (min(start[0], end[0]) - extension, start[1] - half,
                max(start[0], end[0]) + extension, start[1] + half)
    return (start[0] - half, min(start[1], end[1]) - extension,
            start[0] + half, max(start[1], end[1]) + extension)


def read_wiring(words, units, special, shapes, vias):
    layer, width, last = None, 0.0, None
    index = 0
    while index < len(words):
        word = words[index]
        if word in WIRING_STARTS and index + 1 < len(words):
            layer, last = words[index + 1], None
            index += 2
            width = 0.0
            if special and index < len(words) and re.fullmatch(r"\d+", words[index]):
                width = int(words[index]) / units
                index += 1
            continue
        if word == "+" and index + 1 < len(words) and words[index + 1] not in WIRING_OPTIONS + ("RECT",):
            layer, last = None, None
            index += 1
            continue
        if layer is None or word in ("+", ";", "TAPER", "VIRTUAL"):
            index += 1
            continue
        if word in WIRING_OPTIONS:
            index += 2
            continue
        if word == "RECT" and special:
            numbers = [int(value) / units for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
            x1, y1, x2, y2 = numbers[:4]
            shapes.append((words[index + 1], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            index += 10
            continue
        if word == "(":
            end = words.index(")", index)
            x, y = words[index + 1], words[index + 2]
            x = last[0] if x == "*" else int(x) / units
            y = last[1] if y == "*" else int(y) / units
            if last is not None:
                extension = 0.0 if special else width / 2
                shapes.append((layer, segment_box(last, (x, y), width, extension)))
            last = (x, y)
            index = end + 1
            continue
        if last is not None:
            vias.append((word, last))
        index += 1


def read_def(path):
    design = {"components": [], "pins": [], "shapes": [], "vias": [], "via_layers": {}}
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
            pin = {"name": words[1], "layers": [], "use": "SIGNAL"}
            for i, word in enumerate(words):
                if word == "USE":
                    pin["use"] = words[i + 1]
                elif word == "LAYER":
                    pin["layers"].append(words[i + 1])
                elif word in ("PLACED", "FIXED"):
                    pin["x"], pin["y"] = int(words[i + 2]) / units, int(words[i + 3]) / units
            design["pins"].append(pin)
        elif section in ("SPECIALNETS", "NETS"):
            read_wiring(words[2:], units, section == "SPECIALNETS", design["shapes"], design["vias"])
        elif section == "VIAS":
            layers = set()
            for i, word in enumerate(words):
                if word == "LAYERS":
                    layers.update(words[i + 1:i + 4])
                elif word == "RECT":
                    layers.add(words[i + 1])
            design["via_layers"][words[1]] = layers


# GEOMETRY
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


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


# CHECKS
def check(args):
    faults, notes = [], []
    settings = read_settings(args.settings)
    platform = Path(settings.get("platform_dir", "/opt/orfs/flow/platforms/asap7"))
    sizes, via_layers = read_lef(sorted((platform / "lef").glob("*.lef")))
    design = read_def(args.def_file)
    via_layers.update(design["via_layers"])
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
    if abs(ratio - number(settings, "aspect_ratio")) > 0.01 * number(settings, "aspect_ratio"):
        faults.append(f"outline ratio {ratio:.3f}, target {settings['aspect_ratio']}")
    unplaced = [c[0] for c in components if c[2] is None]
    if unplaced:
        faults.append(f"{len(unplaced)} components are unplaced, such as {unplaced[0]}")
    placed = [c for c in components if c[2] is not None]
    used = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in placed)
    utilization = used / (die_width * die_height)
    notes.append(f"utilization {100 * utilization:.1f}% ({used:.0f} of {die_width * die_height:.0f} um2)")
    low = number(settings, "start_utilization") - 0.02
    high = number(settings, "max_utilization") / 100
    if not low <= utilization <= high:
        faults.append(f"utilization {100 * utilization:.1f}% is outside {100 * low:.0f}% to {100 * high:.0f}%")

    # Keep-out
    size = number(settings, "keepout_size")
    centre_x = die[0] + number(settings, "keepout_x_share") * die_width
    centre_y = die[1] + number(settings, "keepout_y_share") * die_height
    keepout = (centre_x - size / 2, centre_y - size / 2, centre_x + size / 2, centre_y + size / 2)
    notes.append("keep-out " + " ".join(f"{value:.3f}" for value in keepout))
    inside = [c[0] for c in placed if overlaps(component_box(c, sizes), keepout)]
    if inside:
        faults.append(f"{len(inside)} cells overlap the keep-out, such as {inside[0]}")
    low_layers = set(settings.get("keepout_layers", ["M1", "M2", "M3", "M4"]))
    wires = [s for s in design["shapes"] if s[0] in low_layers and overlaps(s[1], keepout)]
    if wires:
        faults.append(f"{len(wires)} wires on {'/'.join(sorted(low_layers))} lie in the keep-out, "
                      f"such as {wires[0][0]} at {wires[0][1]}")
    cuts = [v for v in design["vias"]
            if via_layers.get(v[0], set()) & low_layers
            and keepout[0] < v[1][0] < keepout[2] and keepout[1] < v[1][1] < keepout[3]]
    if cuts:
        faults.append(f"{len(cuts)} vias touching {'/'.join(sorted(low_layers))} lie in the keep-out, "
                      f"such as {cuts[0][0]} at {cuts[0][1]}")

    # Macros
    master = settings.get("sram_master", "fakeram7_64x256")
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
    scan_flops = {name for name, cell in masters.items() if cell.startswith("SDFH")}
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
    high = [s for s in design["shapes"] if re.fullmatch(r"M\d+", s[0]) and layer_index(s[0]) > layer_index(top)]
    if high:
        faults.append(f"{len(high)} wires above {top}, such as {high[0][0]}")
    return faults, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", default="signoff/xsa.limits.toml")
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
