#!/usr/bin/env python3
# =============================================================================
# eco_register_names.py
# Registers of the new netlist under their start names
# =============================================================================
"""Synthesis names a register after its RTL signal and its cell kind, and the
kind holds the reset value ($_SDFFE_PP1P_ against $_SDFFE_PP0P_). A change of
reset value so renames the register. This writes a copy of the new netlist in
which each such register carries its name from the start netlist, so that the
two pair by name."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+\(")
KIND = re.compile(r"^(.*)(\$_[A-Z0-9]+_[A-Z0-9]*_?)$")


def fail(message):
    sys.exit(f"eco_register_names.py: {message}")


def registers(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    names = {}
    instances = 0
    for line in lines:
        match = INSTANCE.match(line)
        if not match:
            continue
        instances += 1
        name = match.group(2)
        bare = name[1:] if name.startswith("\\") else name
        kind = KIND.match(bare)
        if not kind:
            continue
        base = kind.group(1)
        if base in names:
            fail(f"{path} has two registers of base name {base}")
        names[base] = bare
    if instances == 0:
        fail(f"{path} holds no cell instance")
    return lines, names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("new")
    parser.add_argument("output")
    arguments = parser.parse_args()

    _, start_names = registers(arguments.start)
    lines, new_names = registers(arguments.new)

    renames = {}
    for base, name in new_names.items():
        if base in start_names and start_names[base] != name:
            if start_names[base] in new_names.values():
                fail(f"{start_names[base]} is already a register of {arguments.new}")
            renames[name] = start_names[base]

    written = []
    done = set()
    for line in lines:
        match = INSTANCE.match(line)
        if match:
            name = match.group(2)
            bare = name[1:] if name.startswith("\\") else name
            if bare in renames:
                start, end = match.span(2)
                line = line[:start] + "\\" + renames[bare] + line[end:]
                done.add(bare)
        written.append(line)
    if done != set(renames):
        fail("not every register to rename was found in the netlist")

    with open(arguments.output, "w") as channel:
        channel.write("\n".join(written) + "\n")
    for old, new in sorted(renames.items()):
        print(f"eco_register_names.py: {old} takes the start name {new}")
    print(f"eco_register_names.py: {len(renames)} registers renamed")


if __name__ == "__main__":
    main()
