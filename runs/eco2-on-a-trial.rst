ECO 2 on revision A, a trial
============================

Whether ECO 2's script applies to revision A alone, without ECO 1. The trial was run once,
from commit 23377bc:

- ``make eco2a THREADS=4``: ``tools/patch_subset.py`` keeps the RTL and model parts of
  ``eco/eco2.patch`` (``rtl/frd.sv``, ``frd_apb.sv``, ``frd_core_regs.sv``, ``frd_lane.sv``
  and ``model/frd_model_pkg.sv``). Every hunk applied to A's sources, at offsets of up to 12
  lines. The bench part fails to apply, since it extends ECO 1's rounding cases, and the doc
  part fails on ECO 1's section of the verification plan; both were left out, so the copy
  keeps A's bench. The copy was synthesized, and ``flow/eco.tcl``, ``eco_repair.tcl`` and
  ``eco_final.tcl`` ran on A's routed database with ECO 2's target nets
  (``eco/eco2.targets``), in 37.5 minutes.
- ``make eco2a-signoff``: ``tools/eco_trial_config.py`` writes the configuration from
  ``signoff/frd_eco2.toml`` with the copy's files, the frozen table started from A's
  database, and no views. The first whole run passed every check but ``record``, since
  ``runs/signoff.csv`` had no row for it; the second, with ``--record`` (``-j 4``), gave
  ``SIGNOFF PASS frd_eco2a: 30 passed; not applicable: rebuilt, levels, faults, record``.
- The four-state check, the scan-shift simulation and the floorplan and chain check on the
  trial's final netlist and database: ``XCHECK PASS``, ``SCAN PASS: 4211 flops on 8
  chains``, ``0 checks failed``.

Results
-------

=====================================  ================  ================  ================
figure                                 A                 A with ECO 2      C (B with ECO 2)
=====================================  ================  ================  ================
verdict                                SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS
setup WNS, slow, func                  +0.057 ns         +0.058 ns         +0.025 ns
hold WNS, all corners and modes        +0.029 ns         +0.030 ns         +0.029 ns
cells added / removed                                    113 / 2           120 / 2
cells moved / resized                                    1 / 1             1 / 2
nets rerouted                                            303               291
scan flops on 8 chains                 4,189             4,211             4,247
clock-pin slew at typical              145.7 ps          148.96 ps         145.8 ps
power, workload at typical             103.6 mW          103.8 mW          104.7 mW
=====================================  ================  ================  ================

The patch copier took 83 cells from the resynthesized netlist, 22 of them flops, and
removed ``_13097_`` and ``_13099_``, the same read-data gates as in C. The repair after
routing put the two new loads of ``presetn_sync`` behind a buffer and buffered 25 new nets
whose pins lie more than 200 um apart. Its timing repair sized up one cell, ``_12996_`` as
in C, which legalization moved; every name of C's frozen exceptions matched a change. The
flow's final report gave +0.027 ns of setup at slow and +0.049 ns of hold at fast.

The chains were 587, 581, 586, 583, 582, 585, 581 and 126 flops long.

The clock-pin slew at typical rose by 3 ps over A's, to 1 ps under the limit of 150 ps,
while it rose by 0.1 ps in C. The worst pin is ``u_lane0.e1_zero_gain$_DFF_P_/CLK`` in all
three, at the end of the leaf ``clknet_6_34__leaf_u_lane0.calibration_memory.a_clk`` (a
buf_16 and seven sinks, this flop about 600 um from the others). The leaf's sinks and its routing in the
final DEF are the same, line for line, in A, C and the trial, but sign-off's typical extraction
gives it 167.7 fF in the trial against 164.6 fF in A and C: new wires of the trial run beside
it. A stepping with ECO 2 alone should keep new nets off that leaf, or repair it.

What was not run
----------------

- ECO 2's directed bench cases (the saturation storm with a clear, each coefficient's
  saturation in each lane, the resets alone): the copy's bench is A's, so the flags were
  exercised only as far as A's bench drives saturating updates and reads ``STATUS``.
- Views and their acceptance for the trial.
- The trial was built at ``THREADS=4``; ``make eco2a`` at another thread count builds a
  different layout.

Repeated on A of release 1.1
----------------------------

The trial was run once more, from commit 3c064c7, on A of release 1.1 (the recorded layout,
byte for byte the one of the release run, run record Release 1.1 run): ``make eco2a
THREADS=4``, then ``signoff run build/eco2a/frd_eco2a.toml -j 4 --record``, since the
recorded figures of the first trial no longer apply, then the four-state check, the
scan-shift simulation and the floorplan and chain check on its final netlist and database.
The patch applied as before.

=====================================  ================  ================  ================
figure                                 A of 1.1          A with ECO 2      C of 1.1
=====================================  ================  ================  ================
verdict                                SIGNOFF PASS      SIGNOFF FAIL,     SIGNOFF PASS
                                                         frozen only
setup WNS, slow, func                  +0.0486 ns        +0.0589 ns        +0.0554 ns
hold WNS, all corners and modes        +0.0344 ns        +0.0338 ns        +0.0338 ns
cells added / removed                                    113 / 2           121 / 2
cells moved / resized                                    5 / 6             0 / 0
nets rerouted                                            304               292
scan flops on 8 chains                 4,189             4,211             4,247
clock-pin slew at typical              76.05 ps          118.09 ps         118.05 ps
power, workload at typical             84.53 mW          84.68 mW          85.58 mW
DRC violations, router violations      0, 0              0, 0              0, 0
=====================================  ================  ================  ================

``SIGNOFF FAIL frd_eco2a (not signed off): 29 passed; failed: frozen; not applicable:
rebuilt, levels, faults, record``. The frozen check's placement item found five cells moved
that the configuration does not name: ``_13955_``, ``fanout20615``, ``fanout22038``,
``fanout22051`` and ``wire22053``, by at most 3.84 um in x and 11.34 um in y, in
legalization next to new cells. The trial's configuration is written from C's, whose frozen
exceptions now name C's own changes exactly, so it names none of these; the moves are within
the budget of 300, and no exception is written for the trial. The clock tree, pins and
outline kept. ``XCHECK PASS: 701 samples``, ``SCAN PASS: 4211 flops on 8 chains`` (587, 581,
587, 582, 582, 585, 581 and 126 flops), floorplan and chain check ``0 checks failed``.

The clock-pin slew at typical is 118.09 ps at ``u_lane0.coef_sat``, ECO 2's new flag flop,
as in C (118.05 ps), where the trial on 1.0 reached 148.96 ps at ``u_lane0.e1_zero_gain``;
32 ps stay under the limit of 150 ps for a later ECO.
