#!/usr/bin/env python3
# =============================================================================
# eco_design.py
# Design description of the patched copy
# =============================================================================

import argparse
import json
import sys
from pathlib import Path

COPIED = ("rtl/", "model/", "tb/", "sim/")


def moved(path, folder):
    return f"{folder}/{path}" if path.startswith(COPIED) else path


def main():
    parser = argparse.ArgumentParser(description="Point a copied design.json at the copy's own sources.")
    parser.add_argument("folder", help="the copy, relative to the project's root")
    arguments = parser.parse_args()

    path = Path(arguments.folder) / "design.json"
    try:
        design = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        print(f"eco design: FAIL, cannot read {path}: {error}")
        return 1

    folder = arguments.folder.rstrip("/")
    design["files"] = [moved(item, folder) for item in design["files"]]
    design["model"] = moved(design["model"], folder)
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(item, folder) for item in bench[key]]

    missing = [item for item in design["files"] + bench["files"] + bench["data"] if not Path(item).is_file()]
    if missing:
        print(f"eco design: FAIL, {', '.join(missing)} missing")
        return 1
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco design: {len(design['files'])} RTL files and {len(bench['plusargs'])} bench runs in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
