#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cones.py
# Functional patch from two synthesized netlists
# ----------------------------------------------------------------------------
"""Find the registers whose logic differs between two synthesized netlists,
and write the edit that gives a routed database the new logic.

Each net gets a signature of the logic that drives it, up to registers,
macros, ports and constants. Buffers and delay cells are transparent,
inverter pairs cancel, drive strength and threshold voltage are ignored, and
like inputs of a cell are sorted, so that resizing, buffering, cloning and
pin swaps of the layout flow leave a signature as it was. An endpoint (a
register, clock gate or macro input, or an output port) whose signature
differs between the netlists has changed. Its new cone is rebuilt in the
database from the nets that already carry each signature, and new cells are
made only for the rest. Cells left driving nothing are removed.
"""

import argparse
import hashlib
import gzip
import json
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

LEAF_CELL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram|lze_lane)")
BUFFER_CELL = re.compile(r"^(BUF|HB\d)")
INVERTER_CELL = re.compile(r"^INV")
TIE_CELL = re.compile(r"^TIE(HI|LO)")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ)\d*$")
CLOCK_PINS = {"CLK", "clk", "pclk"}


# ============================================================================
# Libraries
# ============================================================================
def read_lef_pins(paths):
    """Pin directions of every macro in the LEF files."""
    pins = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return pins


def read_liberty_functions(paths):
    """Output functions of every combinational cell, as Python expressions."""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1)
                    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = compile(expression, cell, "eval")
    return functions


def function_of(master):
    """Cell function without drive strength and threshold voltage."""
    match = re.match(r"^(.*?)x(p?\d[\dp]*f?)_ASAP7_75t_\w+$", master)
    return match.group(1) if match else master


# ============================================================================
# Netlists
# ============================================================================
def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


class Netlist:
    def __init__(self):
        self.insts = {}           # name -> master
        self.raw = {}             # name -> name as the database spells it
        self.pins = {}            # name -> {pin: net}
        self.ports = {}           # port bit -> (direction, net)
        self.driver = {}          # net -> (inst, pin) or ("PORT", port)
        self.loads = defaultdict(list)

    def connect(self, lef, inst, pin, net):
        self.pins[inst][pin] = net
        direction = lef.get(self.insts[inst], {}).get(pin)
        if direction is None:
            raise SystemExit(f"cones: no direction for {self.insts[inst]}/{pin}")
        if direction == "OUTPUT":
            self.driver[net] = (inst, pin)
        else:
            self.loads[net].append((inst, pin))

    def finish(self):
        for port, (direction, net) in self.ports.items():
            if direction == "INPUT":
                self.driver[net] = ("PORT", port)
            else:
                self.loads[net].append(("PORT", port))


def expand_connection(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [clean(part) for part in expression.strip("{}").split(",")]
    return [clean(expression)]


def read_verilog(path, lef):
    """A flat structural netlist as synthesis writes it."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    netlist = Netlist()
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, flags=re.M):
        for name in names.split(","):
            name = clean(name)
            if width:
                high, low = map(int, width.strip("[]").split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    netlist.ports[f"{name}[{bit}]"] = (direction.upper(), f"{name}[{bit}]")
            else:
                netlist.ports[name] = (direction.upper(), name)
    if re.search(r"^\s*assign\s", text, flags=re.M):
        raise SystemExit(f"cones: {path} holds assignments, which this reader does not take")
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", flags=re.M | re.S)
    for master, name, body in instance.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        name = clean(name)
        netlist.insts[name] = master
        netlist.raw[name] = name
        netlist.pins[name] = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            nets = expand_connection(expression)
            if len(nets) == 1 and not expression.strip().startswith("{") and pin in lef.get(master, {}):
                if nets[0]:
                    netlist.connect(lef, name, pin, nets[0])
                continue
            for index, net in enumerate(reversed(nets)):
                if net:
                    netlist.connect(lef, name, f"{pin}[{index}]", net)
    netlist.finish()
    return netlist


def read_connectivity(path, lef):
    """The database's connections, as connectivity.tcl lists them."""
    netlist = Netlist()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "I":
                name = clean(words[1])
                netlist.insts[name] = words[2]
                netlist.raw[name] = words[1]
                netlist.pins[name] = {}
            elif words[0] == "P":
                netlist.connect(lef, clean(words[1]), words[2], words[3])
            elif words[0] == "B":
                netlist.ports[clean(words[1])] = (words[2].upper(), words[3])
    netlist.finish()
    return netlist


# ============================================================================
# Signatures
# ============================================================================
class Signatures:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.form = {}            # signature -> (function, input signatures)

    def digest(self, form):
        key = hashlib.blake2b(repr(form).encode(), digest_size=12).hexdigest()
        self.form.setdefault(key, form)
        return key

    def of_net(self, net):
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = None
        driver = self.netlist.driver.get(net)
        if driver is None:
            result = self.digest(("UNDRIVEN", net))
        elif driver[0] == "PORT":
            result = self.digest(("PORT", driver[1]))
        else:
            inst, pin = driver
            master = self.netlist.insts[inst]
            pins = self.netlist.pins[inst]
            if TIE_CELL.match(master):
                result = self.digest(("CONST", master.startswith("TIEHI")))
            elif LEAF_CELL.match(master):
                result = self.digest(("LEAF", inst, pin))
            elif BUFFER_CELL.match(master):
                result = self.of_net(self.input_nets(inst)[0][1])
            elif INVERTER_CELL.match(master):
                inner = self.of_net(self.input_nets(inst)[0][1])
                form = self.form.get(inner)
                if form and form[0] == "INV":
                    result = form[1][0]
                else:
                    result = self.digest(("INV", (inner,)))
            else:
                result = self.digest(self.gate_form(inst))
        self.memo[net] = result
        return result

    def input_nets(self, inst):
        lef_pins = self.netlist.pins[inst]
        return sorted((pin, net) for pin, net in lef_pins.items()
                      if self.netlist.driver.get(net) != (inst, pin))

    def gate_form(self, inst):
        function = function_of(self.netlist.insts[inst])
        groups = defaultdict(list)
        for pin, net in self.input_nets(inst):
            group = "" if SYMMETRIC.match(function) else pin.rstrip("0123456789")
            groups[group].append(self.of_net(net))
        return (function, tuple((group, tuple(sorted(sigs))) for group, sigs in sorted(groups.items())))


class Simulation:
    """Values of every net over random patterns at the leaves, which are
    drawn from their names, so that two netlists see the same patterns."""

    def __init__(self, netlist, functions, width=2048):
        self.netlist = netlist
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.memo = {}

    def leaf(self, key):
        # The first half of the patterns is random. In the second half every
        # leaf mostly follows one common pattern, so that compares of two
        # registers find them equal often enough to be told apart.
        half = self.width // 2
        draw = random.Random(key)
        common = random.Random("common").getrandbits(half)
        flips = draw.getrandbits(half) & draw.getrandbits(half) & draw.getrandbits(half) & draw.getrandbits(half)
        return draw.getrandbits(half) | ((common ^ flips) << half)

    def balanced(self, value):
        """Neither nearly always 0 nor nearly always 1, so that a match of
        two such values is no accident of rare events."""
        ones = bin(value).count("1")
        return self.width // 64 < ones < self.width - self.width // 64

    def of_net(self, net):
        if net in self.memo:
            if self.memo[net] is None:
                raise SystemExit(f"cones: combinational loop through net {net}")
            return self.memo[net]
        self.memo[net] = None
        driver = self.netlist.driver.get(net)
        if driver is None:
            value = 0
        elif driver[0] == "PORT":
            value = self.leaf("PORT " + driver[1])
        else:
            inst, pin = driver
            master = self.netlist.insts[inst]
            if LEAF_CELL.match(master):
                value = self.leaf(f"LEAF {inst} {pin}")
            else:
                function = self.functions.get(master, {}).get(pin)
                if function is None:
                    raise SystemExit(f"cones: no function for {master}/{pin}")
                inputs = {input_pin: self.of_net(input_net)
                          for input_pin, input_net in self.netlist.pins[inst].items()
                          if self.netlist.driver.get(input_net) != (inst, input_pin)}
                value = eval(function, {}, {"v": inputs}) & self.mask
        self.memo[net] = value
        return value


def endpoints(netlist):
    """Inputs of registers, clock gates and macros, and output ports."""
    found = {}
    for inst, master in netlist.insts.items():
        if not LEAF_CELL.match(master):
            continue
        for pin, net in netlist.pins[inst].items():
            if pin in CLOCK_PINS or netlist.driver.get(net) == (inst, pin):
                continue
            found[(inst, pin)] = net
    for port, (direction, net) in netlist.ports.items():
        if direction == "OUTPUT":
            found[("PORT", port)] = net
    return found


# ============================================================================
# Patch
# ============================================================================
def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="connections of the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--tcl", required=True, help="edit script for the database")
    parser.add_argument("--report", required=True, help="changed endpoints and cells, as JSON")
    args = parser.parse_args()

    lef = read_lef_pins(args.lef)
    functions = read_liberty_functions(args.liberty)
    old = read_verilog(args.old, lef)
    new = read_verilog(args.new, lef)
    layout = read_connectivity(args.layout, lef)
    old_sigs, new_sigs, layout_sigs = Signatures(old), Signatures(new), Signatures(layout)
    old_sim, new_sim, layout_sim = (Simulation(netlist, functions) for netlist in (old, new, layout))

    # Registers must keep their names
    old_leaves = {name for name, master in old.insts.items() if LEAF_CELL.match(master)}
    new_leaves = {name for name, master in new.insts.items() if LEAF_CELL.match(master)}
    if old_leaves != new_leaves:
        added = sorted(new_leaves - old_leaves)[:5]
        removed = sorted(old_leaves - new_leaves)[:5]
        raise SystemExit(f"cones: registers differ, added {added}, removed {removed}")

    # Endpoints whose function changed. Synthesis restructures much of the
    # design after any change, so endpoints are compared by simulation, and
    # the equivalence checks of the result prove what this selects.
    old_ends, new_ends, layout_ends = endpoints(old), endpoints(new), endpoints(layout)
    changed = []
    for end, net in sorted(new_ends.items()):
        if end not in old_ends:
            raise SystemExit(f"cones: endpoint {end} is new")
        if new_sim.of_net(net) != old_sim.of_net(old_ends[end]):
            changed.append(end)
    if not changed:
        raise SystemExit("cones: the netlists have the same logic")

    # The layout must hold the old function at each changed endpoint. Scan
    # outputs and a few ports differ elsewhere, where scan added logic, and
    # are only counted.
    mismatched = [end for end in sorted(old_ends)
                  if end not in layout_ends or layout_sim.of_net(layout_ends[end]) != old_sim.of_net(old_ends[end])]
    if set(mismatched) & set(changed):
        raise SystemExit(f"cones: the layout's logic differs from the old netlist at changed endpoints "
                         f"{sorted(set(mismatched) & set(changed))[:5]}")

    # Nets of the layout by signature; a net driven by a cell of its own
    # logic is preferred to one behind a buffer
    by_signature = {}
    for net in sorted(set(layout.driver) | set(layout.loads)):
        signature = layout_sigs.of_net(net)
        driver = layout.driver.get(net)
        buffered = driver is not None and driver[0] != "PORT" and BUFFER_CELL.match(layout.insts[driver[0]])
        rank = (1 if buffered else 0, net)
        if signature not in by_signature or rank < by_signature[signature][0]:
            by_signature[signature] = (rank, net)

    # Nets of the layout by function, for logic that synthesis restructured
    by_function = {}
    for net in sorted(set(layout.driver) | set(layout.loads)):
        value = layout_sim.of_net(net)
        if not layout_sim.balanced(value):
            continue
        driver = layout.driver.get(net)
        buffered = driver is not None and driver[0] != "PORT" and BUFFER_CELL.match(layout.insts[driver[0]])
        rank = (1 if buffered else 0, net)
        if value not in by_function or rank < by_function[value][0]:
            by_function[value] = (rank, net)

    lines = []
    new_cells = []
    new_nets = []
    built = {}
    reused = []

    def build(net):
        """A layout net that carries the new netlist's net."""
        signature = new_sigs.of_net(net)
        if signature in by_signature:
            return by_signature[signature][1]
        value = new_sim.of_net(net)
        if value in by_function:
            if (net, by_function[value][1]) not in reused:
                reused.append((net, by_function[value][1]))
            return by_function[value][1]
        if signature in built:
            return built[signature]
        inst, pin = new.driver[net]
        master = new.insts[inst]
        if LEAF_CELL.match(master) or TIE_CELL.match(master) or inst == "PORT":
            raise SystemExit(f"cones: no layout net carries {net}, driven by {inst}/{pin}")
        inputs = {input_pin: build(input_net) for input_pin, input_net in new.pins[inst].items()
                  if new.driver.get(input_net) != (inst, input_pin)}
        if len([p for p, n in new.pins[inst].items() if new.driver.get(n) == (inst, p)]) > 1:
            raise SystemExit(f"cones: {inst} has several outputs, which this patch does not copy")
        cell = f"{args.prefix}_cell_{len(new_cells)}"
        out_net = f"{args.prefix}_net_{len(new_nets)}"
        new_cells.append({"name": cell, "master": master, "from": inst})
        new_nets.append(out_net)
        built[signature] = out_net
        lines.append(f"make_cell {tcl_name(cell)} {master} {pin} {tcl_name(out_net)} "
                     + " ".join(f"{input_pin} {tcl_name(layout_net)}" for input_pin, layout_net in sorted(inputs.items())))
        return out_net

    reconnect = []
    for end in changed:
        target = build(new_ends[end])
        inst, pin = end
        if inst == "PORT":
            raise SystemExit(f"cones: output port {pin} changed, which this patch does not handle")
        reconnect.append((layout.raw[inst], pin, layout_ends[end], target))
        lines.append(f"move_pin {tcl_name(layout.raw[inst])} {pin} {tcl_name(target)}")

    # Cells whose outputs then drive nothing, from the old cones inward
    loads = {net: list(pins) for net, pins in layout.loads.items()}
    for inst, pin, old_net, target in reconnect:
        loads[old_net] = [load for load in loads[old_net] if load != (clean(inst), pin)]
    removed = []
    queue = [old_net for _, _, old_net, _ in reconnect]
    while queue:
        net = queue.pop()
        driver = layout.driver.get(net)
        if loads.get(net) or driver is None or driver[0] == "PORT":
            continue
        inst = driver[0]
        master = layout.insts[inst]
        if LEAF_CELL.match(master) or inst in removed:
            continue
        outputs = [n for p, n in layout.pins[inst].items() if layout.driver.get(n) == (inst, p)]
        if any(loads.get(n) for n in outputs):
            continue
        removed.append(inst)
        for pin, input_net in layout.pins[inst].items():
            if input_net in outputs:
                continue
            loads[input_net] = [load for load in loads.get(input_net, []) if load[0] != inst]
            queue.append(input_net)
    for inst in removed:
        lines.append(f"remove_cell {tcl_name(layout.raw[inst])}")

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by eco/eco1/cones.py from the synthesized netlists and the\n")
        handle.write("# routed database's connections\n")
        handle.write("\n".join(lines) + "\n")

    report = {
        "changed_endpoints": [f"{inst}/{pin}" for inst, pin in changed],
        "cells_added": new_cells,
        "cells_removed": [{"name": layout.raw[inst], "master": layout.insts[inst]} for inst in removed],
        "nets_added": new_nets,
        "nets_reused_by_function": [f"{new_net} -> {layout_net}" for new_net, layout_net in reused],
        "unchanged_endpoints_unlike_layout": [f"{inst}/{pin}" for inst, pin in mismatched],
        "old_cells": len(old.insts),
        "new_cells": len(new.insts),
    }
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"cones: {len(changed)} endpoints changed, {len(new_cells)} cells to add, "
          f"{len(removed)} to remove, {len(new_nets)} nets to add")


if __name__ == "__main__":
    main()
