#!/usr/bin/env python3
# =============================================================================
# eco_patch.py
# Metal-only patch from existing nets and spare cells
# =============================================================================

import argparse
import itertools
import json
import re
import sys
from pathlib import Path

from constant_flops import CheckError, Function, load_cells
from eco_change_set import ChangeSetError, Netlist

MAX_SUPPORT = 20
MAX_CANDIDATES = 4000
MAX_SOLUTIONS = 64

# A spare gate counts as this much wire when patches are compared, so that a
# gate saved is worth a detour of that length
GATE_WIRE_UM = 10.0

# Spares within this distance of each other count as equally near, so that a
# cell of the gate's own kind is taken before one with inputs paired or tied
BIN_UM = 4.0
SPARE = re.compile(r"^spare_(\d+)_(\d+|tie)$")


class PatchError(Exception):
    """A change that the spares cannot carry, or an input that cannot be read."""


# -----------------------------------------------------------------------------
# Truth tables
# -----------------------------------------------------------------------------

class Space:
    """Truth tables over a list of variables, each an integer of 2**n bits."""

    def __init__(self, variables):
        self.variables = list(variables)
        count = len(self.variables)
        self.size = 1 << count
        self.all = (1 << self.size) - 1
        self.masks = {}
        for index, variable in enumerate(self.variables):
            period = 1 << (index + 1)
            pattern = ((1 << (1 << index)) - 1) << (1 << index)
            repeat = self.all // ((1 << period) - 1)
            self.masks[variable] = pattern * repeat


# Shapes that the search knows, as functions of inputs a, b, c, d
SHAPES = {
    "INV":   (1, lambda a: ~a),
    "NAND2": (2, lambda a, b: ~(a & b)),
    "NOR2":  (2, lambda a, b: ~(a | b)),
    "AND2":  (2, lambda a, b: a & b),
    "OR2":   (2, lambda a, b: a | b),
}
TIE = "tie"


def classify(cell):
    """Shapes that a one-output cell can take, each with the variable or the
    tie net that every input pin takes. Pins may share a variable, so that an
    AOI22 with its inputs paired serves as a NOR2."""
    outputs = cell.outputs()
    if len(outputs) != 1 or outputs[0] not in cell.functions:
        return []
    function = Function(cell.functions[outputs[0]])
    pins = function.inputs
    if len(pins) > 4:
        return []
    options = []
    for shape, (arity, build) in SHAPES.items():
        space = Space(range(arity))
        expected = build(*[space.masks[index] for index in range(arity)]) & space.all
        # Of the pin assignments that give the shape, the one with the most
        # pins left on the tie net needs the fewest new wires
        fitting = []
        for assignment in itertools.product(list(range(arity)) + [TIE], repeat=len(pins)):
            if set(range(arity)) - set(assignment):
                continue
            values = [0 if item == TIE else space.masks[item] for item in assignment]
            table = eval(function.code, {"V": values, "ALL": space.all}) & space.all
            if table == expected:
                fitting.append((-assignment.count(TIE), str(assignment), assignment))
        if fitting:
            assignment = min(fitting)[2]
            options.append((shape, dict(zip(pins, assignment)), outputs[0], len(pins) - arity))
    return options


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

def read_def(path):
    """Component places and the database unit of a routed DEF."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise PatchError(f"cannot read {path}: {error.strerror}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise PatchError(f"{path}: no units or no COMPONENTS section")
    places = {}
    for line in section.group(1).splitlines():
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
        if match:
            name = match.group(1).replace("\\", "")
            places[name] = (match.group(2), int(match.group(3)), int(match.group(4)))
        elif line.strip().startswith("-"):
            raise PatchError(f"{path}: unread component line '{line.strip()}'")
    return places, int(units.group(1))


# -----------------------------------------------------------------------------
# Functions of nets
# -----------------------------------------------------------------------------

def leaf_key(origin):
    if origin[0] == "port":
        return ("port", origin[1])
    return ("pin", origin[1], origin[2])


def cone_leaves(netlist, net, found, visited):
    if net in visited:
        return
    visited.add(net)
    origin = netlist.source(net)
    if origin[0] == "constant":
        return
    if origin[0] in ("port", "boundary"):
        found.add(leaf_key(origin))
        return
    for pin in netlist.input_pins(origin[1]):
        cone_leaves(netlist, netlist.net_of(origin[1], pin), found, visited)


def gate_output(netlist, instance, label, inputs, space):
    cell = netlist.cells[netlist.master(instance)]
    pin = netlist.pin_nets[instance][label][0]
    function = Function(cell.functions[pin])
    values = []
    for name in function.inputs:
        values.append(inputs[name])
    return eval(function.code, {"V": values, "ALL": space.all}) & space.all


def evaluate(netlist, net, space, memo):
    if net in memo:
        return memo[net]
    origin = netlist.source(net)
    if origin[0] == "constant":
        value = space.all if origin[1].endswith("1") else 0
    elif origin[0] in ("port", "boundary"):
        key = leaf_key(origin)
        if key not in space.masks:
            raise PatchError(f"{netlist.path}: leaf {key} is outside the support")
        value = space.masks[key]
    else:
        instance = origin[1]
        inputs = {}
        for label in netlist.input_pins(instance):
            pin = netlist.pin_nets[instance][label][0]
            inputs[pin] = evaluate(netlist, netlist.net_of(instance, label), space, memo)
        value = gate_output(netlist, instance, origin[2], inputs, space)
    memo[net] = value
    return value


class StartNets:
    """Nets of the start netlist whose function lies within a support, found
    forward from the support's leaves."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.fanout = {}
        self.ties = []
        self.leaf_nets = {}
        for name in netlist.instances:
            if SPARE.match(name):
                continue
            if netlist.is_boundary(name):
                for label, (pin, net) in netlist.pin_nets[name].items():
                    if pin in netlist.cells[netlist.master(name)].outputs():
                        self.leaf_nets[("pin", name, label)] = net
                continue
            inputs = netlist.input_pins(name)
            if not inputs:
                self.ties.append(name)
            for label in inputs:
                self.fanout.setdefault(netlist.net_of(name, label), []).append(name)
        for port, direction in netlist.module.ports.items():
            if direction == "input":
                for bit in netlist.module.bits(port):
                    self.leaf_nets[("port", bit)] = netlist.wiring.find(bit)

    def closure(self, space):
        known = {}
        queue = []
        for key in space.variables:
            if key not in self.leaf_nets:
                raise PatchError(f"leaf {key} is not in the start netlist")
            net = self.leaf_nets[key]
            known[net] = space.masks[key]
            queue.append(net)
        for constant in ("1'b0", "1'b1"):
            known[constant] = space.all if constant.endswith("1") else 0
        for tie in self.ties:
            for label, (pin, net) in self.netlist.pin_nets[tie].items():
                if pin in self.netlist.cells[self.netlist.master(tie)].outputs():
                    known[net] = gate_output(self.netlist, tie, label, {}, space)
                    queue.append(net)
        complete = True
        while queue:
            net = queue.pop()
            for gate in self.fanout.get(net, []):
                labels = self.netlist.input_pins(gate)
                nets = [self.netlist.net_of(gate, label) for label in labels]
                if not all(item in known for item in nets):
                    continue
                inputs = {self.netlist.pin_nets[gate][label][0]: known[item] for label, item in zip(labels, nets)}
                cell = self.netlist.cells[self.netlist.master(gate)]
                for label, (pin, out) in self.netlist.pin_nets[gate].items():
                    if pin in cell.outputs() and out not in known:
                        known[out] = gate_output(self.netlist, gate, label, inputs, space)
                        queue.append(out)
                if len(known) > MAX_CANDIDATES:
                    complete = False
                    queue = []
                    break
        return known, complete


# -----------------------------------------------------------------------------
# Search
# -----------------------------------------------------------------------------

def search(target, candidates, shapes, space):
    """Smallest patches for a target table. candidates maps a table to a net
    reference; shapes lists the shapes that spares offer. Each solution is a
    list of gates (shape, input references), the last driving the target; a
    reference ("gate", i) is the output of the solution's gate i."""
    every = space.all

    def pairs(goal, pool, conjunction):
        """Pairs (a, b) of the pool with a & b == goal, or a | b == goal."""
        if conjunction:
            fitting = [table for table in pool if table & goal == goal]
        else:
            fitting = [table for table in pool if table & ~goal & every == 0]
        found = []
        for left, right in itertools.combinations_with_replacement(fitting, 2):
            if (left & right if conjunction else left | right) == goal:
                found.append((left, right))
                if len(found) >= MAX_SOLUTIONS:
                    break
        return found

    # Each two-input shape as a conjunction or disjunction of its inputs,
    # with or without an inverted output
    two_input = {"AND2": (True, False), "NAND2": (True, True), "OR2": (False, False), "NOR2": (False, True)}

    def gates_for(goal, pool, references):
        found = []
        for shape, (conjunction, inverted) in two_input.items():
            if shape not in shapes:
                continue
            for left, right in pairs(every & ~goal if inverted else goal, pool, conjunction):
                found.append((shape, [references[left], references[right]]))
        return found

    # Cost 0
    if target in candidates:
        return [(0, [("net", candidates[target])])]

    # Cost 1: one spare gate over existing nets
    found = []
    solutions = []
    inverse = every & ~target
    if "INV" in shapes and inverse in candidates:
        solutions.append([("INV", [candidates[inverse]])])
    for gate in gates_for(target, list(candidates), candidates):
        solutions.append([gate])
    found += [(1, solution) for solution in solutions[:MAX_SOLUTIONS]]

    # Cost 2: an inverter after a two-input gate, or before one of its inputs
    solutions = []
    if "INV" in shapes:
        for gate in gates_for(inverse, list(candidates), candidates):
            solutions.append([gate, ("INV", [("gate", 0)])])
        mixed = dict(candidates)
        for table, reference in candidates.items():
            complement = every & ~table
            if complement not in mixed:
                mixed[complement] = ("inv", reference)
        for shape, inputs in gates_for(target, list(mixed), mixed):
            inverted = [reference for reference in inputs if reference[0] == "inv"]
            if len(inverted) != 1:
                continue
            inputs = [("gate", 0) if reference[0] == "inv" else reference for reference in inputs]
            solutions.append([("INV", [inverted[0][1]]), (shape, inputs)])
    found += [(2, solution) for solution in solutions[:MAX_SOLUTIONS]]
    return found


# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

class Patch:
    def __init__(self, start, new, places, dbu, cells, clock_order):
        self.clock_order = clock_order
        self.start = start
        self.new = new
        self.places = places
        self.dbu = dbu
        self.cells = cells
        self.start_nets = StartNets(start)
        self.endpoints = []
        self.made = []
        self.spares = {}
        self.shapes = set()
        for name, (master, x, y) in places.items():
            match = SPARE.match(name)
            if not match or match.group(2) == "tie":
                continue
            if master not in cells:
                raise PatchError(f"spare {name} is a {master}, which no library holds")
            options = classify(cells[master])
            if not options:
                continue
            self.spares[name] = (int(match.group(1)), master, options, x, y)
            self.shapes.update(option[0] for option in options)
        if not self.spares:
            raise PatchError("the start layout has no spare cell of a known shape")
        self.ties = {}
        for name, (master, x, y) in places.items():
            match = SPARE.match(name)
            if match and match.group(2) == "tie":
                self.ties[int(match.group(1))] = (f"spare_{match.group(1)}_low", x, y)

    def solve(self, register, pin):
        start_net = self.start.net_of(register, pin)
        new_net = self.new.net_of(register, pin)
        leaves = set()
        cone_leaves(self.new, new_net, leaves, set())
        cone_leaves(self.start, start_net, leaves, set())
        if len(leaves) > MAX_SUPPORT:
            raise PatchError(f"{register}/{pin}: support of {len(leaves)} leaves, more than the "
                             f"{MAX_SUPPORT} that the metal-only stage derives over")
        space = Space(sorted(leaves))
        target = evaluate(self.new, new_net, space, {})
        old = evaluate(self.start, start_net, space, {})
        if target == old:
            raise PatchError(f"{register}/{pin}: the new function equals the start's")
        known, complete = self.start_nets.closure(space)
        if start_net not in known:
            raise PatchError(f"{register}/{pin}: the start's own data net is not found from its leaves")
        candidates = {}
        for net, table in known.items():
            if net in ("1'b0", "1'b1"):
                continue
            reference = ("net", net)
            if table not in candidates:
                candidates[table] = reference
        for index in range(len(self.made)):
            table = self.made_table(index, known, space)
            if table is not None:
                candidates.setdefault(table, ("made", index))
        solutions = search(target, candidates, self.shapes, space)
        if not solutions:
            raise PatchError(f"{register}/{pin}: no patch of at most two spare gates, "
                             "which is the most that the metal-only stage derives")
        return solutions, len(leaves), len(known), complete

    def made_table(self, index, known, space):
        """The table of a net made by an earlier patch, or None where its inputs
        lie outside this register's leaves."""
        shape, inputs, *_ = self.made[index]
        tables = []
        for reference in inputs:
            if reference[0] == "net" and reference[1] in known:
                tables.append(known[reference[1]])
            elif reference[0] == "made":
                table = self.made_table(reference[1], known, space)
                if table is None:
                    return None
                tables.append(table)
            else:
                return None
        return SHAPES[shape][1](*tables) & space.all

    def clock_port(self, register):
        """The input port whose clock reaches a register, through buffers and
        clock gates."""
        net = self.start.net_of(register, "CLK")
        for _ in range(64):
            origin = self.start.source(net)
            if origin[0] == "port":
                return origin[1]
            if origin[0] == "constant":
                return None
            instance = origin[1]
            labels = self.start.input_pins(instance)
            if "CLK" in labels:
                net = self.start.net_of(instance, "CLK")
            elif len(labels) == 1:
                net = self.start.net_of(instance, labels[0])
            else:
                raise PatchError(f"the clock of {register} passes {instance}, which is neither a buffer nor a clock gate")
        raise PatchError(f"the clock of {register} does not reach a port")

    def rank(self, register):
        port = self.clock_port(register)
        return self.clock_order.index(port) if port in self.clock_order else len(self.clock_order)

    def reference_place(self, reference):
        """Where a net of a patch comes from: its driver's place, or the place
        of the spare bound to a gate made earlier."""
        if reference[0] == "made":
            return self.made[reference[1]][3]
        origin = self.start.source(reference[1])
        if origin[0] in ("boundary", "gate"):
            _, x, y = self.places[origin[1]]
            return (x, y)
        return None

    def trial(self, solution, register, taken):
        """Binds a solution's gates to free spares, the gate that drives the
        register first. Gives the wire estimate (over gates, the distance from
        the spare to each pin that it connects) and the binding, or None when
        the spares run out."""
        target = self.places[register][1:]
        binding = {}
        used = set(taken)
        total = 0
        for index in reversed(range(len(solution))):
            shape, inputs = solution[index]
            points = []
            if index == len(solution) - 1:
                points.append(target)
            for later in range(index + 1, len(solution)):
                if ("gate", index) in solution[later][1]:
                    points.append(binding[later][2])
            for reference in inputs:
                if reference[0] in ("net", "made"):
                    place = self.reference_place(reference)
                    if place:
                        points.append(place)
            best = None
            for name, (cluster, master, options, x, y) in self.spares.items():
                if name in used:
                    continue
                for option in options:
                    if option[0] != shape:
                        continue
                    cost = sum(abs(x - px) + abs(y - py) for px, py in points)
                    key = (round(cost / (BIN_UM * self.dbu)), option[3], "_SL" in master, cost, name)
                    if best is None or key < best[0]:
                        best = (key, name, option, (x, y))
            if best is None:
                return None
            binding[index] = (best[1], best[2], best[3])
            used.add(best[1])
            total += best[0][3]
        return total, binding

    def add(self, register, pin):
        solutions, support, candidates, complete = self.solve(register, pin)
        own = self.start.net_of(register, pin)
        taken = {gate[4] for gate in self.made}
        best = None
        for cost, solution in solutions:
            if solution[0][0] == "net":
                best = (None, cost, solution, {})
                break
            trial = self.trial(solution, register, taken)
            if trial is None:
                continue
            wire, binding = trial
            uses_own = any(reference == ("net", own) for _, inputs in solution for reference in inputs)
            key = (wire / self.dbu + GATE_WIRE_UM * cost, not uses_own, str(solution))
            if best is None or key < best[0]:
                best = (key, cost, solution, binding)
        if best is None:
            raise PatchError(f"{register}/{pin}: the free spares cannot carry any patch found")
        _, cost, solution, binding = best
        record = {"register": register, "pin": pin, "cost": cost, "support": support,
                  "candidates": candidates, "complete": complete}
        if solution[0][0] == "net":
            record["source"] = list(solution[0][1])
            self.endpoints.append(record)
            return
        indices = []
        for index, (shape, inputs) in enumerate(solution):
            resolved = []
            for reference in inputs:
                resolved.append(("made", indices[reference[1]]) if reference[0] == "gate" else reference)
            spare, option, place = binding[index]
            self.made.append((shape, resolved, register, place, spare, option))
            indices.append(len(self.made) - 1)
        record["source"] = ["made", indices[-1]]
        self.endpoints.append(record)

    def net_name(self, reference):
        if reference[0] == "net":
            return reference[1]
        return f"eco_net_{reference[1]}"

    def dead_gates(self):
        """Start gates that drive nothing once the endpoints have moved, and
        the pins that go to a tie net."""
        used = set()
        for shape, inputs, *_ in self.made:
            for reference in inputs:
                if reference[0] == "net":
                    used.add(reference[1])
        for endpoint in self.endpoints:
            if endpoint["source"][0] == "net":
                used.add(endpoint["source"][1])
        moved = {(endpoint["register"], endpoint["pin"]) for endpoint in self.endpoints}
        lost = {}
        for endpoint in self.endpoints:
            net = self.start.net_of(endpoint["register"], endpoint["pin"])
            lost.setdefault(net, set()).add((endpoint["register"], endpoint["pin"]))
        dead = []
        queue = list(lost)
        while queue:
            net = queue.pop()
            if net in used:
                continue
            remaining = []
            for instance, pin in self.reader_index.get(net, []):
                if (instance, pin) in lost.get(net, set()) or (instance, pin) in moved:
                    continue
                remaining.append((instance, pin))
            if remaining or net in self.port_nets:
                continue
            origin = self.start.source(net)
            if origin[0] != "gate" or SPARE.match(origin[1]):
                continue
            gate = origin[1]
            if any(item[0] == gate for item in dead):
                continue
            for label in self.start.input_pins(gate):
                input_net = self.start.net_of(gate, label)
                dead.append((gate, label, input_net))
                lost.setdefault(input_net, set()).add((gate, label))
                queue.append(input_net)
        return dead

    def index_readers(self):
        self.reader_index = {}
        for instance, nets in self.start.pin_nets.items():
            cell = self.cells[self.start.master(instance)]
            for label, (pin, net) in nets.items():
                if cell.directions[pin] == "input":
                    self.reader_index.setdefault(net, []).append((instance, label))
        self.port_nets = set()
        for port, direction in self.start.module.ports.items():
            if direction == "output":
                for bit in self.start.module.bits(port):
                    self.port_nets.add(self.start.wiring.find(bit))

    def nearest_tie(self, instance):
        _, x, y = self.places[instance]
        return min(self.ties.values(), key=lambda tie: (abs(tie[1] - x) + abs(tie[2] - y), tie[0]))[0]

    def result(self):
        self.index_readers()
        gates = []
        for index, (shape, inputs, register, _, spare, option) in enumerate(self.made):
            _, assignment, output, _ = option
            cluster, master, _, x, y = self.spares[spare]
            pins = [[pin, self.net_name(inputs[variable])] for pin, variable in assignment.items() if variable != TIE]
            gates.append({"spare": spare, "cluster": cluster, "master": master, "shape": shape,
                          "inputs": pins, "output": [output, f"eco_net_{index}"], "for": register,
                          "x_um": x / self.dbu, "y_um": y / self.dbu})
        endpoints = []
        for endpoint in self.endpoints:
            item = dict(endpoint)
            item["net"] = self.net_name(tuple(endpoint["source"]))
            item["old_net"] = self.start.net_of(endpoint["register"], endpoint["pin"])
            endpoints.append(item)
        ties = []
        opened = []
        for gate, label, net in self.dead_gates():
            ties.append({"instance": gate, "pin": label, "old_net": net, "tie": self.nearest_tie(gate)})
            cell = self.cells[self.start.master(gate)]
            for out_label, (pin, out_net) in self.start.pin_nets[gate].items():
                item = {"instance": gate, "pin": out_label, "old_net": out_net}
                if pin in cell.outputs() and item not in opened:
                    opened.append(item)
        return {"gates": gates, "endpoints": endpoints, "ties": ties, "opened": opened}


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

def read_points(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise PatchError(f"cannot read {path}: {error.strerror}")
    points = []
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line:
            continue
        if not line.endswith(":data"):
            raise PatchError(f"{path}:{number}: {line} is not a register's data input")
        points.append((line[:-len(":data")], "D"))
    if not points:
        raise PatchError(f"{path}: no endpoint listed")
    return points


def tcl_word(text):
    return "{" + text + "}"


def write_tcl(result, path):
    lines = ["# Generated by scripts/eco_patch.py from the two netlists and the start layout; do not edit.", ""]
    lines.append("set eco_spare_gates {")
    for gate in result["gates"]:
        inputs = " ".join("{" + f"{pin} {tcl_word(net)}" + "}" for pin, net in gate["inputs"])
        lines.append(f"  {{{gate['spare']} {{{inputs}}} {{{gate['output'][0]} {tcl_word(gate['output'][1])}}}}}")
    lines.append("}")
    lines.append("")
    lines.append("set eco_endpoints {")
    for endpoint in result["endpoints"]:
        lines.append(f"  {{{tcl_word(endpoint['register'])} {endpoint['pin']} {tcl_word(endpoint['net'])}}}")
    lines.append("}")
    lines.append("")
    lines.append("set eco_ties {")
    for tie in result["ties"]:
        lines.append(f"  {{{tcl_word(tie['instance'])} {tie['pin']} {tcl_word(tie['tie'])}}}")
    lines.append("}")
    lines.append("")
    lines.append("set eco_opened {")
    for item in result["opened"]:
        lines.append(f"  {{{tcl_word(item['instance'])} {item['pin']}}}")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def report(result):
    print(f"eco_patch.py: {len(result['endpoints'])} endpoints, {len(result['gates'])} spare gates, "
          f"{len(result['ties'])} pins of dead gates tied")
    for endpoint in result["endpoints"]:
        note = "" if endpoint["complete"] else ", candidate nets cut short"
        print(f"  {endpoint['register']}/{endpoint['pin']}: cost {endpoint['cost']}, support {endpoint['support']}, "
              f"{endpoint['candidates']} candidate nets{note}, data from {endpoint['net']}")
    for gate in result["gates"]:
        inputs = ", ".join(f"{pin}={net}" for pin, net in gate["inputs"])
        print(f"  {gate['spare']} ({gate['master']}, cluster {gate['cluster']} at {gate['x_um']:.1f}, {gate['y_um']:.1f} um): "
              f"{gate['output'][0]}={gate['output'][1]} from {inputs}")
    for tie in result["ties"]:
        print(f"  {tie['instance']}/{tie['pin']}: off {tie['old_net']}, onto {tie['tie']}")
    for item in result["opened"]:
        print(f"  {item['instance']}/{item['pin']}: off {item['old_net']}, left open")


def main():
    parser = argparse.ArgumentParser(description="Derive a metal-only patch onto the spare cells.")
    parser.add_argument("start_netlist")
    parser.add_argument("new_netlist")
    parser.add_argument("points")
    parser.add_argument("start_def")
    parser.add_argument("json")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--design", required=True, help="design.json, whose clocks rank the registers")
    arguments = parser.parse_args()

    try:
        if not arguments.lib:
            raise PatchError("no Liberty file given")
        cells = load_cells([Path(path) for path in arguments.lib])
        start = Netlist(Path(arguments.start_netlist), cells)
        new = Netlist(Path(arguments.new_netlist), cells)
        places, dbu = read_def(arguments.start_def)
        try:
            clocks = json.loads(Path(arguments.design).read_text())["clocks"]
            clock_order = [clock["port"] for clock in sorted(clocks, key=lambda clock: clock["period_ns"])]
        except (OSError, KeyError, TypeError, ValueError) as error:
            raise PatchError(f"cannot read the clocks of {arguments.design}: {error}")
        patch = Patch(start, new, places, dbu, cells, clock_order)
        points = read_points(arguments.points)
        for register, pin in points:
            if register not in start.instances:
                raise PatchError(f"register {register} is not in {arguments.start_netlist}")
        for register, pin in sorted(points, key=lambda point: (patch.rank(point[0]), point)):
            patch.add(register, pin)
        result = patch.result()
    except (PatchError, ChangeSetError, CheckError) as error:
        sys.exit(f"eco_patch.py: {error}")

    Path(arguments.json).write_text(json.dumps(result, indent=1) + "\n")
    write_tcl(result, arguments.tcl)
    report(result)


if __name__ == "__main__":
    main()
