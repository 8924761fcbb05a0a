#!/usr/bin/env python3
# =============================================================================
# cell_models.py
# Kit cell models renamed for every threshold flavour
# =============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = ("L", "SL", "R")


class ModelError(Exception):
    """A model file that is missing or cannot be split."""


def split_units(text, path):
    """Modules and primitives of a model file, directives dropped."""
    units = []
    current = None
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if current is None:
            match = re.match(r"(module|primitive)\s+(\w+)", stripped)
            if match:
                current = {"kind": match.group(1), "name": match.group(2), "lines": [line]}
            elif stripped and not stripped.startswith(("//", "`")):
                raise ModelError(f"{path}:{number}: text outside a module")
            continue
        current["lines"].append(line)
        if stripped.startswith("end" + current["kind"]):
            units.append(current)
            current = None
    if current is not None:
        raise ModelError(f"{path}: {current['kind']} {current['name']} is not closed")
    return units


def main():
    parser = argparse.ArgumentParser(description="Write the kit's cell models under every flavour's names.")
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        print("cell models: FAIL, FLOW_HOME is not set")
        return 1
    model_dir = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"

    # Kit models, one flavour
    modules = []
    primitives = {}
    try:
        for group in GROUPS:
            paths = sorted(model_dir.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
            if len(paths) != 1:
                raise ModelError(f"{len(paths)} model files for group {group} in {model_dir}")
            for unit in split_units(paths[0].read_text(), paths[0]):
                if unit["kind"] == "primitive":
                    primitives.setdefault(unit["name"], unit)
                elif unit["name"].endswith("_ASAP7_75t_R"):
                    modules.append(unit)
    except (ModelError, OSError) as error:
        print(f"cell models: FAIL, {error}")
        return 1
    if not modules or not primitives:
        print("cell models: FAIL, no cells found")
        return 1

    # Every flavour under its own names
    text = ["`timescale 1ns/1ps", ""]
    for unit in primitives.values():
        text.extend(unit["lines"])
        text.append("")
    for flavour in FLAVOURS:
        for unit in modules:
            base = unit["name"][:-len("R")]
            first = re.sub(r"\b" + re.escape(unit["name"]) + r"\b", base + flavour, unit["lines"][0], count=1)
            text.extend(["`celldefine", first] + unit["lines"][1:] + ["`endcelldefine", ""])

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(text) + "\n")
    print(f"cell models: {len(modules)} cells in {len(FLAVOURS)} flavours, {len(primitives)} primitives")
    return 0


if __name__ == "__main__":
    sys.exit(main())
