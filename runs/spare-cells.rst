Spare cells and revision D
==========================

The base gains 32 groups of spare cells (plan, section Spare cells), revisions A, B and C are
rebuilt on it, and revision D is made from C by ECO 3 in the metal alone (interface, Revision
D). Every build here ran at ``THREADS=6`` in ``build/`` of the main checkout; the whole
sign-off of each revision ran with ``-j 4`` into the revision's own ``signoff`` folder, with
the views, their acceptance, the four-state check, the scan shift simulation and the
floorplan and chain check, as ``make signoff`` runs them. These are development builds, not
the clean-checkout release run of release 1.2.

Revision A
----------

Three builds, each from the stage that changed.

1. The repair stage stopped:
   ``[ERROR ODB-0368] Attempt to change master of dont_touch instance
   spare_lane0_coef_b2_0_buf_0``. The power recovery of the first repair round
   (``flow/recover.tcl``) sizes cells down by its own swaps and did not ask whether a cell
   is kept. It now leaves dont_touch cells alone.
2. The flow ran to the end, and its final report showed -1.6 ns on paths from ``scan_en``
   at the functional period in the flow's own mode:
   ``fanout22048/X (sg13g2_buf_1)`` drove 0.491 pF of the scan enable's tree at 2.9 ns of
   transition, against 0.3 pF and 2.51 ns. The fix stage listed the net, but took its load
   pin ``ANTENNA_115/A`` first (violators come in name order) and put a buffer beside it,
   which left the driver as it was. The fix stage now takes the violations net by net and
   mends a net whose driver misses at the driver: an ``sg13g2_buf_1`` or ``_2`` becomes an
   ``sg13g2_buf_4``, another driver splits its loads. Rebuilt from the fix stage:
   ``fix: fanout22048 goes from sg13g2_buf_1 to sg13g2_buf_4``, and the final stage now
   fails on any slew or capacitance miss left on its extraction (none).
   Sign-off of that build (``make signoff-A``) failed three checks:

   - grid: ``1088 supply pins are on no net of their kind``, the supply pins of the 544
     dont_touch spare gates and ties, which ``global_connect`` skips. LVS passed, since the
     rails join them in the layout.
   - electrical: ``capacitance/func/slow_1p08V_125C: 1 pins over; worst place19997/X 300.9 fF
     (at most 300)``; the flow's extraction had it under 300 fF.
   - ir: no figure, since the grid check failed.

   Its other figures: setup +0.1134 ns, hold +0.0502 ns, 84.696 mW.
3. The final stage releases dont_touch cells for ``global_connect``, and the fix stage
   judges the limits with 2% more capacitance than its extraction gives. Rebuilt from the
   fix stage (``fix: place19997 goes from sg13g2_buf_1 to sg13g2_buf_4`` among five
   repairs), the whole sign-off passed every check but ``rebuilt``, which compared release
   1.1's committed views; with A's views rebuilt and committed, ``make accept`` passed
   (worst difference 0.5 ps) and the ``rebuilt`` check passed on the next revisions' runs.

Revision A's figures, from the third build's sign-off: setup +0.1398 ns, hold +0.0502 ns,
power 84.694 mW, clock-pin slew 92.8 ps at typical, static IR drop 0.116%, 50,125 logic
cells and 52,814 synthesized cells as before, 64,102 placed cells; XCHECK PASS (701
samples), SCAN PASS (4,221 flops on 8 chains), floorplan and chain check 0 failed,
``spare_cells  32 groups, 416 spares and 160 ties, 0 in use``.

The groups, from the placement log (``spares:`` lines; x and y in um):

==============  ======  ===================================================================
region          groups  places
==============  ======  ===================================================================
lane 0 adders   5       (1229, 1403) (790, 1049) (712, 1112) (1442, 1015) (996, 1051)
lane 1 adders   5       (1223, 236) (1233, 442) (784, 404) (1547, 631) (1205, 612)
restart window  1 + 1   lane 0 (1613, 396), lane 1 (1482, 321), on ``clk``
gain select     1 + 1   lane 0 (784, 1303), lane 1 (831, 257)
core registers  4       (1449, 195) (1515, 165) (1607, 181) (1726, 121)
status, core    2       (1539, 102) (1643, 114)
status, APB     2       (1567, 97) (1623, 104)
APB read path   3       (1587, 45) (1606, 36) (1625, 43)
tone words      2 + 2   lane 0 (1659, 1204) (1659, 1255), lane 1 (1741, 944) (1739, 959)
frame           3       (1786, 153) (1906, 93) (2064, 163)
==============  ======  ===================================================================

The picture runs/spares.png marks them on A's final layout, beside runs/route.png.

The spares' cost, against release 1.1's A: the power goes from 84.53 to 84.69 mW, which
also holds the fix stage's setup sizing and the other changes of this build, so the spares
cost at most 0.16 mW; the placed cell area grows by their 6,677 um2 (0.8%).

Revisions B and C
-----------------

``make eco1`` and ``make eco2`` on the new A, with the scripts unchanged but for the new
register placement: a new register that stands more than 60 um from the middle of its
clock leaf's sinks moves beside them. ECO 1 moved 17 of its 36 flops so (by 89 to 113 um),
and ECO 2 both ``coef_sat`` flops (by 329 and 189 um). Each ECO left every spare cell in
place.

- B: 176 cells added, 10 removed, 0 resized, 0 moved. Its frozen table listed three
  buffers that release 1.1's ECO 1 resized and moved; this build does not touch them, and
  the frozen check failed on ``3 frozen.except names that match no change: fanout20615,
  fanout22038, fanout22051``. They are gone from the list. Sign-off otherwise passed:
  setup +0.0879 ns, hold +0.0502 ns, 85.556 mW, clock-pin slew 92.9 ps, IR drop 0.116%.
- C: the frozen check failed on ``fanout21013 (was 1640.64 60.48 MX, is 1640.16 60.48
  MX)``, a buffer of the APB read path that legalization of the new cells shifted by one
  site; it joins the exact exception list.
  Sign-off otherwise passed: 120 cells added, 2 removed, 1 resized, 1 moved; setup +0.0873
  ns, hold +0.0504 ns, 85.692 mW, clock-pin slew 93.0 ps (118.1 ps in release 1.1, at
  ``u_lane0.coef_sat``, which now stands beside its leaf's sinks), IR drop 0.116%; SCAN PASS
  (4,279 flops).

With the views rebuilt and committed and the exception lists corrected,
``signoff run signoff/frd_eco1.toml --only frozen,rebuilt`` and the same for
``frd_eco2.toml`` passed (6 of 6 frozen items, 4 of 4 rebuilt items each), and ``make
accept`` passed on B and C (worst difference 0.5 ps).

Revision D
----------

``make eco3`` on the new C, in 5 minutes. The log's lines (``flow/eco3.tcl``):

::

    eco3: HOLD0 loads like u_core_regs.lane_en\[0\]$_SDFFE_PP0P_: enable _04055_, not reset _08278_, data cal_wdata\[2\]
    eco3: HOLD0 register                       spare_core_regs_2_flop_0 (sg13g2_sdfrbpq_*) 26 um away
    eco3: HOLD1 register                       spare_core_regs_1_flop_0 (sg13g2_sdfrbpq_*) 122 um away
    eco3: CTRL read term _04021_
    eco3: identifier term _07392_, active low on _13114_
    eco3: lane 0 zero gain ORed with HOLD0 at u_lane0.e1_zero_gain$_DFF_P_/D
    eco3: HOLD0 reaches lane 0's zero-gain gate over 237 um, with 0 repeaters
    eco3: lane 1 zero gain ORed with HOLD1 at u_lane1.e1_zero_gain$_DFF_P_/D
    eco3: HOLD1 reaches lane 1's zero-gain gate over 203 um, with 0 repeaters
    eco3: 18 spares used
    eco3: wires of 30 nets routed again, 46 nets touched
    [INFO ANT-0002] Found 0 net violations.

The spares used, 18 of 416, by region (floorplan check on D's final database:
``spare_cells  32 groups, 416 spares and 160 ties, 18 in use``):

==========================  ====  ==================================================================
region                      used  cells
==========================  ====  ==================================================================
core registers              12    groups 1 and 2: two flops (``HOLD1``, ``HOLD0``), four inverters,
                                  four AOI21, two OAI21
APB read path               2     ``spare_apb_read_1_inv_0``, ``spare_apb_read_2_nand2_1`` (ID bit 1)
lane 0 restart window       2     ``spare_lane0_restart_0_nor2_0``, ``spare_lane0_restart_0_inv_1``
lane 1 restart window       2     ``spare_lane1_restart_0_nor2_0``, ``spare_lane1_restart_0_inv_0``
all other regions           0
==========================  ====  ==================================================================

ID bit 0's read-value gate ``_13114_`` takes the tie-high net of the nearest group
(``spare_status_core_1_high``) on the pin that carried the identifier term. Left for a later
change: 398 spares, 40 of 52 among the core registers, 37 of 39 in the APB read path and 11
of 13 in each restart window. The hold wires were 237 and 203 um long, under the 500 um
from which the script adds a repeater, so no spare buffer was used.

Against C's final DEF (a comparison of each net's routing): 49 nets have other wires and 16
are new, which are the 65 ``nets_rerouted`` of sign-off's frozen check. Their changed
segments lie on Metal1 (40 nets), Metal2 (57), Metal3 (48), Metal4 (21) and Metal5 (3),
none on TopMetal1 or TopMetal2. Among them are nine clock nets that the router redrew beside
the changed ones (``clknet_0_pclk``, ``clknet_2_2_0_clk_regs``, ``delaynet_0_clk`` and six
more); their cells, places and sinks are C's.

D's whole sign-off (``signoff/frd_eco3.toml``) passed 30 checks. The frozen table: base
layers, clock tree, pins, pin order and outline ``0 changes`` each; ``cells_added`` 0,
``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 65. It names
no exception, so nothing in it is matched by one. Equivalence with the resynthesized RTL of
D: 4,251 of 4,251 registers' next states, 117 outputs and 3,080 macro inputs proved equal. Setup
+0.0870 ns (``u_lane0.harmonic[1].e4_harmonic_gain/q[0]`` to ``e5_sin_delta[10]``, a path
ECO 3 does not touch), hold +0.0504 ns, 85.693 mW, clock-pin slew 93.0 ps, clock arrival
2.113 ns at slow as in C, IR drop 0.116%. Two checks failed, both on files committed after
the run: ``rebuilt`` (``there is no file views/D/frd.lef``) and ``record`` (``runs/signoff.csv
has no row for frd_eco3``). D's views are since committed, its LEF equal to C's but for the
revision in the first line, and ``make accept`` passed (worst difference 0.5 ps); the rows
of all four configurations were recorded by ``signoff run --only placement,power,slack
--record``. XCHECK PASS (701 samples), SCAN PASS (4,279 flops on 8 chains), floorplan and
chain check 0 failed.

At commit ``7df6083``, with the views and record rows in place,
``signoff run signoff/frd.toml --release`` gave ``SIGNOFF PASS frd: 31 passed`` (setup
+0.1398 ns, hold +0.0502 ns, 84.69 mW), and the same for ``frd_eco3.toml`` passed 31 checks
and failed ``record``: ``10 figures are not in runs/signoff.csv (--record writes them)``,
since D's rows came from a partial run. ``signoff run signoff/frd_eco3.toml --only
bench,size,routing,constrained,exceptions,sdc,placement,power,slack --record`` then wrote
its 17 figures.

What was not run here: the clean-checkout release run of release 1.2, and whole sign-offs of
B and C with their committed views and exception lists (only their frozen and rebuilt checks
were rerun). The release run has since done both, on layouts byte for byte these (run record
Release 1.2 run).

Clock trees of A
----------------

``tools/clock_trees.tcl`` on A's final layout, at the slow and at the fast corner, each in a
session of its own, for review findings 2 and 3 of release 1.0. Release 1.1's A is from the
run record Power recovery.

======================================  ==================  ==================
figure                                  1.1                 A with spares
======================================  ==================  ==================
clk tree, mean arrival, slow            2.095 ns            2.086 ns
lane 0 tree, mean arrival, slow         2.278 ns            2.245 ns
lane 1 tree, mean arrival, slow         2.223 ns            2.279 ns
latest register arrival, slow           2.594 ns            2.543 ns
clk against lane trees, slow            0.18, 0.13 ns       0.16, 0.19 ns
clk against lane trees, fast            0.11, 0.07 ns       0.09, 0.09 ns
hold endpoints under 0.1 ns, fast       92                  100
worst register clock-pin slew, slow     122.8 ps            148.0 ps
registers on macro branch taps          0                   0
registers on nets that drive tree       54                  36
buffers
======================================  ==================  ==================

The clk tree now has 1,204 registers and each lane tree 1,445, with the 32 spare flops on
the leaves beside their groups. The tree is rebuilt on the new placement, so the lanes'
order against the free-running tree changed. Fewer registers hang on upper levels of the
tree, and the worst hold at fast rose from +0.0344 to +0.0502 ns, but the gap between the
trees is not closed, so both findings stay listed. The worst clock-pin slew at slow is
148.0 ps (``u_lane1.harmonic[1].upd_cos_digits[18]``, on a leaf of lane 1's update registers
with six more pins above 146 ps, no spare flop among them), against 122.8 ps in 1.1. Sign-off
judges clock-pin slew at typical, where A's worst is 92.8 ps.
