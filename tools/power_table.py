#!/usr/bin/env python3
"""Split a sign-off power run by group, clock-tree level and unit.

usage: power_table.py SIGNOFF_RUN_DIR [--label NAME]

SIGNOFF_RUN_DIR is the folder of a `signoff run --only power` (or a whole run). The script
reads what that run wrote and computes nothing of its own but sums:
  report.json               the group figures of the power check
  power/instances.tsv       power of every instance with the workload's activity
  power/clocks.log          the GROUP lines that name the clock and sequential instances
  layout/final.v            the exported netlist, for the clock tree's levels and for the
                            fan-out of unnamed cells

Clock cells are placed on levels by a breadth-first walk from the clock ports through the
clock group. A combinational cell is given to a unit by its instance name; an unnamed cell
(synthesis and repair names such as _123_, placeN, holdN) gets the unit of the first named
instance that its output reaches, walking forward through unnamed cells.

Prints reStructuredText tables. Exits 1 when a file or section is missing, when a figure
is absent, or when the instance sums do not add up to the check's group figures.
"""
import collections
import csv
import json
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}

# Unit patterns, first match wins. Names are the RTL's instance paths.
UNITS = [
    ("lane rotation multipliers", r"u_lane\d\.rotation\b"),
    ("lane gain multipliers", r"u_lane\d\.(gain|harmonic\[\d\]\.e4_harmonic_gain)\b"),
    ("lane update multipliers", r"u_lane\d\.harmonic\[\d\]\.update_(sin|cos)\b"),
    ("lane prediction multipliers", r"u_lane\d\.(harmonic\[\d\]\.predict_(sin|cos)|prediction_tree)\b"),
    ("coefficient adders", r"u_lane\d\.(offset_add|harmonic\[\d\]\.(sin|cos)_add)\b"),
    ("lane control and pipeline", r"u_lane\d\."),
    ("CORDIC", r"u_frame\.u_cordic\."),
    ("result stream", r"u_frame\.u_result_out\."),
    ("frame", r"u_frame\."),
    ("ramp reference", r"u_ramp_ref\."),
    ("core registers and bridge", r"u_core_regs\.|u_core_reset\."),
    ("APB", r"u_apb\.|u_apb_reset_sync\."),
]
UNNAMED = re.compile(r"^(_\d+_|place\d+|hold\d+|rebuffer\d+|split\d+|clone\d+|wire\d+|max_length\d+|"
                     r"fanout\d+|input\d+|output\d+|load_slew\d+|ANTENNA_.*|.*/place\d+)$")


def fail(message):
    print(f"FAIL power table: {message}")
    sys.exit(1)


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def read_netlist(path):
    """Instances with their master and pin-to-net map, from a flat structural netlist."""
    text = path.read_text()
    instances = {}
    body = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for master, name, pins in body.findall(text):
        name = name.replace("\\", "")
        conns = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            net = net.replace("\\", "").strip()
            # A macro's bus pin takes a concatenation; each of its nets is a load.
            for index, bit in enumerate(net.strip("{}").split(",")):
                if bit.strip():
                    conns[f"{pin}[{index}]" if net.startswith("{") else pin] = bit.strip()
        instances[name] = (master, conns)
    if not instances:
        fail(f"no instance read from {path}")
    return instances


def main():
    if len(sys.argv) < 2:
        print(__doc__)
        sys.exit(2)
    run = Path(sys.argv[1])
    label = sys.argv[sys.argv.index("--label") + 1] if "--label" in sys.argv else run.name
    for rel in ("report.json", "power/instances.tsv", "power/clocks.log", "layout/final.v"):
        if not (run / rel).is_file():
            fail(f"missing {run / rel}")

    report = json.loads((run / "report.json").read_text())
    try:
        figures = report["checks"]["power"]["figures"]
    except KeyError:
        fail("report.json has no power check")
    need = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    for key in need:
        if key not in figures:
            fail(f"report.json lacks {key}")
    fig = {key: figures[key]["value"] for key in need}

    clock, sequential = set(), set()
    for line in (run / "power/clocks.log").read_text().splitlines():
        if line.startswith("GROUP clock "):
            clock.add(line.split(" ", 2)[2].strip())
        elif line.startswith("GROUP sequential "):
            sequential.add(line.split(" ", 2)[2].strip())
    if not clock or not sequential:
        fail("clocks.log names no clock or no sequential instance")

    power, master_of = {}, {}
    with open(run / "power/instances.tsv") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or set(rows[0]) != {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}:
        fail("instances.tsv has an unexpected header")
    for row in rows:
        power[row["instance"]] = float(row["total_w"]) * 1e3
        master_of[row["instance"]] = row["cell"]

    netlist = read_netlist(run / "layout/final.v")
    # Fill cells are physical only: the exported netlist leaves them out, and their leakage
    # stays in the combinational sum.
    missing = [name for name in power if name not in netlist and not master_of[name].startswith("sg13g2_fill_")]
    if missing:
        fail(f"{len(missing)} powered instances are not in the netlist, such as {missing[0]}")

    # Groups as the timer puts them: clock cells, then registers and macros, the rest.
    group = {}
    for name in power:
        if name in clock:
            group[name] = "clock"
        elif master_of[name].startswith("RM_"):
            group[name] = "macro"
        elif name in sequential:
            group[name] = "sequential"
        else:
            group[name] = "combinational"
    sums = collections.Counter()
    for name, value in power.items():
        sums[group[name]] += value
    for key in ("clock", "sequential", "combinational", "macro"):
        if abs(sums[key] - fig[f"{key}_power_mw"]) > 0.01 * max(1.0, fig[f"{key}_power_mw"]):
            fail(f"{key} instances add up to {sums[key]:.3f} mW, the check gives {fig[key + '_power_mw']:.3f} mW")

    # Net loads, for the walks.
    loads = collections.defaultdict(list)
    drives = collections.defaultdict(list)
    for name, (master, conns) in netlist.items():
        for pin, net in conns.items():
            if pin.split("[")[0] in OUTPUT_PINS:
                drives[name].append(net)
            else:
                loads[net].append(name)

    # CLOCK TREE LEVELS
    level = {}
    frontier = [(port, 0) for port in ("clk", "pclk")]
    while frontier:
        nxt = []
        for net, depth in frontier:
            for inst in loads.get(net, []):
                if inst in clock and inst not in level:
                    level[inst] = depth + 1
                    for out in drives[inst]:
                        nxt.append((out, depth + 1))
        frontier = nxt
    unreached = [name for name in clock if name in power and name not in level]

    print(f"Power of {label} by group (signoff's power check, typical corner, workload activity)")
    print()
    print("=================  ========  =====")
    print("group              mW        share")
    print("=================  ========  =====")
    for key in ("clock", "sequential", "combinational", "macro"):
        print(f"{key:<17}  {fig[key + '_power_mw']:8.2f}  {100 * fig[key + '_power_mw'] / fig['power_mw']:4.1f}%")
    print(f"{'total':<17}  {fig['power_mw']:8.2f}  100.0%")
    print("=================  ========  =====")
    print()

    by_level = collections.defaultdict(lambda: collections.Counter())
    by_level_power = collections.defaultdict(float)
    by_master = collections.Counter()
    by_master_power = collections.defaultdict(float)
    for name in clock:
        if name not in power:
            continue
        key = level.get(name, "none")
        by_level[key][master_of[name]] += 1
        by_level_power[key] += power[name]
        by_master[master_of[name]] += 1
        by_master_power[master_of[name]] += power[name]
    print(f"Clock group of {label} by level from the port (cells, mW)")
    print()
    print("=====  =====  ========  =============================================")
    print("level  cells  mW        cells by master")
    print("=====  =====  ========  =============================================")
    for key in sorted(by_level, key=lambda k: (isinstance(k, str), k)):
        masters = ", ".join(f"{m.replace('sg13g2_', '')} {c}" for m, c in sorted(by_level[key].items()))
        print(f"{str(key):<5}  {sum(by_level[key].values()):5d}  {by_level_power[key]:8.2f}  {masters}")
    print("=====  =====  ========  =============================================")
    print()
    print(f"Clock group of {label} by master")
    print()
    print("==================  =====  ========  ===========")
    print("master              cells  mW        uW per cell")
    print("==================  =====  ========  ===========")
    for master in sorted(by_master, key=lambda m: -by_master_power[m]):
        print(f"{master:<18}  {by_master[master]:5d}  {by_master_power[master]:8.2f}  "
              f"{1000 * by_master_power[master] / by_master[master]:11.1f}")
    print("==================  =====  ========  ===========")
    print()
    if unreached:
        print(f"Note: {len(unreached)} clock cells are not reached from clk or pclk, such as {unreached[0]}.")
        print()

    # COMBINATIONAL BY UNIT
    named_unit = {}
    ports = set()
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", (run / "layout/final.v").read_text(), re.S | re.M)
    if not header:
        fail("the netlist has no module header")
    ports = {port.strip().replace("\\", "") for port in header.group(1).split(",")}
    for name in power:
        if master_of[name].startswith("sg13g2_fill_"):
            named_unit[name] = "fill cells (leakage)"
        elif not UNNAMED.match(name):
            named_unit[name] = unit_of(name) or "other named"
    memo = {}

    def forward_unit(start):
        seen = {start}
        queue = collections.deque([start])
        while queue:
            inst = queue.popleft()
            for net in drives.get(inst, []):
                if net in ports:
                    return "output ports"
                for load in loads.get(net, []):
                    if load in seen:
                        continue
                    seen.add(load)
                    if load in named_unit:
                        return named_unit[load]
                    if load in memo:
                        return memo[load]
                    queue.append(load)
        return "no named load"

    comb_unit = collections.defaultdict(float)
    comb_cells = collections.Counter()
    unnamed_cells = collections.Counter()
    for name, value in power.items():
        if group[name] != "combinational":
            continue
        if name in named_unit:
            unit = named_unit[name]
        else:
            unit = memo.setdefault(name, forward_unit(name))
            unnamed_cells[unit] += 1
        comb_unit[unit] += value
        comb_cells[unit] += 1
    print(f"Combinational group of {label} by unit")
    print()
    print("============================  ======  =======  ========  =====")
    print("unit                          cells   unnamed  mW        share")
    print("============================  ======  =======  ========  =====")
    for unit in sorted(comb_unit, key=lambda u: -comb_unit[u]):
        print(f"{unit:<28}  {comb_cells[unit]:6d}  {unnamed_cells[unit]:7d}  {comb_unit[unit]:8.2f}  "
              f"{100 * comb_unit[unit] / sums['combinational']:4.1f}%")
    print("============================  ======  =======  ========  =====")
    print()

    seq_unit = collections.defaultdict(float)
    seq_cells = collections.Counter()
    for name, value in power.items():
        if group[name] in ("sequential", "macro"):
            unit = unit_of(name) or "other"
            if group[name] == "macro":
                unit = "macro " + re.sub(r"^u_lane(\d)\.(harmonic\[(\d)\]\.)?(\w+)_memory.*$",
                                         lambda m: f"lane {m.group(1)} {m.group(4)}" + (f" {m.group(3)}" if m.group(3) else ""), name)
            seq_unit[unit] += value
            seq_cells[unit] += 1
    print(f"Sequential and macro groups of {label} by unit")
    print()
    print("======================================  ======  ========")
    print("unit                                    cells   mW")
    print("======================================  ======  ========")
    for unit in sorted(seq_unit, key=lambda u: -seq_unit[u]):
        print(f"{unit:<38}  {seq_cells[unit]:6d}  {seq_unit[unit]:8.2f}")
    print("======================================  ======  ========")


if __name__ == "__main__":
    main()
