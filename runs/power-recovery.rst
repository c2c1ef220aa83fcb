Power recovery
==============

Release 1.0 signs off A, B and C at 103.6, 104.5 and 104.7 mW on the workload at the typical
corner. The locked limits now add a goal of at most 90 mW for every revision. This record
splits 1.0's power, gives the fixes chosen from that split, and the figures of the rebuilt
revisions.

Where the power went in release 1.0
-----------------------------------

``signoff run signoff/frd.toml --only power`` on A's final layout of release 1.0 (the
recorded layout of commit 87698f8's flow, byte for byte the release run's), split by
``tools/power_table.py``. The group figures are the power check's; the clock levels count
cells from the clock ports, and an unnamed combinational cell counts to the unit of the
first named instance that its output reaches.

Power of A 1.0 by group (signoff's power check, typical corner, workload activity)

=================  ========  =====
group              mW        share
=================  ========  =====
clock                 29.70  28.7%
sequential            26.00  25.1%
combinational         18.65  18.0%
macro                 29.26  28.2%
total                103.62  100.0%
=================  ========  =====

Clock group of A 1.0 by level from the port (cells, mW)

=====  =====  ========  =============================================
level  cells  mW        cells by master
=====  =====  ========  =============================================
1          3      0.07  buf_16 3
2          7      0.19  buf_16 7
3         35      0.35  buf_16 34, slgcp_1 1
4         10      0.17  buf_16 4, inv_1 6
5          8      0.19  buf_16 7, slgcp_1 1
6         10      0.26  buf_16 10
7         19      0.45  buf_16 19
8         28      0.57  buf_16 22, buf_8 6
9         29      0.66  buf_16 26, buf_8 3
10        43      0.94  buf_16 34, buf_8 9
11        58      1.48  buf_16 57, buf_8 1
12       129      3.61  buf_16 128, buf_8 1
13       417      9.49  buf_16 412, inv_1 3, inv_4 1, inv_8 1
14       601     11.02  buf_16 508, buf_8 17, inv_1 27, inv_16 1, inv_2 12, inv_4 30, inv_8 6
15       128      0.25  buf_8 23, inv_1 48, inv_2 30, inv_4 27
=====  =====  ========  =============================================

Clock group of A 1.0 by master

==================  =====  ========  ===========
master              cells  mW        uW per cell
==================  =====  ========  ===========
sg13g2_buf_16        1271     29.08         22.9
sg13g2_buf_8           60      0.48          7.9
sg13g2_inv_4           58      0.06          1.1
sg13g2_inv_1           84      0.03          0.3
sg13g2_inv_2           42      0.02          0.6
sg13g2_inv_8            7      0.02          2.4
sg13g2_slgcp_1          2      0.01          6.2
sg13g2_inv_16           1      0.01          5.0
==================  =====  ========  ===========

Combinational group of A 1.0 by unit

============================  ======  =======  ========  =====
unit                          cells   unnamed  mW        share
============================  ======  =======  ========  =====
lane update multipliers        16313     1111      6.15  33.0%
lane prediction multipliers    10889      481      4.25  22.8%
lane control and pipeline      11176     5493      2.92  15.7%
lane rotation multipliers       4982      175      2.23  11.9%
ramp reference                  6371     5971      1.09   5.9%
coefficient adders              1964       81      0.86   4.6%
lane gain multipliers           1842      176      0.75   4.0%
CORDIC                          2110     1959      0.27   1.5%
no named load                    290      290      0.05   0.3%
core registers and bridge       1011      828      0.03   0.2%
other named                       26        8      0.02   0.1%
frame                            559      468      0.01   0.1%
APB                              497      444      0.01   0.1%
result stream                    290      257      0.01   0.0%
output ports                       5        5      0.00   0.0%
fill cells (leakage)          138758        0      0.00   0.0%
============================  ======  =======  ========  =====

Sequential and macro groups of A 1.0 by unit

======================================  ======  ========
unit                                    cells   mW
======================================  ======  ========
lane control and pipeline                 3115     19.93
macro lane 0 model0                          1      4.13
macro lane 0 model 1                         1      4.12
macro lane 0 model 0                         1      4.12
macro lane 1 model0                          1      4.12
macro lane 1 model 1                         1      4.12
macro lane 1 model 0                         1      4.12
ramp reference                             400      2.52
macro lane 0 calibration                     1      1.93
macro lane 1 calibration                     1      1.91
core registers and bridge                  184      1.01
CORDIC                                     151      0.90
lane gain multipliers                       96      0.73
frame                                       91      0.48
macro lane 0 snapshot                        1      0.34
macro lane 1 snapshot                        1      0.34
APB                                        119      0.25
result stream                               33      0.18
======================================  ======  ========

The clock group is 1,525 cells. 1,271 of them are sg13g2_buf_16, 22.9 uW each, which take
29.08 mW for 4,189 registers and 20 macro clock pins, about three sinks per buffer. Levels
13 and 14 from the port (the leaf buffers and the level above them) take 20.5 mW. The
builder also placed 269 dummy loads (inverters and buffers with no output net) for balance.
The tree's own input capacitance is the waste: an sg13g2_buf_16 input is 17.0 fF, a
register clock pin 2.8 fF.

Registers (26.0 mW) and macros (29.3 mW) follow from what the design does every cycle: the
six model macros take 4.1 mW each, a read and a write of every channel's model per sample;
the calibration and snapshot macros 1.9 and 0.3 mW each. The combinational group is led by
the lane multipliers (update 6.2, prediction 4.3, rotation 2.2, gain 0.8 mW), whose operands
change with every sample. No unit is clocked or toggled every cycle while its result goes
unused, so the RTL stays as it is, and the fixes are the clock tree and the sizes.

The clock tree at placement
---------------------------

The tree was judged at the clock stage, before routing: the 1.0 clock stage script up to its
timing repair, with the builder's options below, on the same placed and stitched database,
measured by ``tools/clock_estimate.tcl`` (typical corner, wires estimated from placement).
Its clock group row uses the clock's own toggle rate and compares directly with the power
check's clock group (1.0's tree gives 34.8 mW there and 34.7 mW on the final extracted
layout).

========  ==========================================  ======  =====================  ==========  ======================
variant   builder's buffers                           clock   clock cells            mean        clock-pin slew
                                                      group                          arrival     (99th percentile,
                                                      (mW)                           (ns)        max) (ps)
========  ==========================================  ======  =====================  ==========  ======================
1.0       buf_4, buf_8, buf_16 (chose buf_16), root   34.8    1,265 buf_16, 252      1.698       41.5, 338.0
          buf_16, leaves of 6, 200 um, dummy loads            others
v1        buf_2, buf_4, buf_8 (chose buf_8), 200 um   16.7    978 buf_8              1.697       49.4, 176.3
v2        as v1, tree and leaves buf_4                12.1    808 buf_4, 163 buf_8   2.033       68.4, 202.2
v3        as v1, tree buf_8, leaves buf_2             11.9    610 buf_2, 365 buf_8   1.713       109.1, 161.0
v4        as v1, tree buf_8, leaves buf_4             13.3    610 buf_4, 367 buf_8   1.709       66.5, 162.0
v5        as v4, 350 um                               12.7    614 buf_4, 302 buf_8   1.583       66.5, 179.2
========  ==========================================  ======  =====================  ==========  ======================


Every variant has leaves of up to 8 sinks and no dummy loads. sg13g2_buf_2 leaves (v3) save
little over sg13g2_buf_4 and leave a 99th-percentile clock-pin slew of 109 ps before routing.
sg13g2_buf_8 above the leaves keeps the tree as short as the all-buf_8 one (v4 against v2),
and buffers 350 um apart instead of 200 um take 0.13 ns off the mean arrival (v5). The flow
takes v5, and adds what the review asked for:

- ECO provisions. A leaf that holds an E5 product register or a register on either side of
  the status synchronizer keeps at most 6 sinks: 76 such leaves, 83 sinks moved to the
  nearest other leaf of the same clock with a free sink, none left over 6.
- Macro branches are tapped only from nets that drive tree buffers alone, so no register
  hangs on a branch built early for a macro.
- Each tree cell whose loads see more than 0.16 ns of slew at the slow corner goes up a
  size: 13 cells.
- The free-running tree is balanced with the lane trees: one sg13g2_buf_8 at its root took
  its mean register arrival from 2.184 to 2.283 ns against the lanes' 2.311 ns (slow,
  placement estimate).

The builds
----------

Each build ran the flow's stages at ``THREADS=6`` in a folder of its own under ``build/``;
the figures are sign-off's, from ``signoff run --only power,clocks,slack,electrical`` on the
build's final layout.

- Release 1.0: 103.62 mW, setup +0.0567 ns, hold +0.0290 ns. The starting point.
- Tree v5 with the ECO provisions, the slew sizing and the macro taps, power recovery in the
  last repair round: 84.35 mW, setup +0.0274 ns, hold +0.0465 ns. The clocks check failed:
  lane 0's ``e1_zero_gain`` stood 620 um from its clock driver, at 173.1 ps of slew at
  typical. The rerouting of the 1,717 cells that the recovery resized took the flow's worst
  setup slack from 0.104 to 0.027 ns, and the worst path ended at E7.
- As above, with the E7 registers beside their multipliers, the trees balanced, the far
  registers buffered and the recovery in the first round: 84.53 mW, setup +0.0486 ns, hold
  +0.0376 ns. The electrical check failed: two long-wire buffers drove 335 and 320 fF against
  300 fF, and one SRAM data pin saw 0.605 ns of slew against 0.595 ns.
- As above, with the registers moved off tree nets: not finished. The second repair round's
  routing stopped with DRT-1231, no access point on ``u_lane0.snapshot_memory.macro``
  ``A_DIN[0]``.
- The third build with the fix stage: 84.53 mW, setup +0.0486 ns, hold +0.0344 ns, every
  checked group passed. Recorded as revision A of 1.1.

The fourth build was not repeated: its cause was not found within the session, so its change
(registers on nets that drive tree buffers moved to leaf buffers of their own) is out of 1.1
and review finding 2 stays partly open (below). The third build's layout is A; its clock
stage was run once more in its folder after a stale stage had overwritten the database, and
the 948 clock cells came out with the same names and sizes, as the routed database holds
them.

Every build after routing showed the same weakness of the repair rounds: a net that a round
makes has no extracted wires while the round decides (EST-0027), so the first round left a
fanout buffer of the test_mode net, an sg13g2_buf_1, driving 0.54 pF (-2.6 ns on the
extraction after the round), which the second round mended. What the second round's own
buffers left is mended by the fix stage (``flow/fix.tcl``), an ECO on the second round's
database with the extraction of that database: on A it put one buffer at the SRAM pin and
split the two long-wire nets, and the electrical check then passed.

Revision A of 1.1
-----------------

``signoff run signoff/frd.toml`` (whole run, with ``make signoff-A``) on the recorded layout,
split by ``tools/power_table.py``:

Power of A 1.1 by group (signoff's power check, typical corner, workload activity)

=================  ========  =====
group              mW        share
=================  ========  =====
clock                 11.04  13.1%
sequential            25.98  30.7%
combinational         18.25  21.6%
macro                 29.26  34.6%
total                 84.53  100.0%
=================  ========  =====

Clock group of A 1.1 by level from the port (cells, mW)

=====  =====  ========  =============================================
level  cells  mW        cells by master
=====  =====  ========  =============================================
1          3      0.04  buf_8 3
2          7      0.13  buf_4 1, buf_8 6
3         36      0.27  buf_8 35, slgcp_1 1
4         10      0.11  buf_16 1, buf_4 5, buf_8 4
5         11      0.18  buf_8 10, slgcp_1 1
6         18      0.32  buf_16 1, buf_8 17
7         32      0.57  buf_16 6, buf_2 2, buf_4 6, buf_8 18
8         90      1.38  buf_16 3, buf_2 4, buf_8 83
9        272      2.49  buf_4 235, buf_8 37
10        69      1.58  buf_16 2, buf_4 3, buf_8 64
11       400      3.97  buf_4 400
12         2      0.01  buf_4 2
=====  =====  ========  =============================================

Clock group of A 1.1 by master

==================  =====  ========  ===========
master              cells  mW        uW per cell
==================  =====  ========  ===========
sg13g2_buf_4          652      5.86          9.0
sg13g2_buf_8          277      4.56         16.5
sg13g2_buf_16          13      0.59         45.6
sg13g2_buf_2            6      0.01          2.4
sg13g2_slgcp_1          2      0.01          6.2
==================  =====  ========  ===========

Combinational group of A 1.1 by unit

============================  ======  =======  ========  =====
unit                          cells   unnamed  mW        share
============================  ======  =======  ========  =====
lane update multipliers        16313     1110      6.14  33.6%
lane prediction multipliers    10889      481      4.12  22.6%
lane control and pipeline      11198     5515      2.79  15.3%
lane rotation multipliers       4982      175      2.12  11.6%
ramp reference                  6366     5966      1.09   6.0%
coefficient adders              1964       81      0.83   4.6%
lane gain multipliers           1841      176      0.74   4.0%
CORDIC                          2114     1963      0.26   1.4%
no named load                    334      334      0.06   0.3%
other named                       50       20      0.05   0.3%
core registers and bridge       1003      820      0.03   0.2%
frame                            563      472      0.01   0.1%
APB                              497      444      0.01   0.1%
result stream                    290      257      0.01   0.0%
output ports                       5        5      0.00   0.0%
fill cells (leakage)          143250        0      0.00   0.0%
============================  ======  =======  ========  =====

Sequential and macro groups of A 1.1 by unit

======================================  ======  ========
unit                                    cells   mW
======================================  ======  ========
lane control and pipeline                 3115     19.94
macro lane 0 model0                          1      4.13
macro lane 0 model 1                         1      4.12
macro lane 0 model 0                         1      4.12
macro lane 1 model0                          1      4.12
macro lane 1 model 1                         1      4.12
macro lane 1 model 0                         1      4.12
ramp reference                             400      2.52
macro lane 0 calibration                     1      1.93
macro lane 1 calibration                     1      1.91
core registers and bridge                  184      1.00
CORDIC                                     151      0.89
lane gain multipliers                       96      0.72
frame                                       91      0.48
macro lane 0 snapshot                        1      0.34
macro lane 1 snapshot                        1      0.34
APB                                        119      0.25
result stream                               33      0.17
======================================  ======  ========

The clock group went from 29.70 to 11.04 mW: 652 sg13g2_buf_4, 277 sg13g2_buf_8 and 13
sg13g2_buf_16 (sized up for slew) in place of 1,271 sg13g2_buf_16. Registers went from 26.00
to 25.98 mW, so the slower clock edges (median 55 against 23 ps at typical on placement
estimates) cost no register power. The power recovery took 1,692 cells one size down in the
first repair round (``flow/recover.tcl``): the combinational group went from 18.65 to
18.25 mW. Macros are unchanged.

Clock trees, from ``tools/clock_trees.tcl`` on the final layouts (slow and fast corner, each
in a session of its own):

======================================  ==================  ==================
figure                                  release 1.0         1.1
======================================  ==================  ==================
clk tree, mean arrival, slow            2.149 ns            2.095 ns
lane 0 tree, mean arrival, slow         2.393 ns            2.278 ns
lane 1 tree, mean arrival, slow         2.341 ns            2.223 ns
latest register arrival, slow           2.709 ns            2.594 ns
clk against lane trees, slow            0.24, 0.19 ns       0.18, 0.13 ns
clk against lane trees, fast            0.12, 0.09 ns       0.11, 0.07 ns
hold endpoints under 0.1 ns, fast       150                 92
worst register clock-pin slew, slow     185.8 ps            122.8 ps
registers on macro branch taps          0                   0
registers on nets that drive tree       156                 54
buffers
======================================  ==================  ==================

The clock-pin slew at typical, sign-off's clocks check: 145.73 ps in 1.0, 76.05 ps in A of
1.1 (from the third build; the fix stage touched no clock net).

Review findings on release 1.0
------------------------------

1. Clock buffers: fixed. Tree cells are sized to their loads (above), free sinks are kept only
   at the E5 product leaves and both sides of the status synchronizer (76 leaves, 83 sinks
   moved), and the plan says so. The mean arrival fell by 0.05 to 0.12 ns; the views' latest
   ``clk`` clock-tree path at slow is 2.20 ns against 2.31 ns.
2. Registers on early branches: partly fixed. No register hangs on a macro branch tap (0 in
   both releases: the tap nets of 1.0 drove buffers only too), and taps are now restricted to
   such nets. The finding's register hung on a net of the tree's upper levels that also
   drives leaf buffers, and 54 registers still do (156 in 1.0); the build that moved them
   failed to route, above. Open. A later trial mends the routing stop and builds that layout
   to the end, with less setup and hold slack (run record Registers off tree nets, a
   trial).
3. Hold and tree skew: improved, not removed. One buffer at the root of the free-running
   tree brought it within 0.03 ns of the lane trees on placement estimates; routed, the gap
   is 0.18 and 0.13 ns at slow and 0.11 and 0.07 ns at fast, and 92 endpoints stay under
   0.1 ns of hold at fast (150 in 1.0). The worst hold of A rose from +0.029 to +0.034 ns.
4. ECO headroom: fixed. Clock-pin slew at typical 76.05 ps in A (aim 140 ps); B and C are in
   the release table of the README.
5. Frozen exceptions: fixed. Both ECO configurations name every added flop and every removed,
   resized or moved cell exactly; ``tools/frozen_matches.py`` lists what each entry matches
   in the start and final netlists (excerpt below), and each matches one instance.
6. E7 registers: fixed in placement. The E7 term registers stand on their multiplier's output
   cell after global placement; the E7 group's worst setup path in the flow's report went
   from +0.027 ns (the tree-only build) to +0.149 ns, and E8 keeps +0.439 ns. The E5 product
   registers already stood within about 150 um of their update multipliers and were left.

What each frozen exception of C matches (``tools/frozen_matches.py signoff/frd_eco2.toml
build/eco1/flow/final.v build/eco2/flow/final.v``), first and last entries:

.. code-block:: text

   u_apb.shadow[5]$_DFFE_PN0P_
       final: u_apb.shadow[5]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1)
   u_apb.shadow[6]$_DFFE_PN0P_
       final: u_apb.shadow[6]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1)
   u_apb.st_mask[5]$_SDFFCE_PN0P_
       final: u_apb.st_mask[5]$_SDFFCE_PN0P_ (sg13g2_sdfrbpq_1)
   ...
   u_lane1.e6_offset_overflow$_DFF_P_
       final: u_lane1.e6_offset_overflow$_DFF_P_ (sg13g2_sdfrbpq_1)
   _13097_
       start: _13097_ (sg13g2_nor2_1)
   _13099_
       start: _13099_ (sg13g2_o21ai_1)
   24 entries, each matched as listed

The flow's own report
---------------------

The flow times a merged mode with ``scan_en`` and ``test_mode`` free at the functional
period, so that hold repair covers the shift paths. In it the final A shows -0.557 ns on paths
that start at the ``test_mode`` port (to ``scan_out[3]``, the APB bridge registers, the ramp
reference). ``test_mode`` is held in both signed-off modes (0 in func, 1 in shift at 40 ns),
and sign-off's setup is +0.0486 ns in func and +5.5 ns in shift; release 1.0's flow report
had these paths met. They are not repaired, and are listed here as a difference from 1.0.


Sign-off of the 1.1 layouts
---------------------------

``make -j3 signoff SIGNOFF_THREADS=4 RELEASE=1`` at commit c4eab3b on the recorded builds
(A in ``build/flow``, B and C made again by ``make eco1`` and ``make eco2`` on them at
``THREADS=6``), which ran for each revision the views and their acceptance, ``signoff run
--release``, the four-state check, the scan-shift simulation and the floorplan and chain
check. It ended with ``revision A: pass``, ``revision B: pass``, ``revision C: pass``. This
is not the clean-checkout release run; that run is still to be made.

=====================================  ================  ================  ================
figure                                 A                 B                 C
=====================================  ================  ================  ================
verdict (``--release``)                SIGNOFF PASS,     SIGNOFF PASS,     SIGNOFF PASS,
                                       31 passed         32 passed         32 passed
power, workload at typical             84.53 mW          85.42 mW          85.58 mW
setup WNS, slow, func                  +0.0486 ns        +0.0484 ns        +0.0554 ns
hold WNS, all corners and modes        +0.0344 ns        +0.0350 ns        +0.0338 ns
clock-pin slew at typical              76.05 ps          88.90 ps          118.05 ps
static IR drop                         0.126%            0.125%            0.125%
logic cells                            50,125            50,276            50,389
registers                              4,189             4,225             4,247
cell area                              799,160 um2       802,638 um2       805,318 um2
cells added / removed                                    169 / 10          121 / 2
cells moved / resized                                    3 / 4             0 / 0
``make accept``, worst difference      0.5 ps            0.5 ps            0.5 ps
scan-shift simulation                  4,189 flops       4,225 flops       4,247 flops
four-state check                       701 samples       701 samples       701 samples
=====================================  ================  ================  ================

C's clock-pin slew of 118.05 ps is at ``u_lane0.coef_sat``, the flop that ECO 2 puts on a
leaf 325 um away; B's 88.90 ps is at one of ECO 1's sticky flops.

The layout picture ``runs/route.png`` is A of 1.1 (``make images-final``).
