#!/usr/bin/env python3
# =============================================================================
# check_clock_tree.py
# Clock skew and insertion delay against their bounds
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Bounds in ps: skew over every sink of a clock, SRAM clock pins included,
# and the latest arrival from the clock port
BOUNDS = {
    "clk":  {"skew": 60.0,  "insertion": 400.0},
    "pclk": {"skew": 100.0, "insertion": 400.0},
}
LEAF_FANOUT_MAX = 64
EXPECTED_MACROS = {"clk": 10, "pclk": 0}

HEADER_KEYS = ("clock_tree_report", "design", "corner", "time_unit")
COUNT_KEYS = ("sinks", "macro_sinks", "unclocked", "tree_buffers", "clock_gates", "largest_net_fanout")
TIME_KEYS = ("latency_min", "latency_max", "register_latency_mean", "skew")
SINK_KEYS = ("earliest_sink", "latest_sink", "macro_sink")


class ReportError(Exception):
    """A report that is missing, incomplete or holds a line not understood."""


# -----------------------------------------------------------------------------
# Report reader
# -----------------------------------------------------------------------------

def read_report(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    header = {}
    clocks = {}
    current = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        where = f"{path.name}:{number}"
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if current is None:
            if key == "clock" and len(words) == 2:
                if words[1] in clocks:
                    raise ReportError(f"{where}: clock {words[1]} appears twice")
                current = {"name": words[1], "macro_sink": []}
                clocks[words[1]] = current
            elif key in HEADER_KEYS and len(words) == 2:
                header[key] = words[1]
            else:
                raise ReportError(f"{where}: unparsed line '{line.strip()}'")
            continue
        if key == "end" and len(words) == 1:
            missing = [name for name in COUNT_KEYS if name not in current]
            if current.get("sinks", 0) + current.get("macro_sinks", 0) > 0:
                missing += [name for name in TIME_KEYS + SINK_KEYS[:2] if name not in current]
            if missing:
                raise ReportError(f"{where}: clock {current['name']} lacks {', '.join(missing)}")
            current = None
        elif key in COUNT_KEYS and len(words) == 2 and words[1].isdigit():
            current[key] = int(words[1])
        elif key in TIME_KEYS and len(words) == 2 and is_number(words[1]):
            current[key] = float(words[1])
        elif key in SINK_KEYS and len(words) == 3 and is_number(words[2]):
            if key == "macro_sink":
                current[key].append((words[1], float(words[2])))
            else:
                current[key] = (words[1], float(words[2]))
        else:
            raise ReportError(f"{where}: unparsed line '{line.strip()}'")
    if current is not None:
        raise ReportError(f"{path.name}: clock {current['name']} has no end")
    missing = [key for key in HEADER_KEYS if key not in header]
    if missing:
        raise ReportError(f"{path.name} lacks {', '.join(missing)}")
    if header["clock_tree_report"] != "1" or header["time_unit"] != "ps":
        raise ReportError(f"{path.name} is of format {header['clock_tree_report']} in {header['time_unit']}, "
                          f"not 1 in ps")
    return header, clocks


def is_number(text):
    return re.fullmatch(r"-?\d+(\.\d+)?", text) is not None


# -----------------------------------------------------------------------------
# Bounds
# -----------------------------------------------------------------------------

def check_clock(name, clock, bounds):
    failures = []
    expected_macros = EXPECTED_MACROS[name]
    if clock["sinks"] == 0:
        return [f"{name}: no register sinks"]
    if clock["tree_buffers"] == 0 or clock["largest_net_fanout"] > LEAF_FANOUT_MAX:
        failures.append(f"{name}: no clock tree ({clock['tree_buffers']} buffers, "
                        f"{clock['largest_net_fanout']} sinks on one net)")
    if clock["unclocked"]:
        failures.append(f"{name}: {clock['unclocked']} sinks without a clock arrival")
    if clock["macro_sinks"] != expected_macros or len(clock["macro_sink"]) != clock["macro_sinks"]:
        failures.append(f"{name}: {len(clock['macro_sink'])} SRAM clock pins listed, "
                        f"{expected_macros} expected")
    if clock["skew"] > bounds["skew"]:
        failures.append(f"{name}: skew {clock['skew']:.1f} ps over {bounds['skew']:g} ps, from "
                        f"{clock['earliest_sink'][0]} to {clock['latest_sink'][0]}")
    if clock["latency_max"] > bounds["insertion"]:
        failures.append(f"{name}: insertion delay {clock['latency_max']:.1f} ps over "
                        f"{bounds['insertion']:g} ps at {clock['latest_sink'][0]}")
    return failures


def check_consistent(name, clock):
    """A report whose figures disagree with each other is not read."""
    if clock["sinks"] + clock["macro_sinks"] == 0:
        return
    low, high = clock["latency_min"], clock["latency_max"]
    arrivals = [arrival for _, arrival in clock["macro_sink"]]
    if abs(high - low - clock["skew"]) > 0.15 \
            or abs(clock["earliest_sink"][1] - low) > 0.05 or abs(clock["latest_sink"][1] - high) > 0.05 \
            or any(arrival < low - 0.05 or arrival > high + 0.05 for arrival in arrivals):
        raise ReportError(f"clock {name}: skew, latencies and sink arrivals disagree")


def check_report(path):
    """Failures and a summary of one report."""
    header, clocks = read_report(path)
    failures = []
    summary = []
    missing = [name for name in BOUNDS if name not in clocks]
    if missing:
        raise ReportError(f"{path.name} has no section for clock {', '.join(missing)}")
    for name, bounds in BOUNDS.items():
        clock = clocks[name]
        check_consistent(name, clock)
        failures += check_clock(name, clock, bounds)
        if clock["sinks"]:
            summary.append(f"{name} skew {clock['skew']:.1f} insertion {clock['latency_max']:.1f}")
    extra = sorted(set(clocks) - set(BOUNDS))
    if extra:
        failures.append(f"clocks without bounds: {', '.join(extra)}")
    return failures, f"{', '.join(summary) or 'no clock'} ps at corner {header['corner']}"


# -----------------------------------------------------------------------------
# Self-test on the bad inputs
# -----------------------------------------------------------------------------

def expectation(path):
    for line in path.read_text().splitlines()[:8]:
        match = re.match(r"\s*#\s*expect:\s*(\w+)", line)
        if match:
            return match.group(1)
    return None


def self_test():
    cases_dir = ROOT / "tests" / "cases"
    cases = sorted(cases_dir.glob("clock_tree_*.txt"))
    if not cases:
        print("clock tree self-test: FAIL, no clock_tree_* case in tests/cases")
        return 1
    runs = [(case.name, case, expectation(case)) for case in cases]
    runs.append(("missing report", cases_dir / "clock_tree_missing.txt", "input"))
    as_expected = 0
    for name, path, expected in runs:
        try:
            failures, summary = check_report(path)
            got = "bounds" if failures else "pass"
            detail = failures[0] if failures else summary
        except ReportError as error:
            got, detail = "input", str(error)
        right = got == expected
        as_expected += right
        print(f"{'ok ' if right else 'BAD'}  {name:36s} expected {expected}, got {got}: {detail}")
    verdict = "PASS" if as_expected == len(runs) else "FAIL"
    print(f"clock tree self-test: {verdict}, {as_expected} of {len(runs)} cases as expected")
    return 0 if verdict == "PASS" else 1


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold clock skew and insertion delay to their bounds.")
    parser.add_argument("reports", type=Path, nargs="*", help="reports of report_clock_tree.tcl, one a corner")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()

    if arguments.self_test:
        return self_test()
    if not arguments.reports:
        print("clock tree: FAIL, no report named")
        return 1

    failed = False
    summaries = []
    for path in arguments.reports:
        try:
            failures, summary = check_report(path)
        except ReportError as error:
            failures, summary = [str(error)], "unread"
        for failure in failures:
            print(f"  {path}: {failure}")
        failed |= bool(failures)
        summaries.append(summary)
    verdict = "FAIL" if failed else "PASS"
    print(f"clock tree: {verdict}, {'; '.join(summaries)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
