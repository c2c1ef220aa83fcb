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
