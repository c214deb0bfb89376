#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

RTL_ORDER = ["xsa_sync", "xsa_clock_gate", "xsa_sram", "xsa_ingress", "xsa_sequencer", "xsa_kv_bcast",
             "xsa_score", "xsa_softmax", "xsa_accum", "xsa_lane", "xsa_divider", "xsa_normalizer",
             "xsa_egress", "xsa"]

BOXES = """(* blackbox *) module ICGx1_ASAP7_75t_L(output GCLK, input CLK, input ENA, input SE); endmodule
(* blackbox *) module fakeram7_64x256(output [255:0] rd_out, input [5:0] addr_in, input we_in,
  input [255:0] wd_in, input clk, input ce_in); endmodule
"""

INPUTS = [("clk", 1), ("rst_n", 1), ("s_axis_tdata", 128), ("s_axis_tuser", 7), ("s_axis_tlast", 1),
          ("s_axis_tvalid", 1), ("m_axis_tready", 1), ("scan_en", 1), ("scan_in", 8)]
OUTPUTS = [("s_axis_tready", 1), ("m_axis_tdata", 64), ("m_axis_tuser", 1), ("m_axis_tlast", 1),
           ("m_axis_tvalid", 1), ("scan_out", 8)]
LANES = 2

# DESIGNS
# The three-lane derivative wraps the base, so its nets carry the wrapper's
# instance name in front. Every name below is given without it.
DESIGNS = {
    "xsa": {"top": "xsa", "prefix": "", "lanes": LANES},
    "xsa_l3": {"top": "xsa_l3", "prefix": "u_xsa.", "lanes": 3},
}

# MUTANTS
# Each is made on the elaborated design as the mutant draw makes it: the
# output of an OR inverted, the select of the multiplexer that loads a
# register, an OR operand stuck at 0 in the tree that drives a net, a bit of a
# register's reset value inverted, or a register's next value stuck. A control
# mutant changes the pins, so a proof that passes on it is broken.
MUTANTS = {
    "100": ("xsa", "or_output", "gen_lane[1].u_lane.u_softmax.m1_valid", "gen_lane[1].u_lane.u_softmax.e1_valid"),
    "110": ("xsa", "load_select", "u_sequencer.query_scale_q", "u_sequencer.produce"),
    "control": ("xsa", "load_select", "u_sequencer.query_data_q", "u_sequencer.produce"),
    "l3-24": ("xsa_l3", "or_operand", "u_egress.reset_q", "u_egress.u_clock_gate.enable"),
    "l3-94": ("xsa_l3", "next_stuck", "u_kv_bcast.key_last_q[2]", "u_kv_bcast.reset_q", 1),
    # The draw reads swap_q as one bit, because its three copies share one
    # driver, so its bit 0 is all three bits here.
    "l3-105": ("xsa_l3", "reset_value", "u_kv_bcast.swap_q", "u_kv_bcast.reset_q", (0, 1, 2)),
    "l3-24-control": ("xsa_l3", "or_operand", "u_ingress.reset_q", "u_ingress.u_clock_gate.enable"),
    "l3-94-control": ("xsa_l3", "next_stuck", "u_kv_bcast.key_first_q[2]", "u_kv_bcast.reset_q", 1),
    "l3-105-control": ("xsa_l3", "reset_value", "u_kv_bcast.read_slot", "u_kv_bcast.reset_q", (0,)),
}


def run(command, log, cwd):
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f"mutant_proof: {command[0]} failed with {status}, see {log}")


def sanitize(name):
    return re.sub(r"[^A-Za-z0-9]", "_", name)


# ELABORATION
def elaborate(rtl_dir, work, label, top):
    names = RTL_ORDER + ([top] if top not in RTL_ORDER else [])
    files = " ".join(os.path.join(rtl_dir, name + ".sv") for name in names)
    script = (f"read_verilog boxes.v; read_slang --top {top} --ignore-assertions {files}; "
              f"hierarchy -top {top}; proc -norom; flatten; memory -nordff; opt_clean; write_json {label}.json")
    run(["yosys", "-q", "-p", script], os.path.join(work, f"{label}_elaborate.log"), work)
    with open(os.path.join(work, f"{label}.json")) as handle:
        return json.load(handle)["modules"][top]


# FORMAL VIEW
# Every register on a gated clock moves to clk with the gate's ENA | SE as its
# enable, which is what the latch-based gate does at each rising edge. The
# SRAMs and the score products leave the module, so that both designs read
# one free SRAM word and one abstract product.
class View:
    def __init__(self, module, name, design):
        self.module = module
        self.name = name
        self.prefix = DESIGNS[design]["prefix"]
        self.lanes = DESIGNS[design]["lanes"]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.netnames = module["netnames"]
        self.next_bit = 1 + max(bit for net in self.netnames.values() for bit in net["bits"]
                                if isinstance(bit, int))
        self.srams = {}
        self.products = []

    def fresh(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def net(self, name):
        full = self.prefix + name
        if full in self.netnames:
            return self.netnames[full]["bits"]
        select = re.fullmatch(r"(.*)\[(\d+)\]", full)
        if select and select.group(1) in self.netnames:
            bits = self.netnames[select.group(1)]["bits"]
            if int(select.group(2)) < len(bits):
                return [bits[int(select.group(2))]]
        sys.exit(f"mutant_proof: no net {full} in {self.name}")

    def driver(self, bits):
        found = [cell for cell in self.cells.values()
                 if any(cell["port_directions"].get(pin) == "output" and pins == bits
                        for pin, pins in cell["connections"].items())]
        return found[0] if len(found) == 1 else None

    def or_tree(self, bits):
        drivers = {tuple(cell["connections"]["Y"]): cell for cell in self.cells.values() if cell["type"] == "$or"}
        tree, pending = [], [bits]
        while pending:
            cell = drivers.pop(tuple(pending.pop()), None)
            if cell is not None:
                tree.append(cell)
                pending += [cell["connections"]["A"], cell["connections"]["B"]]
        return tree

    def reset_mux(self, register, reset):
        found = [cell for cell in self.cells.values()
                 if cell["type"] == "$dff" and all(bit in cell["connections"]["Q"] for bit in self.net(register))]
        if len(found) != 1:
            sys.exit(f"mutant_proof: no single register {register}")
        data = found[0]["connections"]["D"]
        mux = self.driver(data)
        if mux is None or mux["type"] != "$mux" or mux["connections"]["S"] != self.net(reset):
            sys.exit(f"mutant_proof: {register} has no reset branch under {reset}")
        return found[0], mux

    def gates_to_enables(self):
        clock = self.ports["clk"]["bits"]
        gates = {name: cell for name, cell in self.cells.items() if cell["type"] == "ICGx1_ASAP7_75t_L"}
        if not gates:
            sys.exit("mutant_proof: no clock gate found")
        gated = {}
        for name, cell in gates.items():
            pins = cell["connections"]
            if pins["CLK"] != clock:
                sys.exit(f"mutant_proof: gate {name} is not on clk")
            enable = self.fresh(1)
            self.cells[f"$formal$enable${name}"] = new_cell("$or", {"A": pins["ENA"], "B": pins["SE"]},
                                                             {"Y": enable})
            gated[pins["GCLK"][0]] = enable
            del self.cells[name]
        for name, cell in self.cells.items():
            pins = cell["connections"]
            for pin, bits in pins.items():
                if cell["port_directions"].get(pin) == "input" and any(bit in gated for bit in bits):
                    if cell["type"] != "$dff" or pin != "CLK":
                        sys.exit(f"mutant_proof: a gated clock reaches {name} pin {pin}")
            if cell["type"] == "$dff" and pins["CLK"][0] in gated:
                cell["type"] = "$dffe"
                cell["parameters"]["EN_POLARITY"] = 1
                cell["port_directions"]["EN"] = "input"
                pins["EN"] = gated[pins["CLK"][0]]
                pins["CLK"] = clock
            elif "CLK" in pins and cell["type"] != "$dff":
                sys.exit(f"mutant_proof: register {name} of type {cell['type']} is not handled")
            if cell["type"] in ("$dff", "$dffe") and pins["CLK"] != clock:
                sys.exit(f"mutant_proof: register {name} is not on clk")

    def mutate(self, kind, first, second, *rest):
        if kind == "or_operand":
            operand = self.net(first)
            found = [cell for cell in self.or_tree(self.net(second))
                     if operand in (cell["connections"]["A"], cell["connections"]["B"])]
            if len(found) != 1:
                sys.exit(f"mutant_proof: {first} is not a single operand in the logic of {second}")
            pin = "A" if found[0]["connections"]["A"] == operand else "B"
            found[0]["connections"][pin] = ["0"] * len(operand)
        elif kind == "reset_value":
            _, mux = self.reset_mux(first, second)
            value = mux["connections"]["B"]
            if any(bit not in ("0", "1") for bit in value):
                sys.exit(f"mutant_proof: the reset value of {first} is not a constant")
            for position in rest[0]:
                value[position] = "1" if value[position] == "0" else "0"
        elif kind == "next_stuck":
            register, _ = self.reset_mux(first, second)
            position = register["connections"]["Q"].index(self.net(first)[0])
            register["connections"]["D"][position] = str(rest[0])
        elif kind == "or_output":
            operands = sorted([self.net(first), self.net(second)])
            found = [cell for cell in self.cells.values() if cell["type"] == "$or"
                     and sorted([cell["connections"]["A"], cell["connections"]["B"]]) == operands]
            if len(found) != 1:
                sys.exit(f"mutant_proof: no single OR of {first} and {second}")
            output = found[0]["connections"]["Y"]
            inner = self.fresh(len(output))
            found[0]["connections"]["Y"] = inner
            self.cells["$formal$mutant"] = new_cell("$not", {"A": inner}, {"Y": output})
        else:
            register = [cell for cell in self.cells.values()
                        if cell["type"] == "$dff" and cell["connections"]["Q"] == self.net(first)]
            if len(register) != 1:
                sys.exit(f"mutant_proof: no single register {first}")
            data = register[0]["connections"]["D"]
            found = [cell for cell in self.cells.values() if cell["type"] == "$mux"
                     and cell["connections"]["Y"] == data and cell["connections"]["S"] == self.net(second)]
            if len(found) != 1:
                sys.exit(f"mutant_proof: {first} is not loaded under {second}")
            inverted = self.fresh(1)
            self.cells["$formal$mutant"] = new_cell("$not", {"A": self.net(second)}, {"Y": inverted})
            found[0]["connections"]["S"] = inverted

    def cut_srams(self):
        for name in sorted(name for name, cell in self.cells.items() if cell["type"] == "fakeram7_64x256"):
            self.srams["sram_" + sanitize(name.replace(".u_macro", ""))] = self.cells.pop(name)["connections"]

    def cut_products(self):
        for lane in range(self.lanes):
            target = self.net(f"gen_lane[{lane}].u_lane.u_score.scaled_product")
            found = [name for name, cell in self.cells.items()
                     if cell["type"] == "$mul" and cell["connections"]["Y"] == target]
            if len(found) != 1:
                sys.exit(f"mutant_proof: lane {lane} score product not found")
            self.products.append(self.cells.pop(found[0])["connections"])

    def registers(self):
        return {name: cell for name, cell in self.cells.items() if cell["type"] in ("$dff", "$dffe")}

    def bit_names(self):
        names = {}
        for name in sorted(self.netnames, key=lambda net: (net.startswith("$"), net)):
            for index, bit in enumerate(self.netnames[name]["bits"]):
                if isinstance(bit, int) and bit not in names:
                    names[bit] = f"{name}[{index}]"
        return names


def new_cell(kind, inputs, outputs, parameters=None):
    if parameters is None:
        parameters = {}
        for pin, bits in inputs.items():
            if pin in ("A", "B"):
                parameters[f"{pin}_SIGNED"] = 0
                parameters[f"{pin}_WIDTH"] = len(bits)
        parameters["Y_WIDTH"] = len(outputs["Y"])
    directions = {pin: "input" for pin in inputs}
    directions.update({pin: "output" for pin in outputs})
    return {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
            "port_directions": directions, "connections": {**inputs, **outputs}}


# PAIRED MODEL
# The mutant runs on the design's own registers, except those named as its
# own, which keep their mutant logic. The model flags a mismatch when the
# mutant's next value of a shared register, an output or an SRAM access
# differs from the design's. With no mismatch in any reachable state both
# designs pass through the same states from the same start, so their pins
# agree in every cycle.
class Pair:
    def __init__(self, design, mutant, own):
        self.cells = dict(design.cells)
        self.netnames = {name: net for name, net in design.netnames.items()}
        self.ports = {}
        self.next_bit = design.next_bit + mutant.next_bit
        self.count = 0
        offset = design.next_bit

        # Bits of the mutant that are the design's
        alias = {}
        for port, _ in INPUTS:
            alias.update(zip(mutant.ports[port]["bits"], design.ports[port]["bits"]))
        for label, pins in mutant.srams.items():
            alias.update(zip(pins["rd_out"], design.srams[label]["rd_out"]))
        design_names = {name: bit for bit, name in design.bit_names().items()}
        mutant_names = mutant.bit_names()
        own_bits = {bit for name in own for bit in mutant.net(name)}
        shared = []
        for name, cell in mutant.registers().items():
            bits = cell["connections"]["Q"]
            if all(bit in own_bits for bit in bits):
                continue
            if any(bit in own_bits for bit in bits):
                sys.exit(f"mutant_proof: register {name} is partly the mutant's own")
            for bit in bits:
                if mutant_names.get(bit) not in design_names:
                    sys.exit(f"mutant_proof: mutant register bit {mutant_names.get(bit)} has no match")
                alias[bit] = design_names[mutant_names[bit]]
            shared.append(name)

        def remap(bits):
            return [alias.get(bit, bit + offset) if isinstance(bit, int) else bit for bit in bits]

        self.remap = remap
        for name, cell in mutant.cells.items():
            if name in shared:
                continue
            copy = json.loads(json.dumps(cell))
            copy["connections"] = {pin: remap(bits) for pin, bits in cell["connections"].items()}
            self.cells["mutant." + name] = copy
        for name, net in mutant.netnames.items():
            self.netnames["mutant." + name] = {"hide_name": 1, "bits": remap(net["bits"])}

        # Next values of the shared registers
        design_next = {}
        for name, cell in design.registers().items():
            for bit, value in zip(cell["connections"]["Q"], self.next_value(cell, lambda bits: bits)):
                design_next[bit] = value
        left, right = [], []
        for name in shared:
            cell = mutant.cells[name]
            for bit, value in zip(cell["connections"]["Q"], self.next_value(cell, remap)):
                left.append(design_next[alias[bit]])
                right.append(value)
        terms = [self.differ(left, right)]

        # Outputs and SRAM accesses
        for port, _ in OUTPUTS:
            terms.append(self.differ(design.ports[port]["bits"], remap(mutant.ports[port]["bits"])))
        for label, pins in design.srams.items():
            other = {pin: remap(bits) for pin, bits in mutant.srams[label].items()}
            terms.append(self.differ(pins["ce_in"], other["ce_in"]))
            control = self.gate("$or", self.differ(pins["we_in"], other["we_in"]),
                                self.differ(pins["addr_in"], other["addr_in"]))
            terms.append(self.gate("$and", pins["ce_in"], control))
            data = self.gate("$and", pins["we_in"], self.differ(pins["wd_in"], other["wd_in"]))
            terms.append(self.gate("$and", pins["ce_in"], data))
        mismatch = self.bits(1)
        self.add("$reduce_or", {"A": [bit for term in terms for bit in term]}, {"Y": mismatch})

        # Ports
        for port, width in INPUTS:
            self.ports[port] = {"direction": "input", "bits": design.ports[port]["bits"]}
        for label, pins in design.srams.items():
            self.ports[f"{label}_rd_out"] = {"direction": "input", "bits": pins["rd_out"]}
        for role, view, mapping in (("design", design, lambda bits: bits), ("mutant", mutant, remap)):
            for lane, pins in enumerate(view.products):
                for pin in ("A", "B"):
                    self.ports[f"{role}_product_{lane}_{pin.lower()}"] = {"direction": "output",
                                                                          "bits": mapping(pins[pin])}
                self.ports[f"{role}_product_{lane}_y"] = {"direction": "input", "bits": mapping(pins["Y"])}
        self.ports["mismatch"] = {"direction": "output", "bits": mismatch}
        self.design = design
        self.mutant = mutant

    def bits(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def add(self, kind, inputs, outputs, parameters=None):
        self.count += 1
        self.cells[f"$formal${self.count}"] = new_cell(kind, inputs, outputs, parameters)

    def next_value(self, cell, mapping):
        pins = {pin: mapping(bits) for pin, bits in cell["connections"].items()}
        if cell["type"] == "$dff":
            return pins["D"]
        value = self.bits(len(pins["Q"]))
        self.add("$mux", {"A": pins["Q"], "B": pins["D"], "S": pins["EN"]}, {"Y": value},
                 {"WIDTH": len(value)})
        return value

    def differ(self, left, right):
        flag = self.bits(1)
        self.add("$ne", {"A": left, "B": right}, {"Y": flag})
        return flag

    def gate(self, kind, left, right):
        flag = self.bits(1)
        self.add(kind, {"A": left, "B": right}, {"Y": flag})
        return flag

    def probe(self, role, name):
        view = self.design if role == "design" else self.mutant
        bits = view.net(name) if role == "design" else self.remap(view.net(name))
        port = f"{role}_probe_" + sanitize(name)
        self.ports[port] = {"direction": "output", "bits": bits}
        return port, len(bits)

    def module(self):
        return {"modules": {"xsa_pair": {"attributes": {}, "ports": self.ports, "cells": self.cells,
                                         "netnames": self.netnames}}}


# WRAPPER
# The score product is zero for a zero sum and otherwise free, and it is the
# same in both designs for the same operands. Every real product is one of
# these, so a proof on the model holds for the real design.
def wrapper(pair, probes, output):
    lanes = len(pair.design.products)
    inputs = [(port, width) for port, width in INPUTS]
    inputs += [(f"{label}_rd_out", 256) for label in pair.design.srams]
    inputs += [(f"free_{role}_{lane}", 53) for role in ("design", "mutant") for lane in range(lanes)]
    lines = ["module formal_top ("]
    lines.append("  " + ",\n  ".join([f"input [{width - 1}:0] {port}" for port, width in inputs] + ["output bad"]))
    lines += [");", "", "  wire mismatch;"]
    for role in ("design", "mutant"):
        for lane in range(lanes):
            for pin in ("a", "b", "y"):
                lines.append(f"  wire [52:0] {role}_product_{lane}_{pin};")
    for port, width in probes.values():
        lines.append(f"  wire [{width - 1}:0] {port};")
    connections = [port for port, _ in inputs if not port.startswith("free_")] + ["mismatch"]
    connections += [f"{role}_product_{lane}_{pin}" for role in ("design", "mutant") for lane in range(lanes)
                    for pin in ("a", "b", "y")]
    connections += [port for port, _ in probes.values()]
    lines += ["", "  xsa_pair pair ("]
    lines.append("    " + ",\n    ".join(f".{port}({port})" for port in connections))
    lines += ["  );", ""]
    for lane in range(lanes):
        lines.append(f"  assign design_product_{lane}_y = (design_product_{lane}_a == 53'd0) ? 53'd0 "
                     f": free_design_{lane};")
        lines.append(f"  assign mutant_product_{lane}_y = (mutant_product_{lane}_a == design_product_{lane}_a && "
                     f"mutant_product_{lane}_b == design_product_{lane}_b) ? design_product_{lane}_y : "
                     f"(mutant_product_{lane}_a == 53'd0) ? 53'd0 : free_mutant_{lane};")
    lines.append("")
    lines.append(f"  assign bad = {output};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# PROPERTIES
# Each mutant names the registers that keep its own logic, and gives the
# invariants of the design under which no mismatch is possible. In an
# invariant {net} is a net of the design and {mutant:net} one of the
# mutant's own registers.
def lane_stages(lane):
    score = f"gen_lane[{lane}].u_lane.u_score."
    return [("{u_sequencer.read_valid_q}", "{u_sequencer.read_first_q}"),
            ("{u_kv_bcast.fetch_valid}", "{u_kv_bcast.fetch_first}"),
            ("{u_kv_bcast.select_valid}", f"{{u_kv_bcast.swap_q}}[{lane}]"),
            (f"{{u_kv_bcast.key_valid_q}}[{lane}]", f"{{u_kv_bcast.key_first_q}}[{lane}]"),
            (f"{{{score}d1_valid}}", f"{{{score}d1_first}}"),
            (f"{{{score}d2_valid}}", f"{{{score}d2_first}}")]


def key_stream(lane):
    # A pass is 192 keys in a row that start with the first flag, so the first
    # key is at stage k exactly k cycles after the pass began, and a key that
    # is not the first has the key before it one stage ahead.
    checks = ["{u_sequencer.reading} || {u_sequencer.read_count} == 8'd0",
              "!{u_sequencer.reading} || {u_sequencer.read_valid_q}",
              f"{{u_kv_bcast.key_valid_q}}[{lane}] == {{u_kv_bcast.line_valid}}[0]"]
    stages = lane_stages(lane)
    for number, (valid, first) in enumerate(stages, start=1):
        checks.append(f"!({valid} && {first}) || ({{u_sequencer.reading}} && {{u_sequencer.read_count}} == 8'd{number})")
    for (valid, first), (next_valid, _) in zip(stages, stages[1:]):
        checks.append(f"!({valid} && !{first}) || {next_valid}")
    return checks


def zero_query(lane):
    # A query that is all zeros gives every key a product of zero, so the
    # score sum of such a key is zero whatever the scale.
    lane_path = f"gen_lane[{lane}].u_lane."
    score = lane_path + "u_score."
    scale_differs = f"({{mutant:{lane_path}scale}} != {{{lane_path}scale}})"
    stored_differs = f"({{mutant:{score}d3_scale}} != {{{score}d3_scale}})"
    terms = " && ".join(f"{{{score}d1_product}}[{8 * j + 7}:{8 * j}] == 8'd0" for j in range(16))
    count = " + ".join(f"5'({{{score}d1_negative}}[{j}])" for j in range(16))
    term_pair = (f"({{{score}d1_first}} || ({{{score}d2_valid}} && {{{score}d2_first}})) ? {scale_differs} "
                 f": {stored_differs}")
    row_pair = f"{{{score}d2_first}} ? {scale_differs} : {stored_differs}"
    return [
        f"!{scale_differs} || {{{lane_path}query}} == 128'd0",
        f"({{mutant:{lane_path}shadow_scale}} == {{{lane_path}shadow_scale}}) || {{{lane_path}shadow_query}} == 128'd0",
        f"!({{u_kv_bcast.key_valid_q}}[{lane}] && !{{u_kv_bcast.key_first_q}}[{lane}] && {{{score}d1_valid}} && "
        f"!{{{score}d1_first}} && {{{score}d2_valid}} && !{{{score}d2_first}}) || "
        f"({{mutant:{score}d3_scale}} == {{mutant:{lane_path}scale}} && {{{score}d3_scale}} == {{{lane_path}scale}})",
        f"!({{{score}d1_valid}} && ({term_pair})) || ({terms} && {{{score}d1_count}} == {count})",
        f"!({{{score}d2_valid}} && ({row_pair})) || "
        f"{{{score}d2_rows}}[40:0] + {{{score}d2_rows}}[81:41] == 41'd0",
        f"!{stored_differs} || {{{score}d3_sum}} == 41'd0",
    ]


def scale_load():
    # The mutant takes the scale at every tick but a load, so after a window
    # is taken it can hold the old scale for the first load, and that one
    # happens at once only for a window with no query word.
    checks = ["{u_sequencer.load_phase} == 2'd0 || ({u_sequencer.load_valid} && !{u_sequencer.load_done})",
              "{u_sequencer.load_phase} != 2'd3",
              "{u_ingress.config_count_q} <= 5'd16",
              "{u_sequencer.load_words} != 4'd0 || {u_sequencer.load_received} == 5'd0",
              "{mutant:u_sequencer.query_scale_q} == {u_sequencer.load_scale} || !{u_sequencer.produce} || "
              "{u_sequencer.load_received} == 5'd0",
              "{u_sequencer.shadow_load_q} == 2'd0 || {mutant:u_sequencer.query_scale_q} == "
              "{u_sequencer.query_scale_q} || {u_sequencer.query_data_q} == 128'd0"]
    for entry in range(8):
        checks.append(f"{{u_ingress.queue_q[0]}}[{27 * entry + 4}:{27 * entry + 1}] != 4'd0 || "
                      f"{{u_ingress.queue_q[0]}}[{27 * entry + 21}:{27 * entry + 17}] == 5'd0")
    return checks


RESETS = ["{u_sequencer.reset_q} == {u_kv_bcast.reset_q}", "{u_sequencer.reset_q} == {u_ingress.reset_q}"]
RESETS += [f"{{u_sequencer.reset_q}} == {{gen_lane[{lane}].u_lane.reset_q}}" for lane in range(LANES)]

LANE_ONE = "gen_lane[1].u_lane."
PROPERTIES = {
    "100": {"own": [],
            "checks": [f"!({{{LANE_ONE}u_softmax.m1_valid}} || {{{LANE_ONE}u_softmax.e1_valid}}) || "
                       f"{{{LANE_ONE}u_softmax.a1_valid}} || {{{LANE_ONE}u_softmax.row_done}} || "
                       f"{{{LANE_ONE}key_valid}} || {{{LANE_ONE}score_active}} || {{{LANE_ONE}reset_q}} || "
                       f"{{{LANE_ONE}shadow_load}} || {{{LANE_ONE}query_swap}}"]},
    "110": {"own": ["u_sequencer.query_scale_q"]
            + [f"gen_lane[{lane}].u_lane.{name}" for lane in range(LANES)
               for name in ("shadow_scale", "scale", "u_score.d3_scale")],
            "checks": RESETS + scale_load()
            + [check for lane in range(LANES) for check in key_stream(lane) + zero_query(lane)]},
    "control": {"own": [], "checks": []},
}


# DERIVATIVE PROPERTIES
L3_LANES = DESIGNS["xsa_l3"]["lanes"]
L3_RESETS = [f"{{u_sequencer.reset_q}} == {{{unit}.reset_q}}" for unit in
             ["u_ingress", "u_kv_bcast", "u_normalizer", "u_egress"]
             + [f"gen_lane[{lane}].u_lane" for lane in range(L3_LANES)]]


def skid_entries():
    # The mutant misses the reset edge only with the skid buffer empty and
    # idle, which can leave both of its pointers one entry on from the
    # design's. Its entries are then the design's, taken from the read pointer.
    def net(role, name):
        return f"{{{role}u_egress.{name}}}"

    def entry(role, second):
        pointer = ("!" if second else "") + net(role, "read_q")
        return f"({pointer} ? {net(role, 'entry_q[1]')} : {net(role, 'entry_q[0]')})"

    count = net("", "count_q")
    return [f"({net(role, 'write_q')} ^ {net(role, 'read_q')}) == {count}[0]" for role in ("", "mutant:")] + [
        f"{count} == 2'd0 || {entry('mutant:', False)} == {entry('', False)}",
        f"{count} < 2'd2 || {entry('mutant:', True)} == {entry('', True)}",
        f"!({net('', 'reset_q')} && {net('', 'reset_sync_n')} && {count} == 2'd0) || {net('', 'beat_ready')}",
    ]


def pass_stages(lane):
    score = f"gen_lane[{lane}].u_lane.u_score."
    softmax = f"gen_lane[{lane}].u_lane.u_softmax."
    stages = [("u_sequencer.read_valid_q", "u_sequencer.read_first_q", "u_sequencer.read_last_q"),
              ("u_kv_bcast.fetch_valid", "u_kv_bcast.fetch_first", "u_kv_bcast.fetch_last"),
              ("u_kv_bcast.select_valid", f"u_kv_bcast.swap_q[{lane}]", "u_kv_bcast.select_last"),
              (f"u_kv_bcast.key_valid_q[{lane}]", f"u_kv_bcast.key_first_q[{lane}]",
               f"u_kv_bcast.key_last_q[{lane}]")]
    stages += [tuple(f"{score}{stage}_{flag}" for flag in ("valid", "first", "last"))
               for stage in ("d1", "d2", "d3", "s1")]
    stages += [tuple(f"{softmax}{stage}_{flag}" for flag in ("valid", "first", "last"))
               for stage in ("m1", "e1", "a1")]
    return [tuple(f"{{{name}}}" for name in stage) for stage in stages]


def row_release():
    # The normalizer copies a finished row once lane 0 ends it and the result
    # buffer is free, and it reads lane 2 as it stands then. A pass starts only
    # with the buffer free, so a row waits for its copy with no key behind it,
    # and every row reaches the copy with its held flag set in both designs.
    stages = pass_stages(0)
    reading, count = "{u_sequencer.reading}", "{u_sequencer.read_count}"
    empty, pending = "{u_normalizer.empty_q}", "{u_normalizer.pending_q}"
    done = "{gen_lane[0].u_lane.u_softmax.row_done}"
    checks = [f"{reading} || {count} == 8'd0", f"!{reading} || {stages[0][0]}",
              "{u_kv_bcast.key_valid_q}[0] == {u_kv_bcast.line_valid}[0]"]

    # Keys of a pass in flight
    for number, (valid, first, last) in enumerate(stages, start=1):
        behind = " || ".join([reading] + [stage[0] for stage in stages[:number - 1]])
        checks += [f"!({valid} && {first}) || ({reading} && {count} == 8'd{number})",
                   f"!({valid} && {last}) || {count} < 8'd{number}",
                   f"!({valid} && {last} && ({behind})) || ({empty} && !{pending})"]
    for (valid, first, _), (ahead, _, last) in zip(stages, stages[1:]):
        checks += [f"!({valid} && !{first}) || {ahead}", f"!({ahead} && {last} && {valid}) || {first}"]

    # Row end and copy
    flight = " || ".join([reading] + [stage[0] for stage in stages])
    checks += [f"!{done} || {count} < 8'd{len(stages) + 1}",
               f"!({done} && {stages[-1][0]}) || {stages[-1][1]}",
               f"!({done} && ({flight})) || ({empty} && !{pending})",
               f"!{pending} || !({flight})",
               f"!({done} || {pending}) || {{gen_lane[2].u_lane.row_held}}"]

    # Lane 2 in step with lane 0
    for (valid, _, last), (other_valid, _, other_last) in zip(stages[3:], pass_stages(2)[3:]):
        checks += [f"{valid} == {other_valid}", f"!{valid} || {last} == {other_last}"]
    checks += [f"{done} == {{gen_lane[2].u_lane.u_softmax.row_done}}",
               "{gen_lane[0].u_lane.row_held} == {gen_lane[2].u_lane.row_held}"]

    # Every key of lane 2 is a last key in the mutant
    for valid, _, last in pass_stages(2)[3:]:
        checks.append(f"!{valid} || {{mutant:{last[1:-1]}}}")
    checks.append("!{gen_lane[2].u_lane.row_held} || {mutant:gen_lane[2].u_lane.row_held}")
    return checks


def swap_reset():
    # The mutant's swap flag stays set from the reset until the first edge of
    # the broadcast gate, and the lanes copy their shadows into their queries
    # all that time. Every pass swaps before its first key is used, so the
    # queries differ only while no key is on its way to them.
    kv = "u_kv_bcast."
    idle = [f"!{{{kv}fetch_valid}}", f"!{{{kv}select_valid}}", f"{{{kv}key_valid_q}} == 3'd0",
            f"{{{kv}line_valid}} == 6'd0"]
    idle += [f"!{{gen_lane[{lane}].u_lane.u_score.d1_valid}}" for lane in range(L3_LANES)]
    checks = [f"{{mutant:{kv}swap_q}} == {{{kv}swap_q}} || ({{mutant:{kv}swap_q}} == 3'b111 && "
              f"{{{kv}swap_q}} == 3'b000 && " + " && ".join(idle) + ")",
              f"{{mutant:{kv}key_first_q}} == {{{kv}key_first_q}} || "
              f"({{{kv}key_valid_q}} == 3'd0 && !{{{kv}select_valid}})"]
    for lane in range(L3_LANES):
        path = f"gen_lane[{lane}].u_lane."
        checks.append(f"({{mutant:{path}query}} == {{{path}query}} && {{mutant:{path}scale}} == {{{path}scale}}) || "
                      f"(!{{{kv}key_valid_q}}[{lane}] && !{{{path}u_score.d1_valid}} && "
                      f"!{{{path}u_score.d2_valid}})")
    return checks


LANE_TWO_LAST = ["u_kv_bcast.key_last_q[2]"] + [f"gen_lane[2].u_lane.{name}" for name in
                 ("u_score.d1_last", "u_score.d2_last", "u_score.d3_last", "u_score.s1_last", "u_softmax.m1_last",
                  "u_softmax.e1_last", "u_softmax.a1_last", "u_softmax.row_done", "row_held")]
SKID = {"own": [f"u_egress.{name}" for name in ("write_q", "read_q", "entry_q[0]", "entry_q[1]")],
        "checks": L3_RESETS + skid_entries()}
SWAP = {"own": ["u_kv_bcast.swap_q", "u_kv_bcast.key_first_q"]
        + [f"gen_lane[{lane}].u_lane.{name}" for lane in range(L3_LANES) for name in ("query", "scale")],
        "checks": L3_RESETS + swap_reset() + [check for lane in range(L3_LANES) for check in key_stream(lane)]}

# The controls of 24 and 105 keep their proof's properties, which still hold
# on them, so that the invariants are proved on a mutant that the pins show.
# Those of 94 name lane 2's flags as the mutant's own and would not.
PROPERTIES.update({
    "l3-24": SKID,
    "l3-94": {"own": LANE_TWO_LAST, "checks": L3_RESETS + row_release()},
    "l3-105": SWAP,
    "l3-24-control": SKID,
    "l3-94-control": {"own": [], "checks": []},
    "l3-105-control": SWAP,
})


def expand(text, pair, probes):
    def replace(match):
        role, name = ("mutant", match.group(2)) if match.group(1) else ("design", match.group(2))
        if (role, name) not in probes:
            probes[(role, name)] = pair.probe(role, name)
        return probes[(role, name)][0]
    return re.sub(r"\{(mutant:)?([A-Za-z_][A-Za-z0-9_.\[\]]*)\}", replace, text)


# MODEL AND PROOF
# Three models share the paired netlist: the invariants alone, one step from
# any state that meets them, and the mismatch itself for a counterexample.
VARIANTS = ("invariant", "step", "mismatch")


def build(work, design, mutant, spec):
    pair = Pair(design, mutant, spec["own"])
    probes = {}
    checks = list(dict.fromkeys(expand(text, pair, probes) for text in spec["checks"]))
    with open(os.path.join(work, "pair.json"), "w") as handle:
        json.dump(pair.module(), handle)
    holds = " && ".join(f"({check})" for check in checks) or "1'b1"
    outputs = {"invariant": f"!({holds})", "step": f"mismatch && ({holds})", "mismatch": "mismatch"}
    jobs = []
    for variant in VARIANTS:
        with open(os.path.join(work, f"{variant}.sv"), "w") as handle:
            handle.write(wrapper(pair, probes, outputs[variant]))
        script = (f"read_json pair.json; read_verilog -sv {variant}.sv; hierarchy -top formal_top; flatten; "
                  "setundef -zero; dffunmap; techmap; opt -fast -nodffe -nosdff; dffunmap; "
                  f"setundef -zero -init; aigmap; opt_clean; write_aiger -map {variant}.map {variant}.aig")
        log = open(os.path.join(work, f"{variant}_model.log"), "w")
        jobs.append((variant, log, subprocess.Popen(["yosys", "-q", "-p", script], cwd=work, stdout=log,
                                                    stderr=subprocess.STDOUT)))
    for variant, log, job in jobs:
        if job.wait() != 0:
            sys.exit(f"mutant_proof: the {variant} model failed, see {work}/{variant}_model.log")
        log.close()
    return len(checks)


def abc(work, label, commands):
    with open(os.path.join(work, f"{label}.log"), "w") as handle:
        subprocess.run(["yosys-abc", "-c", "; ".join(commands)], cwd=work, stdout=handle,
                       stderr=subprocess.STDOUT)
    with open(os.path.join(work, f"{label}.log")) as handle:
        return handle.read()


def prove(work, checks, seconds, frames):
    # Invariants from the all-zero start: by induction over one step where they
    # are inductive as written, else by property-directed reachability
    proved = True
    if checks:
        text = abc(work, "invariant", ["read_aiger invariant.aig", "strash", "print_stats", "bmc3 -F 2",
                                       "ind -F 2"])
        proved = "No output asserted in 2 frames" in text and "Networks are equivalent" in text
        if not proved:
            text = abc(work, "invariant_pdr", ["read_aiger invariant.aig", "strash", "print_stats",
                                               f"pdr -T {seconds}"])
            proved = "Property proved" in text
        print(f"invariants: {'proved' if proved else 'not proved'}")

    # One step from any state, with the registers as free inputs
    if proved:
        text = abc(work, "step", ["read_aiger step.aig", "strash", "comb", "cone -O 0", "print_stats", "dsat"])
        proved = "UNSATISFIABLE" in text
        print(f"step: {'no mismatch' if proved else 'mismatch possible'}")
    if proved:
        return "proved"

    # Mismatch from the start, bounded
    text = abc(work, "mismatch", ["read_aiger mismatch.aig", "strash", "print_stats",
                                  f"bmc3 -F {frames} -T {seconds}", "write_cex -n mismatch.cex"])
    if re.search(r"was asserted in frame \d+", text):
        return "different"
    if f"No output asserted in {frames} frames" in text:
        return f"bounded, no mismatch in {frames} cycles"
    return "undecided"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutant", required=True, choices=sorted(MUTANTS))
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seconds", type=int, default=3600)
    parser.add_argument("--frames", type=int, default=40)
    parser.add_argument("--expect", choices=["proved", "different"], default="proved")
    args = parser.parse_args()

    work = os.path.abspath(os.path.join(args.out, args.mutant))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    with open(os.path.join(work, "boxes.v"), "w") as handle:
        handle.write(BOXES)

    # Formal views
    name, *change = MUTANTS[args.mutant]
    module = elaborate(os.path.abspath(args.rtl), work, "design", DESIGNS[name]["top"])
    design = View(json.loads(json.dumps(module)), "design", name)
    mutant = View(module, "mutant", name)
    mutant.mutate(*change)
    for view in (design, mutant):
        view.gates_to_enables()
        view.cut_srams()
        view.cut_products()
    checks = build(work, design, mutant, PROPERTIES[args.mutant])

    verdict = prove(work, checks, args.seconds, args.frames)
    print(f"mutant {args.mutant}: {verdict} (expected {args.expect}), logs in {work}")
    if verdict != args.expect:
        sys.exit(1)


if __name__ == "__main__":
    main()
