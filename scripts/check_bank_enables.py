#!/usr/bin/env python3
# =============================================================================
# check_bank_enables.py
# SRAM clock gates against the schedule
# =============================================================================

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

from timed_command import CommandTimeout, run_simulation

ROOT = Path(__file__).resolve().parent.parent

CHECK_FILE = "dfse_bank_enable_check.sv"
ASSERTIONS = ("enable_follows_schedule", "reorder_enable_follows_windows", "enable_closed_in_reset",
              "gated_clock_follows_enable")
TIMEOUT_S = 600

BENCH = re.compile(r"BENCH (PASS$|FAIL.*)")
SUMMARY = re.compile(r"BANK ENABLES edges (\d+) checked (\d+) held_closed (\d+) "
                     r"lo (\d+) (\d+) (\d+) (\d+) hi (\d+) (\d+) (\d+) (\d+) reorder (\d+) (\d+) "
                     r"failures (\d+)$")
GATES = [f"pair {pair} {half}" for half in ("lo", "hi") for pair in range(4)] + \
        [f"reorder macro {buffer}" for buffer in range(2)]
FAILED = re.compile(r"(?:ERROR: \S+: )?(" + "|".join(ASSERTIONS) + r"): (.*)$")


class CheckError(Exception):
    """A source tree that cannot be simulated."""


# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

def read_design(design):
    try:
        description = json.loads(design.read_text())
        return description, description["bench"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"cannot read the design and bench from {design}: {error}")


def sources_of(design, root, cells):
    """Cell models, macro models, RTL, bench and the bound check. The macro
    models and the check come from the sim folder beside design.json, so a
    copied tree is simulated with its own."""
    description, bench = read_design(design)
    sim = design.parent / "sim"
    macros = [sim / f"{name}.sv" for name in description.get("macros", [])]
    if not macros:
        raise CheckError(f"{design} names no macro")
    sources = [cells, *macros]
    sources += [root / name for name in description.get("files", [])]
    sources += [root / name for name in bench.get("files", [])]
    sources.append(sim / CHECK_FILE)
    for source in sources:
        if not Path(source).is_file():
            raise CheckError(f"missing source {source}")
    return sources, bench


def run_name(plusargs):
    return ",".join(word.lstrip("+").replace("tests/cases/", "") for word in plusargs.split())


# -----------------------------------------------------------------------------
# Simulation and verdict
# -----------------------------------------------------------------------------

def simulate(top, plusargs, sources, template, work, timeout, root):
    """Failures of one bench run, each as (kind, text), and its figures."""
    name = run_name(plusargs)
    folder = (work / name.replace("=", "_")).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    try:
        returncode, lines, log = run_simulation(template, top, sources, folder, "simulation", timeout,
                                                plusargs=plusargs, work=root)
    except CommandTimeout as error:
        return [("run", f"the simulation {error} (log {folder / 'simulation.log'})")], {}
    return judge(returncode, [line.rstrip() for line in lines], log)


def judge(returncode, lines, log):
    figures = {}
    failed = {}
    errors = []
    unread = []
    bench = [match.group(0) for match in map(BENCH.search, lines) if match]
    for line in lines:
        stripped = line.strip()
        match = SUMMARY.match(stripped)
        if match:
            values = [int(value) for value in match.groups()]
            figures = {"edges": values[0], "checked": values[1], "held_closed": values[2],
                       "accesses": values[3:13], "failures": values[13]}
            continue
        if stripped.startswith("BANK ENABLES"):
            unread.append(stripped)
            continue
        match = FAILED.match(stripped)
        if match:
            failed.setdefault(match.group(1), []).append(match.group(2))
        elif stripped.startswith(("ERROR", "%Error", "Error")) and "BENCH FAIL" not in stripped:
            errors.append(stripped)

    failures = []
    for assertion, texts in failed.items():
        failures.append((assertion, f"assertion {assertion} failed {len(texts)} times, first: {texts[0]}"))
    if not figures:
        last = next((line.strip() for line in reversed(lines) if line.strip()), "nothing")
        failures.append(("run", f"the bound check printed no summary, exit {returncode}, last line '{last}' "
                                f"(log {log})"))
    else:
        if figures["checked"] == 0:
            failures.append(("run", "no edge was checked against the schedule"))
        if figures["held_closed"] == 0:
            failures.append(("run", "no edge was checked in reset"))
        closed = [gate for gate, count in zip(GATES, figures["accesses"]) if count == 0]
        if closed:
            failures.append(("run", f"no access of {', '.join(closed)} was seen"))
        shown = sum(len(texts) for texts in failed.values())
        if figures["failures"] != shown:
            failures.append(("run", f"the check counted {figures['failures']} failures and the log shows {shown}"))
    for line in unread:
        failures.append(("run", f"unread line '{line}' (log {log})"))
    if bench != ["BENCH PASS"]:
        failures.append(("bench", f"the bench ended with {bench[-1] if bench else 'no verdict'} (log {log})"))
    for error in errors[:3]:
        failures.append(("run", f"the simulator reported '{error}'"))
    if returncode != 0 and not failures:
        failures.append(("run", f"the simulation exited with {returncode} (log {log})"))
    return failures, figures


def check_tree(design, root, cells, template, work, timeout, runs):
    sources, bench = sources_of(design, root, cells)
    top = bench.get("top")
    if not top:
        raise CheckError(f"{design} names no bench top")
    plusargs_list = runs or bench.get("plusargs", [])
    if not plusargs_list:
        raise CheckError(f"{design} lists no bench run")
    results = []
    for plusargs in plusargs_list:
        start = time.monotonic()
        failures, figures = simulate(top, plusargs, sources, template, work, timeout, root)
        results.append((run_name(plusargs), failures, figures, time.monotonic() - start))
    return results


# -----------------------------------------------------------------------------
# Self-test on the bad inputs
# -----------------------------------------------------------------------------

def planted_tree(fault, design, work):
    """A copy of the RTL, bench and sim folder with the fault planted: a
    patch for patch -p1 or a sed script whose header names its target."""
    description, bench = read_design(design)
    tree = (work / "faults" / fault.stem).resolve()
    if tree.exists():
        shutil.rmtree(tree)
    names = description["files"] + bench["files"]
    for name in names:
        copy = tree / name
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / name, copy)
    shutil.copytree(ROOT / "sim", tree / "sim")
    (tree / "design.json").write_text(design.read_text())

    if fault.suffix == ".patch":
        result = subprocess.run(["patch", "-p1", "--quiet", "-d", str(tree), "-i", str(fault.resolve())],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError(f"{fault.name} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
        return tree
    header = fault.read_text().splitlines()[:8]
    target = next((line.split(":", 1)[1].strip() for line in header if line.startswith("# target:")), None)
    if target is None or not (tree / target).is_file():
        raise CheckError(f"{fault.name} names no target among the copied files")
    original = (tree / target).read_bytes()
    result = subprocess.run(["sed", "-f", str(fault.resolve()), str(tree / target)], stdout=subprocess.PIPE)
    if result.returncode != 0 or result.stdout == original:
        raise CheckError(f"{fault.name} changes nothing in {target}")
    (tree / target).write_bytes(result.stdout)
    return tree


def self_test(template, cells, work, timeout):
    design = ROOT / "design.json"
    workload = ["+test=workload +seed=1"]
    cases = [
        ("pair 1 held open", ROOT / "tests" / "faults" / "bank_enable_stuck.patch",
         template, timeout, workload, "enable_follows_schedule"),
        ("hi macros held open", ROOT / "tests" / "cases" / "hi_gate_held_open.sed",
         template, timeout, workload, "enable_follows_schedule"),
        ("reorder macro 1 held open", ROOT / "tests" / "cases" / "reorder_gate_held_open.sed",
         template, timeout, workload, "reorder_enable_follows_windows"),
        ("gate open outside shift", ROOT / "tests" / "cases" / "bank_gate_always_open.sed",
         template, timeout, workload, "gated_clock_follows_enable"),
        ("bench without a verdict", None, template, timeout, ["+test=no_such_test +seed=1"], "bench"),
        ("missing simulator", None, "simulator-that-is-not-installed -f {files}", timeout, workload, "run"),
        ("time-out", None, "sleep 30; " + template, 1.0, workload, "run"),
        ("output not understood", None,
         "echo 'BANK ENABLES edges 10 checked none'; echo 'BENCH PASS'", timeout, workload, "run"),
    ]

    as_expected = 0
    for number, (name, fault, command, limit, runs, expected) in enumerate(cases, 1):
        root, tree_design = ROOT, design
        try:
            if fault is not None:
                root = planted_tree(fault, design, work / "self_test")
                tree_design = root / "design.json"
            results = check_tree(tree_design, root, cells, command, work / "self_test" / f"case{number}",
                                 limit, runs)
            failures = [failure for _, run_failures, _, _ in results for failure in run_failures]
        except CheckError as error:
            failures = [("run", str(error))]
        kinds = sorted({kind for kind, _ in failures})
        right = expected in kinds
        as_expected += right
        detail = next((text for kind, text in failures if kind == expected), failures[0][1] if failures else "")
        print(f"{'ok ' if right else 'BAD'}  {name:28s} expected {expected}, got {', '.join(kinds) or 'pass'}: {detail}")

    verdict = "PASS" if as_expected == len(cases) else "FAIL"
    print(f"bank enables self-test: {verdict}, {as_expected} of {len(cases)} cases as expected")
    return 0 if verdict == "PASS" else 1


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Bench runs in the four-state simulator with the SRAM "
                                                 "clock gates held to the schedule.")
    parser.add_argument("design", type=Path, nargs="?", default=Path("design.json"),
                        help="design.json of the tree; its files are relative to the project's root")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {top}, {files} and {plusargs} in it")
    parser.add_argument("--cells", type=Path, required=True, help="cell models")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "bank_enables")
    parser.add_argument("--run", action="append", default=[], metavar="PLUSARGS",
                        help="one bench run; the default is every run of design.json")
    parser.add_argument("--self-test", action="store_true", help="run the bad cases")
    parser.add_argument("--timeout", type=float, default=TIMEOUT_S)
    arguments = parser.parse_args()

    if not arguments.cells.is_file():
        print(f"bank enables: FAIL, missing cell models {arguments.cells}")
        return 1
    cells = arguments.cells.resolve()
    if arguments.self_test:
        return self_test(arguments.simulate, cells, arguments.work, arguments.timeout)

    design = ROOT / arguments.design
    try:
        results = check_tree(design, ROOT, cells, arguments.simulate, arguments.work, arguments.timeout,
                             arguments.run)
    except CheckError as error:
        print(f"bank enables: FAIL, {error}")
        return 1

    failed = []
    for name, failures, figures, seconds in results:
        if figures:
            accesses = figures["accesses"]
            print(f"  {name}: {figures['checked']} of {figures['edges']} edges against the schedule, "
                  f"{figures['held_closed']} held closed in reset, accesses lo {' '.join(map(str, accesses[0:4]))}, "
                  f"hi {' '.join(map(str, accesses[4:8]))}, reorder {' '.join(map(str, accesses[8:10]))} "
                  f"({seconds:.1f} s)")
        for _, text in failures:
            print(f"  {name}: {text}")
        if failures:
            failed.append(name)

    tree = design.relative_to(ROOT) if design.is_relative_to(ROOT) else design
    if failed:
        print(f"bank enables: FAIL on {', '.join(failed)} ({len(failed)} of {len(results)} runs, {tree})")
        return 1
    print(f"bank enables: PASS, every SRAM clock gate follows the schedule in {len(results)} runs ({tree})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
