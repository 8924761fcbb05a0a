#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py
# Sign-off power grouped by kind and by unit
# =============================================================================

import argparse
import gzip
import json
import math
import os
import re
import statistics
import sys
import textwrap
from pathlib import Path

from verilog_netlist import Connectivity, NetlistError, read_netlist

TOP = "dfse"
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
UNIT_ORDER = ("u_path", "u_select", "u_extend", "u_history", "u_traceback", "u_reorder",
              "u_ingress", "u_coef", "u_regs", "u_cdc")
OUTPUT_UNIT = "output ports"
SCAN_PINS = ("SE", "SI")
CLOCK_PORT = "clk"
SRAM_ENABLE_PIN = "ce_in"
REPORT_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                  "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")

# Sums are compared to within these, in W and in mW
SUM_TOLERANCE_W = 1e-12
FIGURE_TOLERANCE_MW = 1e-6

# A macro may show one access more than clock edges in a thousand cycles,
# because the window can cut the enable and the gated clock one edge apart.
EDGE_TOLERANCE = 1e-3

PHYSICAL_MASTER = re.compile(r"(FILLER|DECAP|TAPCELL)")
TIE_MASTER = re.compile(r"TIE(HI|LO)")
SRAM_MASTER = re.compile(r"fakeram")
SPARE_NAME = re.compile(r"spare_\d+_\d+$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FLAVOURS = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"))

KINDS = (
    ("sram",     "SRAMs"),
    ("gate",     "clock gates"),
    ("tree",     "clock-tree buffers"),
    ("clock",    "register clock pins (estimate)"),
    ("data",     "register data (estimate)"),
    ("unsplit",  "registers not split"),
    ("hold",     "hold buffers"),
    ("repair",   "repair buffers"),
    ("port",     "port buffers"),
    ("scan",     "scan-enable tree"),
    ("spare",    "spare cells"),
    ("physical", "tie, fill, tap and decap"),
    ("logic",    "combinational logic"),
)
NAME_KINDS = (
    (re.compile(r"(clkbuf_|sram_clock_leaf_)"), "tree"),
    (re.compile(r"hold\d+$"), "hold"),
    (re.compile(r"(rebuffer|split|load_slew|max_cap|max_length|wire|fanout|buffer)\d+$"), "repair"),
    (re.compile(r"(input|output)\d+$"), "port"),
    (re.compile(r"port_buffer_"), "port"),
    (re.compile(r"scan_enable_"), "scan"),
    (re.compile(r"(_\d+_|eco_\d+|clone\d+|remap\d+)$"), "logic"),
)
WALKED_KINDS = ("logic", "hold", "repair", "port")


class BreakdownError(Exception):
    """An input that is missing, cannot be read or does not fit the others."""


# -----------------------------------------------------------------------------
# Power table and activity
# -----------------------------------------------------------------------------

def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror}")


def read_table(path):
    lines = read_text(path).splitlines()
    if not lines:
        raise BreakdownError(f"{path} is empty")
    if lines[0].split("\t") != TABLE_HEADER:
        raise BreakdownError(f"{path}:1: header is not '{' '.join(TABLE_HEADER)}'")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(TABLE_HEADER):
                raise ValueError
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise BreakdownError(f"{path}:{number}: unparsed line '{line}'")
        if not all(math.isfinite(value) for value in values):
            raise BreakdownError(f"{path}:{number}: power is not a finite number")
        if abs(values[3] - sum(values[:3])) > 1e-6 * abs(values[3]) + 1e-18:
            raise BreakdownError(f"{path}:{number}: total_w is not the sum of the other three")
        if fields[0] in rows:
            raise BreakdownError(f"{path}:{number}: instance {fields[0]} appears twice")
        rows[fields[0]] = {"master": fields[1], "internal": values[0], "switching": values[1],
                           "leakage": values[2], "total": values[3]}
    if not rows:
        raise BreakdownError(f"{path} holds no instance")
    return rows


ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Toggle density (transitions per second) and probability high of each
    pin, as inst.pin."""
    lines = read_text(path).splitlines()
    density = {}
    high = {}
    loop = None
    for number, line in enumerate(lines, 1):
        if loop is not None or not line.strip():
            continue
        match = ACTIVITY.match(line)
        if match:
            try:
                value = float(match.group(2))
                probability = float(match.group(3))
            except ValueError:
                raise BreakdownError(f"{path}:{number}: unparsed line '{line}'")
            if not math.isfinite(value) or value < 0:
                raise BreakdownError(f"{path}:{number}: density {match.group(2)} is not a rate")
            if not 0 <= probability <= 1:
                raise BreakdownError(f"{path}:{number}: {match.group(3)} is not a probability")
            key = re.sub(r"\\(.)", r"\1", match.group(1))
            density[key] = value
            high[key] = probability
        elif line.startswith("foreach "):
            loop = number
        else:
            raise BreakdownError(f"{path}:{number}: unparsed line '{line}'")

    # The file ends in the loop that hands the values to the timer
    if loop is not None and "set_power_pin_activity" not in "\n".join(lines[loop - 1:]):
        raise BreakdownError(f"{path}:{loop}: unparsed loop")
    if not density:
        raise BreakdownError(f"{path} sets no activity")
    return density, high


# -----------------------------------------------------------------------------
# Liberty pins
# -----------------------------------------------------------------------------

class Cell:
    def __init__(self, name, energy_unit):
        self.name = name
        self.directions = {}
        self.clocks = set()
        self.sequential = False
        self.gating = False
        self.data = set()
        self.energy = {}
        self.energy_unit = energy_unit

    def clock_energy(self):
        """Internal energy per clock toggle in J, the mean of the clock pin's
        rise and fall tables."""
        values = [value for pin in self.clocks for value in self.energy.get(pin, [])]
        if len(self.clocks) != 1 or not values or self.energy_unit is None:
            return None
        return statistics.fmean(values) * self.energy_unit


CELL_START = re.compile(r'^[ \t]*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', re.M)
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
VALUES = re.compile(r"^\s*values\s*\((.*)\)\s*;?\s*$")
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")
CAPACITANCE_UNIT = re.compile(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(ff|pf)\s*\)", re.I)
VOLTAGE_UNIT = re.compile(r'voltage_unit\s*:\s*"?([\d.]+)\s*(mV|V)"?', re.I)
FARADS = {"ff": 1e-15, "pf": 1e-12}
VOLTS = {"mv": 1e-3, "v": 1.0}


def energy_unit(header):
    """Energy of one Liberty internal-power unit in J, or None."""
    capacitance = CAPACITANCE_UNIT.search(header)
    voltage = VOLTAGE_UNIT.search(header)
    if capacitance is None or voltage is None:
        return None
    farads = float(capacitance.group(1)) * FARADS[capacitance.group(2).lower()]
    volts = float(voltage.group(1)) * VOLTS[voltage.group(2).lower()]
    return farads * volts ** 2


def read_cell(name, text, path, unit):
    cell = Cell(name, unit)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    stack = []
    for line in text.splitlines():
        group = GROUP.match(line)
        values = VALUES.match(line)
        if group:
            kind = group.group(1)
            stack.append((kind, group.group(2).replace('"', "").strip()))
            if kind in ("ff", "latch", "statetable") and len(stack) == 2:
                cell.sequential = True
        elif "{" in line:
            raise BreakdownError(f"{path}: cell {name}: unparsed group '{line.strip()}'")
        elif values:
            if (len(stack) == 4 and stack[1][0] in ("pin", "bus") and stack[2][0] == "internal_power"
                    and stack[3][0] in ("rise_power", "fall_power")):
                cell.energy.setdefault(stack[1][1], []).extend(float(value) for value in NUMBER.findall(values.group(1)))
        else:
            attribute = ATTRIBUTE.match(line)
            if attribute and stack:
                key, value = attribute.group(1), attribute.group(2).strip()
                kind, label = stack[-1]
                if len(stack) == 1 and key == "clock_gating_integrated_cell":
                    cell.gating = True
                elif len(stack) == 2 and kind in ("pin", "bus"):
                    if key == "direction":
                        cell.directions[label] = value
                    elif key == "clock" and value == "true":
                        cell.clocks.add(label)
                elif len(stack) == 2 and kind in ("ff", "latch") and key in ("next_state", "data_in"):
                    cell.data.update(re.findall(r"[A-Za-z_]\w*", value))
        for _ in range(line.count("}")):
            if stack:
                stack.pop()
    if not cell.directions:
        raise BreakdownError(f"{path}: cell {name} has no pins")
    return cell


def read_liberty(paths, needed):
    cells = {}
    for path in paths:
        try:
            with (gzip.open if path.suffix == ".gz" else open)(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise BreakdownError(f"cannot read {path}: {error.strerror or error}")
        starts = list(CELL_START.finditer(text))
        unit = energy_unit(text[:starts[0].start()] if starts else text)
        for index, match in enumerate(starts):
            name = match.group(1)
            if name not in needed or name in cells:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            cells[name] = read_cell(name, text[match.start():end], path, unit)
    missing = sorted(needed - cells.keys())
    if missing:
        raise BreakdownError(f"no Liberty cell for {len(missing)} masters, such as {missing[0]}")
    return cells


def platform_libraries():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise BreakdownError("no --lib given and FLOW_HOME is not set")
    folder = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    paths = sorted(folder.glob("asap7sc7p5t_*_TT_nldm_*.lib*")) + sorted(folder.glob("fakeram*.lib"))
    if not paths:
        raise BreakdownError(f"no Liberty file in {folder}")
    return paths


# -----------------------------------------------------------------------------
# Netlist with pin directions
# -----------------------------------------------------------------------------

def unit_of(instance):
    head, dot, _ = instance.partition(".")
    return head if dot and head.startswith("u_") else None


class Design:
    def __init__(self, module, cells):
        self.instances = module.instances
        self.cells = cells
        connectivity = Connectivity(module)
        self.driver = {}
        self.readers = {}
        self.inputs = {}
        self.outputs = {}
        for name, (master, pins) in self.instances.items():
            cell = cells[master]
            self.inputs[name] = []
            self.outputs[name] = []
            for pin, bits in pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise BreakdownError(f"{name} ({master}) has pin {pin}, which its Liberty cell lacks")
                for position, bit in enumerate(bits):
                    net = connectivity.find(bit)
                    if net in ("1'b0", "1'b1"):
                        continue
                    label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    if direction == "output":
                        if net in self.driver:
                            raise BreakdownError(f"net {net} has two drivers, {self.driver[net][0]} and {name}")
                        self.driver[net] = (name, label)
                        self.outputs[name].append((pin, net))
                    else:
                        self.readers.setdefault(net, []).append((name, pin))
                        self.inputs[name].append((pin, net))

        self.output_ports = set()
        for port, direction in module.ports.items():
            for bit in module.bits(port):
                net = connectivity.find(bit)
                if direction == "input":
                    self.driver.setdefault(net, ("PORT", bit))
                else:
                    self.output_ports.add(net)
                    self.readers.setdefault(net, []).append(("PORT", bit))

    def is_clock_pin(self, instance, pin):
        return pin in self.cells[self.instances[instance][0]].clocks


# -----------------------------------------------------------------------------
# Kinds
# -----------------------------------------------------------------------------

def clock_only_cells(design, eligible):
    """Cells whose every load is a clock pin or another such cell."""
    tree = set()
    pending = [design.driver[net][0] for net, readers in design.readers.items()
               if net in design.driver and any(owner != "PORT" and design.is_clock_pin(owner, pin)
                                               for owner, pin in readers)]
    while pending:
        name = pending.pop()
        if name in tree or name not in eligible or not design.outputs[name]:
            continue
        loads = [load for _, net in design.outputs[name] for load in design.readers.get(net, [])]
        if not loads or any(owner == "PORT" or not (design.is_clock_pin(owner, pin) or owner in tree)
                            for owner, pin in loads):
            continue
        tree.add(name)
        for _, net in design.inputs[name]:
            if net in design.driver and design.driver[net][0] != "PORT":
                pending.append(design.driver[net][0])
    return tree


def cell_kind(design, master):
    """gate or register by the master's function, else None"""
    if design.cells[master].gating or master.startswith("ICG"):
        return "gate"
    if design.cells[master].sequential:
        return "register"
    return None


def classify(design, table):
    kind = {}
    for name, row in table.items():
        master = row["master"]
        if SPARE_NAME.match(name):
            kind[name] = "spare"
        elif PHYSICAL_MASTER.match(master) or TIE_MASTER.match(master):
            kind[name] = "physical"
        elif SRAM_MASTER.match(master):
            kind[name] = "sram"
        elif cell_kind(design, master):
            kind[name] = cell_kind(design, master)

    # Names from the flow, then the netlist for unnamed clock cells
    for name, row in table.items():
        if name in kind:
            continue
        for pattern, found in NAME_KINDS:
            if pattern.match(name):
                kind[name] = found
                break
        else:
            raise BreakdownError(f"instance {name} ({row['master']}) has a name of no known kind")
    eligible = {name for name, found in kind.items() if found in ("tree",) + WALKED_KINDS}
    tree = clock_only_cells(design, eligible)
    renamed = sorted(name for name in tree if kind[name] != "tree")
    for name in renamed:
        kind[name] = "tree"
    loose = sorted(name for name, found in kind.items() if found == "tree" and name not in tree)
    return kind, renamed, loose


# -----------------------------------------------------------------------------
# Register split
# -----------------------------------------------------------------------------

def split_registers(design, table, activity, registers):
    """Clock-pin part of each register's power: its clock toggle rate times the
    median dynamic energy per clock toggle of the registers of its master whose
    outputs never toggle. Scaling by the rate is needed because the gated and
    APB registers see far fewer clock edges than the rest."""
    clock_rate = {}
    quiet = {}
    quiet_names = set()
    for name in registers:
        master, pins = design.instances[name]
        cell = design.cells[master]
        clocks = [pin for pin in cell.clocks if pin in pins]
        if len(clocks) != 1:
            raise BreakdownError(f"register {name} ({master}) has {len(clocks)} clock pins")
        key = f"{name}.{clocks[0]}"
        if key not in activity:
            raise BreakdownError(f"the activity file sets nothing on {key}")
        clock_rate[name] = activity[key]
        outputs = [f"{name}.{pin}" for pin, _ in design.outputs[name]]
        if outputs and clock_rate[name] > 0 and all(activity.get(output, 1.0) == 0 for output in outputs):
            row = table[name]
            quiet.setdefault(master, []).append((row["internal"] + row["switching"]) / clock_rate[name])
            quiet_names.add(name)

    energy = {master: statistics.median(values) for master, values in quiet.items()}
    parts = {}
    for name in registers:
        master = design.instances[name][0]
        if master in energy:
            clock = energy[master] * clock_rate[name]
            parts[name] = (clock, table[name]["total"] - clock)
    masters = {}
    for name in registers:
        master = design.instances[name][0]
        entry = masters.setdefault(master, {"registers": 0, "quiet": len(quiet.get(master, [])),
                                            "energy": energy.get(master), "clock": 0.0, "data": 0.0, "total": 0.0})
        entry["registers"] += 1
        entry["total"] += table[name]["total"]
        if name in parts:
            entry["clock"] += parts[name][0]
            entry["data"] += parts[name][1]
    below = sum(1 for clock, data in parts.values() if data < 0)
    return parts, masters, below, quiet_names


# -----------------------------------------------------------------------------
# SRAM clock edges, hold buffers and threshold voltages
# -----------------------------------------------------------------------------

def sram_edges(design, table, density, high, srams):
    """Clock edges and accesses of each macro as fractions of the clk cycles,
    with the power that its clock pin draws by its Liberty energy. The enable
    changes only at clk edges in the activity's run, so its probability high
    is the fraction of edges at which it is high."""
    if density.get(CLOCK_PORT, 0) <= 0:
        raise BreakdownError(f"the activity file gives no toggles on port {CLOCK_PORT}")
    cycle_rate = density[CLOCK_PORT] / 2
    edges = {}
    for name in srams:
        master, pins = design.instances[name]
        cell = design.cells[master]
        clocks = [pin for pin in cell.clocks if pin in pins]
        if len(clocks) != 1 or SRAM_ENABLE_PIN not in pins:
            raise BreakdownError(f"macro {name} ({master}) has no single clock pin and {SRAM_ENABLE_PIN}")
        clock_key = f"{name}.{clocks[0]}"
        enable_key = f"{name}.{SRAM_ENABLE_PIN}"
        for key in (clock_key, enable_key):
            if key not in density:
                raise BreakdownError(f"the activity file sets nothing on {key}")
        energy = cell.clock_energy()
        if energy is None:
            raise BreakdownError(f"the Liberty cell {master} gives no energy per clock toggle")

        clocked = density[clock_key] / 2 / cycle_rate
        accessed = high[enable_key]
        if accessed > clocked + EDGE_TOLERANCE:
            raise BreakdownError(f"{enable_key} is high at {100 * accessed:.2f}% of the {CLOCK_PORT} edges, "
                                 f"and {clock_key} receives only {100 * clocked:.2f}%")
        clock_power = energy * density[clock_key]
        if clock_power > table[name]["internal"] * (1 + 1e-6):
            raise BreakdownError(f"the clock pin of {name} draws {milliwatts(clock_power):.4f} mW by its Liberty "
                                 f"energy, more than the macro's internal power")
        idle = max(clocked - accessed, 0.0)
        edges[name] = {"clocked": clocked, "accessed": accessed, "idle": idle, "energy": energy,
                       "clock": clock_power, "idle_power": energy * 2 * cycle_rate * idle}
    return edges, cycle_rate


def hold_to_srams(design, kind):
    """Hold buffers that drive an SRAM input other than the clock, directly or
    through other hold buffers."""
    pending = [net for name, found in kind.items() if found == "sram"
               for pin, net in design.inputs[name] if not design.is_clock_pin(name, pin)]
    feeding = set()
    while pending:
        driver = design.driver.get(pending.pop())
        if driver is None or driver[0] in feeding or kind.get(driver[0]) != "hold":
            continue
        feeding.add(driver[0])
        pending.extend(net for _, net in design.inputs[driver[0]])
    return feeding


def threshold_voltages(table, kind):
    """Cells and power of each threshold voltage, with the SRAMs on their own."""
    labels = [label for _, label in FLAVOURS] + ["SRAMs"]
    rows = {label: {"cells": 0, "leakage": [], "total": []} for label in labels}
    flavour = dict(FLAVOURS)
    for name, row in table.items():
        if kind[name] == "sram":
            label = "SRAMs"
        else:
            match = VT_SUFFIX.search(row["master"])
            if match is None:
                raise BreakdownError(f"the master {row['master']} of {name} names no threshold voltage")
            label = flavour[match.group(1)]
        rows[label]["cells"] += 1
        rows[label]["leakage"].append(row["leakage"])
        rows[label]["total"].append(row["total"])
    return rows


# -----------------------------------------------------------------------------
# Units of the combinational logic
# -----------------------------------------------------------------------------

def reach(start_nets, step):
    """Cells reached from the nets, each with its depth in cells."""
    seen = set(start_nets)
    frontier = list(start_nets)
    reached = {}
    depth = 0
    while frontier:
        depth += 1
        following = []
        for net in frontier:
            for name, nets in step(net):
                if name in reached:
                    continue
                reached[name] = depth
                for next_net in nets:
                    if next_net not in seen:
                        seen.add(next_net)
                        following.append(next_net)
        frontier = following
    return reached


def nearest(candidates, order, assigned, logic):
    """Nearest unit of each logic cell not yet assigned; a tie goes to the earlier unit."""
    best = {}
    shared = 0
    ties = 0
    for name, depths in candidates.items():
        if name in assigned or name not in logic:
            continue
        ranked = sorted((depth, order.index(unit), unit) for unit, depth in depths.items())
        best[name] = ranked[0][2]
        shared += len(ranked) > 1
        ties += len(ranked) > 1 and ranked[1][0] == ranked[0][0]
    return best, shared, ties


def assign_units(design, kind):
    walked = {name for name, found in kind.items() if found in WALKED_KINDS}
    logic = {name for name, found in kind.items() if found == "logic"}
    owned = {}
    for name, found in kind.items():
        unit = unit_of(name)
        if found in ("register", "sram", "gate"):
            if unit is None:
                raise BreakdownError(f"{name} carries no unit in its name")
            owned[name] = unit
    order = [unit for unit in UNIT_ORDER if unit in owned.values()]
    order += sorted(set(owned.values()) - set(order)) + [OUTPUT_UNIT]

    # Backward from data inputs, macro inputs and output ports
    targets = {unit: set() for unit in order}
    for name, unit in owned.items():
        cell = design.cells[design.instances[name][0]]
        for pin, net in design.inputs[name]:
            if pin in cell.clocks or pin in SCAN_PINS:
                continue
            if kind[name] == "register" and pin not in cell.data:
                continue
            targets[unit].add(net)
    targets[OUTPUT_UNIT] = set(design.output_ports)

    def backward(net):
        driver = design.driver.get(net)
        if driver is None or driver[0] not in walked:
            return []
        return [(driver[0], [input_net for _, input_net in design.inputs[driver[0]]])]

    candidates = {}
    for unit in order:
        for name, depth in reach(targets[unit], backward).items():
            candidates.setdefault(name, {})[unit] = depth
    assigned, shared, ties = nearest(candidates, order, {}, logic)

    # Forward from register and macro outputs, for logic that feeds none
    sources = {unit: set() for unit in order}
    for name, unit in owned.items():
        if kind[name] in ("register", "sram"):
            sources[unit].update(net for _, net in design.outputs[name])

    def forward(net):
        return [(owner, [output_net for _, output_net in design.outputs[owner]])
                for owner, _ in design.readers.get(net, []) if owner in walked]

    candidates = {}
    for unit in order:
        for name, depth in reach(sources[unit], forward).items():
            candidates.setdefault(name, {})[unit] = depth
    later, later_shared, later_ties = nearest(candidates, order, assigned, logic)

    units = {**assigned, **later}
    counts = {
        "backward": len(assigned),
        "forward": len(later),
        "shared": shared + later_shared,
        "ties": ties + later_ties,
    }
    return owned, units, order, counts


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def milliwatts(watts):
    return watts * 1e3


def check_sum(label, parts, total):
    found = math.fsum(parts)
    if abs(found - total) > SUM_TOLERANCE_W:
        raise BreakdownError(f"{label} add up to {milliwatts(found):.6f} mW, not {milliwatts(total):.6f} mW")


def print_rule(width):
    print("-" * width)


def print_note(text):
    print(textwrap.fill(text, 92))


def some(names, count=5):
    return ", ".join(names[:count]) + (" ..." if len(names) > count else "")


def main():
    parser = argparse.ArgumentParser(description="Group the sign-off power of the layout by kind and by unit.")
    parser.add_argument("instances", type=Path, help="instances.tsv of the power check")
    parser.add_argument("activity", type=Path, help="activity.tcl of the same run")
    parser.add_argument("netlist", type=Path, help="routed flat Verilog netlist")
    parser.add_argument("--report", type=Path, help="report.json of the same run")
    parser.add_argument("--lib", type=Path, action="append", default=[], help="Liberty file, once for each")
    parser.add_argument("--top", default=TOP)
    arguments = parser.parse_args()

    try:
        inputs = [arguments.instances, arguments.activity, arguments.netlist] + arguments.lib
        if arguments.report is not None:
            inputs.append(arguments.report)
        for path in inputs:
            if not path.is_file():
                raise BreakdownError(f"missing input {path}")
        table = read_table(arguments.instances)
        activity, high = read_activity(arguments.activity)
        figures = None
        window_ns = None
        if arguments.report is not None:
            try:
                figures = json.loads(read_text(arguments.report))["figures"]
            except (ValueError, KeyError, TypeError):
                raise BreakdownError(f"{arguments.report} holds no figures")
            absent = [key for key in REPORT_FIGURES if not isinstance(figures.get(key), (int, float))]
            if absent:
                raise BreakdownError(f"{arguments.report} gives no {absent[0]}")
            window_ns = figures.get("workload_ns")
            if not isinstance(window_ns, (int, float)) or window_ns <= 0:
                raise BreakdownError(f"{arguments.report} gives no workload_ns")
        try:
            module = read_netlist(arguments.netlist, arguments.top)
        except NetlistError as error:
            raise BreakdownError(f"{arguments.netlist}: {error}")

        # Table against netlist
        for name, row in table.items():
            if name not in module.instances:
                if not PHYSICAL_MASTER.match(row["master"]):
                    raise BreakdownError(f"instance {name} ({row['master']}) of the table is not in the netlist")
            elif module.instances[name][0] != row["master"]:
                raise BreakdownError(f"instance {name} is a {row['master']} in the table and a "
                                     f"{module.instances[name][0]} in the netlist")
        unlisted = sorted(name for name in module.instances if name not in table)
        if unlisted:
            raise BreakdownError(f"{len(unlisted)} netlist instances are not in the table, such as {unlisted[0]}")

        libraries = arguments.lib or platform_libraries()
        cells = read_liberty(libraries, {master for master, _ in module.instances.values()})
        design = Design(module, cells)
        kind, renamed, loose = classify(design, {name: table[name] for name in module.instances})
        for name, row in table.items():
            kind.setdefault(name, "physical")

        registers = sorted(name for name, found in kind.items() if found == "register")
        parts, masters, below, quiet = split_registers(design, table, activity, registers)
        owned, units, order, counts = assign_units(design, kind)
        srams = sorted(name for name, found in kind.items() if found == "sram")
        edges, cycle_rate = sram_edges(design, table, activity, high, srams)
        feeding = hold_to_srams(design, kind)
        flavours = threshold_voltages(table, kind)
    except BreakdownError as error:
        print(f"power breakdown: FAIL, {error}")
        return 1

    total = math.fsum(row["total"] for row in table.values())
    shares = {key: [] for key, _ in KINDS}
    members = {key: 0 for key, _ in KINDS}
    for name, found in kind.items():
        if found == "register":
            if name in parts:
                shares["clock"].append(parts[name][0])
                shares["data"].append(parts[name][1])
                members["clock"] += 1
                members["data"] += 1
            else:
                shares["unsplit"].append(table[name]["total"])
                members["unsplit"] += 1
        else:
            shares[found].append(table[name]["total"])
            members[found] += 1

    # Sums that must hold
    try:
        check_sum("the kinds", [value for values in shares.values() for value in values], total)
        check_sum("the register parts", shares["clock"] + shares["data"] + shares["unsplit"],
                  math.fsum(table[name]["total"] for name in registers))
        if sum(members.values()) - members["data"] != len(table):
            raise BreakdownError("the kinds do not hold every instance exactly once")
    except BreakdownError as error:
        print(f"power breakdown: FAIL, {error}")
        return 1

    print(f"Power breakdown of {arguments.instances}")
    print(f"  activity {arguments.activity}")
    print(f"  netlist  {arguments.netlist}")
    print(f"  instance sum {milliwatts(total):.4f} mW over {len(table)} instances")
    print()

    # Power by kind
    width = 62
    print("Power by kind")
    print_rule(width)
    print(f"{'kind':<32}{'count':>8}{'mW':>12}{'share':>10}")
    print_rule(width)
    for key, label in KINDS:
        count = "" if key == "data" else members[key]
        power = math.fsum(shares[key])
        print(f"{label:<32}{count:>8}{milliwatts(power):>12.4f}{100 * power / total:>9.2f}%")
    print_rule(width)
    print(f"{'total':<32}{len(table):>8}{milliwatts(total):>12.4f}{100.0:>9.2f}%")
    print()
    print_note("The register clock-pin and data parts are estimates. The clock-pin part of a register is "
               "its clock toggle rate times the median dynamic energy per clock toggle of the registers of "
               "its master whose outputs never toggle in the activity file. The data part is the rest, "
               "leakage included. The register count is given once, on the clock-pin line.")
    if below:
        print_note(f"{below} registers use less than their master's estimate, so their data part is negative.")
    if renamed:
        print_note(f"{len(renamed)} cells named otherwise drive only clock pins and count as clock-tree "
                   f"buffers: {some(renamed)}.")
    else:
        print_note("No cell other than those named clkbuf_* and sram_clock_leaf_* drives only clock pins.")
    if loose:
        print_note(f"{len(loose)} clock-tree buffers by name also drive pins that are not clocks: {some(loose)}.")
    print()

    # Register estimate by master
    width = 92
    print("Register split by master (estimate)")
    print_rule(width)
    print(f"{'master':<26}{'registers':>10}{'quiet':>8}{'fJ/toggle':>11}{'clock mW':>12}{'data mW':>12}{'total mW':>13}")
    print_rule(width)
    for master in sorted(masters):
        entry = masters[master]
        energy = "-" if entry["energy"] is None else f"{entry['energy'] * 1e15:.4f}"
        clock = "-" if entry["energy"] is None else f"{milliwatts(entry['clock']):.4f}"
        data = "-" if entry["energy"] is None else f"{milliwatts(entry['data']):.4f}"
        print(f"{master:<26}{entry['registers']:>10}{entry['quiet']:>8}{energy:>11}{clock:>12}{data:>12}"
              f"{milliwatts(entry['total']):>13.4f}")
    print_rule(width)
    print_note("A master with no quiet register has no estimate, and its registers are not split.")
    print()

    # Power by unit
    rows = {unit: {"registers": 0, "register": [], "cells": 0, "logic": []} for unit in order}
    for name in registers:
        rows[owned[name]]["registers"] += 1
        rows[owned[name]]["register"].append(table[name]["total"])
    for name, unit in units.items():
        rows[unit]["cells"] += 1
        rows[unit]["logic"].append(table[name]["total"])
    unassigned = sorted(name for name, found in kind.items() if found == "logic" and name not in units)
    other = [(label, math.fsum(shares[key])) for key, label in KINDS
             if key not in ("clock", "data", "unsplit", "logic")]
    width = 84
    print("Power by unit")
    print_rule(width)
    print(f"{'unit':<24}{'registers':>10}{'reg mW':>11}{'comb cells':>12}{'comb mW':>12}{'total mW':>13}")
    print_rule(width)
    unit_totals = []
    for unit in order:
        row = rows[unit]
        register_power = math.fsum(row["register"])
        logic_power = math.fsum(row["logic"])
        unit_totals.append(register_power + logic_power)
        print(f"{unit:<24}{row['registers']:>10}{milliwatts(register_power):>11.4f}{row['cells']:>12}"
              f"{milliwatts(logic_power):>12.4f}{milliwatts(register_power + logic_power):>13.4f}")
    lost = math.fsum(table[name]["total"] for name in unassigned)
    unit_totals.append(lost)
    print(f"{'unassigned logic':<24}{'':>10}{'':>11}{len(unassigned):>12}{milliwatts(lost):>12.4f}{milliwatts(lost):>13.4f}")
    for label, power in other:
        unit_totals.append(power)
        print(f"{label:<24}{'':>10}{'':>11}{'':>12}{'':>12}{milliwatts(power):>13.4f}")
    print_rule(width)
    print(f"{'total':<24}{len(registers):>10}{milliwatts(math.fsum(table[name]['total'] for name in registers)):>11.4f}"
          f"{len(units) + len(unassigned):>12}"
          f"{milliwatts(math.fsum(table[name]['total'] for name, found in kind.items() if found == 'logic')):>12.4f}"
          f"{milliwatts(total):>13.4f}")
    print()
    print_note(f"Each combinational cell is given the unit of the nearest register, SRAM or clock gate whose "
               f"data inputs it feeds (scan inputs left out), or the output ports, with the distance counted "
               f"in cells through logic, hold, repair and port buffers ({counts['backward']} cells). A cell "
               f"that feeds none of these is given the unit of the nearest register or SRAM that drives it "
               f"({counts['forward']} cells). {counts['shared']} cells are reached from more than one unit, "
               f"and {counts['ties']} of them are equally near to two units and go to the one listed first "
               f"in this table.")
    if unassigned:
        print_note(f"Unassigned: {some(unassigned, 8)}.")
    print()

    # Register parts by unit
    split = {unit: {"registers": 0, "quiet": 0, "clock": [], "data": [], "unsplit": [], "idle": []} for unit in order}
    for name in registers:
        row = split[owned[name]]
        row["registers"] += 1
        if name in parts:
            row["clock"].append(parts[name][0])
            row["data"].append(parts[name][1])
        else:
            row["unsplit"].append(table[name]["total"])
        if name in quiet:
            row["quiet"] += 1
            row["idle"].append(table[name]["total"])
    width = 100
    print("Register power by unit (estimate)")
    print_rule(width)
    print(f"{'unit':<16}{'registers':>10}{'clock mW':>11}{'data mW':>11}{'not split mW':>14}{'total mW':>11}"
          f"{'quiet':>10}{'quiet mW':>11}{'share':>8}")
    print_rule(width)
    register_parts = []
    for unit in order:
        row = split[unit]
        if not row["registers"]:
            continue
        parts_power = [math.fsum(row[key]) for key in ("clock", "data", "unsplit")]
        register_parts.extend(parts_power)
        unit_power = math.fsum(parts_power)
        idle_power = math.fsum(row["idle"])
        print(f"{unit:<16}{row['registers']:>10}{milliwatts(parts_power[0]):>11.4f}{milliwatts(parts_power[1]):>11.4f}"
              f"{milliwatts(parts_power[2]):>14.4f}{milliwatts(unit_power):>11.4f}{row['quiet']:>10}"
              f"{milliwatts(idle_power):>11.4f}{100 * idle_power / unit_power if unit_power else 0.0:>7.1f}%")
    register_power = math.fsum(table[name]["total"] for name in registers)
    quiet_power = math.fsum(table[name]["total"] for name in quiet)
    print_rule(width)
    print(f"{'total':<16}{len(registers):>10}{milliwatts(math.fsum(shares['clock'])):>11.4f}"
          f"{milliwatts(math.fsum(shares['data'])):>11.4f}{milliwatts(math.fsum(shares['unsplit'])):>14.4f}"
          f"{milliwatts(register_power):>11.4f}{len(quiet):>10}{milliwatts(quiet_power):>11.4f}"
          f"{100 * quiet_power / register_power:>7.1f}%")
    print()
    print_note("A quiet register is clocked in the window but none of its outputs toggles, so all of its power "
               "is spent without a change of state. Its share is of the unit's register power.")
    print()

    # SRAMs
    sram_power = math.fsum(table[name]["total"] for name in srams)
    width = 58
    print("SRAM power by macro")
    print_rule(width)
    print(f"{'instance':<34}{'master':<16}{'mW':>8}")
    print_rule(width)
    for name in srams:
        print(f"{name:<34}{table[name]['master']:<16}{milliwatts(table[name]['total']):>8.4f}")
    print_rule(width)
    print(f"{'sum':<50}{milliwatts(sram_power):>8.4f}")
    print()

    # SRAM clock edges and accesses
    if window_ns is None:
        cycles = 1000.0
        print(f"SRAM clock edges per {cycles:,.0f} {CLOCK_PORT} edges (no report.json, so no window length)")
    else:
        cycles = window_ns * 1e-9 * cycle_rate
        print(f"SRAM clock edges in the window ({window_ns:g} ns, {cycles:,.0f} {CLOCK_PORT} edges)")
    width = 104
    print_rule(width)
    print(f"{'instance':<30}{'clocked':>9}{'accessed':>10}{'idle':>8}{'ce high':>9}{'clock mW':>10}{'idle mW':>9}"
          f"{'other mW':>9}{'total mW':>10}")
    print_rule(width)
    for name in srams:
        entry = edges[name]
        other_power = table[name]["total"] - entry["clock"]
        print(f"{name:<30}{entry['clocked'] * cycles:>9.0f}{entry['accessed'] * cycles:>10.0f}{entry['idle'] * cycles:>8.0f}"
              f"{100 * entry['accessed']:>8.2f}%{milliwatts(entry['clock']):>10.4f}{milliwatts(entry['idle_power']):>9.4f}"
              f"{milliwatts(other_power):>9.4f}{milliwatts(table[name]['total']):>10.4f}")
    sram_clock = math.fsum(entry["clock"] for entry in edges.values())
    sram_idle = math.fsum(entry["idle_power"] for entry in edges.values())
    print_rule(width)
    print(f"{'sum':<66}{milliwatts(sram_clock):>10.4f}{milliwatts(sram_idle):>9.4f}"
          f"{milliwatts(sram_power - sram_clock):>9.4f}{milliwatts(sram_power):>10.4f}")
    print()
    energies = sorted({f"{entry['energy'] * 1e12:.3f}" for entry in edges.values()})
    print_note(f"Clocked edges come from the toggles of each macro's clock pin, accessed edges from the "
               f"probability that its {SRAM_ENABLE_PIN} is high, and idle edges are clocked edges without an "
               f"access. Clock mW is the clock pin's toggles times its Liberty energy ({', '.join(energies)} pJ "
               f"per toggle), and idle mW is the part of it spent at idle edges. Other mW is the rest of the "
               f"macro's power: its other pins, its outputs and its leakage.")
    print()

    # Hold buffers by load
    holds = sorted(name for name, found in kind.items() if found == "hold")
    hold_groups = (
        ("feeding SRAM inputs", [name for name in holds if name in feeding]),
        ("other hold buffers", [name for name in holds if name not in feeding]),
    )
    width = 58
    print("Hold buffers by load")
    print_rule(width)
    print(f"{'load':<26}{'count':>8}{'leakage mW':>12}{'mW':>12}")
    print_rule(width)
    for label, names in hold_groups:
        print(f"{label:<26}{len(names):>8}{milliwatts(math.fsum(table[name]['leakage'] for name in names)):>12.4f}"
              f"{milliwatts(math.fsum(table[name]['total'] for name in names)):>12.4f}")
    print_rule(width)
    print(f"{'total':<26}{len(holds):>8}{milliwatts(math.fsum(table[name]['leakage'] for name in holds)):>12.4f}"
          f"{milliwatts(math.fsum(shares['hold'])):>12.4f}")
    print()
    print_note("A hold buffer feeds SRAM inputs when it drives a macro input other than the clock, directly "
               "or through other hold buffers.")
    print()

    # Leakage by threshold voltage
    leakage = math.fsum(row["leakage"] for row in table.values())
    width = 66
    print("Leakage by threshold voltage")
    print_rule(width)
    print(f"{'flavour':<14}{'cells':>10}{'leakage mW':>14}{'share':>10}{'total mW':>14}")
    print_rule(width)
    for label, row in flavours.items():
        power = math.fsum(row["leakage"])
        share = 100 * power / leakage if leakage else 0.0
        print(f"{label:<14}{row['cells']:>10}{milliwatts(power):>14.4f}{share:>9.2f}%"
              f"{milliwatts(math.fsum(row['total'])):>14.4f}")
    print_rule(width)
    print(f"{'total':<14}{len(table):>10}{milliwatts(leakage):>14.4f}{100.0:>9.2f}%{milliwatts(total):>14.4f}")
    print()
    print_note("The flavour is the suffix of the master's name (_SL, _L, _R). Fill, tap and decap cells are "
               "counted with their flavour.")
    print()

    try:
        check_sum("the units", unit_totals, total)
        check_sum("the SRAMs", [table[name]["total"] for name in srams], math.fsum(shares["sram"]))
        check_sum("the register parts by unit", register_parts, register_power)
        check_sum("the hold buffers by load", [table[name]["total"] for _, names in hold_groups for name in names],
                  math.fsum(shares["hold"]))
        check_sum("the flavours' leakage", [value for row in flavours.values() for value in row["leakage"]], leakage)
        check_sum("the flavours", [value for row in flavours.values() for value in row["total"]], total)
    except BreakdownError as error:
        print(f"power breakdown: FAIL, {error}")
        return 1

    if figures is None:
        print("No report.json given, so the sums were not compared with the sign-off figures.")
        print("power breakdown: PASS")
        return 0

    # Sign-off figures
    width = 66
    print(f"Sign-off figures of {arguments.report}")
    print_rule(width)
    for key in REPORT_FIGURES:
        print(f"{key:<32}{figures[key]:>14.4f}")
    print_rule(width)
    columns = {part: math.fsum(row[part] for row in table.values()) for part in ("internal", "switching", "leakage")}
    fixed = figures["macro_power_mw"] - milliwatts(sram_power)
    print(f"{'instance sum':<32}{milliwatts(total):>14.4f}")
    print(f"{'power_mw less instance sum':<32}{figures['power_mw'] - milliwatts(total):>14.4f}")
    print(f"{'SRAM instance sum':<32}{milliwatts(sram_power):>14.4f}")
    print(f"{'macro_power_mw less SRAM sum':<32}{fixed:>14.4f}")
    print()
    print_note("The sign-off macro figure adds to each SRAM the fixed power per macro of the configuration, "
               "which the instance table does not hold.")
    print()

    # Sign-off groups next to the kinds
    # Spare cells count where sign-off counts their masters
    spare_group = {"clock": [], "sequential": [], "combinational": []}
    group_of = {"gate": "clock", "register": "sequential", None: "combinational"}
    for name, found in kind.items():
        if found == "spare":
            spare_group[group_of[cell_kind(design, table[name]["master"])]].append(table[name]["total"])
    groups = (
        ("clock", math.fsum(shares["gate"] + shares["tree"] + spare_group["clock"])),
        ("sequential", math.fsum([table[name]["total"] for name in registers] + spare_group["sequential"])),
        ("macro", sram_power + fixed / 1e3),
        ("combinational", math.fsum([value for key in ("hold", "repair", "port", "scan", "physical", "logic")
                                     for value in shares[key]] + spare_group["combinational"])),
    )
    print("Sign-off groups against the kinds (clock: gates and tree, sequential: registers)")
    print_rule(width)
    print(f"{'group':<20}{'report mW':>14}{'kinds mW':>14}{'difference':>14}")
    print_rule(width)
    for group, power in groups:
        stated = figures[f"{group}_power_mw"]
        difference = round(stated - milliwatts(power), 4) + 0.0
        print(f"{group:<20}{stated:>14.4f}{milliwatts(power):>14.4f}{difference:>14.4f}")
    print_rule(width)
    print()

    failures = []
    for part, value in columns.items():
        if abs(milliwatts(value) - figures[f"{part}_power_mw"]) > FIGURE_TOLERANCE_MW:
            failures.append(f"the {part} column sums to {milliwatts(value):.6f} mW, "
                            f"and {part}_power_mw is {figures[f'{part}_power_mw']:.6f}")
    if abs(figures["power_mw"] - milliwatts(total) - fixed) > FIGURE_TOLERANCE_MW:
        failures.append(f"power_mw exceeds the instance sum by {figures['power_mw'] - milliwatts(total):.6f} mW, "
                        f"and the macro figure exceeds the SRAM sum by {fixed:.6f} mW")
    if failures:
        for failure in failures:
            print(f"power breakdown: FAIL, {failure}")
        return 1
    print("power breakdown: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
