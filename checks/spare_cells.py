#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from check_floorplan import read_settings, number

NAME = r"^{prefix}_(\d+)_(\d+)_([a-z]+)(\d+)$"
OUTPUT_DIRECTIONS = {"OUTPUT", "INOUT"}
TREE_CELL = re.compile(r"^(BUF|INV)")
CLOCK_GATE = re.compile(r"^ICG")


# LEF
def read_masters(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "pins": {}}
            elif name and words[0] == "SIZE" and pin is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif name and pin and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1]
            elif name and words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


# DEF
def statements(lines):
    text = " ".join(lines)
    return [part.split() for part in text.split(";") if part.strip()]


def read_def(path):
    design = {"components": {}, "nets": {}, "blockages": []}
    units = 1000
    section = None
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
                design["die"] = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif words[0] in ("COMPONENTS", "NETS", "BLOCKAGES"):
                section, body = words[0], []
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            for item in statements(body):
                parse_item(design, section, item, units)
            section = None
            continue
        body.append(line)
    if not design["components"]:
        raise ValueError(f"{path} has no components")
    return design


def parse_item(design, section, words, units):
    if section == "COMPONENTS" and words[0] == "-":
        place = next((i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
        entry = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
        if place is not None:
            entry.update(status=words[place], x=int(words[place + 2]) / units, y=int(words[place + 3]) / units,
                         orient=words[place + 5])
        design["components"][words[1].replace("\\", "")] = entry
    elif section == "NETS" and words[0] == "-":
        pins = []
        index = 2
        while index < len(words) and words[index] == "(":
            pins.append((words[index + 1].replace("\\", ""), words[index + 2]))
            index += 4
        design["nets"][words[1].replace("\\", "")] = pins
    elif section == "BLOCKAGES" and words[0] == "-" and words[1] == "PLACEMENT":
        numbers = [int(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
        design["blockages"].append(("SOFT" in words, tuple(numbers[:4])))


def box_of(entry, masters):
    width, height = masters[entry["master"]]["size"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def distance(point, box):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return dx + dy


# CLOCK
def clock_fault(name, pin, net, design, masters, driver_of, clock_port, tree):
    """Why a spare's clock pin is not on the ungated branch of the tree, or None."""
    if net is None:
        return f"spare clock {name}/{pin} is open"
    stages = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        if ("PIN", clock_port) in design["nets"][net]:
            if tree and stages == 0:
                return f"spare clock {name}/{pin} is on {net} straight from the port, not on the tree"
            return None
        driver = driver_of.get(net)
        if driver is None:
            return f"spare clock {name}/{pin} is on {net}, which nothing drives"
        inst, master = driver
        if master.startswith("TIE"):
            return f"spare clock {name}/{pin} is tied by {inst} on {net}, not on the tree"
        if CLOCK_GATE.match(master):
            return f"spare clock {name}/{pin} is behind the clock gate {inst}"
        if not TREE_CELL.match(master):
            return f"spare clock {name}/{pin} is on {net}, driven by {inst} ({master}), not by the tree"
        inputs = [pin for pin, info in masters[master]["pins"].items()
                  if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")]
        net = design["net_of"].get((inst, inputs[0])) if len(inputs) == 1 else None
        if net is None:
            return f"spare clock {name}/{pin} leads to {inst}, whose input is open"
        stages += 1
    return f"spare clock {name}/{pin} leads into a loop at {net}"


# CHECK
def read_in_use(path, prefix):
    """The spare cells that a fix's list of pin connections wires in."""
    names = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "net" and len(words) == 2:
            continue
        if words[0] != "connect" or len(words) != 4:
            raise ValueError(f"{path} line {number} cannot be read: {line}")
        if words[1].startswith(prefix + "_"):
            names.add(words[1])
    if not names:
        raise ValueError(f"{path} wires in no spare cell")
    return names


def check(args):
    faults, notes = [], []
    settings = read_settings(args.settings)
    for key in ("spare_prefix", "spare_cells", "spare_flavor", "sram_master", "macro_halo", "tap_master"):
        if key not in settings:
            raise KeyError(f"settings have no {key}")
    prefix = settings["spare_prefix"]
    in_use = read_in_use(args.in_use, prefix) if args.in_use else set()
    flavor = settings["spare_flavor"]
    kinds = settings["spare_cells"]
    wanted = sorted((kinds[i], f"{kinds[i + 1]}_{flavor}") for i in range(0, len(kinds), 2))
    reach = number(settings, "spare_register_reach")
    halo = number(settings, "macro_halo")
    platform = Path(settings.get("platform_dir", "/opt/orfs/flow/platforms/asap7"))
    masters = read_masters(sorted((platform / "lef").glob("*.lef")))
    design = read_def(args.def_file)
    components = design["components"]
    unknown = sorted({entry["master"] for entry in components.values() if entry["master"] not in masters})
    if unknown:
        raise ValueError(f"masters without a LEF: {unknown[:3]}")

    # Clusters
    pattern = re.compile(NAME.format(prefix=re.escape(prefix)))
    clusters = {}
    for name, entry in components.items():
        if not name.startswith(prefix + "_"):
            continue
        match = pattern.match(name)
        if not match:
            faults.append(f"{name} does not follow {prefix}_<column>_<row>_<kind><n>")
            continue
        clusters.setdefault((int(match.group(1)), int(match.group(2))), {})[name] = (match.group(3), entry)
    if not clusters:
        faults.append(f"no spare cells named {prefix}_*")
        return faults, notes
    complete = []
    for key, members in sorted(clusters.items()):
        found = sorted((kind, entry["master"]) for kind, entry in members.values())
        label = f"{prefix}_{key[0]}_{key[1]}"
        if found != wanted:
            faults.append(f"cluster {label} holds {found}, not the set in the settings")
            continue
        unplaced = [name for name, (kind, entry) in members.items() if entry["status"] != "FIXED"]
        if unplaced:
            faults.append(f"{unplaced[0]} is not a fixed cell")
            continue
        boxes = [box_of(entry, masters) for kind, entry in members.values()]
        complete.append((label, (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                 max(b[2] for b in boxes), max(b[3] for b in boxes))))

    # Places
    blocked = [("a placement blockage", box) for soft, box in design["blockages"]]
    for name, entry in components.items():
        if entry["master"] == settings["sram_master"] and entry["x"] is not None:
            box = box_of(entry, masters)
            blocked.append((f"the halo of {name}", (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
    for name, (kind, entry) in ((n, m) for members in clusters.values() for n, m in members.items()):
        if entry["x"] is None:
            continue
        box = box_of(entry, masters)
        hit = next((what for what, area in blocked if overlaps(box, area)), None)
        if hit:
            faults.append(f"{name} lies in {hit}")

    unknown_in_use = sorted(in_use - {name for members in clusters.values() for name in members})
    if unknown_in_use:
        faults.append(f"{unknown_in_use[0]} is named in use but is no spare cell of the layout")

    # Connections
    # Every input of a spare but a clock pin is on a net driven by a tie cell of its own
    # cluster, a tie net holds nothing else, and no spare output is connected. A clock pin is
    # on the ungated branch of clk, through buffers and inverters alone. A spare that the
    # fix's list names in use is held to its clock pin alone, and must be wired in: an output
    # on a net or an input off its cluster's ties.
    net_of = {}
    driver_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            master = components.get(inst, {}).get("master")
            if master in masters and masters[master]["pins"].get(pin, {}).get("direction") in OUTPUT_DIRECTIONS:
                driver_of[net] = (inst, master)
    design["net_of"] = net_of
    spare_clocks = 0
    for key, members in clusters.items():
        label = f"{prefix}_{key[0]}_{key[1]}_"
        tie_nets = set()
        for name, (kind, entry) in members.items():
            if kind == "tie":
                for pin, info in masters[entry["master"]]["pins"].items():
                    if info["direction"] in OUTPUT_DIRECTIONS and (name, pin) in net_of:
                        tie_nets.add(net_of[(name, pin)])
        for net in tie_nets:
            strangers = [f"{inst}/{pin}" for inst, pin in design["nets"][net] if not inst.startswith(label)]
            if strangers:
                faults.append(f"tie net {net} also reaches {strangers[0]}")
        for name, (kind, entry) in members.items():
            wired = False
            for pin, info in masters[entry["master"]]["pins"].items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = net_of.get((name, pin))
                if kind == "tie":
                    continue
                if info["use"] != "CLOCK" and name in in_use:
                    if net is not None and (info["direction"] in OUTPUT_DIRECTIONS or net not in tie_nets):
                        wired = True
                    continue
                if info["direction"] in OUTPUT_DIRECTIONS:
                    if net is not None:
                        faults.append(f"spare output {name}/{pin} drives {net}")
                elif info["use"] == "CLOCK":
                    fault = clock_fault(name, pin, net, design, masters, driver_of, args.clock, args.tree)
                    if fault:
                        faults.append(fault)
                    else:
                        spare_clocks += 1
                elif net not in tie_nets:
                    faults.append(f"spare input {name}/{pin} is on {net}, not on a tie of its cluster")
            if name in in_use and not wired:
                faults.append(f"{name} is named in use but is idle: no output on a net, every input on its ties")
    if args.in_use:
        notes.append(f"{len(in_use)} spare cells in use by {args.in_use}: {', '.join(sorted(in_use))}")
    notes.append(f"{spare_clocks} spare clock pins on {args.clock}"
                 f"{' through the tree' if args.tree else ''}, no clock gate on the way")

    # Area
    spare_area = 0.0
    cell_area = 0.0
    for name, entry in components.items():
        master = masters[entry["master"]]
        if entry["master"] == settings["sram_master"] or entry["master"].startswith(("FILLER", "DECAP")) \
                or entry["master"] == settings["tap_master"] or master["size"] is None:
            continue
        area = master["size"][0] * master["size"][1]
        cell_area += area
        if name.startswith(prefix + "_"):
            spare_area += area
    share = 100.0 * spare_area / cell_area
    low, high = number(settings, "spare_share_min"), number(settings, "spare_share_max")
    notes.append(f"{len(complete)} complete clusters of {len(clusters)}, "
                 f"{sum(len(m) for m in clusters.values())} cells, {spare_area:.1f} um2, "
                 f"{share:.2f}% of {cell_area:.1f} um2 of standard cells")
    if not low <= share <= high:
        faults.append(f"the spares take {share:.2f}% of the standard-cell area, outside {low} to {high}%")

    # Reach
    # Each functional register's centre lies within reach of a complete cluster's box.
    worst = (0.0, None)
    far = 0
    for name, entry in components.items():
        if name.startswith(prefix + "_") or entry["x"] is None:
            continue
        if not re.match(r"^(SDFH|DFFH|DFFL|SDFL|ASYNC_DFF)", entry["master"]):
            continue
        box = box_of(entry, masters)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        nearest = min((distance(centre, area), label) for label, area in complete) if complete else (1e9, None)
        if nearest[0] > worst[0]:
            worst = (nearest[0], name)
        if nearest[0] > reach:
            far += 1
            if far <= 5:
                faults.append(f"register {name} lies {nearest[0]:.1f} um from the nearest complete cluster")
    notes.append(f"farthest register {worst[1]} at {worst[0]:.1f} um from a complete cluster (reach {reach} um)")
    if far > 5:
        faults.append(f"{far} registers lie beyond {reach} um of a complete cluster")

    if args.list:
        lines = ["instance cell x_um y_um cluster state"]
        for key, members in sorted(clusters.items()):
            for name in sorted(members):
                entry = members[name][1]
                state = "in_use" if name in in_use else "idle"
                lines.append(f"{name} {entry['master']} {entry['x']:.3f} {entry['y']:.3f} {prefix}_{key[0]}_{key[1]} {state}")
        Path(args.list).write_text("\n".join(lines) + "\n")
        notes.append(f"spare list written to {args.list}")
    return faults, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--list")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--tree", action="store_true")
    parser.add_argument("--in-use", help="a fix's list of pin connections; the spares it wires in are in use")
    args = parser.parse_args()
    try:
        faults, notes = check(args)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"spare_cells: cannot check: {error}")
        return 1
    for note in notes:
        print(f"spare_cells: {note}")
    for fault in faults:
        print(f"spare_cells: FAIL {fault}")
    print(f"spare_cells: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
