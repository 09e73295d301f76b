#!/usr/bin/env python3
"""Functional ECO patch from the patched synthesis netlist

Finds the registers whose next state differs between the patched synthesis
netlist and the routed database, and writes the edits that bring their
fan-in cones into the database. Both netlists are simulated on the same
random values at register outputs, macro outputs and ports, so that a net of
the patched cone whose values equal those of a routed net is taken from the
database, and only the rest is copied as new gates. The result rests on
random simulation: the equivalence check of the final netlist against the
patched synthesis netlist is the proof.
"""

import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"GCLK", "L_HI", "L_LO", "Q", "Q_N", "X", "Y", "Z"}
TIE_CELLS = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}


def fail(message):
    print(f"eco-cones: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_liberty(path):
    """Sequential cells, and each combinational output's function."""
    sequential, functions = set(), {}
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
        if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
            sequential.add(cell)
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            functions.setdefault(cell, {})[pin] = match.group(1)
    return sequential, functions


def compile_function(text):
    """A Liberty function as a Python expression over bit-vector integers."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    if expression.strip() in ("0", "1"):
        return names, None
    return names, compile(expression, text, "eval")


IDENT = r"(\\\S+|[A-Za-z_][\w$]*)"


def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """Flat structural Verilog: ports, instances and their pin nets."""

    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.inputs, self.outputs = set(), set()
        self.instances = {}
        self.assigns = {}
        body = text[text.index(");") + 2:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout", "wire"):
                decl = words[1]
                width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", decl, re.S)
                names = (width.group(3) if width else decl).replace(",", " ").split()
                for name in names:
                    name = unescape(name)
                    bits = [name]
                    if width:
                        high, low = int(width.group(1)), int(width.group(2))
                        bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                    if words[0] == "input":
                        self.inputs.update(bits)
                    elif words[0] == "output":
                        self.outputs.update(bits)
                continue
            if words[0] == "assign":
                left, right = words[1].split("=")
                self.assigns[self.net_name(left)] = self.net_name(right)
                continue
            match = re.match(IDENT + r"\s+" + IDENT + r"\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                fail(f"{path}: statement not understood: {statement[:80]}")
            cell, name, pins = match.group(1), unescape(match.group(2)), match.group(3)
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
                if pin.group(2):
                    connections[pin.group(1)] = self.net_name(pin.group(2))
            self.instances[name] = (cell, connections)

    @staticmethod
    def net_name(text):
        text = text.strip()
        match = re.match(r"(\\\S+)\s*(\[\d+\])?$", text)
        if match:
            return unescape(match.group(1)) + (match.group(2) or "")
        return text.replace(" ", "")


class Design:
    """A netlist with its drivers and loads, simulated on random leaf values."""

    def __init__(self, netlist, directions, sequential, functions, leaf_values, width):
        self.netlist = netlist
        self.directions = directions
        self.sequential = sequential
        self.functions = functions
        self.leaf_values = leaf_values
        self.mask = (1 << width) - 1
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.values = {}

    def is_output(self, cell, pin):
        if cell in self.directions and pin in self.directions[cell]:
            return self.directions[cell][pin] == "output"
        return pin in OUTPUT_PINS

    def is_leaf_cell(self, cell):
        return cell in self.sequential or not cell.startswith("sg13g2_") or cell not in self.functions

    def leaf_key(self, net):
        """Name of a net's source where it is a register, macro, clock gate or port."""
        if net in self.netlist.inputs and net not in self.driver:
            return f"port:{net}"
        if net not in self.driver:
            return None
        instance, pin = self.driver[net]
        if self.is_leaf_cell(self.netlist.instances[instance][0]):
            return f"leaf:{instance}/{pin}"
        return None

    def leaf_value(self, key):
        if key not in self.leaf_values:
            digest = hashlib.sha512()
            value = 0
            counter = 0
            while value.bit_length() < self.mask.bit_length():
                digest = hashlib.sha512(f"{key}/{counter}".encode())
                value = (value << 512) | int.from_bytes(digest.digest(), "big")
                counter += 1
            self.leaf_values[key] = value & self.mask
        return self.leaf_values[key]

    def value(self, net):
        """Simulated values of a net: one bit a random vector."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key:
                self.values[current] = self.leaf_value(key)
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = self.mask
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = self.leaf_value(f"undriven:{current}")
                stack.pop()
                continue
            instance, out_pin = self.driver[current]
            cell, pins = self.netlist.instances[instance]
            text = self.functions[cell].get(out_pin)
            if text is None:
                fail(f"{cell} has no function for {out_pin}")
            names, code = compile_function(text)
            if code is None:
                self.values[current] = self.mask if text.strip() == "1" else 0
                stack.pop()
                continue
            missing = [pins[name] for name in names if name in pins and pins[name] not in self.values]
            if any(name not in pins for name in names):
                fail(f"{instance}: unconnected input in {text}")
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = eval(code, {}, {name: self.values[pins[name]] for name in names}) & self.mask
            stack.pop()
        return self.values[net]

    def registers(self):
        return {name: entry for name, entry in self.netlist.instances.items() if entry[0] in self.sequential}

    def input_pins(self, instance):
        cell, pins = self.netlist.instances[instance]
        return {pin: net for pin, net in pins.items() if not self.is_output(cell, pin)}


def sweep(design, nets, sequential, kept):
    """Gates that drive nothing once the given nets lose their loads, and the nets they touch."""
    loads = {net: [(i, p) for i, p in design.loads.get(net, [])] for net in nets}
    gone_cells, touched = set(), set(nets)
    queue = list(nets)
    while queue:
        net = queue.pop()
        live = [(i, p) for i, p in design.loads.get(net, []) if i not in gone_cells
                and not design.netlist.instances[i][0].startswith("sg13g2_antenna")]
        if net in loads:
            live = [(i, p) for i, p in live if (i, p) not in loads[net]]
        if live or net in kept or net in design.netlist.outputs or net not in design.driver:
            continue
        instance, _ = design.driver[net]
        cell, pins = design.netlist.instances[instance]
        if cell in sequential or not cell.startswith("sg13g2_") or instance in gone_cells:
            continue
        gone_cells.add(instance)
        for pin, pin_net in pins.items():
            touched.add(pin_net)
            if not design.is_output(cell, pin):
                loads.setdefault(pin_net, []).append((instance, pin))
                queue.append(pin_net)
    return gone_cells, touched


def family(cell):
    return re.sub(r"_\d+$", "", cell)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="patched synthesis netlist")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--width", type=int, default=65536, help="random vectors")
    parser.add_argument("--tcl", required=True, help="edits for the database")
    parser.add_argument("--json", required=True, help="summary of the patch")
    parser.add_argument("--max-registers", type=int, default=200)
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    sequential, functions = read_liberty(args.liberty)
    leaf_values = {}
    patched = Design(Netlist(args.patched), directions, sequential, functions, leaf_values, args.width)
    routed = Design(Netlist(args.routed), directions, sequential, functions, leaf_values, args.width)
    print(f"eco-cones: patched netlist {len(patched.netlist.instances)} cells, routed {len(routed.netlist.instances)}")

    # registers whose inputs differ from the routed database's, and new ones
    patched_registers = patched.registers()
    routed_registers = routed.registers()
    changed = {}
    new_registers = []
    for name in sorted(patched_registers):
        if name not in routed_registers:
            new_registers.append(name)
            continue
        scan_cell = family(routed_registers[name][0])
        if scan_cell.replace("sdf", "df") != family(patched_registers[name][0]):
            fail(f"register {name} is {patched_registers[name][0]}, {routed_registers[name][0]} in the database")
        routed_pins = routed.input_pins(name)
        pins = {}
        for pin, net in patched.input_pins(name).items():
            if pin not in routed_pins or patched.value(net) != routed.value(routed_pins[pin]):
                pins[pin] = net
        if pins:
            changed[name] = pins
    gone = sorted(name for name in routed_registers if name not in patched_registers
                  and routed_registers[name][0] in sequential and not name.startswith(args.prefix))
    if gone:
        fail(f"{len(gone)} registers of the database are not in the patched netlist: {gone[:10]}")
    print(f"eco-cones: {len(changed)} registers with a changed next state, {len(new_registers)} new")
    if len(changed) + len(new_registers) > args.max_registers:
        fail(f"{len(changed) + len(new_registers)} registers changed, over {args.max_registers}")

    # routed nets by their values, gate outputs first, for reuse
    reusable = {}
    for net in sorted(routed.driver):
        instance, _ = routed.driver[net]
        cell = routed.netlist.instances[instance][0]
        if cell.startswith(("sg13g2_tie", "sg13g2_slgcp")) or cell in sequential or not cell.startswith("sg13g2_"):
            continue
        if routed.netlist.instances[instance][1].get("CLK") or "clknet" in net:
            continue
        value = routed.value(net)
        if value in (0, routed.mask):
            continue
        rank = 1 if cell.startswith(("sg13g2_buf", "sg13g2_dlygate")) else 0
        if value not in reusable or rank < reusable[value][0]:
            reusable[value] = (rank, net)
    new_register_set = set(new_registers)

    gates = {}
    gate_order = []
    reused = set()

    def map_net(net):
        """Routed net, new register output, new gate output or constant for a patched net."""
        key = patched.leaf_key(net)
        if key and key.startswith("leaf:"):
            instance, pin = key[5:].rsplit("/", 1)
            if instance in new_register_set:
                return ("new_register", instance, pin)
            if instance not in routed.netlist.instances:
                fail(f"cone source {instance} is not in the database")
            return ("net", routed.netlist.instances[instance][1][pin])
        value = patched.value(net)
        if value == 0 or value == patched.mask:
            return ("const", "1" if value else "0")
        if value in reusable:
            reused.add(reusable[value][1])
            return ("net", reusable[value][1])
        if key and key.startswith("port:"):
            return ("net", key[5:])
        instance, out_pin = patched.driver[net]
        if instance not in gates:
            cell, pins = patched.netlist.instances[instance]
            gates[instance] = None
            inputs = {pin: map_net(pin_net) for pin, pin_net in pins.items() if not patched.is_output(cell, pin)}
            gates[instance] = (cell, out_pin, inputs)
            gate_order.append(instance)
        return ("gate", instance)

    connections = {}
    for name, pins in changed.items():
        connections[name] = {pin: map_net(net) for pin, net in sorted(pins.items())}
    sibling_pins = {}
    for name in new_registers:
        connections[name] = {}
        for pin, net in sorted(patched.input_pins(name).items()):
            # clock and reset come from released registers on the same patched net
            if pin in ("CLK", "RESET_B"):
                siblings = sorted(other for other, other_pin in patched.loads[net]
                                  if other_pin == pin and other in routed_registers)
                if not siblings:
                    fail(f"new register {name}: no released register shares its {pin} net")
                sibling_pins[(name, pin)] = siblings
                continue
            connections[name][pin] = map_net(net)

    gate_names = {instance: f"{args.prefix}_g{index}" for index, instance in enumerate(gate_order)}
    net_names = {instance: f"{args.prefix}_n{index}" for index, instance in enumerate(gate_order)}

    def net_ref(target):
        if target[0] == "net":
            return f"net {{{target[1]}}}"
        if target[0] == "gate":
            return f"new {net_names[target[1]]}"
        if target[0] == "new_register":
            return f"newq {{{target[1]}}} {target[2]}"
        return f"const {target[1]}"

    lines = ["# ECO patch, written by flow/scripts/eco_cones.py from the patched synthesis netlist; do not edit"]
    for name in new_registers:
        lines.append(f"eco_register {{{name}}} {patched.netlist.instances[name][0]}")
    for instance in gate_order:
        cell, out_pin, _ = gates[instance]
        lines.append(f"eco_gate {gate_names[instance]} {cell} {out_pin} {net_names[instance]}")
    for instance in gate_order:
        for pin, target in sorted(gates[instance][2].items()):
            lines.append(f"eco_connect {gate_names[instance]} {pin} {net_ref(target)}")
    for name in new_registers:
        base = re.sub(r"\[\d+\]\$.*$", "", name)
        anchors = sorted(other for other in routed_registers if re.sub(r"\[\d+\]\$.*$", "", other) == base)
        if anchors:
            lines.append(f"eco_anchor {{{name}}} {' '.join('{' + a + '}' for a in anchors)}")
        for pin in ("CLK", "RESET_B"):
            lines.append(f"eco_sibling {{{name}}} {pin} {' '.join('{' + s + '}' for s in sibling_pins[(name, pin)])}")
    for name in sorted(connections):
        for pin, target in sorted(connections[name].items()):
            lines.append(f"eco_connect {{{name}}} {pin} {net_ref(target)}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    # Bounds of the layout change, for the ECO's goals: every released net
    # that a new cell reads gets one isolation buffer, and the router may
    # take off up to two neighbour wires over each new cell.
    isolated = set()
    for instance in gate_order:
        isolated.update(t[1] for t in gates[instance][2].values() if t[0] == "net")
    for name in connections:
        isolated.update(t[1] for t in connections[name].values() if t[0] == "net")
    new_cells = len(gate_order) + len(new_registers) + len(isolated)
    let_go = set()
    for name, pins in changed.items():
        let_go.update(routed.netlist.instances[name][1][pin] for pin in pins if pin in routed.netlist.instances[name][1])
    swept_cells, swept_nets = sweep(routed, let_go, sequential, isolated)
    nets_bound = (new_cells + len(isolated) + len(let_go) + len(swept_nets)
                  + 4 * len(new_registers) + 2 * new_cells)

    summary = {
        "changed_registers": {name: sorted(pins) for name, pins in changed.items()},
        "new_registers": new_registers,
        "new_gates": {gate_names[i]: gates[i][0] for i in gate_order},
        "reused_nets": sorted(reused),
        "random_vectors": args.width,
        "isolated_nets": sorted(isolated),
        "swept_cells": sorted(swept_cells),
        "goals": {"cells_added": new_cells, "cells_moved": 0, "nets_rerouted": nets_bound},
    }
    json.dump(summary, open(args.json, "w"), indent=2)
    print(f"eco-cones: {len(gate_order)} new gates, {len(new_registers)} new registers, {len(reused)} routed nets reused")
    print(f"eco-cones: {len(isolated)} released nets read by new cells, {len(swept_cells)} cells to remove")
    print(f"eco-cones: goals {summary['goals']}")
    for name, pins in changed.items():
        print(f"eco-cones: changed {name} {' '.join(sorted(pins))}")
    for name in new_registers:
        print(f"eco-cones: new {name}")


if __name__ == "__main__":
    main()
