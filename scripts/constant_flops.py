#!/usr/bin/env python3
# =============================================================================
# constant_flops.py
# Flops whose next state is constant or their own
# =============================================================================

import argparse
import fnmatch
import gzip
import re
import sys
from pathlib import Path

from verilog_netlist import Connectivity, NetlistError, read_netlist

ROOT = Path(__file__).resolve().parent.parent

TOP = "dfse"
SELF_TEST_NETLIST = ROOT / "tests" / "cases" / "constant_flops_bad.v"
SELF_TEST_EXPECTED = {
    "tied_low": "D constant 0",
    "held": "holds its own state",
    "gated_hold": "holds its own state",
    "tied_through_logic": "D constant 1",
}
SCAN_ENABLE_PINS = ("SE",)
HOLD_DEPTH = 8


class CheckError(Exception):
    """An input that cannot be read or judged."""


# -----------------------------------------------------------------------------
# Boolean functions of Liberty
# -----------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_\[\]]*)|(?P<constant>[01])|(?P<symbol>[!'*&+|^()]))")


def function_tokens(text):
    position = 0
    items = []
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if match is None or match.end() == position:
            raise CheckError(f"function '{text}': unexpected text at '{text[position:]}'")
        items.append((match.lastgroup, match.group(match.lastgroup)))
        position = match.end()
    return items


class FunctionParser:
    """Liberty expression to a Python expression over integer bit masks.
    Operators by rising precedence: + and |, ^, * and & and juxtaposition,
    then ! as prefix and ' as suffix."""

    def __init__(self, text):
        self.text = text
        self.items = function_tokens(text)
        self.index = 0
        self.names = []

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None)

    def take(self):
        item = self.peek()
        if item[0] is None:
            raise CheckError(f"function '{self.text}' ends early")
        self.index += 1
        return item

    def parse(self):
        expression = self.either()
        if self.peek()[0] is not None:
            raise CheckError(f"function '{self.text}': unparsed '{self.peek()[1]}'")
        return expression

    def either(self):
        terms = [self.exclusive()]
        while self.peek()[1] in ("+", "|"):
            self.take()
            terms.append(self.exclusive())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def exclusive(self):
        terms = [self.product()]
        while self.peek()[1] == "^":
            self.take()
            terms.append(self.product())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def product(self):
        factors = [self.factor()]
        while True:
            kind, value = self.peek()
            if value in ("*", "&"):
                self.take()
                factors.append(self.factor())
            elif kind in ("name", "constant") or value in ("!", "("):
                factors.append(self.factor())
            else:
                break
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def factor(self):
        kind, value = self.take()
        if value == "!":
            result = f"(~{self.factor()} & ALL)"
        elif value == "(":
            result = self.either()
            if self.take()[1] != ")":
                raise CheckError(f"function '{self.text}': unbalanced brackets")
        elif kind == "constant":
            result = "ALL" if value == "1" else "0"
        elif kind == "name":
            if value not in self.names:
                self.names.append(value)
            result = f"V[{self.names.index(value)}]"
        else:
            raise CheckError(f"function '{self.text}': unexpected '{value}'")
        while self.peek()[1] == "'":
            self.take()
            result = f"(~{result} & ALL)"
        return result


class Function:
    """A Boolean function that is evaluated over every case of its unknown
    inputs at once, each input a bit mask of 2**n cases."""

    def __init__(self, text):
        parser = FunctionParser(text)
        body = parser.parse()
        self.text = text
        self.inputs = parser.names
        self.code = compile(body, text, "eval")

    def value(self, known):
        """0, 1 or None (unknown) for a dict of input values, each 0, 1 or
        None; inputs absent from the dict are unknown."""
        unknown = [name for name in self.inputs if known.get(name) is None]
        if len(unknown) > 12:
            return None
        cases = 1 << len(unknown)
        every = (1 << cases) - 1
        masks = []
        for name in self.inputs:
            if name in unknown:
                position = unknown.index(name)
                mask = 0
                for case in range(cases):
                    if case >> position & 1:
                        mask |= 1 << case
                masks.append(mask)
            else:
                masks.append(every if known[name] else 0)
        result = eval(self.code, {"V": masks, "ALL": every})
        if result == 0:
            return 0
        if result == every:
            return 1
        return None


# -----------------------------------------------------------------------------
# Liberty cells
# -----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None
        self.next_state = None
        self.sequential = False

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(path, cells):
    opener = gzip.open if path.suffix == ".gz" else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror or error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")

    stack = []
    cell = None
    found = 0
    for number, line in enumerate(text.splitlines(), 1):
        group = GROUP.match(line)
        if group:
            kind, name = group.group(1), group.group(2).replace('"', "").strip()
            stack.append((kind, name))
            if kind == "cell":
                cell = Cell(name)
            elif cell is not None and kind in ("ff", "latch", "statetable"):
                cell.sequential = True
                if kind == "ff":
                    cell.state = [part.strip() for part in name.split(",")]
            if line.count("{") != 1:
                raise CheckError(f"{path}:{number}: two groups open on one line")
        elif "{" in line:
            raise CheckError(f"{path}:{number}: unparsed group '{line.strip()}'")

        attribute = None if group else ATTRIBUTE.match(line)
        if attribute and cell is not None and len(stack) >= 2:
            key, value = attribute.group(1), attribute.group(2).strip()
            kind, name = stack[-1]
            if kind in ("pin", "bus") and len(stack) == 3:
                if key == "direction":
                    cell.directions[name] = value
                elif key == "function":
                    cell.functions[name] = value
            elif kind == "ff" and key == "next_state":
                cell.next_state = value

        for _ in range(line.count("}")):
            if not stack:
                raise CheckError(f"{path}:{number}: unmatched '}}'")
            kind, name = stack.pop()
            if kind == "cell":
                cells[name] = cell
                cell = None
                found += 1
    if stack:
        raise CheckError(f"{path}: group {stack[-1][0]} ({stack[-1][1]}) is not closed")
    if not found:
        raise CheckError(f"{path}: no cell found")


# -----------------------------------------------------------------------------
# Netlist model
# -----------------------------------------------------------------------------

class Design:
    def __init__(self, netlist_path, cells, top):
        try:
            module = read_netlist(netlist_path, top)
        except NetlistError as error:
            raise CheckError(f"{netlist_path}: {error}")
        self.connectivity = Connectivity(module)
        self.instances = module.instances
        self.cells = cells

        missing = sorted({master for master, _ in self.instances.values() if master not in cells})
        if missing:
            raise CheckError(f"no Liberty cell for {len(missing)} masters, such as {missing[0]}")

        # Drivers and readers of each net
        self.driver = {}
        self.readers = {}
        for name, (master, pins) in self.instances.items():
            cell = cells[master]
            for pin, direction in cell.directions.items():
                if pin not in pins:
                    continue
                for position, bit in enumerate(pins[pin]):
                    net = self.connectivity.find(bit)
                    label = pin if len(pins[pin]) == 1 else f"{pin}[{len(pins[pin]) - 1 - position}]"
                    if direction == "output":
                        if net in self.driver:
                            raise CheckError(f"net {net} has two drivers, {self.driver[net][0]} and {name}")
                        self.driver[net] = (name, label)
                    elif direction == "input":
                        self.readers.setdefault(net, []).append(name)
            unknown = [pin for pin in pins if pin not in cell.directions]
            if unknown:
                raise CheckError(f"{name} ({master}) has pin {unknown[0]}, which its Liberty cell lacks")

        self.flops = sorted(name for name, (master, _) in self.instances.items()
                            if cells[master].next_state is not None)
        self.functions = {}

    def function(self, text):
        if text not in self.functions:
            self.functions[text] = Function(text)
        return self.functions[text]

    def pin_net(self, instance, pin):
        bits = self.instances[instance][1].get(pin)
        if not bits:
            return None
        return self.connectivity.find(bits[0])

    def combinational(self, instance):
        cell = self.cells[self.instances[instance][0]]
        return not cell.sequential and all(pin in cell.functions for pin in cell.outputs())

    # -------------------------------------------------------------------------
    # Constants through combinational cells
    # -------------------------------------------------------------------------

    def propagate_constants(self):
        values = {}
        for net in set(self.driver) | set(self.readers):
            if net in ("1'b0", "1'b1"):
                values[net] = int(net[-1])
        pending = [name for name in self.instances if self.combinational(name)]
        queued = set(pending)
        while pending:
            name = pending.pop()
            queued.discard(name)
            master, pins = self.instances[name]
            cell = self.cells[master]
            for pin in cell.outputs():
                net = self.pin_net(name, pin)
                if net is None or net in values:
                    continue
                value = self.cell_output(name, pin, lambda input_net: values.get(input_net))
                if value is None:
                    continue
                values[net] = value
                for reader in self.readers.get(net, []):
                    if reader not in queued and self.combinational(reader):
                        queued.add(reader)
                        pending.append(reader)
        self.constants = values

    def cell_output(self, instance, pin, value_of):
        """Output value of a cell pin; inputs on one net count as one unknown."""
        master, pins = self.instances[instance]
        function = self.function(self.cells[master].functions[pin])
        return self.evaluate(function, instance, value_of)

    def evaluate(self, function, instance, value_of, fixed=None):
        nets = {}
        known = {}
        for input_pin in function.inputs:
            if fixed and input_pin in fixed:
                known[input_pin] = fixed[input_pin]
                continue
            net = self.pin_net(instance, input_pin)
            value = value_of(net) if net is not None else None
            if value is None and net is not None:
                nets.setdefault(net, []).append(input_pin)
            known[input_pin] = value
        if not any(len(group) > 1 for group in nets.values()):
            return function.value(known)

        # Pins that share a net take the same case
        shared = {}
        for net, group in nets.items():
            for input_pin in group:
                shared[input_pin] = group[0]
        outcomes = set()
        leaders = sorted({group[0] for group in nets.values()})
        for case in range(1 << len(leaders)):
            trial = dict(known)
            for position, leader in enumerate(leaders):
                for input_pin, owner in shared.items():
                    if owner == leader:
                        trial[input_pin] = case >> position & 1
            outcomes.add(function.value(trial))
            if len(outcomes) > 1:
                return None
        return outcomes.pop()

    # -------------------------------------------------------------------------
    # Next state of each flop, scan off
    # -------------------------------------------------------------------------

    def next_state(self, flop, value_of, state=None):
        cell = self.cells[self.instances[flop][0]]
        function = self.function(cell.next_state)
        fixed = {pin: 0 for pin in SCAN_ENABLE_PINS if pin in function.inputs}
        if state is not None:
            for variable in cell.state:
                fixed[variable] = state if variable == cell.state[0] else 1 - state
        return self.evaluate(function, flop, value_of, fixed)

    def own_outputs(self, flop):
        """Nets of the flop's outputs, each with its value for state 0 and 1."""
        master, pins = self.instances[flop]
        cell = self.cells[master]
        found = {}
        for pin in cell.outputs():
            net = self.pin_net(flop, pin)
            text = cell.functions.get(pin, "")
            if net is None or text not in cell.state:
                continue
            found[net] = (0, 1) if text == cell.state[0] else (1, 0)
        return found

    def cone(self, flop):
        """Combinational cells within HOLD_DEPTH of the flop's inputs."""
        frontier = self.flop_inputs(flop)
        seen = set()
        for _ in range(HOLD_DEPTH):
            following = []
            for net in frontier:
                driver = self.driver.get(net)
                if driver is None or driver[0] in seen or not self.combinational(driver[0]):
                    continue
                seen.add(driver[0])
                following.extend(self.pin_net(driver[0], pin) for pin in self.function_inputs(driver[0]))
            frontier = [net for net in following if net is not None]
        return seen, frontier

    def flop_inputs(self, flop):
        cell = self.cells[self.instances[flop][0]]
        pins = [pin for pin in self.function(cell.next_state).inputs if pin not in SCAN_ENABLE_PINS]
        return [net for net in (self.pin_net(flop, pin) for pin in pins) if net is not None]

    def function_inputs(self, instance):
        cell = self.cells[self.instances[instance][0]]
        names = []
        for pin in cell.outputs():
            names.extend(self.function(cell.functions[pin]).inputs)
        return names

    def holds_own_state(self, flop):
        outputs = self.own_outputs(flop)
        if not outputs:
            return False
        cells, _ = self.cone(flop)
        cone_nets = set()
        for name in cells:
            for pin in self.cells[self.instances[name][0]].outputs():
                net = self.pin_net(name, pin)
                if net is not None:
                    cone_nets.add(net)
        inputs = set()
        for name in cells:
            inputs.update(self.pin_net(name, pin) for pin in self.function_inputs(name))
        if not (inputs | set(self.flop_inputs(flop))) & set(outputs):
            return False

        for state in (0, 1):
            memo = {}

            def value_of(net, state=state, memo=memo):
                if net in self.constants:
                    return self.constants[net]
                if net in outputs:
                    return outputs[net][state]
                if net not in cone_nets:
                    return None
                if net not in memo:
                    memo[net] = None
                    name, pin = self.driver[net]
                    memo[net] = self.cell_output(name, pin, value_of)
                return memo[net]

            if self.next_state(flop, value_of, state) != state:
                return False
        return True

    def judge(self):
        self.propagate_constants()
        found = {}
        for flop in self.flops:
            value = self.next_state(flop, lambda net: self.constants.get(net))
            data = self.flop_inputs(flop)
            if value is not None and len(data) == 1 and data[0] in self.constants:
                found[flop] = f"D constant {self.constants[data[0]]}"
            elif value is not None:
                found[flop] = f"next state constant {value}"
            elif self.holds_own_state(flop):
                found[flop] = "holds its own state"
        return found


# -----------------------------------------------------------------------------
# Allowances
# -----------------------------------------------------------------------------

def read_allowances(path):
    allowances = []
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        fields = stripped.split(None, 1)
        if len(fields) < 2:
            raise CheckError(f"{path}:{number}: pattern '{fields[0]}' has no reason")
        allowances.append((fields[0], fields[1], f"{path.name}:{number}"))
    return allowances


def report(found, allowances, netlist_path):
    used = set()
    failures = 0
    refused = 0
    for flop in sorted(found):
        reason = None
        for pattern, text, number in allowances:
            if fnmatch.fnmatchcase(flop, pattern):
                reason = text
                used.add(number)
                break
        if reason is None:
            print(f"  FAIL  {flop}: {found[flop]}")
            failures += 1
            refused += 1
        else:
            print(f"  ok    {flop}: {found[flop]}, allowed: {reason}")
    for pattern, _, number in allowances:
        if number not in used:
            print(f"  FAIL  allowance '{pattern}' ({number}) matches no such flop")
            failures += 1
    print(f"constant flops: {len(found)} found in {netlist_path}, {refused} not allowed")
    return failures


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def load_cells(paths):
    cells = {}
    for path in paths:
        read_liberty(Path(path), cells)
    return cells


def self_test(cells):
    design = Design(SELF_TEST_NETLIST, cells, None)
    found = design.judge()
    print(f"self-test: {SELF_TEST_NETLIST.name}")
    for flop in sorted(found):
        print(f"  {flop}: {found[flop]}")
    if found != SELF_TEST_EXPECTED:
        print("constant flops: FAIL, the self-test netlist gave another result")
        return 1
    print("constant flops: self-test PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="List flops whose next state is constant or their own state.")
    parser.add_argument("netlist", type=Path, nargs="?")
    parser.add_argument("--allowed", type=Path, default=ROOT / "tests" / "cases" / "constant_flops_allowed.txt")
    parser.add_argument("--also-allowed", type=Path, action="append", default=[],
                        help="a further allowance file, such as that of the layout's spare flops")
    parser.add_argument("--lib", type=Path, action="append", default=[], help="Liberty file, once for each")
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()

    try:
        if not arguments.lib:
            raise CheckError("no Liberty file given")
        cells = load_cells(arguments.lib)
        if arguments.self_test:
            return self_test(cells)
        if arguments.netlist is None:
            raise CheckError("no netlist given")
        allowances = [item for path in [arguments.allowed, *arguments.also_allowed] for item in read_allowances(path)]
        design = Design(arguments.netlist, cells, arguments.top)
        found = design.judge()
    except CheckError as error:
        print(f"constant flops: FAIL, {error}")
        return 1

    print(f"constant flops: {len(design.flops)} flops read")
    if report(found, allowances, arguments.netlist):
        print("constant flops: FAIL")
        return 1
    print("constant flops: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
