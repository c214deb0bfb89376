#!/usr/bin/env python3
import argparse
import re
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

LYT = "KLayout/asap7.lyt"
LYP = "KLayout/asap7.lyp"
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
DRC_DECK = "drc/asap7.lydrc"
BELOW = "below M1"
OUTLINE = "outline"
UNPLACED = "unplaced"
LISTED_INSTANCES = 10
XOR_MARGIN_UM = 1.0

# Boxes and paths are compared as polygons, so that one shape written in another form is no change.
DIFF_FLAGS = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.BoxesAsPolygons
              | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.FlattenArrayInsts
              | db.LayoutDiff.DontSummarizeMissingLayers)


class CheckError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def layer_text(key):
    return f"{key[0]}/{key[1]}"


# KIT LAYER MAP
def read_lef_stack(path):
    stack, name = [], None
    for line in read_text(path).splitlines():
        words = line.split()
        if line.startswith("LAYER ") and len(words) == 2:
            name = words[1]
        elif name and words[:1] == ["TYPE"]:
            stack.append((name, words[1]))
            name = None
    if not stack:
        raise CheckError(f"no LAYER in {path}")
    return stack


def read_lyt(path):
    try:
        root = ElementTree.fromstring(read_text(path))
    except ElementTree.ParseError as error:
        raise CheckError(f"cannot parse {path}: {error}")
    mapping = root.findtext("reader-options/lefdef/layer-map") or ""
    entries = {name.strip(): (int(layer), int(datatype))
               for name, layer, datatype in re.findall(r"'([^':]+):\s*(\d+)/(\d+)'", mapping)}
    if not entries:
        raise CheckError(f"{path} has no LEF/DEF layer map")
    symbols = {}
    for text in root.findall("connectivity/symbols"):
        name, _, spec = (text.text or "").partition("=")
        symbols[name.strip()] = spec.strip().strip("'")
    connections = [[part.strip() for part in (text.text or "").split(",")]
                   for text in root.findall("connectivity/connection")]
    return entries, symbols, connections


def read_lyp(path):
    try:
        root = ElementTree.fromstring(read_text(path))
    except ElementTree.ParseError as error:
        raise CheckError(f"cannot parse {path}: {error}")
    names = {}
    for properties in root.iter("properties"):
        source = re.match(r"(\d+)/(\d+)", properties.findtext("source") or "")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name") or "").strip()
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name
    return names


def read_deck(path):
    inputs = re.findall(r"^\s*(\w+)\s*=\s*input\(\s*(\d+)\s*,\s*(\d+)\s*\)", read_text(path), re.M)
    if not inputs:
        raise CheckError(f"no layer input in {path}")
    return [(name, (int(layer), int(datatype))) for name, layer, datatype in inputs]


def probe_reader_layers(lyt_path, tech_lef):
    """Layers that the LEF/DEF reader adds beside the map, with the numbers it gives them."""
    technology = db.Technology()
    technology.load(str(lyt_path))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(tech_lef)]
    config.read_lef_with_def = False
    wanted = {config.placement_blockage_layer: "placement blockages", config.region_layer: "regions"}
    units = round(1 / technology.dbu)
    probe = ("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN probe ;\n"
             f"UNITS DISTANCE MICRONS {units} ;\nDIEAREA ( 0 0 ) ( 1000 1000 ) ;\n"
             "REGIONS 1 ;\n- probe_region ( 0 0 ) ( 100 100 ) + TYPE FENCE ;\nEND REGIONS\n"
             "BLOCKAGES 1 ;\n- PLACEMENT RECT ( 0 0 ) ( 100 100 ) ;\nEND BLOCKAGES\nEND DESIGN\n")
    with tempfile.TemporaryDirectory() as folder:
        def_file = Path(folder) / "probe.def"
        def_file.write_text(probe)
        layout = db.Layout()
        layout.read(str(def_file), options)
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name in wanted and info.layer >= 0:
            found[(info.layer, info.datatype)] = info.name
    return found


class LayerPlan:
    def __init__(self, platform):
        self.level = {}  # GDS layer number: level, or BELOW
        self.exact = {}  # (layer, datatype) placed on its own
        self.sources = defaultdict(list)
        self.names = read_lyp(platform / LYP)
        lyt = platform / LYT
        tech_lef = platform / TECH_LEF
        entries, symbols, connections = read_lyt(lyt)
        stack = read_lef_stack(tech_lef)
        self.place_by_lef(stack, entries)
        self.place_by_connectivity(symbols, connections, entries)
        self.place_by_deck(read_deck(platform / DRC_DECK), entries, stack)
        self.place_reader_layers(probe_reader_layers(lyt, tech_lef))

    def set_level(self, number, level, source):
        known = self.level.get(number)
        if known and (known == BELOW) != (level == BELOW):
            raise CheckError(f"the map places layer {number} both at {known} and at {level}")
        self.level.setdefault(number, level)
        if source not in self.sources[number]:
            self.sources[number].append(source)

    # LEF order, GDS numbers from the LEF/DEF layer map
    def place_by_lef(self, stack, entries):
        routing = [name for name, kind in stack if kind == "ROUTING"]
        if not routing:
            raise CheckError("the technology LEF has no routing layer")
        self.first_metal = routing[0]
        first = [name for name, _ in stack].index(self.first_metal)
        self.lef_level = {}
        for position, (name, kind) in enumerate(stack):
            if position < first:
                self.lef_level[name.upper()] = BELOW
            elif kind in ("ROUTING", "CUT"):
                self.lef_level[name.upper()] = name
        if self.first_metal.upper() not in entries:
            raise CheckError(f"the LEF/DEF layer map has no {self.first_metal}")
        self.first_metal_key = entries[self.first_metal.upper()]
        for name, key in entries.items():
            base = name.split(".")[0].upper()
            level = self.lef_level.get(base)
            if level is None:
                self.exact[key] = (OUTLINE, "LEF/DEF map", name)
            elif "." in name:
                self.exact[key] = (level, "LEF/DEF map", name)
            else:
                self.set_level(key[0], level, "technology LEF")

    # Layers joined to M1 through a cut below it
    def place_by_connectivity(self, symbols, connections, entries):
        for connection in connections:
            if len(connection) != 3 or self.lef_level.get(connection[1].upper()) != BELOW:
                continue
            for name in (connection[0], connection[2]):
                for number in self.symbol_numbers(name, symbols, entries):
                    if self.level.get(number, BELOW) == BELOW:
                        self.set_level(number, BELOW, "connectivity")

    @staticmethod
    def symbol_numbers(name, symbols, entries):
        spec = symbols.get(name)
        if spec is None:
            return [entries[name.upper()][0]] if name.upper() in entries else []
        bounds = [int(found) for found in re.findall(r"(\d+)/\d+", spec)]
        if "-" in spec and len(bounds) == 2:
            return list(range(bounds[0], bounds[1] + 1))
        return bounds

    # Process order of the platform's DRC deck
    def place_by_deck(self, inputs, entries, stack):
        keys = [key for _, key in inputs]
        if self.first_metal_key not in keys:
            raise CheckError(f"the DRC deck reads no {self.first_metal} ({layer_text(self.first_metal_key)})")
        first = keys.index(self.first_metal_key)
        lef_names = {name.upper(): name for name, _ in stack}
        for position, (name, key) in enumerate(inputs):
            if position < first:
                self.set_level(key[0], BELOW, "DRC deck")
            elif key[0] not in self.level:
                self.set_level(key[0], lef_names.get(name.upper(), name), "DRC deck")

    def place_reader_layers(self, found):
        for key, name in found.items():
            self.exact.setdefault(key, (OUTLINE, "DEF reader", name))

    def place(self, key):
        if key in self.exact:
            return self.exact[key][0]
        return self.level.get(key[0], UNPLACED)

    def name(self, key):
        if key in self.names:
            return self.names[key]
        if key in self.exact:
            return self.exact[key][2]
        return "?"

    def below_statement(self):
        lines = []
        for source in ("technology LEF", "connectivity", "DRC deck"):
            numbers = sorted(number for number, level in self.level.items()
                             if level == BELOW and source in self.sources[number])
            if numbers:
                lines.append(f"below M1 by the {source}: {' '.join(map(str, numbers))}")
        outlines = sorted(key for key, value in self.exact.items() if value[0] == OUTLINE)
        lines.append("outline layers, no mask: " + ", ".join(
            f"{layer_text(key)} {self.exact[key][2]} ({self.exact[key][1]})" for key in outlines))
        return lines


# LAYOUTS
def read_layout(path):
    if not Path(path).is_file():
        raise CheckError(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {str(error).splitlines()[0]}")
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells")
    return layout


def layer_key(layout, index):
    info = layout.get_info(index)
    return (info.layer, info.datatype)


def layer_trees(layout):
    """Layers with shapes in each cell or below it."""
    own = {index: layer_key(layout, index) for index in layout.layer_indexes()}
    trees = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        layers = {key for index, key in own.items() if not cell.shapes(index).is_empty()}
        for child in cell.each_child_cell():
            layers |= trees[child]
        trees[cell_index] = layers
    return trees


class Changes:
    def __init__(self, base, fixed):
        self.layouts = {"removed": base, "added": fixed}
        self.trees = {"removed": layer_trees(base), "added": layer_trees(fixed)}
        self.shapes = Counter()
        self.instances = Counter()
        self.by_cell = defaultdict(Counter)
        self.listed = []
        self.places = []
        self.inside_cells = set()
        self.top_name = base.top_cell().name
        self.cell = None
        self.layer = None

    def begin_cell(self, cell_a, cell_b):
        self.cell = (cell_a or cell_b).name

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def shape(self, shape, prop_id):
        self.shapes[self.layer] += 1
        if self.cell == self.top_name:
            self.places.append(shape.bbox())
        else:
            self.inside_cells.add(self.cell)

    def instance(self, side):
        def record(instance, prop_id):
            layout = self.layouts[side]
            name = layout.cell(instance.cell_index).name
            layers = self.trees[side][instance.cell_index]
            for key in layers:
                self.instances[key] += 1
            self.by_cell[name][side] += 1
            if self.cell == self.top_name:
                self.places.append(instance.bbox(layout))
            else:
                self.inside_cells.add(self.cell)
            trans = instance.cplx_trans
            place = (f"{trans.disp.x * layout.dbu:.3f},{trans.disp.y * layout.dbu:.3f} um, {trans.angle:g} deg"
                     + (", mirrored" if trans.is_mirror() else ""))
            self.listed.append((side, name, layers, place))
        return record


def compare(base, fixed):
    changes = Changes(base, fixed)
    diff = db.LayoutDiff()
    diff.on_begin_cell += changes.begin_cell
    diff.on_begin_layer += changes.begin_layer
    for kind in ("box", "polygon", "path", "text", "edge", "edge_pair"):
        getattr(diff, f"on_{kind}_in_a_only").add(changes.shape)
        getattr(diff, f"on_{kind}_in_b_only").add(changes.shape)
    diff.on_instance_in_a_only += changes.instance("removed")
    diff.on_instance_in_b_only += changes.instance("added")
    diff.compare(base.top_cell(), fixed.top_cell(), DIFF_FLAGS)
    return changes


# FLAT CROSS-CHECK
def window_xor(base, fixed, windows, keys):
    """Polygons of the merged flat XOR of each layer inside the windows."""
    boxes = [polygon.bbox() for polygon in windows.each()]
    flat = {}
    for key in keys:
        regions = []
        for layout in (base, fixed):
            index = layout.find_layer(*key)
            region = db.Region()
            if index is not None:
                for box in boxes:
                    region.insert(layout.top_cell().begin_shapes_rec_touching(index, box))
            regions.append(region & windows)
        flat[key] = (regions[0] ^ regions[1]).count()
    return flat


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


# REPORT
def run(args):
    started = time.time()
    plan = LayerPlan(args.platform)
    base = read_layout(args.base)
    fixed = read_layout(args.fixed)
    print(f"mask_compare: base {args.base}")
    print(f"mask_compare: fixed {args.fixed}")

    # CELLS AND UNITS
    reasons = []
    if base.dbu != fixed.dbu:
        print(f"mask_compare: FAIL, the database unit differs ({base.dbu} um against {fixed.dbu} um)")
        return 1
    top_base, top_fixed = base.top_cell().name, fixed.top_cell().name
    if top_base != top_fixed:
        reasons.append(f"the top cell differs ({top_base} against {top_fixed})")
    cells_base = {cell.name for cell in base.each_cell()}
    cells_fixed = {cell.name for cell in fixed.each_cell()}
    if cells_base != cells_fixed:
        removed = sorted(cells_base - cells_fixed)
        added = sorted(cells_fixed - cells_base)
        reasons.append(f"the cell set differs (removed {len(removed)}: {' '.join(removed[:5]) or '-'}, "
                       f"added {len(added)}: {' '.join(added[:5]) or '-'})")
    print(f"mask_compare: top {top_base} and {top_fixed}, {len(cells_base)} and {len(cells_fixed)} cells, "
          f"database unit {base.dbu} um")
    for line in plan.below_statement():
        print(f"mask_compare: {line}")

    # HIERARCHICAL COMPARE
    changes = compare(base, fixed)
    keys = sorted({layer_key(base, index) for index in base.layer_indexes()}
                  | {layer_key(fixed, index) for index in fixed.layer_indexes()})
    for name in sorted(changes.by_cell):
        counts = changes.by_cell[name]
        print(f"mask_compare: instances of {name}: {counts['removed']} removed, {counts['added']} added")
    held = [entry for entry in changes.listed
            if any(plan.place(key) in (BELOW, OUTLINE, UNPLACED) for key in entry[2])]
    for side, name, _, trans in held[:LISTED_INSTANCES]:
        print(f"mask_compare:   {side} {name} at {trans}")
    if len(held) > LISTED_INSTANCES:
        print(f"mask_compare:   and {len(held) - LISTED_INSTANCES} more instances of cells with layers below M1")
    if changes.inside_cells:
        print(f"mask_compare: cell definitions differ: {' '.join(sorted(changes.inside_cells))}")

    # FLAT XOR
    # Where every change lies in the top cell, a flat XOR in windows around them covers
    # the whole die, so it tells which masks change once the shapes are merged.
    windows = None
    if args.xor_window:
        windows = db.Region(db.DBox(*args.xor_window).to_itype(base.dbu))
    elif changes.places:
        margin = round(XOR_MARGIN_UM / base.dbu)
        windows = db.Region([place.enlarged(margin, margin) for place in changes.places]).merged()
        area = windows.area() * base.dbu ** 2
        print(f"mask_compare: top-level changes lie in {area:.0f} um2")
        if changes.inside_cells or area > args.xor_limit:
            print(f"mask_compare: no flat XOR, the changes are not bounded in {args.xor_limit:.0f} um2 of the top cell")
            windows = None
    flat = {}
    if windows:
        flat = window_xor(base, fixed, windows, keys)
        print(f"mask_compare: flat XOR of every layer in {plural(windows.count(), 'window')} "
              f"within {windows.bbox().to_dtype(base.dbu)} um")

    # LAYERS
    differing, front_end, outlines, unplaced, flat_only = [], [], [], [], []
    print(f"{'layer':<9} {'name':<18} {'level':<9} result")
    for key in keys:
        level = plan.place(key)
        shapes, instances = changes.shapes[key], changes.instances[key]
        result = "same"
        if shapes or instances:
            result = f"differs  {plural(shapes, 'shape')}, {plural(instances, 'instance')}"
            differing.append(key)
            if level == BELOW:
                front_end.append(key)
            elif level == OUTLINE:
                outlines.append(key)
        if key in flat:
            result += f", merged {'differs' if flat[key] else 'same'}"
            if flat[key] and not (shapes or instances):
                flat_only.append(key)
        if level == UNPLACED:
            unplaced.append(key)
        print(f"{layer_text(key):<9} {plan.name(key):<18} {level:<9} {result}")

    # VERDICT
    print("differing layers: " + (", ".join(f"{layer_text(key)} {plan.place(key)}" for key in differing) or "none"))
    if flat:
        print("merged geometry differs: " + (", ".join(
            f"{layer_text(key)} {plan.place(key)}" for key in keys if flat[key]) or "none"))
    if front_end:
        reasons.append("layers below M1 differ: " + ", ".join(
            f"{layer_text(key)} {plan.name(key)}" for key in front_end))
    if outlines:
        reasons.append("outline layers differ: " + ", ".join(
            f"{layer_text(key)} {plan.name(key)}" for key in outlines))
    if unplaced:
        reasons.append("cannot place " + " ".join(layer_text(key) for key in unplaced)
                       + " above or below M1 from the map")
    if flat_only:
        reasons.append("the flat XOR differs where the hierarchical compare found no change: "
                       + " ".join(layer_text(key) for key in flat_only))
    for reason in reasons:
        print(f"reason: {reason}")
    elapsed = time.time() - started
    if reasons:
        print(f"mask_compare: FAIL, {plural(len(reasons), 'reason')}, {elapsed:.1f} s")
        return 1
    print(f"mask_compare: PASS, {plural(len(differing), 'layer')} differ, none below M1, {elapsed:.1f} s")
    return 0


def window_argument(text):
    values = [float(value) for value in text.split(",")]
    if len(values) != 4:
        raise argparse.ArgumentTypeError("expected x1,y1,x2,y2 in um")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, type=Path)
    parser.add_argument("--fixed", required=True, type=Path)
    parser.add_argument("--platform", required=True, type=Path)
    parser.add_argument("--xor-window", type=window_argument, help="x1,y1,x2,y2 in um")
    parser.add_argument("--xor-limit", type=float, default=10000.0,
                        help="largest area of windows around the changes in um2 that is checked flat")
    args = parser.parse_args()
    try:
        return run(args)
    except (CheckError, RuntimeError) as error:
        print(f"mask_compare: FAIL, cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
