#!/usr/bin/env python3
# =============================================================================
# check_reset_states.py
# Four-state outputs after reset, on RTL and netlist
# =============================================================================

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

from timed_command import CommandTimeout, run_simulation

ROOT = Path(__file__).resolve().parent.parent

TEST_TOP = "dfse_reset_tb"
TEST_FILE = ROOT / "tests" / "reset" / "dfse_reset_tb.sv"
MACRO_MODELS = (ROOT / "sim" / "fakeram_256x64.sv", ROOT / "sim" / "fakeram7_256x32.sv")
TIMEOUT_S = 900


class CheckError(Exception):
    """A design that cannot be simulated or a run that cannot be judged."""


# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

def rtl_files(root):
    design = root / "design.json"
    try:
        files = json.loads(design.read_text())["files"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"cannot read the RTL list from {design}: {error}")
    return [root / name for name in files]


def sources_of(design, cells, root):
    if design == "rtl":
        design_files = rtl_files(root)
    else:
        design_files = [Path(design)]
    sources = [cells, *MACRO_MODELS, *design_files, TEST_FILE]
    for source in sources:
        if not Path(source).is_file():
            raise CheckError(f"missing source {source}")
    return sources


# -----------------------------------------------------------------------------
# Simulation and verdict
# -----------------------------------------------------------------------------

def simulate(design, template, cells, work, timeout, root=ROOT):
    """Failures of one design, each with its kind (run, unknown, taps or
    note), an empty list for a pass, and its figures."""
    name = "rtl" if design == "rtl" else Path(design).stem
    work = (work / name).resolve()
    work.mkdir(parents=True, exist_ok=True)
    sources = sources_of(design, cells, root)
    try:
        returncode, lines, log = run_simulation(template, TEST_TOP, sources, work, "reset_states", timeout)
    except CommandTimeout as error:
        raise CheckError(f"the simulation {error} (log {work / 'reset_states.log'})")
    return judge(returncode, [line.strip() for line in lines], log)


def judge(returncode, lines, log):
    figures = {}
    patterns = {
        "unknown": r"RESET unknown tdec (\d+) dec (\d+) apb (\d+) read (\d+) scan (\d+)$",
        "seen":    r"RESET seen tentative (\d+) final (\d+) reads (\d+)$",
        "taps":    r"RESET taps checked (\d+) wrong (\d+)$",
    }
    for line in lines:
        for key, pattern in patterns.items():
            match = re.match(pattern, line)
            if match:
                figures[key] = [int(value) for value in match.groups()]
    verdicts = [line for line in lines if line.startswith(("RESET PASS", "RESET FAIL"))]

    if not figures:
        last = next((line for line in reversed(lines) if line), "nothing")
        text = f"the simulation gave no results, exit {returncode}, last line '{last}' (log {log})"
        return [("run", text)], figures
    failures = []
    missing = [key for key in patterns if key not in figures]
    if missing:
        failures.append(("run", f"the test top printed no {', '.join(missing)} line (log {log})"))
    if "unknown" in figures:
        names = ("tdec_*", "dec_*", "pready or pslverr", "prdata in a read", "scan_out")
        for output, count in zip(names, figures["unknown"]):
            if count:
                failures.append(("unknown", f"{output} unknown in {count} cycles"))
    if "taps" in figures and figures["taps"][1]:
        failures.append(("taps", f"{figures['taps'][1]} of {figures['taps'][0]} tentative decisions after a "
                                 f"core reset show taps that are not zero"))
    for note in (line for line in lines if line.startswith("RESET note")):
        failures.append(("note", note[len("RESET "):]))
    if verdicts != ["RESET PASS"]:
        failures.append(("run", f"the test top ended with {verdicts[-1] if verdicts else 'no verdict'}"))
    if returncode != 0:
        failures.append(("run", f"the simulation exited with {returncode} (log {log})"))
    return failures, figures


# -----------------------------------------------------------------------------
# Self-test on the bad inputs
# -----------------------------------------------------------------------------

def expectation(patch):
    header = patch.read_text().splitlines()[:8]
    return next((line.split(":", 1)[1].strip() for line in header if line.startswith("# expect:")), None)


def patch_target(patch):
    header = patch.read_text().splitlines()[:8]
    target = next((line.split(":", 1)[1].strip() for line in header if line.startswith("# target:")), None)
    if target is None:
        raise CheckError(f"{patch.name} names no target")
    return target


def patched_copy(patch, source, copy):
    original = source.read_bytes()
    result = subprocess.run(["sed", "-f", str(patch), str(source)], stdout=subprocess.PIPE)
    if result.returncode != 0 or result.stdout == original:
        raise CheckError(f"{patch.name} changes nothing in {source}")
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_bytes(result.stdout)


def patched_design(patch, work, netlist):
    """The design and project root that a sed script of tests/cases gives:
    a copy of the netlist, or a copy of the RTL with one file changed."""
    target = patch_target(patch)
    tree = work.resolve() / "faults" / patch.stem
    if target == "netlist":
        if netlist is None or not netlist.is_file():
            raise CheckError(f"{patch.name} needs a netlist")
        copy = tree / netlist.name
        patched_copy(patch, netlist, copy)
        return str(copy), ROOT
    tree.mkdir(parents=True, exist_ok=True)
    (tree / "design.json").write_text((ROOT / "design.json").read_text())
    for source in rtl_files(ROOT):
        copy = tree / source.relative_to(ROOT)
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_bytes(source.read_bytes())
    patched_copy(patch, ROOT / target, tree / target)
    return "rtl", tree


def self_test(template, cells, work, timeout, netlist):
    cases_dir = ROOT / "tests" / "cases"
    patches = sorted(cases_dir.glob("reset_*.sed"))
    if not patches:
        print("reset states self-test: FAIL, no reset_*.sed case in tests/cases")
        return 1
    runs = [(patch.name, None, template, timeout, patch, expectation(patch)) for patch in patches]
    runs.append(("missing netlist", str(cases_dir / "reset_missing.v"), template, timeout, None, "run"))
    runs.append(("missing simulator", "rtl", "simulator-that-is-not-installed -f {files}", timeout, None, "run"))
    # A simulator that a cached build makes fast could finish inside any short
    # limit, so the command is held up before it starts.
    runs.append(("time-out", "rtl", "sleep 30; " + template, 1.0, None, "run"))
    runs.append(("output not understood", "rtl",
                 "echo 'RESET unknown tdec 0 dec 0 apb 0 read 0 scan none'; echo 'RESET PASS'", timeout, None, "run"))

    as_expected = 0
    for number, (name, design, command, limit, patch, expected) in enumerate(runs, 1):
        root = ROOT
        if patch is not None:
            try:
                if patch_target(patch) == "netlist" and netlist is None:
                    print(f"skip {name:40s} no netlist named")
                    runs[number - 1] = None
                    continue
                design, root = patched_design(patch, work, netlist)
            except CheckError as error:
                print(f"BAD  {name:40s} the fault cannot be planted: {error}")
                continue
            name = f"{name} on {'the RTL' if design == 'rtl' else netlist.name}"
        try:
            failures, _ = simulate(design, command, cells, work / "self_test" / f"case{number}", limit, root)
        except CheckError as error:
            failures = [("run", str(error))]
        kinds = sorted({kind for kind, _ in failures})
        right = expected in kinds
        as_expected += right
        detail = next((text for kind, text in failures if kind == expected), failures[0][1] if failures else "")
        print(f"{'ok ' if right else 'BAD'}  {name:40s} expected {expected}, got {', '.join(kinds) or 'pass'}: "
              f"{detail}")

    runs = [run for run in runs if run is not None]
    verdict = "PASS" if as_expected == len(runs) else "FAIL"
    print(f"reset states self-test: {verdict}, {as_expected} of {len(runs)} cases as expected")
    return 0 if verdict == "PASS" else 1


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the outputs after each reset.")
    parser.add_argument("designs", nargs="*", help="'rtl' or netlist files")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {top}, {files} and {plusargs} in it")
    parser.add_argument("--cells", type=Path, required=True, help="cell models")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "reset")
    parser.add_argument("--self-test", action="store_true",
                        help="run the bad cases of tests/cases, those for a netlist on the one named")
    parser.add_argument("--timeout", type=float, default=TIMEOUT_S)
    arguments = parser.parse_args()

    if not arguments.cells.is_file():
        print(f"reset states: FAIL, missing cell models {arguments.cells}")
        return 1
    if arguments.self_test:
        netlist = Path(arguments.designs[0]) if arguments.designs else None
        return self_test(arguments.simulate, arguments.cells, arguments.work, arguments.timeout, netlist)
    if not arguments.designs:
        print("reset states: FAIL, no design named")
        return 1

    failed = []
    for design in arguments.designs:
        try:
            failures, figures = simulate(design, arguments.simulate, arguments.cells, arguments.work,
                                         arguments.timeout)
        except CheckError as error:
            failures, figures = [("run", str(error))], {}
        for _, failure in failures:
            print(f"  {design}: {failure}")
        if "seen" in figures and "taps" in figures:
            print(f"  {design}: {figures['seen'][0]} tentative and {figures['seen'][1]} final decisions, "
                  f"{figures['seen'][2]} reads, {figures['taps'][0]} decisions after a core reset")
        if failures:
            failed.append(design)

    names = ", ".join(arguments.designs)
    if failed:
        print(f"reset states: FAIL on {', '.join(failed)} (of {names})")
        return 1
    print(f"reset states: PASS, no unknown output after either reset and taps zero after the core reset ({names})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
