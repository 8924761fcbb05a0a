#!/usr/bin/env python3
# =============================================================================
# eco_report.py
# Cells, nets and slack of an ECO against its start
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

FILL = re.compile(r"^(FILLER|DECAP)")
SLACK = re.compile(r"Final, corner (\w+): setup WNS ([-0-9.]+) ps, TNS ([-0-9.]+) ps, hold WNS ([-0-9.]+) ps, TNS ([-0-9.]+) ps")
CELLS = re.compile(r"Final: (\d+) standard cells, (\d+) SLVT")


class ReportError(Exception):
    """An input that is missing or cannot be read."""


# -----------------------------------------------------------------------------
# DEF sections
# -----------------------------------------------------------------------------

def statements(lines, section):
    """Statements of a DEF section, each from its '-' to its ';'."""
    inside = False
    current = []
    for line in lines:
        if not inside:
            if line.startswith(section + " "):
                inside = True
            continue
        if line.startswith("END " + section):
            if current:
                raise ReportError(f"section {section} ends inside a statement")
            return
        current.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(current)
            current = []
    raise ReportError(f"section {section} is missing or not closed")


def read_def(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    components = {}
    for text in statements(lines, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;", text)
        if not match:
            raise ReportError(f"{path}: unread component '{text[:80]}'")
        name, master, status, x, y, orient = match.groups()
        components[name] = (master, int(x), int(y), orient)
    nets = {}
    for text in statements(lines, "NETS"):
        match = re.match(r"- (\S+) ", text)
        if not match:
            raise ReportError(f"{path}: unread net '{text[:80]}'")
        nets[match.group(1)] = text
    special = list(statements(lines, "SPECIALNETS"))
    pins = list(statements(lines, "PINS"))
    return components, nets, special, pins


def read_log(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    slack = {match.group(1): tuple(float(value) for value in match.groups()[1:]) for match in SLACK.finditer(text)}
    cells = CELLS.search(text)
    if set(slack) != {"slow", "fast"} or cells is None:
        raise ReportError(f"{path}: no slack of both corners or no cell count")
    return slack, (int(cells.group(1)), int(cells.group(2)))


def read_names(path):
    try:
        return {line.split()[0] for line in path.read_text().splitlines() if line.strip()}
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")


def wire_by_layer(text):
    """Routed length of a DEF net statement by layer, in database units."""
    lengths = {}
    for segment in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", text)[1:]:
        words = segment.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment)
        previous = None
        for x, y in points:
            if previous is None:
                previous = (int(x), int(y))
                continue
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            lengths[layer] = lengths.get(layer, 0) + abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
        lengths.setdefault(layer, 0)
    return lengths


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare an ECO layout with its start.")
    parser.add_argument("start", type=Path, help="routed DEF of the start")
    parser.add_argument("final", type=Path, help="routed DEF after the ECO")
    parser.add_argument("--log-dir", type=Path, required=True, help="lists that the layout step wrote")
    parser.add_argument("--before", type=Path, required=True, help="final report log of the start")
    parser.add_argument("--after", type=Path, required=True, help="final report log after the ECO")
    parser.add_argument("--metal", action="store_true", help="a metal-only ECO: no cell may be added, removed, resized or moved")
    arguments = parser.parse_args()

    try:
        start_cells, start_nets, start_special, start_pins = read_def(arguments.start)
        final_cells, final_nets, final_special, final_pins = read_def(arguments.final)
        before, before_count = read_log(arguments.before)
        after, after_count = read_log(arguments.after)
        swept = set() if arguments.metal else read_names(arguments.log_dir / "removed.txt")
    except ReportError as error:
        print(f"eco report: FAIL, {error}")
        return 1

    def kind(master):
        return "fill" if FILL.match(master) else "logic"

    added = {name for name in final_cells if name not in start_cells}
    removed = {name for name in start_cells if name not in final_cells}
    kept = set(start_cells) & set(final_cells)
    resized = sorted(name for name in kept if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in kept if start_cells[name][1:] != final_cells[name][1:])
    counts = {
        "logic added": sorted(name for name in added if kind(final_cells[name][0]) == "logic"),
        "logic removed": sorted(name for name in removed if kind(start_cells[name][0]) == "logic"),
        "fill added": sorted(name for name in added if kind(final_cells[name][0]) == "fill"),
        "fill removed": sorted(name for name in removed if kind(start_cells[name][0]) == "fill"),
    }
    new_nets = sorted(set(final_nets) - set(start_nets))
    gone_nets = sorted(set(start_nets) - set(final_nets))
    changed_nets = sorted(name for name in set(start_nets) & set(final_nets) if start_nets[name] != final_nets[name])

    failures = []
    if moved:
        failures.append(f"{len(moved)} start cells moved: {', '.join(moved[:5])}")
    if arguments.metal:
        for label, names in list(counts.items()) + [("resized", resized)]:
            if names:
                failures.append(f"{len(names)} cells {label.split()[-1]} in a metal-only ECO: {', '.join(names[:5])}")
    elif set(counts["logic removed"]) != swept:
        failures.append("the logic cells removed are not those that the layout step swept")
    if start_special != final_special:
        failures.append("the supply nets differ")
    if start_pins != final_pins:
        failures.append("the pins differ")

    print("ECO report")
    print()
    print(f"start   {arguments.start}")
    print(f"final   {arguments.final}")
    print()
    print(f"{'cells':<28}{'count':>8}")
    for label, names in counts.items():
        print(f"{label:<28}{len(names):>8}")
    print(f"{'resized':<28}{len(resized):>8}")
    print(f"{'moved':<28}{len(moved):>8}")
    print()
    print(f"{'nets':<28}{'count':>8}")
    print(f"{'new':<28}{len(new_nets):>8}")
    print(f"{'removed':<28}{len(gone_nets):>8}")
    print(f"{'changed (pins or wires)':<28}{len(changed_nets):>8}")
    print(f"{'rerouted (new and changed)':<28}{len(new_nets) + len(changed_nets):>8}")
    print()
    layers = {}
    for name in new_nets + changed_nets:
        for layer, length in wire_by_layer(final_nets[name]).items():
            layers[layer] = layers.get(layer, 0) + length
    print(f"{'rerouted wire by layer (um)':<28}{'length':>8}")
    for layer in sorted(layers, key=lambda name: (len(name), name)):
        print(f"{layer:<28}{layers[layer] / 1000:>8.1f}")
    print()
    print(f"{'timing (ps)':<28}{'before':>10}{'after':>10}")
    for corner, label in (("slow", "SS"), ("fast", "FF")):
        for index, check in ((0, "setup WNS"), (1, "setup TNS"), (2, "hold WNS"), (3, "hold TNS")):
            print(f"{label + ' ' + check:<28}{before[corner][index]:>10.1f}{after[corner][index]:>10.1f}")
    print(f"{'standard cells':<28}{before_count[0]:>10}{after_count[0]:>10}")
    print(f"{'SLVT cells':<28}{before_count[1]:>10}{after_count[1]:>10}")
    print()
    for label, names in list(counts.items()) + [("resized", resized)]:
        if names and not label.startswith("fill"):
            print(f"{label}: " + " ".join(names))
    print(f"fill removed under new cells: " + " ".join(counts["fill removed"]))
    print(f"nets rerouted: " + " ".join(new_nets + changed_nets))
    print()
    for failure in failures:
        print(f"eco report: FAIL, {failure}")
    if failures:
        return 1
    if arguments.metal:
        print("eco report: PASS, no cell added, removed, resized or moved, pins and supply nets unchanged")
    else:
        print("eco report: PASS, no start cell moved, pins and supply nets unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
