#!/usr/bin/env python3
# =============================================================================
# check_scan_shift.py
# Shift simulation through every scan chain of a netlist
# =============================================================================

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

from timed_command import CommandTimeout, run_logged
from verilog_netlist import Connectivity, NetlistError, read_netlist

ROOT = Path(__file__).resolve().parent.parent

CHAINS = 9
TOP = "dfse"
TEST_TOP = "dfse_scan_tb"
TEST_FILE = ROOT / "tests" / "scan" / "dfse_scan_tb.sv"
MACRO_MODELS = (ROOT / "sim" / "fakeram_256x64.sv", ROOT / "sim" / "fakeram7_256x32.sv")
SCAN_FLOP = re.compile(r"SDFH\w*_ASAP7_75t_(L|SL|R)$")
REPEATER = re.compile(r"(BUF|HB|INV|CKINV)\w*_ASAP7_75t_(L|SL|R)$")
INVERTER = re.compile(r"(INV|CKINV)\w*$")
TIE = re.compile(r"TIE(HI|LO)x1_ASAP7_75t_(L|SL|R)$")
SPARE = re.compile(r"spare_\d+_\w+$")
TIMEOUT_S = 1200


class CheckError(Exception):
    """A chain that cannot be traced or a run that cannot be judged."""


# -----------------------------------------------------------------------------
# Chains from the netlist
# -----------------------------------------------------------------------------

def reached(connectivity, net):
    """Scan inputs and ports that a net reaches through repeaters, with the
    number of inversions on the way."""
    found = []
    pending = [(net, 0)]
    seen = set()
    instances = connectivity.module.instances
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for owner, pin in connectivity.on_net(current):
            if owner == "PORT":
                if pin.startswith("scan_out["):
                    found.append(("PORT", pin, inversions))
                continue
            master = instances[owner][0]
            if pin == "SI" and SCAN_FLOP.match(master):
                found.append((owner, pin, inversions))
            elif pin == "A" and REPEATER.match(master):
                output = connectivity.net_of(owner, "Y")
                if output is not None:
                    pending.append((output, inversions + bool(INVERTER.match(master))))
    return found


def trace_chain(connectivity, chain):
    scan_in = f"scan_in[{chain}]"
    scan_out = f"scan_out[{chain}]"
    if scan_in not in connectivity.port_bits or scan_out not in connectivity.port_bits:
        raise CheckError(f"the netlist has no port {scan_in} or {scan_out}")

    net = connectivity.port_bits[scan_in]
    flops = []
    on_chain = set()
    inversions = 0
    while True:
        ends = [end for end in reached(connectivity, net) if end[1] != scan_in]
        scan_inputs = [end for end in ends if end[1] == "SI"]
        ports = [end for end in ends if end[0] == "PORT"]
        if [end[1] for end in ports] == [scan_out] and not scan_inputs and flops:
            inversions += ports[0][2]
            return flops, inversions % 2
        if ports:
            where = f"after {flops[-1]}" if flops else f"at {scan_in}"
            raise CheckError(f"chain {chain} reaches {', '.join(end[1] for end in ports)} {where}")
        if len(scan_inputs) != 1:
            where = f"after {len(flops)} flops" if flops else f"at {scan_in}"
            raise CheckError(f"chain {chain} reaches {len(scan_inputs)} scan inputs {where}")
        flop, _, path_inversions = scan_inputs[0]
        if flop in on_chain:
            raise CheckError(f"chain {chain} meets {flop} twice")
        flops.append(flop)
        on_chain.add(flop)
        inversions += path_inversions + 1
        net = connectivity.net_of(flop, "QN")
        if net is None:
            raise CheckError(f"chain {chain} ends at {flop}, whose output is open")


def is_spare(connectivity, name):
    """A spare flop of an ECO cluster, named so and clocked from a tie cell.
    Its clock stays tied until a metal-only change uses it, so it holds no
    state that a chain could shift."""
    if not SPARE.match(name):
        return False
    net = connectivity.net_of(name, "CLK")
    instances = connectivity.module.instances
    return net is not None and any(owner != "PORT" and TIE.match(instances[owner][0])
                                   for owner, _ in connectivity.on_net(net))


def trace_chains(netlist_path):
    module = read_netlist(netlist_path, TOP)
    connectivity = Connectivity(module)
    chains = []
    owner = {}
    for chain in range(CHAINS):
        flops, inverted = trace_chain(connectivity, chain)
        for flop in flops:
            if flop in owner:
                raise CheckError(f"{flop} is on chains {owner[flop]} and {chain}")
            owner[flop] = chain
        chains.append((len(flops), inverted))
    scan_flops = [name for name, (master, _) in module.instances.items()
                  if SCAN_FLOP.match(master) and not is_spare(connectivity, name)]
    missing = [name for name in scan_flops if name not in owner]
    if missing:
        raise CheckError(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    return chains


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def simulate(template, cells, netlist_path, chains, work, timeout):
    work = work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    sources = [cells, *MACRO_MODELS, netlist_path, TEST_FILE]
    for source in sources:
        if not Path(source).is_file():
            raise CheckError(f"missing simulation source {source}")
    file_list = work / "scan_files.f"
    file_list.write_text("".join(f"{Path(source).resolve()}\n" for source in sources))

    plusargs = []
    for chain, (length, inverted) in enumerate(chains):
        plusargs += [f"+length_{chain}={length}", f"+inverted_{chain}={inverted}"]
    command = template.format(top=TEST_TOP, files=shlex.quote(str(file_list)), plusargs=" ".join(plusargs))

    log = work / "scan_shift.log"
    try:
        returncode, lines = run_logged(command, work, log, timeout)
    except CommandTimeout as error:
        raise CheckError(f"the simulation {error} (log {log})")
    return returncode, lines, log


def judge(chains, returncode, lines, log):
    """Failures found in the test top's report."""
    failures = []
    reported = {}
    for line in lines:
        match = re.match(r"SCAN chain (\d+) length (\d+) inverted (\d) compared (\d+) "
                         r"mismatches (\d+) unknown (\d+) (ok|BAD)$", line.strip())
        if match:
            reported[int(match.group(1))] = match
    verdicts = [line.strip() for line in lines if line.strip().startswith("SCAN PASS")
                or line.strip().startswith("SCAN FAIL")]
    if not reported:
        last = next((line.strip() for line in reversed(lines) if line.strip()), "nothing")
        return [f"the simulation gave no results, exit {returncode}, last line '{last}' (log {log})"]

    for chain, (length, inverted) in enumerate(chains):
        match = reported.get(chain)
        if match is None:
            failures.append(f"chain {chain} has no result")
            continue
        if int(match.group(2)) != length or int(match.group(3)) != inverted:
            failures.append(f"chain {chain} was run with other figures than the netlist's")
        if match.group(7) != "ok":
            failures.append(f"chain {chain} ({length} flops): {match.group(5)} mismatches and "
                            f"{match.group(6)} unknown of {match.group(4)} bits")
    if verdicts != ["SCAN PASS"]:
        failures.append(f"the test top ended with {verdicts[-1] if verdicts else 'no verdict'}")
    if returncode != 0:
        failures.append(f"the simulation exited with {returncode} (log {log})")
    return failures


# -----------------------------------------------------------------------------
# One netlist
# -----------------------------------------------------------------------------

def check_netlist(netlist_path, template, cells, work, timeout, trace_only):
    """The chains and the failures, each with its kind: input, trace or
    simulation."""
    if not netlist_path.is_file():
        return [], [("input", f"missing netlist {netlist_path}")]
    try:
        chains = trace_chains(netlist_path)
    except NetlistError as error:
        return [], [("input", f"{netlist_path}: {error}")]
    except CheckError as error:
        return [], [("trace", str(error))]
    if trace_only:
        return chains, []
    try:
        returncode, lines, log = simulate(template, cells, netlist_path, chains, work, timeout)
    except (CheckError, OSError) as error:
        return chains, [("simulation", str(error))]
    return chains, [("simulation", failure) for failure in judge(chains, returncode, lines, log)]


def report(netlist_path, chains, failures, trace_only):
    lengths = " ".join(f"{length}{'i' if inverted else ''}" for length, inverted in chains) or "none"
    for _, failure in failures:
        print(f"  {failure}")
    if failures:
        print(f"scan shift: FAIL, {len(failures)} faults, chains of {lengths} flops ({netlist_path})")
    else:
        what = "traced" if trace_only else "shifted"
        print(f"scan shift: PASS, {CHAINS} chains of {lengths} flops {what} ({netlist_path})")


# -----------------------------------------------------------------------------
# Self-test on the bad inputs
# -----------------------------------------------------------------------------

def expectation(path):
    for line in path.read_text().splitlines()[:8]:
        match = re.match(r"\s*(?://|#)\s*expect:\s*(\w+)", line)
        if match:
            return match.group(1)
    return None


def self_test(template, cells, work, timeout, netlist_path):
    cases_dir = ROOT / "tests" / "cases"
    good = cases_dir / "scan_good.v"
    runs = []
    for case in sorted(cases_dir.glob("scan_*.v")):
        runs.append((case.name, case, template, timeout, expectation(case)))
    runs.append(("missing netlist", cases_dir / "scan_missing.v", template, timeout, "input"))
    runs.append(("missing simulator", good, "simulator-that-is-not-installed -f {files}", timeout, "simulation"))
    # A simulator that a cached build makes fast could finish inside any short
    # limit, so the command is held up before it starts.
    runs.append(("time-out", good, "sleep 30; " + template, 1.0, "simulation"))
    runs.append(("output not understood", good, "echo 'SCAN chain 0 length none'; echo 'SCAN PASS'", timeout,
                 "simulation"))

    # Patches of tests/cases applied to a copy of the real netlist
    if netlist_path is not None:
        if not netlist_path.is_file():
            print(f"scan shift self-test: FAIL, missing netlist {netlist_path}")
            return 1
        for patch in sorted(cases_dir.glob("scan_*.sed")):
            patched = work.resolve() / "faults" / f"{patch.stem}.v"
            patched.parent.mkdir(parents=True, exist_ok=True)
            result = subprocess.run(["sed", "-f", str(patch), str(netlist_path)], stdout=subprocess.PIPE)
            if result.returncode != 0 or result.stdout == netlist_path.read_bytes():
                print(f"scan shift self-test: FAIL, {patch.name} changes nothing in {netlist_path}")
                return 1
            patched.write_bytes(result.stdout)
            runs.append((f"{patch.name} on {netlist_path.name}", patched, template, timeout, expectation(patch)))

    as_expected = 0
    for number, (name, path, command, limit, expected) in enumerate(runs, 1):
        _, failures = check_netlist(path, command, cells, work / "self_test" / f"case{number}", limit, False)
        kinds = sorted({kind for kind, _ in failures})
        right = expected is not None and ((expected == "pass" and not failures) or expected in kinds)
        as_expected += right
        detail = f" ({failures[0][1]})" if failures else ""
        print(f"{'ok ' if right else 'BAD'}  {name:36s} expected {expected or 'nothing'}, "
              f"got {', '.join(kinds) or 'pass'}{detail}")

    verdict = "PASS" if as_expected == len(runs) else "FAIL"
    print(f"scan shift self-test: {verdict}, {as_expected} of {len(runs)} cases as expected")
    return 0 if verdict == "PASS" else 1


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", type=Path, nargs="?")
    parser.add_argument("--simulate", default=None,
                        help="simulator command, with {top}, {files} and {plusargs} in it")
    parser.add_argument("--cells", type=Path, default=None, help="cell models")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "scan")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains, simulate nothing")
    parser.add_argument("--self-test", action="store_true",
                        help="run the cases of tests/cases, and their patches on the netlist if one is given")
    parser.add_argument("--timeout", type=float, default=TIMEOUT_S)
    arguments = parser.parse_args()

    if not arguments.trace_only:
        if not arguments.simulate or arguments.cells is None:
            print("scan shift: FAIL, no simulator command or cell models given")
            return 1
        if not arguments.cells.is_file():
            print(f"scan shift: FAIL, missing cell models {arguments.cells}")
            return 1
    if arguments.self_test:
        return self_test(arguments.simulate, arguments.cells, arguments.work, arguments.timeout,
                         arguments.netlist)
    if arguments.netlist is None:
        parser.error("a netlist is needed")

    chains, failures = check_netlist(arguments.netlist, arguments.simulate, arguments.cells,
                                     arguments.work, arguments.timeout, arguments.trace_only)
    report(arguments.netlist, chains, failures, arguments.trace_only)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
