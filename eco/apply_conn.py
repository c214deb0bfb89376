import argparse
import re
import sys

PLACEHOLDER = "C_R"

# SPARE CLUSTER
# As the floorplan builds it: kind, cell and inputs in the order of the LEF pins, then two
# tie cells that hold an equal share of the inputs each, in that order.
CLUSTER = {
    "inv0": ("INVx1_ASAP7_75t_L", ["A"], ["Y"]),
    "inv1": ("INVx2_ASAP7_75t_L", ["A"], ["Y"]),
    "buf0": ("BUFx2_ASAP7_75t_L", ["A"], ["Y"]),
    "buf1": ("BUFx2_ASAP7_75t_L", ["A"], ["Y"]),
    "nand0": ("NAND2x1_ASAP7_75t_L", ["A", "B"], ["Y"]),
    "nand1": ("NAND2x2_ASAP7_75t_L", ["A", "B"], ["Y"]),
    "nor0": ("NOR2x1_ASAP7_75t_L", ["A", "B"], ["Y"]),
    "nor1": ("NOR2x2_ASAP7_75t_L", ["A", "B"], ["Y"]),
    "ao0": ("AO21x1_ASAP7_75t_L", ["A1", "A2", "B"], ["Y"]),
    "oa0": ("OA21x2_ASAP7_75t_L", ["A1", "A2", "B"], ["Y"]),
    "sel0": ("AO22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"], ["Y"]),
    "xor0": ("XOR2x1_ASAP7_75t_L", ["A", "B"], ["Y"]),
    "flop0": ("SDFHx1_ASAP7_75t_L", ["CLK", "D", "SE", "SI"], ["QN"]),
}
TIE_CELL = ("TIELOx1_ASAP7_75t_L", "L")
TIES = ["tie0", "tie1"]

SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
BIT = re.compile(r"(.+)\[(\d+)\]$")


def fail(message):
    sys.exit(f"apply_conn.py: {message}")


def escape(name):
    return name if SIMPLE.match(name) else f"\\{name} "


def plain(token):
    return token[1:].strip() if token.startswith("\\") else token.strip()


def spare_prefix(cluster):
    return f"u_spare_{cluster}_"


# CHANGE FILE
def read_conn(path, cluster):
    items = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        if words[0] == "net" and len(words) == 2:
            items.append((where, "net", words[1]))
        elif words[0] == "connect" and len(words) == 4:
            items.append((where, "connect", *words[1:]))
        else:
            fail(f"{where}: cannot read '{line.strip()}'")
    old = spare_prefix(PLACEHOLDER)
    new = spare_prefix(cluster)
    renamed = []
    for item in items:
        renamed.append(tuple(word.replace(old, new) if index > 1 else word
                             for index, word in enumerate(item)))
    return renamed


# NETLIST
class Netlist:
    def __init__(self, text):
        modules = re.findall(r"^\s*module\s", text, re.M)
        if len(modules) != 1:
            fail(f"expected one flat module, found {len(modules)}")
        self.text = text
        self.nets = set()
        self.buses = {}
        for kind, width, names in re.findall(r"^\s*(input|output|inout|wire)\s+(\[\d+:\d+\]\s*)?([^;]+);",
                                              text, re.M):
            for name in names.split(","):
                name = plain(name)
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    self.buses[name] = (min(high, low), max(high, low))
                else:
                    self.nets.add(name)
        self.instances = {}
        pattern = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        for match in pattern.finditer(text):
            if match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            self.instances[plain(match.group(2))] = (match.group(1), match.start(), match.end())
        self.added_nets = []
        self.added_instances = []
        self.pins = {}
        self.original = {}

    def has_net(self, name):
        if name in self.nets:
            return True
        bit = BIT.match(name)
        if bit and bit.group(1) in self.buses:
            low, high = self.buses[bit.group(1)]
            return low <= int(bit.group(2)) <= high
        return False

    def pin_map(self, name):
        if name not in self.pins:
            cell, start, end = self.instances[name]
            body = self.text[start:end]
            body = body[body.index("(") + 1:body.rindex(")")]
            pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
            self.original[name] = dict(pins)
            self.pins[name] = pins
        return self.pins[name]

    def add_net(self, name):
        self.nets.add(name)
        self.added_nets.append(name)

    def add_instance(self, cell, name, pins):
        self.instances[name] = (cell, None, None)
        self.pins[name] = dict(pins)
        self.added_instances.append(name)

    def write(self, path):
        edits = []
        for name, original in self.original.items():
            cell, start, end = self.instances[name]
            if self.pins[name] != original:
                edits.append((start, end, self._format(cell, name)))
        text = self.text
        for start, end, replacement in sorted(edits, reverse=True):
            text = text[:start] + replacement + text[end:]
        wires = "".join(f" wire {escape(net)};\n" for net in self.added_nets)
        last_wire = [match.end() for match in re.finditer(r"^\s*wire\s[^;]*;\n", text, re.M)]
        cut = last_wire[-1] if last_wire else text.index(";\n") + 2
        text = text[:cut] + wires + text[cut:]
        cells = "".join(self._format(self.instances[name][0], name) + "\n" for name in self.added_instances)
        end = text.rindex("endmodule")
        text = text[:end] + cells + text[end:]
        open(path, "w").write(text)

    def _format(self, cell, name):
        pins = ",\n    ".join(f".{pin}({escape(net)})" for pin, net in self.pins[name].items())
        return f" {cell} {escape(name)} ({pins});"


# SPARES
def add_cluster(netlist, cluster):
    prefix = spare_prefix(cluster)
    inputs = [(kind, pin) for kind, (_, pins, _) in CLUSTER.items() for pin in pins]
    share = -(-len(inputs) // len(TIES))
    for kind, (cell, pins, _) in CLUSTER.items():
        netlist.add_instance(cell, prefix + kind, {pin: None for pin in pins})
    for index, tie in enumerate(TIES):
        net = f"{prefix}{tie}_low"
        netlist.add_net(net)
        netlist.add_instance(TIE_CELL[0], prefix + tie, {TIE_CELL[1]: net})
        for kind, pin in inputs[index * share:(index + 1) * share]:
            netlist.pins[prefix + kind][pin] = net


def spare_pins(name, cluster):
    kind = name[len(spare_prefix(cluster)):]
    if not name.startswith(spare_prefix(cluster)) or kind not in CLUSTER:
        return None
    return CLUSTER[kind]


def apply(netlist, items, cluster):
    created = set()
    driven = {}
    loaded = {}
    moved = set()
    for item in items:
        where, verb = item[0], item[1]
        if verb == "net":
            name = item[2]
            if netlist.has_net(name):
                fail(f"{where}: net {name} exists already")
            netlist.add_net(name)
            created.add(name)
            continue
        instance, pin, net = item[2:]
        if instance not in netlist.instances:
            fail(f"{where}: no instance {instance}")
        if not netlist.has_net(net):
            fail(f"{where}: no net {net}")
        if (instance, pin) in moved:
            fail(f"{where}: {instance} {pin} is moved twice")
        moved.add((instance, pin))
        pins = netlist.pin_map(instance)
        spare = spare_pins(instance, cluster)
        if pin not in pins and not (spare and pin in spare[1] + spare[2]):
            fail(f"{where}: {instance} ({netlist.instances[instance][0]}) has no pin {pin}")
        if pins.get(pin) == net:
            fail(f"{where}: {instance} {pin} is on {net} already")
        output = pin in spare[2] if spare else False
        if output and net not in created:
            fail(f"{where}: the output {instance} {pin} would drive the existing net {net}")
        (driven if output else loaded).setdefault(net, []).append(f"{instance} {pin}")
        pins[pin] = net
    for net in sorted(created):
        if len(driven.get(net, [])) != 1:
            fail(f"net {net} has {len(driven.get(net, []))} drivers among the spares")
        if not loaded.get(net):
            fail(f"net {net} has no load")


def main():
    parser = argparse.ArgumentParser(description="Apply a .conn change to a flat Verilog netlist.")
    parser.add_argument("--cluster", default=PLACEHOLDER, help="spare cluster as COLUMN_ROW, such as 4_3")
    parser.add_argument("conn")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    if not re.fullmatch(r"\d+_\d+|" + PLACEHOLDER, args.cluster):
        fail(f"cluster {args.cluster} is not COLUMN_ROW")

    items = read_conn(args.conn, args.cluster)
    netlist = Netlist(open(args.netlist).read())
    prefix = spare_prefix(args.cluster)
    present = [name for name in netlist.instances if name.startswith(prefix)]
    if not present:
        add_cluster(netlist, args.cluster)
    apply(netlist, items, args.cluster)
    netlist.write(args.output)
    print(f"apply_conn.py: {len(items)} items on cluster {args.cluster}, "
          f"{len(netlist.added_instances)} cells and {len(netlist.added_nets)} nets added, {args.output}")


if __name__ == "__main__":
    main()
