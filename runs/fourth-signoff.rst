Fourth whole sign-off run: the frozen RTL, corner-scaled repair
===============================================================

The third run (runs/third-signoff.rst) left setup at -0.305 ns on a sine-table path, slew
and capacitance on nets routed round the macro rows, and two clock pins over 150 ps. The
flow of commit 83b27d2 answers those causes, and the RTL of commit 87698f8 opens each lane's
clock gate during reset (the four-state miss on the netlist, doc/verification.rst). The
block was rebuilt from synthesis with ``make gds THREADS=6`` and
``signoff run signoff/frd.toml -j 12`` ran on it (build folder ``signoff-4``, 42 minutes,
32 of them in DRC).

The repair stage, on the extracted layout with sign-off's corner capacitance:

.. code-block:: text

   route_extracted: slow setup WNS -0.091 ns TNS -0.16 ns, hold WNS -0.037 ns TNS -0.16 ns
   repair: 9 detoured nets given a buffer at their driver
   repair: 2 clock leaves given a buffer at their sinks
   setup repair: -0.093 ns to +0.060 ns (12 cells resized), hold: 108 buffers to +0.050 ns
   antennas: 0 nets over the ratio after 2 rounds of diodes

Result
------

``SIGNOFF FAIL``: 25 checks pass, and every electrical, clock, hold and antenna item passes.
The failures are the pending rows of the second run that nothing fails under any more, and
one setup endpoint:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.031303 ns (at least 0),
        u_lane1.harmonic[0].e4_harmonic_gain/q[5]$_DFF_P_/Q to
        u_lane1.harmonic[0].e5_sin_delta[10]$_DFF_P_/D; 1 of 8881 endpoints miss

The flow's final report gave the same -0.031 ns for this path: the flow and sign-off now
agree. The repair had left it at +0.060 ns; the ECO routing and the diodes cost the rest.

============================================  ============================
item                                          fourth run (signoff-4)
============================================  ============================
setup, slow, func                             -0.031 ns, 1 endpoint
hold, worst corner                            +0.029 ns (fast)
clock-pin slew, typical                       145.7 ps (limit 150)
slew, capacitance, fanout                     pass at every corner and mode
antenna                                       0 nets
DRC, LVS                                      0 markers, clean
static IR drop, power                         0.14%, 103.6 mW
mean clock arrival, slow                      2.19 ns
cell area, placed cells                       848,773 um2, 64,030
============================================  ============================

The own checks on this layout pass: the four-state check on the final netlist (701 samples,
none unknown), the scan-shift simulation (4,189 flops on 8 chains) and the floorplan and
chain check.

A second repair round follows the first, from its extraction and with 0.1 ns of setup
margin, as the last stage before the final views.

Second repair round: fifth whole run
------------------------------------

The second round (flow of commit fd16621) read the first round's extraction, repaired the
E5 path from -0.088 ns to +0.101 ns with 0.1 ns of margin (10 cells resized, 4 pin swaps),
added 6 hold buffers and one driver buffer, and needed no antenna diodes. A first try of
that round also buffered a clock leaf; timed without wires, the leaf came out 0.39 ns after
its neighbour and a scan path missed hold by 0.117 ns at the fast corner (flow's final
report), so the round adds no clock buffer now.

``signoff run signoff/frd.toml -j 13 --record`` on the result (build folder ``signoff-5``,
37 minutes, 30 of them in DRC): **SIGNOFF PASS**, 29 checks passed; frozen, rebuilt, levels
and faults not applicable; the record written to runs/signoff.csv.

============================================  ============================
item                                          fifth run (signoff-5)
============================================  ============================
setup, slow, func                             +0.057 ns
setup, slow, shift                            +5.512 ns
hold, slow / typical / fast                   +0.098 / +0.088 / +0.029 ns
clock-pin slew, typical                       145.7 ps (limit 150)
mean clock arrival, slow; skew                2.19 ns; 0.69 ns
port skew                                     0.30 ns
slew, capacitance, fanout                     pass at every corner and mode
antenna                                       0 nets
DRC, LVS                                      0 markers, clean
static IR drop, power                         0.14% (1.65 mV), 103.6 mW
logic cells, placed cells, registers          50,125; 64,039; 4,189
cell area, utilization                        848,931 um2, 43.5%
wire length                                   2.905 m
============================================  ============================

The flow's final report on this layout (slow and fast corners, sign-off's corner
capacitance) gave setup +0.027 ns in its own mode, where the scan controls are free, and
hold +0.098 ns slow and +0.049 ns fast. Its stage table:

.. code-block:: text

   E5,0.057,u_lane1.harmonic[0].upd_sin_digits[1]$_DFF_P_/Q,u_lane1.harmonic[0].e5_sin_delta[11]$_DFF_P_/D
   E6,1.341,u_lane0.e5_offset_delta[19]$_DFF_P_/Q,u_lane0.wb_offset_q[20]$_SDFF_PP0_/D
   E5_low_bits,0.879,432 discarded product bits,latest at 8.042 ns

Every clock leaf has at most 6 sinks (554 leaves of 6, the widest), as the ECO provisions
require. The E6 reserve is 1.341 ns (0.5 needed). The E5 low-bit reserve is 0.879 ns against
the planned 1.0 ns: the flow's bound on the low-bit drivers counts from the launching clock
pin, so it leaves out the clock latencies and their 5% OCV, worth about 0.12 to 0.2 ns. The
report's count of 432 holds each of the 216 discarded bits twice, since the pin query
returns each driver twice.

The own checks on this layout pass: the four-state check on the final netlist (701 samples,
none unknown), the scan-shift simulation (4,189 flops on 8 chains) and the floorplan, outline
and chain check (0 failed).
