#!/usr/bin/env python3
# usage: accept_wrapper.py LIBERTY CONFIG MODE VERILOG_OUT SDC_OUT
import fnmatch
import re
import sys
import tomllib
from pathlib import Path


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# LIBERTY PINS
def read_pins(liberty):
    if not liberty.is_file():
        fail(f"no Liberty view {liberty}")
    cell = None
    pins = {}
    current = None
    for line in liberty.read_text().splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            if cell is not None:
                fail(f"{liberty} holds more than one cell")
            cell = match.group(1)
            continue
        if re.match(r"\s*(bus|pg_pin)\s*\(", line):
            current = None
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            current = {"direction": None, "clock": False, "related": []}
            pins[match.group(1)] = current
            continue
        if current is None:
            continue
        match = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if match:
            current["direction"] = match.group(1)
        if re.match(r"\s*clock\s*:\s*true\s*;", line):
            current["clock"] = True
        match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"\s*;', line)
        if match and match.group(1) not in current["related"]:
            current["related"].append(match.group(1))
    if cell is None or not pins:
        fail(f"{liberty} has no cell with pins")
    for name, pin in pins.items():
        if pin["direction"] not in ("input", "output"):
            fail(f"{liberty}: pin {name} has direction {pin['direction']}")
    return cell, pins


def buses(pins):
    grouped = {}
    for name, pin in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = grouped.setdefault(base, {"direction": pin["direction"], "bits": []})
        if entry["direction"] != pin["direction"]:
            fail(f"bus {base} mixes directions")
        if bit is not None:
            entry["bits"].append(bit)
    return grouped


# BUDGETS
def read_config(path):
    if not path.is_file():
        fail(f"no configuration {path}")
    config = tomllib.loads(path.read_text())
    clocks = []
    ports = []
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        included = read_config(Path(include))
        clocks += included[0]
        ports += included[1]
    timing = config.get("timing", {})
    clocks += timing.get("clock", [])
    ports += timing.get("port", [])
    return clocks, ports


def binding(entries, name, mode, key):
    for entry in entries:
        if key not in entry:
            continue
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if fnmatch.fnmatchcase(name, entry["name"]):
            return entry[key]
    return None


def main():
    if len(sys.argv) != 6:
        fail("usage: accept_wrapper.py LIBERTY CONFIG MODE VERILOG_OUT SDC_OUT")
    liberty, config, mode, verilog_out, sdc_out = sys.argv[1:]
    cell, pins = read_pins(Path(liberty))
    clocks, budgets = read_config(Path(config))

    # WRAPPER NETLIST
    grouped = buses(pins)
    lines = [f"module {cell}_top ({', '.join(sorted(grouped))});"]
    for base in sorted(grouped):
        entry = grouped[base]
        width = f"[{max(entry['bits'])}:{min(entry['bits'])}] " if entry["bits"] else ""
        lines.append(f"  {entry['direction']} {width}{base};")
    connections = ", ".join(f".{base}({base})" for base in sorted(grouped))
    lines.append(f"  {cell} u_{cell} ({connections});")
    lines.append("endmodule")
    Path(verilog_out).write_text("\n".join(lines) + "\n")

    # CLOCKS
    sdc = []
    clock_pins = sorted(name for name, pin in pins.items() if pin["clock"])
    for name in clock_pins:
        period = binding(clocks, name, mode, "period_ns")
        uncertainty = binding(clocks, name, mode, "uncertainty_ns")
        if period is None or uncertainty is None:
            fail(f"no period or uncertainty for clock {name} in mode {mode}")
        sdc.append(f"create_clock -name {name} -period {period} [get_ports {name}]")
        sdc.append(f"set_clock_uncertainty -hold {uncertainty[0]} [get_clocks {name}]")
        sdc.append(f"set_clock_uncertainty -setup {uncertainty[1]} [get_clocks {name}]")
        sdc.append(f"set_propagated_clock [get_clocks {name}]")

    # DERATES
    # The top applies the same 5% of on-chip variation as the block.
    sdc.append("set_timing_derate -early -cell_delay 0.95")
    sdc.append("set_timing_derate -late -cell_delay 1.05")
    sdc.append("set_timing_derate -early -net_delay 0.95")
    sdc.append("set_timing_derate -late -net_delay 1.05")

    # PORT BUDGETS
    # A port is timed against the one clock that its arcs in the view relate to.
    for name in sorted(pins):
        pin = pins[name]
        if pin["clock"]:
            continue
        driver = binding(budgets, name, mode, "driver")
        load = binding(budgets, name, mode, "load_ff")
        if pin["direction"] == "input" and driver:
            sdc.append(f"set_driving_cell -lib_cell {driver} [get_ports {{{name}}}]")
        if load is not None:
            sdc.append(f"set_load {load / 1000.0:.4f} [get_ports {{{name}}}]")
        key = "input_ns" if pin["direction"] == "input" else "output_ns"
        budget = binding(budgets, name, mode, key)
        related = [clock for clock in pin["related"] if clock in clock_pins]
        if budget is None:
            sdc.append(f"# no budget [get_ports {{{name}}}]")
            continue
        if len(related) != 1:
            sdc.append(f"# budget without one clock [get_ports {{{name}}}]")
            continue
        command = "set_input_delay" if pin["direction"] == "input" else "set_output_delay"
        sdc.append(f"{command} -clock {related[0]} -min {budget[0]} [get_ports {{{name}}}]")
        sdc.append(f"{command} -clock {related[0]} -max {budget[1]} [get_ports {{{name}}}] -add_delay")
    Path(sdc_out).write_text("\n".join(sdc) + "\n")


if __name__ == "__main__":
    main()
