#!/usr/bin/env python3
# usage: accept_compare.py CORNER FLAT_TABLE VIEW_TABLE WRAPPER_SDC TOLERANCE_NS
import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_table(path):
    if not Path(path).is_file():
        fail(f"missing table {path}")
    table = {}
    for line in Path(path).read_text().splitlines():
        match = re.fullmatch(r"\{?([^{}\s]+)\}? (setup|hold) (rise|fall) (none|(-?[0-9.]+) (-?[0-9.]+) (\w+))", line)
        if not match:
            fail(f"unparsed line in {path}: {line}")
        port, check, edge = match.group(1), match.group(2), match.group(3)
        table[(port, check, edge)] = None if match.group(4) == "none" else float(match.group(5))
    if not table:
        fail(f"empty table {path}")
    return table


def main():
    if len(sys.argv) != 6:
        fail("usage: accept_compare.py CORNER FLAT_TABLE VIEW_TABLE WRAPPER_SDC TOLERANCE_NS")
    corner, flat_file, view_file, sdc_file, tolerance = sys.argv[1:]
    tolerance = float(tolerance)
    flat = read_table(flat_file)
    view = read_table(view_file)
    if not Path(sdc_file).is_file():
        fail(f"missing wrapper constraints {sdc_file}")
    budgeted = set(re.findall(r"(?:set_(?:input|output)_delay|# budget without one clock) .*\[get_ports \{([^}]+)\}\]", Path(sdc_file).read_text()))
    if not budgeted:
        fail(f"{sdc_file} gives no port a budget")

    # PORT SETS
    flat_ports = {port for port, _, _ in flat}
    view_ports = {port for port, _, _ in view} - {"VDD", "VSS"}
    errors = []
    for port in sorted(flat_ports ^ view_ports):
        errors.append(f"{port}: in {'the flat block' if port in flat_ports else 'the view'} only")

    # PORT TIMES
    worst = {}
    unconstrained = []
    for port in sorted(budgeted):
        for check, edge in [(check, edge) for check in ("setup", "hold") for edge in ("rise", "fall")]:
            flat_time = flat.get((port, check, edge))
            view_time = view.get((port, check, edge))
            if flat_time is None and view_time is None:
                unconstrained.append(f"{port} {check} {edge}")
                continue
            if flat_time is None or view_time is None:
                side = "view" if view_time is None else "flat block"
                errors.append(f"{port} {check} {edge}: no path in the {side}")
                continue
            difference = view_time - flat_time
            group = re.sub(r"\[\d+\]$", "", port)
            if abs(difference) > tolerance:
                errors.append(f"{port} {check} {edge}: view {view_time:.4f} ns, flat {flat_time:.4f} ns, difference {difference * 1000:+.1f} ps")
            if (group, check) not in worst or abs(difference) > abs(worst[(group, check)][0]):
                worst[(group, check)] = (difference, f"{port} {edge}")

    print(f"corner {corner}: {len(budgeted)} ports with a budget, tolerance {tolerance * 1000:.0f} ps")
    print(f"{'ports':<16} {'check':<6} {'worst difference':>17}  port")
    for (group, check), (difference, port) in sorted(worst.items()):
        print(f"{group:<16} {check:<6} {difference * 1000:+14.1f} ps  {port}")
    if unconstrained:
        print(f"no path in either ({len(unconstrained)}): {', '.join(unconstrained)}")
    for error in errors:
        print(f"MISMATCH {error}")
    if errors:
        print(f"ACCEPT FAIL corner {corner}: {len(errors)} mismatches")
        sys.exit(1)
    overall = max(abs(difference) for difference, _ in worst.values())
    print(f"ACCEPT PASS corner {corner}: worst difference {overall * 1000:.1f} ps")


if __name__ == "__main__":
    main()
