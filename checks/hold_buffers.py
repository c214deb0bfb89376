#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CLASSES = ("scan SI hop", "functional", "SRAM pin", "other")
FILL = re.compile(r"^(FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
HOP_KINDS = ("within a gate", "between gates of a branch", "between branches", "from scan_in")


class LayoutError(Exception):
    pass


# LEF
def read_lef(paths):
    pins, kinds, sizes = {}, {}, {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                pins[macro] = {}
                kinds[macro] = "CORE"
            elif macro and words[0] == "CLASS" and pin is None:
                kinds[macro] = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and words[0] == "PIN":
                pin = words[1]
                pins[macro][pin] = "INOUT"
            elif pin and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = pin = None
    if not pins:
        raise LayoutError("no MACRO in the LEF files")
    return pins, kinds, sizes


# DEF
def statements(lines):
    text = []
    for line in lines:
        if not text and line.lstrip().startswith("END "):
            yield line.split()
            continue
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []


def read_def(path):
    components, ports, nets = {}, {}, {}
    die = None
    dbu = None
    section = None
    declared = {}
    with open(path) as handle:
        for words in statements(handle):
            if not words:
                continue
            head = words[0]
            if head in ("COMPONENTS", "PINS", "NETS"):
                section = head
                declared[head] = int(words[1])
                continue
            if head == "END":
                section = None
                continue
            if head == "UNITS" and len(words) > 3:
                dbu = float(words[3])
                continue
            if head == "DIEAREA":
                points = [float(word) for word in words[1:] if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                die = (points[0], points[1], points[2], points[3])
                continue
            if head != "-" or section is None:
                continue
            if section == "COMPONENTS":
                components[words[1]] = words[2]
            elif section == "PINS":
                direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INOUT"
                ports[words[1]] = (words[3] if words[2] == "+" and words[3] == "NET" else words[1], direction)
            elif section == "NETS":
                members = []
                index = 2
                while index < len(words) and words[index] == "(":
                    members.append((words[index + 1], words[index + 2]))
                    index += 4
                nets[words[1]] = members
    for name, found in (("COMPONENTS", components), ("NETS", nets)):
        if name not in declared:
            raise LayoutError(f"{path} has no {name} section")
        if len(found) != declared[name]:
            raise LayoutError(f"{path} declares {declared[name]} {name} but holds {len(found)}")
    if die is None or dbu is None:
        raise LayoutError(f"{path} has no DIEAREA or UNITS")
    return components, ports, nets, [value / dbu for value in die]


# CONNECTIVITY
class Layout:
    def __init__(self, components, ports, nets, pins, kinds):
        self.components = components
        self.pins = pins
        self.kinds = kinds
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        unknown = {master for master in components.values() if master not in pins}
        if unknown:
            raise LayoutError(f"masters without a LEF view: {', '.join(sorted(unknown)[:5])}")
        for net, members in nets.items():
            for inst, pin in members:
                if inst == "PIN":
                    direction = ports.get(pin, (pin, "INOUT"))[1]
                    if direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                if inst not in components:
                    raise LayoutError(f"net {net} names {inst}, which is no component")
                self.net_of[(inst, pin)] = net
                direction = pins[components[inst]].get(pin)
                if direction is None:
                    raise LayoutError(f"{components[inst]} has no pin {pin} ({inst})")
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                elif direction == "INPUT":
                    self.loads[net].append((inst, pin))

    def is_macro(self, inst):
        return self.kinds[self.components[inst]] == "BLOCK"


# HOLD BUFFERS
def buffer_pins(layout, name):
    master = layout.components[name]
    directions = layout.pins[master]
    inputs = [pin for pin, way in directions.items() if way == "INPUT"]
    outputs = [pin for pin, way in directions.items() if way == "OUTPUT"]
    if not master.startswith("BUF") or len(inputs) != 1 or len(outputs) != 1:
        raise LayoutError(f"{name} is named as a hold buffer but is a {master}")
    net_in = layout.net_of.get((name, inputs[0]))
    net_out = layout.net_of.get((name, outputs[0]))
    if net_in is None or net_out is None:
        raise LayoutError(f"hold buffer {name} has an open pin")
    return net_in, net_out


# TIMING ENDS
# A hold buffer is put in front of the logic of a path as often as in front of its end,
# so each buffer is followed through combinational cells to the pins where hold is checked.
def end_kind(layout, inst, pin):
    if inst == "PIN":
        return "port"
    master = layout.components[inst]
    if layout.is_macro(inst):
        return "SRAM " + re.sub(r"\[.*", "", pin)
    if master.startswith("ICG"):
        return "clock gate " + pin
    if SEQUENTIAL.match(master):
        return "flop " + pin
    return None


def net_ends(layout, net, known, open_nets):
    if net in known:
        return known[net]
    if net in open_nets:
        raise LayoutError(f"combinational loop through net {net}")
    open_nets.add(net)
    ends = set()
    for inst, pin in layout.loads[net]:
        kind = end_kind(layout, inst, pin)
        if kind is not None:
            ends.add(kind)
            continue
        directions = layout.pins[layout.components[inst]]
        for out_pin, way in directions.items():
            out_net = layout.net_of.get((inst, out_pin))
            if way == "OUTPUT" and out_net is not None:
                ends |= net_ends(layout, out_net, known, open_nets)
    open_nets.discard(net)
    known[net] = frozenset(ends)
    return known[net]


def net_srams(layout, net, known):
    if net in known:
        return known[net]
    srams = set()
    for inst, pin in layout.loads[net]:
        if inst == "PIN" or end_kind(layout, inst, pin) is not None:
            if inst != "PIN" and layout.is_macro(inst):
                srams.add(inst)
            continue
        for out_pin, way in layout.pins[layout.components[inst]].items():
            out_net = layout.net_of.get((inst, out_pin))
            if way == "OUTPUT" and out_net is not None:
                srams |= net_srams(layout, out_net, known)
    known[net] = frozenset(srams)
    return known[net]


def classify(ends):
    if not ends:
        return "other", "no timing end"
    if ends == {"flop SI"}:
        return "scan SI hop", "SI"
    label = ", ".join(sorted(ends))
    if any(kind.startswith("SRAM") for kind in ends):
        return "SRAM pin", label
    if "port" in ends or "flop SI" in ends or "flop SE" in ends:
        return "other", label
    return "functional", label


# SCAN HOPS
# Each SI is followed back through buffers to the flop that launches into it, and both
# flops up their clock nets to the gates above them. The top gate is the unit's branch.
def gates_above(layout, inst, cache):
    if inst in cache:
        return cache[inst]
    gates = []
    net = layout.net_of.get((inst, "CLK"))
    while True:
        if net is None:
            raise LayoutError(f"{inst} has an open clock pin")
        driver = layout.driver.get(net)
        if driver is None:
            raise LayoutError(f"clock net {net} has no driver")
        if driver[0] == "PIN":
            break
        master = layout.components[driver[0]]
        if master.startswith("ICG"):
            gates.insert(0, driver[0])
            net = layout.net_of.get((driver[0], "CLK"))
        elif REPEATER.match(master):
            net = layout.net_of.get((driver[0], "A"))
        else:
            raise LayoutError(f"the clock of {inst} comes from {master} {driver[0]}")
    cache[inst] = tuple(gates)
    return cache[inst]


SPARE = re.compile(r"^u_spare_\d+_\d+_[a-z]+\d+$")


def scan_hops(layout, holds):
    hops = Counter()
    buffered = Counter()
    cache = {}
    for inst, master in layout.components.items():
        # Spare flops are in no chain: their SI is tied low until a fix in metal uses them.
        if not master.startswith("SDF") or SPARE.match(inst):
            continue
        net = layout.net_of.get((inst, "SI"))
        held = False
        while True:
            driver = layout.driver.get(net) if net else None
            if driver is None:
                raise LayoutError(f"the SI pin of {inst} has no driver")
            if driver[0] == "PIN" or not REPEATER.match(layout.components[driver[0]]):
                break
            held = held or driver[0] in holds
            net = layout.net_of.get((driver[0], "A"))
        if driver[0] == "PIN":
            kind = "from scan_in"
        elif driver[1] != "QN":
            raise LayoutError(f"the SI pin of {inst} is driven by {driver[0]}/{driver[1]}")
        else:
            launch = gates_above(layout, driver[0], cache)
            capture = gates_above(layout, inst, cache)
            if launch[-1:] == capture[-1:]:
                kind = "within a gate"
            elif launch[:1] == capture[:1]:
                kind = "between gates of a branch"
            else:
                kind = "between branches"
        hops[kind] += 1
        buffered[kind] += held
    if not hops:
        raise LayoutError("no scan flop found")
    return hops, buffered


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lef", action="append", required=True, type=Path)
    parser.add_argument("--pattern", default=r"^hold\d+$", help="names that repair gives hold buffers")
    parser.add_argument("--trees", type=Path, help="write a line for every tree of hold buffers")
    args = parser.parse_args()

    try:
        pins, kinds, sizes = read_lef(args.lef)
        components, ports, nets, die = read_def(args.def_file)
        layout = Layout(components, ports, nets, pins, kinds)
        pattern = re.compile(args.pattern)
        holds = {name for name in components if pattern.match(name)}
        if not holds:
            raise LayoutError(f"no component matches {args.pattern}")
        inputs, outputs = {}, {}
        for name in holds:
            inputs[name], outputs[name] = buffer_pins(layout, name)

        by_class = Counter()
        trees_by_class = Counter()
        by_kind = Counter()
        tree_lines = []
        known = {}
        sram_known = {}
        by_sram = Counter()
        heads = sorted(name for name in holds if layout.driver.get(inputs[name], ("PIN",))[0] not in holds)
        for head in heads:
            driver = layout.driver.get(inputs[head])
            if driver is None:
                raise LayoutError(f"the input of hold buffer {head} has no driver")
            tree = []
            stack = [head]
            while stack:
                name = stack.pop()
                if name in tree:
                    raise LayoutError(f"hold buffers loop through {name}")
                tree.append(name)
                stack.extend(inst for inst, _ in layout.loads[outputs[name]] if inst in holds)
            group, kind = classify(net_ends(layout, outputs[head], known, set()))
            by_class[group] += len(tree)
            trees_by_class[group] += 1
            by_kind[(group, kind)] += len(tree)
            if group == "SRAM pin":
                for sram in net_srams(layout, outputs[head], sram_known):
                    by_sram[sram] += len(tree)
            tree_lines.append(f"{group}\t{driver[0]}/{driver[1]}\t{len(tree)}\t{kind}")
        counted = sum(by_class.values())
        if counted != len(holds):
            raise LayoutError(f"{len(holds)} hold buffers found but {counted} traced from a driver")
        hops, buffered = scan_hops(layout, holds)
    except (OSError, LayoutError, ValueError, IndexError, KeyError) as error:
        print(f"hold_buffers: FAIL {error}")
        return 1

    # CELLS AND AREA
    # Placed cells are every instance but fill and the SRAMs, taps included.
    placed = [name for name, master in components.items()
              if kinds[master] != "BLOCK" and not FILL.match(master)]
    cell_area = sum(sizes[components[name]] for name in placed)
    used = sum(sizes[master] for master in components.values() if not FILL.match(master))
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    if die_area <= 0 or not placed:
        print("hold_buffers: FAIL the layout has no cells or no die area")
        return 1
    hold_area = sum(sizes[components[name]] for name in holds)

    print(f"hold_buffers: {args.def_file}")
    print(f"{'class':<14}{'buffers':>9}{'trees':>8}")
    for group in CLASSES:
        print(f"{group:<14}{by_class[group]:>9}{trees_by_class[group]:>8}")
    print(f"{'all':<14}{len(holds):>9}{len(heads):>8}")
    for (group, kind), count in sorted(by_kind.items(), key=lambda item: (item[0][0], -item[1])):
        print(f"  {group}: {kind}: {count}")
    for sram, count in sorted(by_sram.items()):
        print(f"  SRAM pin buffers that reach {sram}: {count}")
    print(f"{'scan hop':<28}{'hops':>7}{'with hold buffers':>19}")
    for kind in HOP_KINDS:
        print(f"{kind:<28}{hops[kind]:>7}{buffered[kind]:>19}")
    print(f"placed cells {len(placed)}, of which hold buffers {100.0 * len(holds) / len(placed):.1f}%")
    print(f"cell area {cell_area:.2f} um2, of which hold buffers {hold_area:.2f} um2")
    print(f"utilization {100.0 * used / die_area:.1f}% ({used:.0f} of {die_area:.0f} um2)")
    if args.trees:
        args.trees.write_text("".join(line + "\n" for line in tree_lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
