Release 1.6 run
===============

Release 1.6 keeps release 1.5's RTL and mends the one fault of its layouts: revision A kept
0.837 ns of ECO 1's reserve at the update products' discarded low bits, against the plan's
1.0 ns (plan, ECO provisions), so A's own check failed and ``make signoff`` failed on A.

Cause
-----

Read on the tree database of release 1.5's scripts, rebuilt here (``make cts`` at commit
a20f94e, ``THREADS=6``), with a probe of the E5 clocks and the low-bit cones:

- The latest low bit, bit 26 of ``u_lane0.harmonic[0].update_cos``, came at 8.007 ns:
  launched at 2.547 ns by ``e4_harmonic_gain/q[6]``, 3.9 ns through the Booth selection and
  the carry-save tree, then 1.6 ns of ``sg13g2_nand2_2`` pairs rippling the carry through the
  final adder's low bits. The table's reserve read 0.892 ns and the flow's bound -0.19 ns.
- The tree clocked the E5 product registers from 2.307 ns (lane 0) and 2.493 ns (lane 1),
  and the registers that launch the update products (the gain copies and Booth digit
  registers) from 2.31 to 2.75 ns. The bound counts that skew, and the repair had to win up
  to 0.45 ns back on the low-bit cones by sizing, which it could not: at placement, with
  ideal clocks, the same cones met the bound.

Trials
------

- Speed-mapped final adders in the eight update products, cut out of their products as the
  grade's adders are (a trial copy of the synthesis script, in folders outside the
  repository, ``THREADS=4``): Brent-Kung +3,916 synthesized cells, Sklansky +3,452,
  Kogge-Stone +4,724 (55,811 before). With Kogge-Stone the latest low bit came at 8.033 ns on
  the tree database, no earlier: the speed script's carry tree took 2.4 ns in single-drive
  cells. The Brent-Kung and Sklansky trials stopped in the tree stage, whose bypass balance
  looked up its own buffer by name (mended in commit ee9996f). Not kept.

Changes
-------

Commits ee9996f and 4acdf7f.

- The base clocks its 96 E5 product registers late (``flow/skew_e5.tcl``; plan, Clock
  tree): each leaf's product registers get a clock of their own behind three
  ``sg13g2_buf_4``. In A's build: 37 leaves, 111 buffers, clocks 0.384 to 0.443 ns later at
  the slow corner on placement estimates, the earliest from 2.326 to 2.727 ns.
- The flow's bound on the low bits counts from the earliest product register's clock.
- The placement, the tree stage and the first repair round stop when their result keeps
  under 1.0 ns (``flow/eco_reserve_gate.tcl``); the second round's and the fix passes'
  results are reported. CI sees the gate fail on a short table and on a table without the
  row (``tools/reserve_gate.tcl``).
- The tree stage's bypass balance follows its buffer by a load pin.

Builds
------

All in /work/main's ``build/`` folder, empty at the start, with ``THREADS=6``.

- A first build at commit ee9996f (``make gds``) stopped in the fix stage on its gate: the
  second repair round's result read 0.647 ns, because a net that round routed again left an
  ``sg13g2_buf_1`` (``fanout26186``) at 0.47 pF and 2.9 ns of slew and E5 at -1.22 ns at
  ``u_lane0.e5_offset[30]``, the table's worst E5 register. The low bits themselves came at
  8.103 ns, against 8.082 ns on the first round's result. Commit 4acdf7f keeps the gate off
  the fix passes' inputs, and ``make gds`` went on from the second round's database.
- The grade was built in the same folder (``make g150``); none of the changes acts on it, and
  release 1.5's committed views pass ``make accept`` against its new layout (0.6, 0.5 and
  0.6 ps at slow, typical and fast).
- B, C and D by ``make eco1``, ``eco2`` and ``eco3`` on that A. B: 164 cells added, 10
  removed, no cell of A resized, wires of 95 nets and then 14 routed again. C: 107 added, 2
  removed, 87 and 30 nets. D: 19 spares in use, 31 nets routed again.

Each stage of every layout ran with the scripts that commit 4acdf7f holds: the stages
before A's fix stage ran at commit ee9996f, whose scripts differ from 4acdf7f's only in the
fix stage, and the grade's fix stages and the ECO stages ran after 4acdf7f.

ECO 1's guard and sticky flops join the nearest leaf with a free sink. Of the 32 beside the
update products, 21 joined the late clocks of the product registers and 11 ordinary
leaves; the offset's four joined ordinary leaves, as before.

The reserve at each of A's stages (flow timing tables, slow corner; the first three
are gated, route_global is on global-route estimates):

=====================  ============  =======================  ==========
table                  reserve (ns)  latest low bit (ns)      E5 (ns)
=====================  ============  =======================  ==========
place                  1.242         5.475 (ideal clocks)     +0.125
cts                    1.135         8.119                    +0.089
route_global           0.046         9.464                    -0.574
route_extracted        0.933         8.180                    +0.130
repair_extracted       1.042         8.082                    +0.104
repair2_extracted      0.647         8.103                    -1.219
fix_extracted          1.023         8.103                    +0.129
final                  1.049         8.061                    +0.176
=====================  ============  =======================  ==========

Sign-off
--------

- A alone, before the ``make signoff`` run (``signoff run signoff/frd.toml -j 4 --out
  build/signoff-preview-A``, no ``--record``): SIGNOFF PASS frd, 31 passed (record within 2%
  of release 1.5's figures), 87.24 mW, setup +0.1493 ns, hold +0.0467 ns at the fast
  corner, clock-pin slew 84.0 ps at typical, static IR drop 0.103%, 52,858 logic cells,
  utilization 44.4%, mean ``clk`` arrival 2.333 ns at slow.
- A first ``make -j5 signoff SIGNOFF_THREADS=3 SIGNOFF_FLAGS=--record`` ran out of memory:
  the kernel killed the sign-off runs of B and of the grade (48 GB, five runs at once). It
  was stopped, and ``make -j3 signoff SIGNOFF_THREADS=4 SIGNOFF_FLAGS=--record`` started
  again from the same ``build/``. A 24 GB swap file was added to the machine while it ran,
  with 1 GB of memory left.
- In that run, from each revision's ``report.json`` (release 1.5's figures in parentheses):

====================================  ==========  ==========  ==========  ==========  ==========
figure                                A           B           C           D           grade
====================================  ==========  ==========  ==========  ==========  ==========
sign-off verdict                      PASS, 30    PASS, 31    PASS, 31    PASS, 31    PASS, 30
power, workload at typical (mW)       87.24       88.08       88.23       88.23       97.73
                                      (86.78)     (87.63)     (87.77)     (87.77)     (97.73)
setup, slow (ns)                      +0.1493     +0.1269     +0.1168     +0.1167     +0.0534
                                      (+0.0278)   (+0.0355)   (+0.0370)   (+0.0367)   (+0.0534)
hold, all corners and modes (ns)      +0.0467     +0.0468     +0.0468     +0.0468     +0.0559
                                      (+0.0521)   (+0.0522)   (+0.0536)   (+0.0522)   (+0.0559)
clock-pin slew at typical (ps)        84.0        84.2        85.3        85.3        81.2
mean ``clk`` arrival at slow (ns)     2.333       2.336       2.339       2.340       2.378
cells added, removed, resized, moved              178, 10,    141, 2,     0, 0, 0, 0
                                                  0, 0        0, 0
nets rerouted by the ECO                          648         354         73
strict antenna count on the GDS       0           0           0           0           0
diodes at the macros                  910         910         910         910         906
scan flops                            4,609       4,645       4,667       4,667       4,609
``make accept``, worst (ps)           0.5         0.5         0.6         0.6         0.6
ECO 1 reserve at the E5 low bits      1.049 ns                                        none kept
                                      (0.837)
====================================  ==========  ==========  ==========  ==========  ==========

  Each also passed the four-state check (701 samples) and the floorplan and chain check in
  the same run, and A's ECO 1 reserve check passed (``ECO RESERVE PASS: E5 low bits keep
  1.049 ns``). The grade's layout gives release 1.5's figures to the last digit.
- The release bars (``--release``) were not run.

Open
----

- ECO 1's guard and sticky flops join the nearest leaf with a free sink: 11 of the 32 beside
  the update products joined ordinary leaves, whose clocks come about 0.4 ns before the
  product registers'. B still keeps +0.1269 ns of setup.
- D keeps less than C, against the aim that D keeps at least C's margins: setup 0.1 ps and
  hold 0.005 ps under C's.
- The reserve's margin is small: 1.049 ns on the final table, and 0.933 ns on the routed
  layout before the first repair round.
