#!/usr/bin/env python3
import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_grade_design.py BASE.json GRADE.json PERIOD_NS")
    base_path, grade_path, period = sys.argv[1], sys.argv[2], float(sys.argv[3])
    try:
        with open(base_path) as handle:
            base = json.load(handle)
        with open(grade_path) as handle:
            grade = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"GRADE DESIGN FAIL: {error}")
        return 1

    failures = []
    clock = grade["clocks"][0] if grade.get("clocks") else {}
    if clock.get("port") != "clk":
        failures.append("the grade's first clock is not clk")
    for key in ("period_ns", "target_ns"):
        if clock.get(key) != period:
            failures.append(f"clk {key} is {clock.get(key)}, not {period}")

    # Everything but the core clock's period and target must be the base's.
    for design in (base, grade):
        if design.get("clocks"):
            design["clocks"][0].pop("period_ns", None)
            design["clocks"][0].pop("target_ns", None)
    for key in sorted(set(base) | set(grade)):
        if base.get(key) != grade.get(key):
            failures.append(f"{key} differs from the base's")

    for failure in failures:
        print(f"GRADE DESIGN FAIL: {failure}")
    if failures:
        return 1
    print(f"GRADE DESIGN PASS: {grade_path} is {base_path} with clk at {period} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
