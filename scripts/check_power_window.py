#!/usr/bin/env python3
# =============================================================================
# check_power_window.py
# Steady-state power window against the workload run
# =============================================================================

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

SCHEDULE_NS = 1024.0
FINAL_PORT = "dec_valid"
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class InputError(Exception):
    """A file that is missing, cannot be read or is not in the expected form."""


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def read_window(path):
    try:
        power = tomllib.loads(read_text(path))["power"]
        start, end = power["from_ns"], power["to_ns"]
    except (tomllib.TOMLDecodeError, KeyError, TypeError):
        raise InputError(f"{path} gives no power.from_ns and power.to_ns")
    if not all(isinstance(value, (int, float)) for value in (start, end)):
        raise InputError(f"{path}: the window must be given in ns, not by a figure's name")
    return float(start), float(end)


def read_workload_ns(path):
    try:
        report = json.loads(read_text(path))
        status = report["checks"]["power"]["status"]
        length = report["figures"]["workload_ns"]
    except (ValueError, KeyError, TypeError):
        raise InputError(f"{path} holds no power check with a workload_ns figure")
    if status != "pass":
        raise InputError(f"{path}: the power check did not pass ({status})")
    return float(length)


# The port's entry is {toggles per second, probability high}. The file ends
# in the loop that hands the values to the timer.
def read_port(path, port):
    found = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        if line.startswith("foreach "):
            break
        match = ACTIVITY_LINE.match(line)
        if match is None:
            raise InputError(f"{path}:{number}: unparsed line '{line[:60]}'")
        if match.group(1) == port:
            try:
                found = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed activity of {port}")
    if found is None:
        raise InputError(f"{path} gives no activity for {port}")
    return found


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

def check_window(window_path, report_path, activity_path):
    start, end = read_window(window_path)
    length = read_workload_ns(report_path)
    toggles, high = read_port(activity_path, FINAL_PORT)

    failures = []
    periods = (end - start) / SCHEDULE_NS
    if end <= start or periods != math.floor(periods):
        failures.append(f"the window {start:g} to {end:g} ns is not a whole number of "
                        f"{SCHEDULE_NS:g} ns schedule periods")
    if length != end - start:
        failures.append(f"the run's activity covers {length:g} ns, not the window's {end - start:g} ns")
    if toggles != 0.0 or high != 1.0:
        failures.append(f"{FINAL_PORT} is high for {100 * high:.2f}% of the window with {toggles:g} "
                        f"toggles/s, so the window starts before the schedule is full")
    summary = (f"{start:g} to {end:g} ns, {periods:g} schedule periods, "
               f"{FINAL_PORT} high throughout")
    return failures, summary


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

def self_test():
    cases = ROOT / "tests" / "cases"
    window = cases / "power_window_two_periods.toml"
    report = cases / "power_window_steady.json"
    activity = cases / "power_window_steady.tcl"
    runs = [
        ("steady window", window, report, activity, "pass"),
        ("window from the start", window, report, cases / "power_window_early.tcl", "window"),
        ("window past the run", window, cases / "power_window_clipped.json", activity, "window"),
        ("uneven window", cases / "power_window_uneven.toml", report, activity, "window"),
        ("garbled activity", window, report, cases / "power_window_garbled.tcl", "input"),
        ("missing activity", window, report, cases / "power_window_missing.tcl", "input"),
    ]
    as_expected = 0
    for name, window_path, report_path, activity_path, expected in runs:
        try:
            failures, summary = check_window(window_path, report_path, activity_path)
            got = "window" if failures else "pass"
            detail = failures[0] if failures else summary
        except InputError as error:
            got, detail = "input", str(error)
        right = got == expected
        as_expected += right
        print(f"{'ok ' if right else 'BAD'}  {name:24s} expected {expected}, got {got}: {detail}")
    verdict = "PASS" if as_expected == len(runs) else "FAIL"
    print(f"power window self-test: {verdict}, {as_expected} of {len(runs)} cases as expected")
    return 0 if verdict == "PASS" else 1


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold the steady-state power window to the workload run.")
    parser.add_argument("run", type=Path, nargs="?", help="sign-off folder of the power check")
    parser.add_argument("--window", type=Path, default=ROOT / "signoff" / "dfse_steady_window.toml")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()

    if arguments.self_test:
        return self_test()
    if arguments.run is None:
        print("power window: FAIL, no sign-off folder named")
        return 1

    try:
        failures, summary = check_window(arguments.window, arguments.run / "report.json",
                                         arguments.run / "activity" / "activity.tcl")
    except InputError as error:
        print(f"power window: FAIL, {error}")
        return 1
    for failure in failures:
        print(f"power window: FAIL, {failure}")
    if failures:
        return 1
    print(f"power window: PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
