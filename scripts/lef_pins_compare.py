#!/usr/bin/env python3
# =============================================================================
# lef_pins_compare.py
# Pins of two abstracts, shape by shape
# =============================================================================

import argparse
import re
import sys
from pathlib import Path


class LefError(Exception):
    """An abstract that cannot be read."""


def pins(path):
    """Each PIN block of the abstract's macro, as its lines without spacing."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error.strerror}")
    found = {}
    name = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and name is None:
            name = words[1]
            found[name] = []
        elif name is not None and words == ["END", name]:
            name = None
        elif name is not None:
            found[name].append(re.sub(r"\s+", " ", line.strip()))
    if name is not None:
        raise LefError(f"{path}: pin {name} is not closed")
    if not found:
        raise LefError(f"{path}: no pin found")
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of two abstracts.")
    parser.add_argument("reference", type=Path)
    parser.add_argument("candidate", type=Path)
    arguments = parser.parse_args()

    try:
        reference = pins(arguments.reference)
        candidate = pins(arguments.candidate)
    except LefError as error:
        print(f"pins: FAIL, {error}")
        return 1

    failures = []
    for name in sorted(set(reference) | set(candidate)):
        if name not in candidate:
            failures.append(f"pin {name} is missing from {arguments.candidate}")
        elif name not in reference:
            failures.append(f"pin {name} is not in {arguments.reference}")
        elif reference[name] != candidate[name]:
            failures.append(f"pin {name} differs from {arguments.reference}")
    for failure in failures:
        print(f"pins: {failure}")
    if failures:
        print(f"pins: FAIL, {len(failures)} of {len(reference)} pins differ")
        return 1
    print(f"pins: PASS, all {len(reference)} pins of {arguments.candidate} equal those of {arguments.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
