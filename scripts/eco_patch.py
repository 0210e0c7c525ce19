#!/usr/bin/env python3
"""Functional patch between two synthesized netlists of the same design.

Compares the fan-in cone of every register, clock gate, macro input and
output port of the new netlist with the same endpoint of the old one, and
writes the changed cones as a Tcl patch for flow/functional_eco.tcl.

usage: eco_patch.py OLD_NETLIST NEW_NETLIST LIBERTY... --out PATCH.tcl
"""

import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^sg13g2_(dfr|sdf|dll|dlh|slgcp|lgcp)|^RM_IHPSG13")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
CELL = re.compile(r"^\s*(\S+)\s+(\S+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*?)\),?$")


def read_directions(paths, functions=None):
    """Output pins of every cell in the Liberty files, and their functions."""
    outputs = defaultdict(set)
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*bus\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if functions is not None and cell and pin and match:
                    functions[(cell, pin)] = match.group(1)
    return outputs


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}             # name -> (master, {pin: net})
        self.inputs = set()
        self.outputs_ports = set()
        self.driver = {}            # net -> (cell, pin) or ("PORT", name)
        self.loads = defaultdict(list)
        self.bus_pins = defaultdict(set)
        self.read(path, outputs)

    def read(self, path, outputs):
        text = open(path).read()
        for kind, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
            for name in names.split(","):
                (self.inputs if kind == "input" else self.outputs_ports).add(net_name(name))
        widths = {}
        for low, name in re.findall(r"^\s*(?:input|output)\s+\[(\d+):0\]\s*([^;]+);", text, re.M):
            widths[net_name(name)] = int(low)
        self.widths = widths
        current = None
        for line in text.splitlines():
            if current is None:
                match = CELL.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    current = (match.group(1), net_name(match.group(2)), {})
                continue
            match = PIN.match(line)
            if match:
                value = match.group(2).strip()
                if value:
                    current[2][match.group(1)] = net_name(value)
                continue
            if line.strip() == ");":
                master, name, pins = current
                self.cells[name] = (master, pins)
                for pin, net in pins.items():
                    if pin in outputs.get(master, ()):
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
                current = None
        for port in self.inputs:
            for bit in self.port_bits(port):
                self.driver.setdefault(bit, ("PORT", bit))

    def port_bits(self, port):
        if port in self.widths:
            return [f"{port}[{i}]" for i in range(self.widths[port] + 1)]
        return [port]


class Cones:
    """Structural signature of a net's fan-in, cut at sequential cells and ports."""

    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.outputs = outputs
        self.memo = {}

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            driver = self.netlist.driver.get(top)
            if driver is None:
                self.memo[top] = ("FLOAT", top) if not top.startswith("1'") else ("CONST", top)
                stack.pop()
                continue
            cell, pin = driver
            if cell == "PORT":
                self.memo[top] = ("PORT", top)
                stack.pop()
                continue
            master, pins = self.netlist.cells[cell]
            if SEQUENTIAL.match(master):
                self.memo[top] = ("SEQ", cell, pin)
                stack.pop()
                continue
            if TIE.match(master):
                self.memo[top] = ("CONST", master)
                stack.pop()
                continue
            inputs = sorted((p, n) for p, n in pins.items() if p not in self.outputs.get(master, ()))
            missing = [n for p, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            self.memo[top] = hash((master, pin, tuple((p, self.memo[n]) for p, n in inputs)))
            stack.pop()
        return self.memo[net]

    def cone(self, net):
        """Combinational cells of a net's fan-in, and the nets where it is cut."""
        cells = []
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.netlist.driver.get(current)
            if driver is None or driver[0] == "PORT":
                leaves.add(current)
                continue
            master, pins = self.netlist.cells[driver[0]]
            if SEQUENTIAL.match(master):
                leaves.add(current)
                continue
            if driver[0] not in cells:
                cells.append(driver[0])
            for pin, value in pins.items():
                if pin not in self.outputs.get(master, ()):
                    stack.append(value)
        return cells, leaves


class Simulation:
    """Bit-parallel random simulation of the combinational logic, with every
    register, clock gate and macro output and every input port a random leaf."""

    WIDTH = 64
    MASK = (1 << 64) - 1

    def __init__(self, netlist, outputs, functions, seed):
        self.netlist = netlist
        self.outputs = outputs
        self.functions = {}
        for key, text in functions.items():
            expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
            expression = re.sub(r"\b0\b", "0", expression)
            expression = re.sub(r"\b1\b", "MASK", expression)
            self.functions[key] = compile(expression.strip(), str(key), "eval")
        self.seed = seed
        self.values = {}

    def leaf(self, key):
        import random
        generator = random.Random(f"{self.seed}:{key}")
        return generator.getrandbits(self.WIDTH)

    def value(self, net):
        values = self.values
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(top)
            if driver is None:
                values[top] = self.MASK if top == "1'h1" else 0
                stack.pop()
                continue
            cell, pin = driver
            if cell == "PORT":
                values[top] = self.leaf(("port", top))
                stack.pop()
                continue
            master, pins = self.netlist.cells[cell]
            if SEQUENTIAL.match(master):
                if pin == "Q_N":
                    values[top] = ~self.leaf(("seq", cell, "Q")) & self.MASK
                else:
                    values[top] = self.leaf(("seq", cell, pin))
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if p not in self.outputs.get(master, ())}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: values[n] for p, n in inputs.items()}
            scope["MASK"] = self.MASK
            values[top] = eval(self.functions[(master, pin)], {}, scope) & self.MASK
            stack.pop()
        return values[net]


def endpoints(netlist, outputs):
    points = {}
    for name, (master, pins) in netlist.cells.items():
        if SEQUENTIAL.match(master):
            for pin, net in pins.items():
                if pin not in outputs.get(master, ()):
                    points[(name, pin)] = net
    for port in netlist.outputs_ports:
        for bit in netlist.port_bits(port):
            points[("PORT", bit)] = bit
    return points


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rounds", type=int, default=16)
    parser.add_argument("--layout-nets", help="net names of the layout that the patch goes into")
    args = parser.parse_args()

    functions = {}
    outputs = read_directions(args.liberty, functions)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)
    old_cones = Cones(old, outputs)
    new_cones = Cones(new, outputs)
    old_points = endpoints(old, outputs)
    new_points = endpoints(new, outputs)

    # CHANGED ENDPOINTS
    # Synthesis maps the whole flat design at once, so unchanged logic comes
    # out in another structure. An endpoint counts as changed when random
    # values on the common leaves give it another value; the sign-off
    # equivalence check proves the patched layout afterwards.
    changed = set(key for key in new_points if key not in old_points)
    for old_run, new_run in zip([Simulation(old, outputs, functions, r) for r in range(args.rounds)],
                                [Simulation(new, outputs, functions, r) for r in range(args.rounds)]):
        for key, net in new_points.items():
            if key in changed:
                continue
            if new_run.value(net) != old_run.value(old_points[key]):
                changed.add(key)
    changed = sorted(changed)
    removed_seq = sorted(name for name, (master, _) in old.cells.items()
                         if SEQUENTIAL.match(master) and name not in new.cells)
    added_seq = sorted(name for name, (master, _) in new.cells.items()
                       if SEQUENTIAL.match(master) and name not in old.cells)

    # REUSED NETS
    # A net of the new netlist whose random values equal those of a net that
    # the layout still has is taken from the layout, so that a changed cone
    # shares the logic that did not change. Nets that are almost always 0 or
    # 1 under random values are copied instead, because their values say too
    # little to match them.
    old_runs = [Simulation(old, outputs, functions, r) for r in range(args.rounds)]
    new_runs = [Simulation(new, outputs, functions, r) for r in range(args.rounds)]
    layout_nets = set()
    if args.layout_nets:
        layout_nets = set(line.strip() for line in open(args.layout_nets) if line.strip())
    bits = Simulation.WIDTH * args.rounds

    def vector(runs, net):
        return tuple(run.value(net) for run in runs)

    def informative(values):
        ones = sum(bin(v).count("1") for v in values)
        return bits // 32 <= ones <= bits - bits // 32

    old_by_vector = {}
    if layout_nets:
        for net in old.driver:
            if net not in layout_nets:
                continue
            cell, pin = old.driver[net]
            if cell == "PORT" or SEQUENTIAL.match(old.cells[cell][0]):
                continue
            values = vector(old_runs, net)
            if informative(values):
                buffered = old.cells[cell][0].startswith("sg13g2_buf")
                if values not in old_by_vector or not buffered:
                    old_by_vector[values] = net

    full = (1 << Simulation.WIDTH) - 1

    def reuse(net):
        """The layout net with this net's values, or with their complement
        (taken through a new inverter), else None."""
        driver = new.driver.get(net)
        if driver is None or driver[0] == "PORT" or SEQUENTIAL.match(new.cells[driver[0]][0]):
            return None
        values = vector(new_runs, net)
        if values in old_by_vector:
            return (old_by_vector[values], False)
        inverse = tuple(v ^ full for v in values)
        if inverse in old_by_vector:
            return (old_by_vector[inverse], True)
        return None

    # Synthesis buffers are left out of the copy: the layout's repair sizes
    # and buffers the new cells' nets.
    def resolve(net):
        while True:
            driver = new.driver.get(net)
            if driver is None or driver[0] == "PORT":
                return net
            master, pins = new.cells[driver[0]]
            if not master.startswith("sg13g2_buf_"):
                return net
            net = pins["A"]

    # CONES TO COPY
    # Pins of added registers other than D are left to the flow (clock,
    # reset, scan), so only D and the other endpoints' cones are copied.
    special = {"CLK", "RESET_B", "SET_B", "SCE", "SCD"}
    copy_cells = []
    leaves = set()
    reused = {}
    connections = []
    for name, pin in changed:
        if name != "PORT" and name in added_seq and pin in special:
            continue
        net = resolve(new_points[(name, pin)])
        stack = [net]
        seen = set()
        while stack:
            current = resolve(stack.pop())
            if current in seen:
                continue
            seen.add(current)
            driver = new.driver.get(current)
            if driver is None or driver[0] == "PORT" or SEQUENTIAL.match(new.cells[driver[0]][0]):
                leaves.add(current)
                continue
            match = reuse(current)
            if match is not None:
                layout_net, inverted = match
                if inverted:
                    source = f"{layout_net}__inverted"
                    reused[source] = layout_net
                    inverter = f"inverter_for_{current}"
                    new.cells[inverter] = ("sg13g2_inv_1", {"A": source, "Y": current})
                    if inverter not in copy_cells:
                        copy_cells.append(inverter)
                else:
                    reused[current] = layout_net
                continue
            cell = driver[0]
            if cell not in copy_cells:
                copy_cells.append(cell)
            master, pins = new.cells[cell]
            for cell_pin, value in pins.items():
                if cell_pin not in outputs.get(master, ()):
                    stack.append(value)
        connections.append((name, pin, net))

    # LEAVES
    # A cut net is named in the old netlist's terms: a register or macro
    # output by its instance and pin, a port by its name.
    leaf_refs = {}
    problems = []
    for net in sorted(leaves):
        driver = new.driver.get(net)
        if driver is None:
            problems.append(f"undriven leaf {net}")
            continue
        cell, pin = driver
        if cell == "PORT":
            leaf_refs[net] = ("port", net)
        elif cell not in old.cells and cell not in added_seq:
            problems.append(f"leaf {net} driven by {cell}, which the old netlist lacks")
        else:
            leaf_refs[net] = ("pin", cell, pin)

    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/eco_patch.py from {args.old} and {args.new}; do not edit.\n")
        for name, pin in changed:
            out.write(f"lappend eco_changed [list {tcl_word(name)} {pin}]\n")
        for name in removed_seq:
            out.write(f"lappend eco_removed_registers {tcl_word(name)}\n")
        for name in added_seq:
            master, pins = new.cells[name]
            out.write(f"lappend eco_added_registers [list {tcl_word(name)} {master}]\n")
        for net, layout_net in sorted(reused.items()):
            leaf_refs[net] = ("net", layout_net)
        for net, ref in sorted(leaf_refs.items()):
            out.write(f"set {{eco_leaf({net})}} [list {' '.join(tcl_word(r) for r in ref)}]\n")
        for cell in copy_cells:
            master, pins = new.cells[cell]
            pin_list = " ".join(f"{pin} {tcl_word(resolve(net) if pin not in outputs.get(master, ()) else net)}"
                                for pin, net in sorted(pins.items()))
            out.write(f"lappend eco_cells [list {tcl_word(cell)} {master} [list {pin_list}]]\n")
        for name, pin, net in connections:
            out.write(f"lappend eco_connections [list {tcl_word(name)} {pin} {tcl_word(net)}]\n")

    print(f"endpoints changed {len(changed)}, registers added {len(added_seq)}, removed {len(removed_seq)}, "
          f"cells to copy {len(copy_cells)}, leaves {len(leaf_refs)} ({len(reused)} reused nets)")
    for name, pin in changed:
        print(f"  changed {name}/{pin}")
    for name in removed_seq:
        print(f"  removed {name}")
    for name in added_seq:
        print(f"  added {name}")
    if problems:
        for line in problems:
            print(f"ECO PATCH FAIL: {line}")
        sys.exit(1)


if __name__ == "__main__":
    main()
