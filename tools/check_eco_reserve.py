#!/usr/bin/env python3
"""Check the ECO 1 reserve at the end of revision A's flow.

usage: check_eco_reserve.py STAGES.csv [RESERVE_NS]

The plan (ECO provisions) keeps 1.0 ns of setup slack at the kept low product bits of the
E5 registers, the bits that ECO 1's sticky OR reads. The flow's own mode bounds them while it
repairs, but sign-off's modes carry no such bound, since the bits have no load in the base.
This check reads the row E5_low_bits that flow/report_timing.tcl writes (slack of the latest
kept low bit against the worst E5 register's required time, slow corner) and fails when the
slack is below the reserve, or when the row is missing or cannot be read.
"""
import csv
import sys


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__.strip().splitlines()[2])
        return 2
    path = sys.argv[1]
    reserve = float(sys.argv[2]) if len(sys.argv) == 3 else 1.0
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        print(f"ECO RESERVE FAIL: cannot read {path}: {error}")
        return 1
    found = [row for row in rows if row and row[0] == "E5_low_bits"]
    if len(found) != 1:
        print(f"ECO RESERVE FAIL: {path} has {len(found)} rows E5_low_bits, expected one")
        return 1
    row = found[0]
    try:
        slack = float(row[1])
    except (IndexError, ValueError):
        print(f"ECO RESERVE FAIL: cannot read the slack of {row}")
        return 1
    detail = ", ".join(row[2:])
    if slack < reserve:
        print(f"ECO RESERVE FAIL: E5 low bits keep {slack:.3f} ns, below the reserve of {reserve:.3f} ns ({detail})")
        return 1
    print(f"ECO RESERVE PASS: E5 low bits keep {slack:.3f} ns, reserve {reserve:.3f} ns ({detail})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
