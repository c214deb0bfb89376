#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

SCOPE = "xsa_power_tb.bench.dut"
FLOP = re.compile(r"^(SDFH|SDFL|DFFH|DFFL)\w*_ASAP7_75t_\w+$")
CELL = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+\s|[A-Za-z_][\w$.\[\]]*)\s*\((.*)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
BIT = re.compile(r"\[\d+\]")
SPARE = re.compile(r"^u_spare_")
OUTPUTS = ("QN", "Q")


class ActivityError(Exception):
    pass


# NETLIST
def read_flops(path):
    """Flops of the flat netlist as (instance, clock net, output net)."""
    flops = []
    statement = []
    with open(path) as netlist:
        for line in netlist:
            if not statement and not FLOP.match(line.split(maxsplit=1)[0] if line.strip() else ""):
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            match = CELL.match(text)
            if not match:
                raise ActivityError(f"{path}: cannot read the cell statement '{text[:80]}'")
            instance = match.group(2).strip().lstrip("\\")
            pins = {pin: (net or "").strip().lstrip("\\") for pin, net in PIN.findall(match.group(3))}
            if SPARE.match(instance):
                continue
            output = next((pins[pin] for pin in OUTPUTS if pins.get(pin)), "")
            flops.append((instance, pins.get("CLK", ""), output))
    if not flops:
        raise ActivityError(f"{path}: no flops found")
    return flops


def group_name(instance):
    """The register name of a flop, its bit index replaced by [*]."""
    name = instance.split("$", 1)[0]
    stripped = re.sub(r"\[\d+\]$", "[*]", name)
    return stripped


# DUMP HEADER
def read_header(vcd, scope):
    """Identifier and bit of every net directly under the scope, and where the changes begin."""
    path = []
    nets = {}
    for raw in vcd:
        line = raw.decode(errors="replace").strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "$scope":
            if len(words) < 3:
                raise ActivityError(f"unparsable scope line '{line}'")
            path.append(words[2])
        elif words[0] == "$upscope":
            if not path:
                raise ActivityError("$upscope without a scope")
            path.pop()
        elif words[0] == "$var":
            if len(words) < 6 or words[-1] != "$end":
                raise ActivityError(f"unparsable var line '{line}'")
            if ".".join(path) != scope:
                continue
            width, code, name = int(words[2]), words[3], words[4].lstrip("\\")
            code = code.encode()
            if width == 1:
                nets[name] = (code, None)
            else:
                index = re.fullmatch(r"\[(\d+):(\d+)\]", words[5]) if len(words) > 6 else None
                if not index:
                    raise ActivityError(f"vector {name} without a range")
                msb, lsb = int(index.group(1)), int(index.group(2))
                for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                    nets[f"{name}[{bit}]"] = (code, abs(lsb - bit))
        elif words[0] == "$enddefinitions":
            if path:
                raise ActivityError("definitions end inside a scope")
            return nets
    raise ActivityError("no $enddefinitions, the header is cut")


# CHANGES
def vector_bit(value, position):
    """One bit of a vector value, counted from the right, which the dump may leave out when it is 0."""
    if position < len(value):
        return value[-1 - position]
    return value[0] if value[0] in "xz" else "0"


def count(netlist, vcd_path, scope):
    flops = read_flops(netlist)
    with open(vcd_path, "rb") as vcd:
        nets = read_header(vcd, scope)
        if not nets:
            raise ActivityError(f"{vcd_path}: no nets under {scope}")
        if "clk" not in nets:
            raise ActivityError(f"{vcd_path}: no clk under {scope}")

        groups = {}
        watch = {}  # code -> list of (bit position or None, role, index)
        clocks = {}
        for instance, clock, output in flops:
            name = group_name(instance)
            group = groups.setdefault(name, {"bits": 0, "clocks": set(), "edges": 0, "held": 0, "toggles": 0})
            group["bits"] += 1
            if not clock or clock not in nets:
                raise ActivityError(f"{instance}: clock net '{clock}' is not in the dump")
            if not output or output not in nets:
                raise ActivityError(f"{instance}: output net '{output}' is not in the dump")
            clock_code, clock_bit = nets[clock]
            if clock_bit is not None:
                raise ActivityError(f"{instance}: clock net {clock} is a bit of a vector")
            clocks.setdefault(clock_code, set()).add(name)
            group["clocks"].add(clock_code)
            output_code, output_bit = nets[output]
            watch.setdefault(output_code, []).append((output_bit, name))
        root_code = nets["clk"][0]

        values = {}
        rising = set()
        changed = defaultdict(int)
        cycles = 0
        stamps = 0
        started = False
        in_dump = False

        def close_stamp():
            nonlocal cycles
            if root_code in rising:
                cycles += 1
            clocked = set()
            for code in rising:
                clocked.update(clocks.get(code, ()))
            for name in clocked:
                group = groups[name]
                group["edges"] += 1
                toggles = changed.get(name, 0)
                if toggles:
                    group["toggles"] += toggles
                else:
                    group["held"] += 1
            for name, toggles in changed.items():
                if name not in clocked:
                    groups[name]["unclocked"] = groups[name].get("unclocked", 0) + toggles
            rising.clear()
            changed.clear()

        def change(code, value):
            old = values.get(code)
            values[code] = value
            if not started or in_dump or old is None:
                return
            if (code in clocks or code == root_code) and value == "1" and old == "0":
                rising.add(code)
            entries = watch.get(code)
            if entries:
                for bit, name in entries:
                    if bit is None:
                        if old != value:
                            changed[name] += 1
                    elif vector_bit(old, bit) != vector_bit(value, bit):
                        changed[name] += 1

        watched = set(watch) | set(clocks) | {root_code}
        for raw in vcd:
            if not raw.strip():
                continue
            first = raw[0:1]
            if first == b"#":
                try:
                    int(raw[1:])
                except ValueError:
                    raise ActivityError(f"unparsable time stamp {raw[:40]!r}")
                if started and not in_dump:
                    close_stamp()
                started = True
                stamps += 1
            elif first in b"01xzXZ" and first:
                code = raw[1:].strip()
                if not code:
                    raise ActivityError(f"unparsable value change {raw[:40]!r}")
                if code in watched:
                    change(code, first.decode())
            elif first in b"bBrR":
                try:
                    value, code = raw[1:].split()
                except ValueError:
                    raise ActivityError(f"unparsable vector change {raw[:40]!r}")
                if code in watched:
                    change(code, value.decode().lower())
            elif first == b"$":
                word = raw.split()[0]
                if word in (b"$dumpvars", b"$dumpall", b"$dumpon", b"$dumpoff"):
                    in_dump = word != b"$dumpon"
                elif word == b"$end":
                    in_dump = False
                elif word != b"$comment":
                    raise ActivityError(f"unexpected {word.decode()} in the value changes")
            else:
                raise ActivityError(f"unparsable line {raw[:40]!r}")
        if started:
            close_stamp()
        if stamps < 2:
            raise ActivityError(f"{vcd_path}: the dump spans no time")
    # The netlist is simulated without delays, so a flop's output changes at the
    # time stamp of its clock edge. Changes away from the edges mean that the
    # clock nets were mapped wrongly.
    unclocked = sum(group.get("unclocked", 0) for group in groups.values())
    toggles = sum(group["toggles"] for group in groups.values())
    if unclocked > 0.01 * (unclocked + toggles):
        raise ActivityError(f"{unclocked} of {unclocked + toggles} output changes fall between clock edges")
    return groups, cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", default=SCOPE)
    parser.add_argument("--limit", type=int, default=0, help="rows to print, 0 for all")
    args = parser.parse_args()
    try:
        groups, cycles = count(args.netlist, args.vcd, args.scope.replace("/", "."))
    except (ActivityError, OSError, ValueError) as error:
        print(f"register_activity: FAIL {error}")
        return 1
    if cycles == 0:
        print("register_activity: FAIL no rising edge of clk in the dump")
        return 1

    rows = sorted(groups.items(), key=lambda item: (-item[1]["bits"] * item[1]["held"], item[0]))
    print(f"clk cycles in the window: {cycles}")
    print(f"{'register group':48} {'bits':>5} {'edges':>7} {'held':>7} {'changed':>7} {'held%':>6} "
          f"{'bit toggles/edge':>16} {'bits x held':>11}")
    for name, group in rows[:args.limit or None]:
        edges = group["edges"]
        changed = edges - group["held"]
        share = 100.0 * group["held"] / edges if edges else 0.0
        per_edge = group["toggles"] / edges if edges else 0.0
        print(f"{name:48} {group['bits']:5d} {edges:7d} {group['held']:7d} {changed:7d} {share:5.1f}% "
              f"{per_edge:16.2f} {group['bits'] * group['held']:11d}")
    unclocked = sum(group.get("unclocked", 0) for group in groups.values())
    bits = sum(group["bits"] for group in groups.values())
    print(f"groups {len(groups)}, flops {bits}, output changes away from a clock edge {unclocked}")
    print("register_activity: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
