#!/usr/bin/env python3
# =============================================================================
# eco_change_set.py
# Change set between two synthesized netlists
# =============================================================================

import argparse
import json
import sys
from pathlib import Path

from constant_flops import CheckError, load_cells
from verilog_netlist import Connectivity, NetlistError, read_netlist

TOP = "dfse"
CONSTANTS = ("1'b0", "1'b1")


class ChangeSetError(Exception):
    """A netlist that cannot be compared."""


# -----------------------------------------------------------------------------
# Netlist with drivers
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, cells):
        try:
            self.module = read_netlist(path, TOP)
        except NetlistError as error:
            raise ChangeSetError(f"{path}: {error}")
        self.path = path
        self.cells = cells
        self.wiring = Connectivity(self.module)
        self.instances = self.module.instances
        self.driver = {}
        self.pin_nets = {}
        for name, (master, pins) in self.instances.items():
            if master not in cells:
                raise ChangeSetError(f"{path}: {name} is a {master}, which no library holds")
            outputs = cells[master].outputs()
            nets = {}
            for pin, bits in pins.items():
                if pin not in cells[master].directions:
                    raise ChangeSetError(f"{path}: {name} connects {pin}, which {master} lacks")
                for position, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    nets[label] = (pin, self.wiring.find(bit))
                    if pin in outputs:
                        if nets[label][1] in self.driver:
                            raise ChangeSetError(f"{path}: net {nets[label][1]} has two drivers")
                        self.driver[nets[label][1]] = (name, label)
            self.pin_nets[name] = nets

        for port, direction in self.module.ports.items():
            if direction == "input":
                for bit in self.module.bits(port):
                    self.driver[self.wiring.find(bit)] = ("PORT", bit)

    def master(self, instance):
        return self.instances[instance][0]

    def is_boundary(self, instance):
        cell = self.cells[self.master(instance)]
        return cell.sequential or any(pin not in cell.functions for pin in cell.outputs())

    def input_pins(self, instance):
        cell = self.cells[self.master(instance)]
        return sorted(label for label, (pin, _) in self.pin_nets[instance].items()
                      if cell.directions[pin] == "input")

    def net_of(self, instance, label):
        return self.pin_nets[instance][label][1]

    def source(self, net):
        """What drives a net: a port, a constant, a boundary pin or a gate."""
        if net in CONSTANTS:
            return ("constant", net)
        if net not in self.driver:
            raise ChangeSetError(f"{self.path}: net {net} has no driver")
        instance, pin = self.driver[net]
        if instance == "PORT":
            return ("port", pin)
        if self.is_boundary(instance):
            return ("boundary", instance, pin)
        return ("gate", instance, pin)

    def endpoints(self):
        """Every input pin of a boundary cell, and every output port bit."""
        points = {}
        for name in self.instances:
            if self.is_boundary(name):
                for pin in self.input_pins(name):
                    points[f"{name}/{pin}"] = self.net_of(name, pin)
        for port, direction in self.module.ports.items():
            if direction == "output":
                for bit in self.module.bits(port):
                    points[f"PORT/{bit}"] = self.wiring.find(bit)
        return points


# -----------------------------------------------------------------------------
# Comparison and cones
# -----------------------------------------------------------------------------

def read_points(path, netlist):
    """Endpoints that the comparison of the two netlists found to differ,
    one a line: a register's data input as NAME:data, or an output bit."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise ChangeSetError(f"cannot read {path}: {error.strerror}")
    points = netlist.endpoints()
    found = []
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line:
            continue
        if ":" in line:
            instance, pin = line.rsplit(":", 1)
            key = f"{instance}/{'D' if pin == 'data' else pin}"
        else:
            key = f"PORT/{line}"
        if key not in points:
            raise ChangeSetError(f"{path}:{number}: {line} is no register input or output of {netlist.path}")
        found.append(key)
    if not found:
        raise ChangeSetError(f"{path}: no endpoint listed")
    return sorted(set(found)), points


def reference(netlist, net, names):
    """A net of the change set: a new net, or one that the layout already has."""
    origin = netlist.source(net)
    if origin[0] == "gate":
        return {"kind": "new", "net": names[net]}
    if origin[0] == "port":
        return {"kind": "port", "name": origin[1]}
    if origin[0] == "constant":
        return {"kind": "constant", "value": int(origin[1][-1])}
    return {"kind": "pin", "instance": origin[1], "pin": origin[2]}


def cone(netlist, nets):
    """Gates in the fan-in of the nets, down to the boundary, in a stable order."""
    gates = {}
    stack = list(nets)
    while stack:
        net = stack.pop()
        origin = netlist.source(net)
        if origin[0] != "gate" or origin[1] in gates:
            continue
        gates[origin[1]] = True
        for pin in netlist.input_pins(origin[1]):
            stack.append(netlist.net_of(origin[1], pin))
    return sorted(gates)


def change_set(old, new, points_path, prefix):
    changed, new_points = read_points(points_path, new)
    old_points = old.endpoints()
    missing = sorted(set(new_points) - set(old_points))
    extra = sorted(set(old_points) - set(new_points))
    if missing or extra:
        raise ChangeSetError("the netlists' registers and outputs differ: "
                             + ", ".join([f"{point} is new" for point in missing]
                                         + [f"{point} is gone" for point in extra]))

    gates = cone(new, [new_points[point] for point in changed])
    names = {}
    cells = []
    for gate in gates:
        for pin in new.cells[new.master(gate)].outputs():
            net = new.net_of(gate, pin)
            if net is not None:
                names[net] = f"{prefix}_net_{len(names)}"
    for index, gate in enumerate(gates):
        master, pins = new.instances[gate]
        connections = {}
        for pin in sorted(pins):
            net = new.net_of(gate, pin)
            if net is None:
                continue
            if pin in new.cells[master].outputs():
                connections[pin] = {"kind": "new", "net": names[net]}
            else:
                connections[pin] = reference(new, net, names)
        cells.append({"name": f"{prefix}_{index}", "master": master, "source": gate, "pins": connections})

    endpoints = []
    for point in changed:
        instance, pin = point.split("/", 1)
        endpoints.append({"instance": instance, "pin": pin, "net": reference(new, new_points[point], names)})
    return {"endpoints": endpoints, "cells": cells}


# -----------------------------------------------------------------------------
# Tcl form for the layout script
# -----------------------------------------------------------------------------

def tcl_word(text):
    text = str(text)
    if any(character in text for character in "{}\\ \n\"") or not text:
        raise ChangeSetError(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def tcl_reference(item):
    if item["kind"] == "new":
        return f"{{new {tcl_word(item['net'])}}}"
    if item["kind"] == "port":
        return f"{{port {tcl_word(item['name'])}}}"
    if item["kind"] == "constant":
        return f"{{constant {item['value']}}}"
    return f"{{pin {tcl_word(item['instance'])} {tcl_word(item['pin'])}}}"


def write_tcl(result, path):
    lines = ["# Generated by scripts/eco_change_set.py from the two synthesized netlists", ""]
    lines.append("set eco_cells {")
    for cell in result["cells"]:
        pins = " ".join(f"{{{tcl_word(pin)} {tcl_reference(item)}}}" for pin, item in sorted(cell["pins"].items()))
        lines.append(f"  {{{tcl_word(cell['name'])} {tcl_word(cell['master'])} {{{pins}}}}}")
    lines.append("}")
    lines.append("")
    lines.append("set eco_endpoints {")
    for point in result["endpoints"]:
        lines.append(f"  {{{tcl_word(point['instance'])} {tcl_word(point['pin'])} {tcl_reference(point['net'])}}}")
    lines.append("}")
    path.write_text("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the change set between two synthesized netlists as JSON.")
    parser.add_argument("old", type=Path, help="netlist of the layout's release")
    parser.add_argument("new", type=Path, help="netlist synthesized from the changed RTL")
    parser.add_argument("points", type=Path, help="endpoints that differ, one a line")
    parser.add_argument("output", type=Path, help="change set as JSON")
    parser.add_argument("--tcl", type=Path, help="the same change set as Tcl lists")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, once each")
    parser.add_argument("--prefix", default="eco", help="name prefix of new cells and nets")
    arguments = parser.parse_args()

    try:
        cells = load_cells(arguments.lib)
        old = Netlist(arguments.old, cells)
        new = Netlist(arguments.new, cells)
        result = change_set(old, new, arguments.points, arguments.prefix)
        if arguments.tcl:
            write_tcl(result, arguments.tcl)
    except (ChangeSetError, CheckError) as error:
        print(f"change set: FAIL, {error}")
        return 1

    result["old"] = str(arguments.old)
    result["new"] = str(arguments.new)
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(json.dumps(result, indent=1, sort_keys=True) + "\n")
    for point in result["endpoints"]:
        print(f"change set: endpoint {point['instance']}/{point['pin']}")
    print(f"change set: {len(result['endpoints'])} endpoints, {len(result['cells'])} cells to copy")
    return 0


if __name__ == "__main__":
    sys.exit(main())
