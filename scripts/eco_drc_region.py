#!/usr/bin/env python3
# =============================================================================
# eco_drc_region.py
# Platform DRC of the ECO region against the start
# =============================================================================

# The sign-off DRC draws its windows by content, and the ECO's cells lie in
# windows that it may not draw. Both layouts are clipped to the box of the new
# cells with a margin, and the platform's deck runs on each clip. A rule that
# the ECO clip breaks and the start clip does not is a failure, as sign-off
# judges classes of error beyond a stock block's. Markers that the ECO adds to
# a rule that the start breaks too are counted and listed. --self-test adds a
# 10 nm wide M5 shape to the ECO clip, which must fail. Run with the Python
# that has the klayout module.

import argparse
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db


class RegionError(Exception):
    """An input that is missing, or a deck run that did not end."""


def new_cell_box(def_path, prefixes, margin_um, names=None):
    """Box around the components whose names start with a prefix, or that
    are named in a list, in um."""
    units = None
    box = None
    inside = False
    try:
        lines = def_path.read_text().splitlines()
    except OSError as error:
        raise RegionError(f"cannot read {def_path}: {error.strerror}")
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            selected = match and (match.group(1).replace("\\", "") in names if names is not None
                                  else match.group(1).startswith(prefixes))
            if selected:
                x, y = int(match.group(2)), int(match.group(3))
                box = (x, y, x, y) if box is None else (min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y))
    if units is None or box is None:
        wanted = "of the list" if names is not None else f"named {', '.join(prefixes)}*"
        raise RegionError(f"{def_path}: no units or no component {wanted}")
    return db.DBox(box[0] / units - margin_um, box[1] / units - margin_um,
                   box[2] / units + margin_um, box[3] / units + margin_um)


def clip(gds_path, box, out_path, damage=False):
    layout = db.Layout()
    layout.read(str(gds_path))
    top = layout.top_cell()
    clipped = layout.clip(top.cell_index(), box)
    if damage:
        center = box.center()
        shape = db.DBox(center.x, center.y, center.x + 0.010, center.y + 0.200)
        layout.cell(clipped).shapes(layout.layer(50, 0)).insert(shape)
    options = db.SaveLayoutOptions()
    options.add_cell(clipped)
    layout.write(str(out_path), options)


def start_deck(deck, gds_path, report_path, log_path):
    log = open(log_path, "w")
    process = subprocess.Popen(["klayout", "-b", "-rd", f"in_gds={gds_path.resolve()}",
                                "-rd", f"report_file={report_path.resolve()}", "-r", str(deck)],
                               stdout=log, stderr=subprocess.STDOUT)
    return process, log


def markers(process, log, gds_path, report_path, log_path):
    status = process.wait()
    log.close()
    if status != 0 or not report_path.is_file():
        raise RegionError(f"the deck did not finish on {gds_path} (exit {status}, see {log_path})")
    found = set()
    root = ElementTree.parse(report_path).getroot()
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        values = tuple(sorted(value.text or "" for value in item.iter("value")))
        found.add((category, values))
    return found


def main():
    parser = argparse.ArgumentParser(description="Run the platform DRC deck on the ECO region of two layouts.")
    parser.add_argument("start_gds", type=Path)
    parser.add_argument("eco_gds", type=Path)
    parser.add_argument("eco_def", type=Path, help="DEF of the ECO layout, for the box of the new cells")
    parser.add_argument("--deck", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--prefix", action="append", default=None, help="start of the new cells' names")
    parser.add_argument("--names", type=Path, help="list of the cells that the ECO changed, one a line, in place of --prefix")
    parser.add_argument("--margin", type=float, default=5.0, help="um around the new cells")
    parser.add_argument("--self-test", action="store_true", help="damage the ECO clip, which must then fail")
    arguments = parser.parse_args()

    prefixes = tuple(arguments.prefix or ["eco_", "ECO_FILL_"])
    arguments.work.mkdir(parents=True, exist_ok=True)
    try:
        names = None
        if arguments.names is not None:
            try:
                names = {line.split()[0] for line in arguments.names.read_text().splitlines() if line.strip()}
            except OSError as error:
                raise RegionError(f"cannot read {arguments.names}: {error.strerror}")
            if not names:
                raise RegionError(f"{arguments.names} names no cell")
        box = new_cell_box(arguments.eco_def, prefixes, arguments.margin, names)
        runs = {}
        for label, gds in (("start", arguments.start_gds), ("eco", arguments.eco_gds)):
            if not gds.is_file():
                raise RegionError(f"{gds} is missing")
            clip_path = arguments.work / f"{label}_region.gds"
            clip(gds, box, clip_path, damage=arguments.self_test and label == "eco")
            paths = (clip_path, arguments.work / f"{label}.lyrdb", arguments.work / f"{label}.log")
            runs[label] = (start_deck(arguments.deck, *paths), paths)
        found = {label: markers(*run, *paths) for label, (run, paths) in runs.items()}
    except RegionError as error:
        print(f"eco drc: FAIL, {error}")
        return 1

    start_rules = {category for category, _ in found["start"]}
    new = sorted(found["eco"] - found["start"])
    new_rules = sorted({category for category, _ in new} - start_rules)
    print(f"eco drc: region {box.left:.2f} {box.bottom:.2f} {box.right:.2f} {box.top:.2f} um")
    print(f"eco drc: {len(found['start'])} markers on the start, {len(found['eco'])} on the ECO, "
          f"{len(new)} not on the start, {len(start_rules)} rules broken on the start")
    for category, values in new[:20]:
        print(f"eco drc: marker not on the start: {category[:40]} at {' '.join(values)[:100]}")
    if arguments.self_test:
        if new_rules:
            print(f"eco drc: self-test PASS, the damaged clip breaks {', '.join(rule[:40] for rule in new_rules)}")
            return 0
        print("eco drc: self-test FAIL, the damaged clip breaks no rule that the start keeps")
        return 1
    if new_rules:
        print(f"eco drc: FAIL, the ECO breaks rules that the start keeps: {', '.join(rule[:40] for rule in new_rules)}")
        return 1
    print("eco drc: PASS, the ECO breaks no rule in its region that the start keeps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
