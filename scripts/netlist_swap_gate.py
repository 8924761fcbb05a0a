#!/usr/bin/env python3
# =============================================================================
# netlist_swap_gate.py
# Swaps the gate behind an output port for its dual
# =============================================================================

import argparse
import gzip
import re
import sys

from verilog_netlist import NetlistError, Parser

BUFFER = re.compile(r"^(BUFx\d+f?|HB\d+xp\d+)_ASAP7_75t_[LRS]+$")
GATE = re.compile(r"^(AND|OR|NAND|NOR)(\d)(x\w+)_ASAP7_75t_([LRS]+)$")
DUAL = {"AND": "OR", "OR": "AND", "NAND": "NOR", "NOR": "NAND"}
OUTPUT_PINS = ("Y",)


def read_top(path):
    with open(path) as netlist:
        modules = Parser(netlist.read()).parse()
    if len(modules) != 1:
        raise NetlistError(f"{path}: expected one flat module, found {len(modules)}")
    return next(iter(modules.values()))


def net_names(module):
    """Union of nets joined by assign statements."""
    parent = {}

    def find(bit):
        parent.setdefault(bit, bit)
        while parent[bit] != bit:
            parent[bit] = parent[parent[bit]]
            bit = parent[bit]
        return bit

    for left, right in module.aliases:
        parent[find(left)] = find(right)
    return find


def drivers(module, find):
    driven = {}
    for name, (master, pins) in module.instances.items():
        for pin in OUTPUT_PINS:
            for bit in pins.get(pin, []):
                net = find(bit)
                if net in driven:
                    raise NetlistError(f"net {bit} has two drivers")
                driven[net] = name
    return driven


def gate_behind(module, port):
    """The first cell behind the port that is not a buffer."""
    find = net_names(module)
    driven = drivers(module, find)
    base = port.split("[")[0]
    if module.ports.get(base) != "output":
        raise NetlistError(f"{port} is not an output port")
    net = find(port)
    passed = []
    while True:
        if net not in driven:
            raise NetlistError(f"nothing drives {net}")
        name = driven[net]
        master, pins = module.instances[name]
        if not BUFFER.match(master):
            return name, master, passed
        passed.append(name)
        inputs = pins.get("A", [])
        if len(inputs) != 1:
            raise NetlistError(f"buffer {name} has no single input A")
        net = find(inputs[0])


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as liberty:
            return liberty.read()
    except OSError as error:
        sys.exit(f"netlist_swap_gate: cannot read {path}: {error}")


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("netlist")
    arguments.add_argument("damaged")
    arguments.add_argument("--port", required=True)
    arguments.add_argument("--liberty", nargs="+", required=True)
    options = arguments.parse_args()

    try:
        module = read_top(options.netlist)
        name, master, passed = gate_behind(module, options.port)
    except (NetlistError, OSError) as error:
        sys.exit(f"netlist_swap_gate: {error}")

    # A gate and its dual of the same inputs and drive give AND and OR of the
    # same literals, so the port's function changes in a way fixed by the RTL
    match = GATE.match(master)
    if match is None:
        sys.exit(f"netlist_swap_gate: {name} behind {options.port} is {master}, not an AND, OR, NAND or NOR gate")
    kind, inputs, drive, flavour = match.groups()
    swapped = f"{DUAL[kind]}{inputs}{drive}_ASAP7_75t_{flavour}"
    if not any(f"cell ({swapped})" in read_liberty(path) for path in options.liberty):
        sys.exit(f"netlist_swap_gate: no Liberty file given has the cell {swapped}")

    # The instance line is edited in the text, so that the rest stays byte for byte
    with open(options.netlist) as netlist:
        text = netlist.read()
    pattern = re.compile(r"^(\s*)" + re.escape(master) + r"(\s+\\?" + re.escape(name) + r"\s*\()", re.M)
    text, count = pattern.subn(lambda found: found.group(1) + swapped + found.group(2), text)
    if count != 1:
        sys.exit(f"netlist_swap_gate: instance {name} found {count} times in the text")
    with open(options.damaged, "w") as damaged:
        damaged.write(text)

    through = ", through " + ", ".join(passed) if passed else ""
    print(f"netlist_swap_gate: {name} ({master}) behind port {options.port}{through} is now {swapped}")


if __name__ == "__main__":
    main()
