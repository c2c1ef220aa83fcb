Third whole sign-off run: SRAM clock branches and repair on the extracted layout
==============================================================================

The second run (runs/second-signoff.rst) missed setup at lane 0's calibration read by
0.745 ns and hold on scan paths by 0.162 ns. The flow was changed at those causes (commit
62956a2, RTL of 2eebdea) and the block rebuilt from placement with ``make gds`` on 8
threads; ``signoff run signoff/frd.toml -j 8`` then ran on that layout (build folder
``signoff-3a``, 35 minutes of its 42 in DRC).

What changed
------------

- **SRAM clocks.** The tree builder had put each macro on a chain of up to fourteen delay
  buffers and clocked it after the register that reads it. The macro clock pins are now
  taken off before the tree is built and get branches of their own, tapped from their
  clock's tree about 0.7 ns ahead of that clock's registers. The cts log of the run:

  .. code-block:: text

     clock tree clk: 1195 registers at 2.372 ns on average, 359 taps from 0.573 to 2.841 ns
     macro clock arrival u_lane0.calibration_memory.macro/B_CLK: 1.759 ns, registers of clk at 2.372 ns
     macro clock arrival u_lane0.calibration_memory.macro/A_CLK: 1.979 ns, registers of u_lane0.calibration_memory.a_clk at 2.447 ns

- **Tree depth.** Buffers stand up to 200 um apart instead of 100: the mean register
  arrival at the slow corner fell from about 3.3 ns to 2.16 ns (sign-off's
  ``clock_arrival_clk``). pclk's root then drove 32 leaves, so wide clock nets are split
  under the fanout limit of 8.
- **Read registers.** Each flop that an SRAM DOUT pin drives is placed beside that pin
  before global placement (384 flops).
- **Repair after routing.** A new stage reads the extracted layout, repairs slew,
  capacitance, setup and hold, and routes the change as an ECO; antenna diodes are
  inserted after detailed routing, three rounds here, to 0 nets over the ratio.
- **scan_out** leaves each chain through an AND gate with ``test_mode``.

Result
------

``SIGNOFF FAIL``: 25 checks pass, among them DRC (0 markers), LVS, antenna (0 nets), IR drop
(0.17%), power (103.2 mW), crossings, gate-level simulation and equivalence. Hold passes at
every corner and mode (worst +0.030 ns, fast). Setup at the slow corner misses by 0.305 ns
on 3 endpoints, none of them an SRAM read any more:

.. code-block:: text

   2.1058 ^ u_ramp_ref.g_harmonic[0].prd_index[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   8.4774 ^ _14934_/Y (sg13g2_a221oi_1)        1.2499 ns slew into 61 fF
   8.9997 ^ u_ramp_ref.g_harmonic[0].u_prd_sin.magnitude[7]$_DFF_P_/D
  -0.3053   slack (VIOLATED)

The flow's own final report had this path at +0.190 ns. Sign-off times the slow corner
with 12% more capacitance than extracted (its SPEF's unit line reads 1.12 pF) and the fast
corner with 12% less; the flow read the nominal values at both corners.

The electrical misses are nets that the router took round a macro row: a ramp-reference
register drives ``ref_prd_cos[6]`` to both lanes, 470 um apart across the inner macro rows,
and the routed net holds 349 fF of wire, about 1.7 mm. repair_design judges a net by its
Steiner estimate and leaves such nets alone. Two clock pins of lane 0 see 333 ps of slew at
the typical corner for the same reason (a leaf with 304 fF of wire).

============================================  ============================
item                                          third run (signoff-3a)
============================================  ============================
setup, slow, func                             -0.305 ns, 3 endpoints
hold, worst corner                            +0.030 ns (fast)
clock-pin slew, typical                       333 ps at 2 pins
slew, slow                                    11 pins, worst 1.10 ns at an SRAM A_ADDR
capacitance, slow                             39 pins, worst 398 fF
antenna                                       0 nets
DRC, LVS                                      0 markers, clean
static IR drop, power                         0.17%, 103.2 mW
mean clock arrival, slow                      2.16 ns
============================================  ============================

Next changes, from these causes: the flow reads corner copies of its SPEF scaled as
sign-off's are, and every net that still misses slew or capacitance after repair_design on
the extracted layout gets a buffer beside its driver; clock leaves over 150 ps at the slow
corner get a buffer at their sinks.
