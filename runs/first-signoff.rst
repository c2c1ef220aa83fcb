First routed block and whole sign-off run
=========================================

This is the first pass of the whole back end, from the placed design to GDS, on the lane
revision with the Booth digits registered beside the multipliers, and the first whole run
of ``signoff run signoff/frd.toml``. The run took 28 minutes on 8 cores, DRC most of it.

The layout was built from a working copy of the lane taken while the Booth-digit change was
being finished, so it matches no commit exactly. The RTL of that change was then committed
with the same stages and latency, and the flow is rebuilt from it before the next whole run.

.. image:: route.png
   :width: 480

Stages
------

After placement the flow runs its own stages, each from the database of the one before:

- scan: chains stitched by location, ports buffered (see the scan record);
- cts: both trees with leaves of at most 6 sinks, macro clock pins buffered and fed 1 ns
  early (see the clock tree record), then the SDC read again with the tree built, setup
  repair at slow and hold repair at both corners with a 50 ps margin;
- route_global: global route with the derated layer capacities, hold repair on its
  parasitics, antenna repair, and plain fill cells (no decap, for M1.b);
- route: detailed route, which converged from 14,389 markers to none in its
  iterations;
- final: the final database, DEF, netlist and our own extraction, then the GDS with the
  kit's cell and SRAM layouts and every port name on the pin and the text datatype.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (ns)
     - TNS (ns)
     - hold WNS, slow / fast (ns)
     - overflow
   * - place
     - +0.114
     - 0.00
     - 
     - 
   * - cts
     - +0.054
     - 0.00
     - +0.070 / +0.042
     - 
   * - route_global (global-route parasitics)
     - -0.648
     - -35.91
     - -0.124 / -0.033
     - 0
   * - final (own extraction, nominal RC)
     - +0.145
     - 0.00
     - -0.198 / -0.101
     - 
   * - sign-off (max RC at slow, min RC at fast)
     - -0.038
     - -0.08
     - -0.177 / -0.114
     - 

Sign-off verdict
----------------

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
   FAIL  electrical   9 of 19 items passed
   FAIL  slack        29 of 36 items passed
   PASS  drc          3 of 3 items passed, 1668 s
   PASS  lvs          10 of 10 items passed, 602 s
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL frd (not signed off): 26 passed; failed: antenna, slack, electrical, record

Everything else passed: lock, design, size, structure, bench, crossings, placement, equiv,
rtl, gatesim, coverage, mutants, grid, parasitics, power, ir, corners, macros, constrained,
clocks, exceptions, sdc, routing and goals. The failing items stand in signoff/pending.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow
     - -0.038 ns (4 endpoints)
   * - hold slack, slow / typical / fast
     - -0.177 / -0.116 / -0.114 ns
   * - DRC markers, router markers
     - 0, 0
   * - LVS
     - clean (macros as black boxes)
   * - antenna
     - 12 nets over the ratio of 200
   * - static IR drop
     - 0.20% on VDD, 0.12% on VSS
   * - power, typical corner, workload
     - 104.4 mW (clock 30.3 mW, macros 29.3 mW)
   * - clock latency, skew, clock-pin slew
     - 2.95 ns, 0.58 ns, 64 ps
   * - cell area, utilization
     - 857,638 um2, 43.7% of the core box
   * - placed cells, logic cells in synthesis
     - 64,656, 50,175

Causes
------

Hold. All 96 to 154 misses are scan paths from the lane-gated trees into the free-running
tree. The gated branches reach their flops 0.8 ns before the free-running ones, and a scan
input next to such a flop sees the whole skew:

.. code-block:: text

   2.517 ^ u_lane1.wb_channel_q[6]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
   2.890 v u_lane1.sweep_addr_q[4]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
   3.287 ^ u_lane1.sweep_addr_q[4]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
  -0.249   library hold time
  -0.198   slack (VIOLATED)

The hold repair at global route reported +0.050 ns on its own parasitics, and the detailed
wires moved the clock arrivals by more than the margin. A repair on the extracted layout
is the next step. A first attempt failed in the router (DRT-1010, wires left on nets whose
cells had moved), so it is not part of the flow yet.

Setup. Four E5 endpoints miss by up to 38 ps at the slow corner with the 12% higher
capacitance that sign-off uses. The E5 low-bit reserve for the rounding change was 0.32 ns
at the cts stage against the planned 1.0 ns.

Electrical. The capacitance misses are sg13g2_buf_1 cells from placement and hold repair
that drive long nets (up to 425 fF against 300 fF), and the slew misses are the write data
of lane 0's snapshot macro, which crosses the corridor on such buffers (0.95 ns against
0.60 ns at A_DIN). Both come from sizing before routing.

Antenna. Diodes go in only at global route, with a 10% margin. Twelve nets still break the
ratio on the detailed wires (worst 347 against 200).

Record. runs/signoff.csv has no row, since a row is written only with --record.

Not checked
-----------

The own four-state check (tools/run_xcheck.sh) fails on the final netlist: scan_out is
unknown after reset on chains 1 to 6, which end on flops without a reset, where the RTL
tied the port low. The scan shift simulation passes on the final netlist (4,189 flops on
eight chains), and the floorplan check with CHECK_CHAINS=1 passes on the final database.
DRC ran without the density rules. The SRAM figures use the kit's Liberty views. The RTL
moved on by one small revision after this layout was built, so the layout must be rebuilt
with make before the next whole run.
