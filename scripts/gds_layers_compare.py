#!/usr/bin/env python3
# =============================================================================
# gds_layers_compare.py
# Layer by layer difference of two GDS layouts
# =============================================================================

# Both top cells are flattened, so that a change inside a cell and a change of
# the top's wiring count alike. Polygons are compared by XOR in tiles on up to
# four threads, and texts by string and position. A layer whose texts alone
# differ is listed apart, as texts are cut on no mask. Layer names are taken at
# run time from the platform's layer properties and technology files. Run with
# the Python that has the klayout module.

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

TILE_UM = 25.0
THREADS = 4
METAL_LAYER_NAMES = re.compile(r"^(M[1-9]|V[1-9])\b")


class CompareError(Exception):
    """An input that cannot be read or that cannot be compared."""


# -----------------------------------------------------------------------------
# Layer names
# -----------------------------------------------------------------------------

def layer_names(platform_dir):
    """GDS layer and datatype to name, from every .lyp and .lyt of the platform."""
    names = {}
    files = sorted(platform_dir.rglob("*.lyp")) + sorted(platform_dir.rglob("*.lyt"))
    for path in files:
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise CompareError(f"cannot read layer names from {path}: {error}")
        for properties in root.iter("properties"):
            source = properties.findtext("source") or ""
            name = properties.findtext("name") or ""
            match = re.match(r"^(\d+)/(\d+)@", source)
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", name).strip()
            if match and label:
                names.setdefault((int(match.group(1)), int(match.group(2))), label)
        for layer_map in root.iter("layer-map"):
            for entry in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", layer_map.text or ""):
                names.setdefault((int(entry[1]), int(entry[2])), entry[0].strip())
    if not names:
        raise CompareError(f"no layer names in a .lyp or .lyt file under {platform_dir}")
    return names


# -----------------------------------------------------------------------------
# Layouts
# -----------------------------------------------------------------------------

def read_layout(path):
    if not path.is_file():
        raise CompareError(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CompareError(f"cannot read {path} as GDS: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path} has {len(tops)} top cells, not exactly one")
    return layout, tops[0]


def die_box(layout, top, names, path):
    """Box of the top's shapes on the die area layer."""
    box = db.Box()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if re.search(r"die\s*area", names.get((info.layer, info.datatype), ""), re.IGNORECASE):
            for shape in top.shapes(index).each():
                box += shape.bbox()
    if box.empty():
        raise CompareError(f"{path} has no die area shape in its top cell {top.name}")
    return box


# -----------------------------------------------------------------------------
# Differences
# -----------------------------------------------------------------------------

def polygon_differences(start, start_top, eco, eco_top, keys, die):
    """XOR of every layer over the die, tile by tile, in one pass."""
    differences = {}
    processor = db.TilingProcessor()
    processor.dbu = start.dbu
    processor.threads = THREADS
    processor.tile_size(TILE_UM, TILE_UM)
    processor.tile_origin(die.left * start.dbu, die.bottom * start.dbu)
    script = []
    for number, key in enumerate(keys):
        for side, layout, top in (("a", start, start_top), ("b", eco, eco_top)):
            layer = layout.find_layer(key[0], key[1])
            if layer is None:
                processor.input(f"{side}{number}", db.Region())
            else:
                processor.input(f"{side}{number}", layout, top.cell_index(), layer)
        differences[key] = db.Region()
        processor.output(f"o{number}", differences[key])
        script.append(f"_output(o{number}, a{number} ^ b{number}, true)")
    processor.queue("; ".join(script))
    processor.execute("layer differences")
    for region in differences.values():
        region.merge()
    return differences


def texts(layout, top, layer):
    if layer is None:
        return set()
    return {(text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(layer)).each()}


def compare(start_path, eco_path, names):
    start, start_top = read_layout(start_path)
    eco, eco_top = read_layout(eco_path)
    if start_top.name != eco_top.name:
        raise CompareError(f"top cells differ in name: {start_top.name} in {start_path}, {eco_top.name} in {eco_path}")
    if abs(start.dbu - eco.dbu) > 1e-12:
        raise CompareError(f"database units differ: {start.dbu} um and {eco.dbu} um")
    die = die_box(start, start_top, names, start_path)
    eco_die = die_box(eco, eco_top, names, eco_path)
    if die != eco_die:
        raise CompareError(f"die boxes differ: {die.to_dtype(start.dbu)} and {eco_die.to_dtype(eco.dbu)} um")

    keys = set()
    for layout in (start, eco):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    if not keys:
        raise CompareError("neither layout has a layer")

    keys = sorted(keys)
    differences = polygon_differences(start, start_top, eco, eco_top, keys, die)
    rows = []
    for key in keys:
        region = differences[key]
        start_texts = texts(start, start_top, start.find_layer(key[0], key[1]))
        eco_texts = texts(eco, eco_top, eco.find_layer(key[0], key[1]))
        text_count = len(start_texts ^ eco_texts)
        area = region.area() * start.dbu * start.dbu
        rows.append((key, names.get(key, ""), region.count(), area, text_count))
    return start_top.name, die.to_dtype(start.dbu), rows


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare two GDS layouts layer by layer.")
    parser.add_argument("start_gds", type=Path, help="layout of the start release")
    parser.add_argument("eco_gds", type=Path, help="layout of the ECO release")
    parser.add_argument("--platform", type=Path, help="platform folder searched for layer names "
                        "(default: $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--metal-only", action="store_true",
                        help="fail where a layer below the first metal differs")
    arguments = parser.parse_args()

    platform_dir = arguments.platform or Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    began = time.monotonic()
    try:
        names = layer_names(platform_dir)
        top, die, rows = compare(arguments.start_gds, arguments.eco_gds, names)
    except CompareError as error:
        print(f"masks: FAIL, {error}")
        return 1
    except Exception as error:
        print(f"masks: FAIL, the comparison stopped: {type(error).__name__}: {error}")
        return 1
    if not rows:
        print("masks: FAIL, no layer was compared")
        return 1

    print(f"masks: {arguments.start_gds} against {arguments.eco_gds}")
    print(f"masks: top cell {top}, die {die.left:.3f} {die.bottom:.3f} {die.right:.3f} {die.top:.3f} um")
    print(f"{'layer':<8} {'name':<20} {'result':<7} {'polygons':>9} {'area_um2':>14} {'texts':>6}")
    recut = []
    relabelled = []
    for key, name, polygons, area, text_count in rows:
        label = f"{key[0]}/{key[1]}"
        title = f"{name} ({label})" if name else label
        if polygons:
            recut.append(title)
        elif text_count:
            relabelled.append(title)
        result = "differs" if polygons or text_count else "same"
        print(f"{label:<8} {name or '-':<20} {result:<7} {polygons:>9} {area:>14.6f} {text_count:>6}")

    elapsed = time.monotonic() - began
    print(f"masks: {len(rows)} layers compared in {elapsed:.0f} s, {len(recut)} with polygons that differ, "
          f"{len(relabelled)} more with texts alone")
    print(f"masks: re-cut: {', '.join(recut) if recut else 'none'}")
    print(f"masks: texts alone: {', '.join(relabelled) if relabelled else 'none'}")
    below = [title for title in recut if not METAL_LAYER_NAMES.match(title)]
    if arguments.metal_only:
        if below:
            print(f"masks: FAIL, layers below the first metal differ: {', '.join(below)}")
            return 1
        print("masks: PASS, no layer below the first metal differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
