#!/usr/bin/env python3
# =============================================================================
# check_vt_share.py
# SLVT share of the cells in a netlist or DEF
# =============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from verilog_netlist import NetlistError, read_netlist

ROOT = Path(__file__).resolve().parent.parent

SLVT_MAX_PCT = 32.0
TOP = "dfse"
KIT_CELL = re.compile(r"(\w+)_ASAP7_75t_(L|SL|R)$")
MACRO = re.compile(r"fakeram\w*$")
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


class CheckError(Exception):
    """A file that cannot be read or a cell of no known flavour."""


# -----------------------------------------------------------------------------
# Masters of every instance
# -----------------------------------------------------------------------------

def masters_from_netlist(path):
    try:
        module = read_netlist(path, TOP)
    except NetlistError as error:
        raise CheckError(f"{path}: {error}")
    return [master for master, _ in module.instances.values()]


def masters_from_def(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.M | re.S)
    if match is None:
        raise CheckError(f"{path} has no COMPONENTS section")
    declared = int(match.group(1))
    masters = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: unparsed component '{' '.join(words[:4])}'")
        masters.append(words[2])
    if len(masters) != declared:
        raise CheckError(f"{path} declares {declared} components and lists {len(masters)}")
    return masters


# -----------------------------------------------------------------------------
# Share
# -----------------------------------------------------------------------------

def count_flavours(masters):
    counts = Counter()
    left_out = Counter()
    for master in masters:
        kit = KIT_CELL.match(master)
        if kit and PHYSICAL_ONLY.match(kit.group(1)):
            left_out["physical"] += 1
        elif kit:
            counts[FLAVOURS[kit.group(2)]] += 1
        elif MACRO.match(master):
            left_out["macro"] += 1
        else:
            raise CheckError(f"cell {master} is of no known flavour")
    return counts, left_out


def check_file(path, limit):
    """Verdict line and pass flag for one netlist or DEF."""
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    masters = masters_from_def(path) if path.suffix == ".def" else masters_from_netlist(path)
    counts, left_out = count_flavours(masters)
    total = sum(counts.values())
    if total == 0:
        raise CheckError(f"{path} holds no standard cells")
    share = 100.0 * counts["SLVT"] / total
    mix = ", ".join(f"{flavour} {counts[flavour]}" for flavour in ("LVT", "SLVT", "RVT") if counts[flavour])
    skipped = ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())) or "none"
    detail = f"{counts['SLVT']} of {total} cells ({mix}; left out: {skipped}) in {path}"
    passed = share <= limit
    verdict = "PASS" if passed else "FAIL"
    relation = "within" if passed else "over"
    return f"SLVT share: {verdict}, {share:.1f}% {relation} {limit:g}%, {detail}", passed


# -----------------------------------------------------------------------------
# Self-test on the bad inputs
# -----------------------------------------------------------------------------

def expectation(path):
    for line in path.read_text().splitlines()[:8]:
        match = re.match(r"\s*(?://|#)\s*expect:\s*(\w+)", line)
        if match:
            return match.group(1)
    return None


def self_test(limit):
    cases_dir = ROOT / "tests" / "cases"
    cases = sorted(cases_dir.glob("vt_*.v")) + sorted(cases_dir.glob("vt_*.def"))
    if not cases:
        print("SLVT share self-test: FAIL, no vt_* case in tests/cases")
        return 1
    runs = [(case, expectation(case)) for case in cases] + [(cases_dir / "vt_missing.def", "input")]
    as_expected = 0
    for case, expected in runs:
        try:
            line, passed = check_file(case, limit)
            got = "pass" if passed else "share"
        except CheckError as error:
            line, got = str(error), "input"
        right = got == expected
        as_expected += right
        print(f"{'ok ' if right else 'BAD'}  {case.name:28s} expected {expected}, got {got}: {line}")
    verdict = "PASS" if as_expected == len(runs) else "FAIL"
    print(f"SLVT share self-test: {verdict}, {as_expected} of {len(runs)} cases as expected")
    return 0 if verdict == "PASS" else 1


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold the SLVT share of the cells to its limit.")
    parser.add_argument("file", type=Path, nargs="?", help="netlist (.v) or DEF (.def)")
    parser.add_argument("--max-pct", type=float, default=SLVT_MAX_PCT)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()

    if arguments.self_test:
        return self_test(arguments.max_pct)
    if arguments.file is None:
        parser.error("a netlist or DEF is needed")
    try:
        line, passed = check_file(arguments.file, arguments.max_pct)
    except CheckError as error:
        print(f"SLVT share: FAIL, {error}")
        return 1
    print(line)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
