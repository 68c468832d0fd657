#!/usr/bin/env python3
"""Spare cell wiring of the status register's error bit."""

import argparse
import gzip
import json
import math
import pathlib
import random
import re
import sys

# The changed register, the two error bits whose OR the fix reads, and the
# gates that it takes from one spare group: error = NAND2 of the bits' QN,
# select = NOR2 of two existing nets, D = AO22 (select & error) | old D
CHANGED_REGISTER = r"u_reg_bridge\.core_rdata\[3\]\$.*"
ERROR_BITS = (r"u_regs\.overrun_bit\$.*", r"u_regs\.locked_bit\$.*")
SPARE_GATES = {"nand2": "NAND2x1_ASAP7_75t_R", "nor2": "NOR2x1_ASAP7_75t_R", "ao22": "AO22x1_ASAP7_75t_R"}
VECTORS = 4096


def log(message):
    print(f"find_fix.py: {message}", flush=True)


# Liberty functions

def read_liberty(paths):
    """Cell name to (inputs, {output: function}, sequential)."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = re.compile(r"[{}]").search(text, position)
                depth += 1 if brace.group() == "{" else -1
                position = brace.end()
            body = text[start:position]
            sequential = bool(re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell)\b", body))
            inputs = []
            functions = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                pin_depth = 1
                pin_position = pin_start
                while pin_depth:
                    brace = re.compile(r"[{}]").search(body, pin_position)
                    pin_depth += 1 if brace.group() == "{" else -1
                    pin_position = brace.end()
                pin_body = body[pin_start:pin_position]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if direction and direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction and direction.group(1) == "output":
                    function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                    if function:
                        functions[pin.group(1)] = function.group(1)
            cells[name] = (inputs, functions, sequential)
    return cells


def parse_function(text):
    """Liberty Boolean function to a nested tuple: ('var', name), ('not', x), ('and'|'or'|'xor', a, b)."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!&|*+^()']|1|0", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text!r}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# Netlists

def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances {name: (master, {pin: net})} and aliases {net: net} from assigns."""
    text = pathlib.Path(path).read_text()
    body = text[text.index(";", text.index("module")) + 1:]
    instances = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout", "endmodule")):
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
            if match:
                aliases[unescape(match.group(1))] = unescape(match.group(2))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"unparsed netlist statement: {statement[:80]!r}")
        pins = {pin: unescape(net.strip()) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(3)) if net.strip()}
        instances[unescape(match.group(2))] = (match.group(1), pins)
    return instances, aliases


class Netlist:
    def __init__(self, path, cells):
        self.instances, self.aliases = read_netlist(path)
        self.cells = cells
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            if master not in cells:
                continue
            outputs = cells[master][1]
            for pin, net in pins.items():
                if pin in outputs or (cells[master][2] and pin in ("Q", "QN")):
                    self.driver[net] = (name, pin)

    def find(self, pattern):
        found = [name for name in self.instances if re.fullmatch(pattern, name)]
        if len(found) != 1:
            raise SystemExit(f"find_fix.py: FAIL {len(found)} instances match {pattern}")
        return found[0]

    def leaf_key(self, net):
        """The source that a cone stops at: a register or block output, a port or a constant."""
        net = self.aliases.get(net, net)
        driver = self.driver.get(net)
        if driver is None:
            return ("port", net)
        name, pin = driver
        master = self.instances[name][0]
        if self.cells[master][2] or not self.cells[master][1]:
            return ("register", name, pin)
        return None

    def values(self, net, sources, mask, memo):
        """Bit-parallel value of a net over the vectors of its sources."""
        net = self.aliases.get(net, net)
        if net in memo:
            return memo[net]
        key = self.leaf_key(net)
        if key is not None:
            if key not in sources:
                raise KeyError(key)
            memo[net] = sources[key]
            return memo[net]
        name, pin = self.driver[net]
        master, pins = self.instances[name]
        inputs, functions, _ = self.cells[master]
        tree = parse_function(functions[pin])
        values = {input_pin: self.values(pins[input_pin], sources, mask, memo) for input_pin in inputs if input_pin in pins}
        for input_pin in inputs:
            values.setdefault(input_pin, 0)
        memo[net] = evaluate(tree, values, mask)
        return memo[net]


def fan_in(netlist, start, limit):
    """Nets and leaf sources in the fan-in of a net, nearest first, up to a limit of nets."""
    nets = []
    sources = set()
    queue = [netlist.aliases.get(start, start)]
    seen = set(queue)
    while queue:
        net = queue.pop(0)
        key = netlist.leaf_key(net)
        nets.append(net)
        if key is not None:
            sources.add(key)
            continue
        name, _ = netlist.driver[net]
        master, pins = netlist.instances[name]
        for pin in netlist.cells[master][0]:
            if pin in pins:
                upstream = netlist.aliases.get(pins[pin], pins[pin])
                if upstream not in seen and len(seen) < limit:
                    seen.add(upstream)
                    queue.append(upstream)
    return nets, sources


# Layout

def read_def(path):
    """Component places and each regular net's routing layers."""
    text = pathlib.Path(path).read_text()
    places = {}
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) [^\n;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)), match.group(2))
    layers = {}
    nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for match in re.finditer(r"\n    - (\S+) (.*?);", nets, re.S):
        layers[match.group(1).replace("\\", "")] = set(re.findall(r"(?:ROUTED|NEW) (M\d)", match.group(2)))
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return places, layers, units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the layout's final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's final DEF")
    parser.add_argument("--patched", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--fix-layers", default="M1 M2 M3", help="layers that a rerouted net may hold")
    parser.add_argument("--out", required=True, help="JSON file of the chosen cells and connections")
    parser.add_argument("--tcl", required=True, help="the same as Tcl lists for the layout's edit")
    parser.add_argument("--used", required=True, help="list of the spare cells that the change uses")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    log(f"read {len(cells)} cell functions")
    layout = Netlist(args.netlist, cells)
    patched = Netlist(args.patched, cells)
    log(f"read {len(layout.instances)} instances of the layout and {len(patched.instances)} of the patched synthesis")

    # Cones of the changed register's D pin in both netlists
    register = layout.find(CHANGED_REGISTER)
    patched_register = patched.find(CHANGED_REGISTER)
    old_d = layout.instances[register][1]["D"]
    new_d = patched.instances[patched_register][1]["D"]
    error_flops = [layout.find(pattern) for pattern in ERROR_BITS]
    error_nets = [layout.instances[flop][1]["QN"] for flop in error_flops]
    if sorted(error_flops) != sorted(patched.find(pattern) for pattern in ERROR_BITS):
        raise SystemExit("find_fix.py: FAIL the error bits differ in name between the netlists")

    # Candidate nets: the fan-in of the register port's read data registers
    candidates = []
    sources = set()
    for name in sorted(layout.instances):
        if re.fullmatch(r"u_reg_bridge\.core_rdata\[\d+\]\$.*", name):
            nets, found = fan_in(layout, layout.instances[name][1]["D"], 600)
            candidates.extend(net for net in nets if net not in candidates)
            sources |= found
    _, patched_sources = fan_in(patched, new_d, 600)
    sources |= patched_sources
    sources |= {("register", flop, "QN") for flop in error_flops}
    log(f"{len(candidates)} candidate nets over {len(sources)} sources")

    # Random vectors, with the address register biased toward the low
    # addresses, where the registers decode
    generator = random.Random(args.seed)
    mask = (1 << VECTORS) - 1
    address_values = [generator.choice(range(8)) if generator.random() < 0.6 else generator.getrandbits(16)
                      for _ in range(VECTORS)]
    values = {}
    for key in sorted(sources):
        match = re.fullmatch(r"register", key[0]) and re.match(r"u_reg_bridge\.addr\[(\d+)\]\$", key[1])
        if match:
            bit = int(match.group(1))
            word = sum(1 << vector for vector, address in enumerate(address_values) if address >> bit & 1)
            values[key] = (~word & mask) if key[2] == "QN" else word
        else:
            values[key] = generator.getrandbits(VECTORS)

    layout_memo = {}
    patched_memo = {}
    old_function = layout.values(old_d, values, mask, layout_memo)
    new_function = patched.values(new_d, values, mask, patched_memo)
    error = ~(layout.values(error_nets[0], values, mask, layout_memo) & layout.values(error_nets[1], values, mask, layout_memo)) & mask
    changed = bin(old_function ^ new_function).count("1")
    log(f"old and new D differ in {changed} of {VECTORS} vectors")
    if changed == 0:
        raise SystemExit("find_fix.py: FAIL the patched synthesis does not change the register's D")

    # Nets that lose a pin are routed again on the fix's layers alone; nets
    # that gain one keep their wires and get a branch
    places, net_layers, units = read_def(args.def_file)
    fix_layers = set(args.fix_layers.split())
    if not net_layers.get(old_d, set()) <= fix_layers:
        raise SystemExit(f"find_fix.py: FAIL net {old_d} has wires on {sorted(net_layers[old_d] - fix_layers)}")
    usable = [net for net in candidates if net in net_layers]
    functions = {net: layout.values(net, values, mask, layout_memo) for net in usable}

    found = []
    for first_index, first in enumerate(usable):
        for second in usable[first_index + 1:]:
            select = ~(functions[first] | functions[second]) & mask
            if (old_function | (select & error)) == new_function:
                found.append((first, second))
    log(f"{len(found)} pairs of nets make up the change")
    if not found:
        raise SystemExit("find_fix.py: FAIL no pair of existing nets selects the change")

    # Nearest spare group with the three gates free, and the nearest pair
    flop_x, flop_y, _ = places[register]

    def distance(name):
        x, y, _ = places[name]
        return math.hypot(x - flop_x, y - flop_y) / units

    groups = {}
    for name, (x, y, master) in places.items():
        match = re.fullmatch(r"spare_(g\d+)_(\w+)", name)
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = (name, master)
    tie_loads = {}
    for name, (master, pins) in layout.instances.items():
        for pin, net in pins.items():
            if re.fullmatch(r"spare_g\d+_low", net):
                tie_loads.setdefault(name, []).append(pin)
    choice = None
    for group in sorted(groups, key=lambda group: distance(groups[group]["tie"][0])):
        cells_of_group = groups[group]
        picked = {}
        for kind, master in SPARE_GATES.items():
            for cell, (name, cell_master) in sorted(cells_of_group.items()):
                free = len(tie_loads.get(name, [])) == len(cells[cell_master][0])
                if cell.startswith(kind) and cell_master == master and free:
                    picked[kind] = name
                    break
        if len(picked) == len(SPARE_GATES):
            choice = (group, picked)
            break
    if choice is None:
        raise SystemExit("find_fix.py: FAIL no spare group has the gates free")
    group, picked = choice
    tie = f"spare_{group}_low"
    if not net_layers.get(tie, set()) <= fix_layers:
        raise SystemExit(f"find_fix.py: FAIL net {tie} has wires on {sorted(net_layers[tie] - fix_layers)}")

    def pair_cost(pair):
        cost = 0.0
        for net in pair:
            name, _ = layout.driver[layout.aliases.get(net, net)]
            cost += distance(name)
        return cost

    first, second = min(found, key=lambda pair: (pair_cost(pair), pair))
    log(f"group {group}, {distance(picked['ao22']):.1f} um from {register}: {', '.join(sorted(picked.values()))}")
    log(f"select = NOR2({first}, {second}), error = NAND2({error_nets[0]}, {error_nets[1]})")

    plan = {
        "register": register,
        "group": group,
        "cells": picked,
        "connections": [
            {"cell": picked["nand2"], "pin": "A", "net": error_nets[0]},
            {"cell": picked["nand2"], "pin": "B", "net": error_nets[1]},
            {"cell": picked["nand2"], "pin": "Y", "net": f"metal_fix_error"},
            {"cell": picked["nor2"], "pin": "A", "net": first},
            {"cell": picked["nor2"], "pin": "B", "net": second},
            {"cell": picked["nor2"], "pin": "Y", "net": f"metal_fix_select"},
            {"cell": picked["ao22"], "pin": "A1", "net": "metal_fix_select"},
            {"cell": picked["ao22"], "pin": "A2", "net": "metal_fix_error"},
            {"cell": picked["ao22"], "pin": "B1", "net": old_d},
            {"cell": picked["ao22"], "pin": "B2", "net": old_d},
            {"cell": picked["ao22"], "pin": "Y", "net": "metal_fix_d"},
            {"cell": register, "pin": "D", "net": "metal_fix_d"},
        ],
        "new_nets": ["metal_fix_error", "metal_fix_select", "metal_fix_d"],
        "rerouted_nets": [old_d, tie],
        "branched_nets": sorted({first, second, *error_nets}),
        "vectors": VECTORS,
        "vectors_changed": changed,
    }
    pathlib.Path(args.out).write_text(json.dumps(plan, indent=2) + "\n")

    # Names as the database holds them, with the DEF's escaped brackets
    def database_name(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    lines = ["# Generated by eco/metal/find_fix.py from the layout's final netlist and the patched synthesis"]
    lines.append("set metal_connections {")
    for connection in plan["connections"]:
        lines.append(f"  {{{{{database_name(connection['cell'])}}} {connection['pin']} {{{database_name(connection['net'])}}}}}")
    lines.append("}")
    for key in ("new_nets", "rerouted_nets", "branched_nets"):
        names = " ".join("{" + database_name(name) + "}" for name in plan[key])
        lines.append(f"set metal_{key} {{{names}}}")
    pathlib.Path(args.tcl).write_text("\n".join(lines) + "\n")
    pathlib.Path(args.used).write_text("".join(f"{name}\n" for name in sorted(picked.values())))
    log(f"wrote {args.out}, {args.tcl} and {args.used}")


if __name__ == "__main__":
    main()
