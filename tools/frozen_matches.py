#!/usr/bin/env python3
"""List the instances that each [frozen] except entry of a sign-off configuration matches.

usage: frozen_matches.py CONFIG START_NETLIST FINAL_NETLIST

CONFIG is an ECO configuration (signoff/frd_eco1.toml or frd_eco2.toml); START_NETLIST and
FINAL_NETLIST are the structural netlists of its starting and final databases (final.v of
the previous and of this revision). An entry is a name in which '*' stands for any run of
characters and every other character stands for itself, brackets included; instance names
are compared without the netlist's escapes.

For every entry it prints the matching instances of the start and of the final netlist
with their cells. It exits 1 when an entry matches nothing in either netlist, when an
entry without '*' matches more than one instance, or when a file cannot be read.
"""
import re
import sys
import tomllib
from pathlib import Path


def fail(message):
    print(f"FAIL frozen matches: {message}")
    sys.exit(1)


def instances(path):
    text = Path(path).read_text()
    found = {}
    for master, name in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\(", text, re.M):
        found[name.replace("\\", "")] = master
    if not found:
        fail(f"no instance read from {path}")
    return found


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(2)
    config, start_path, final_path = sys.argv[1:]
    for path in (config, start_path, final_path):
        if not Path(path).is_file():
            fail(f"missing {path}")
    with open(config, "rb") as handle:
        entries = tomllib.load(handle).get("frozen", {}).get("except")
    if not entries:
        fail(f"{config} has no [frozen] except list")
    start, final = instances(start_path), instances(final_path)
    problems = []
    for entry in entries:
        pattern = re.compile("^" + re.escape(entry).replace(r"\*", ".*") + "$")
        in_start = sorted(name for name in start if pattern.match(name))
        in_final = sorted(name for name in final if pattern.match(name))
        print(f"{entry}")
        for label, names, table in (("start", in_start, start), ("final", in_final, final)):
            for name in names:
                print(f"    {label}: {name} ({table[name]})")
        if not in_start and not in_final:
            problems.append(f"{entry} matches nothing")
        if "*" not in entry and (len(in_start) > 1 or len(in_final) > 1):
            problems.append(f"{entry} matches more than one instance")
    if problems:
        fail("; ".join(problems))
    print(f"{len(entries)} entries, each matched as listed")


if __name__ == "__main__":
    main()
