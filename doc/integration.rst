Nasturtium-FRD integration
==========================

The block ``frd`` is handed to the top level as one hard macro in IHP SG13G2, with an
L-shaped outline whose northeast notch belongs to the tone synthesizer. Every revision (the
base A, the ECO revisions B and C, and revision D, made from C in the metal alone) comes with
the same set of views, built from that revision's routed folder.

From release 1.2 the base carries 32 groups of spare cells for metal-only changes (plan,
section Spare cells). Release 1.3 changes the lanes' RTL in two cases at the ports (a lane
that locks again within six cycles of its last sample, and a calibration write that meets
the lane's read of its entry; design review, rows L1 and L2). The GDS, netlists and timing
views of A to D therefore change from release 1.2, while the LEF, the pins and the outline
stay as they were.

Views of each revision
----------------------

``make views VIEWS_REV=REV VIEWS_FLOW_DIR=DIR`` builds the views of a revision into
``build/views-REV`` from the routed files in ``DIR`` (``build/flow`` for A).
``make views-update`` copies the LEF and the three Liberty files into ``views/REV``, where
they are committed. The sign-off rebuilt check compares the committed copies with a fresh
build.

==================  ==========================  ========================================
view                file                        source
==================  ==========================  ========================================
layout              ``frd.gds``                 copy of the routed GDS
abstract            ``frd.lef``                 write_abstract_lef, cut to the L
timing              ``frd_slow.lib``,           write_timing_model, one OpenROAD session
                    ``frd_typ.lib``,            a corner, checks with the block's OCV
                    ``frd_fast.lib``
netlist             ``frd.v``                   copy of the final netlist
parasitics          ``frd_slow.spef``,          the flow's extracted SPEF, with its
                    ``frd_typ.spef``,           capacitance scaled by 1.12 at slow and
                    ``frd_fast.spef``           0.88 at fast
constraints         ``frd_func.sdc``,           write_sdc of the sign-off constraints
                    ``frd_shift.sdc``           in each mode, read at the slow corner
==================  ==========================  ========================================

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C). The
SRAM macros enter each corner with their own Liberty, whose fast view is characterized at
-55 C.

``make accept`` checks the committed views as the top reads them, and ``make accept-damaged``
shows that it rejects a LEF with an obstruction in the notch and a Liberty with one setup
value 100 ps short. Both need ``VIEWS_REV`` and ``VIEWS_FLOW_DIR`` like ``make views``.

Placement, orientation and the notch
------------------------------------

The box is 2,608.32 x 1,632.96 um with the origin at its southwest corner. The notch is
912.96 x 653.94 um, from (1,695.36, 979.02) to the northeast corner. The LEF gives the L as
an OVERLAP polygon, and no obstruction of the block lies in the notch, so the tone synthesizer
can be placed there. The block is meant to be placed R0. The LEF allows X and Y symmetry, but
a mirrored block puts the notch in another corner, and the pin edges below move with it.

Inside the L, Metal1 to Metal5 and TopMetal1 are obstructed, less each pin and its spacing.
TopMetal2 is free over the whole block.

Pins by edge
------------

The pin shapes of the final layout lie on four edges. The counts and places below were read
from revision A's routed database (final.odb) in an OpenROAD session, and the LEF repeats
them.

=======================  ==============================  =====  =======  =============================
edge                     ports                           pins   layer    from, to (um)
=======================  ==============================  =====  =======  =============================
west (x = 0)             ``iq0_*``, ``iq1_*``            68     Metal3   y 349.76 to 1,283.42
notch west (x = 1,695)   ``tone0_*``                     25     Metal3   y 1,176.32 to 1,267.04
notch south (y = 979)    ``tone1_*``                     25     Metal2   x 1,725.50 to 1,817.66
south (y = 0)            clocks, resets, strobe, result  138    Metal2   x 1,496.06 to 2,548.22
                         stream, APB, scan
=======================  ==============================  =====  =======  =============================

``make accept`` places the LEF in a larger outline with a hard placement blockage over the
notch and finds every signal pin on the boundary, every tone pin on its notch edge and no
pin under an obstruction.

Supplies
--------

The supply pins are the TopMetal1 straps, 2.2 um wide, vertical, 34 of VDD and 35 of VSS.
Each net repeats every 75.6 um, and a VDD strap stands 37.8 um east of each VSS strap. The
first VSS strap starts at x = 22.58 um and the first VDD strap at x = 60.38 um. West of the
notch the straps run from y = 11.12 to 1,621.84 um, and under the notch they end at
977.38 um. The chip lands them with its TopMetal2 straps through TopVia2. The block has no
TopMetal2 shape of its own, and ``make views`` stops if one appears.

The static IR-drop limit is shared with the chip. The block takes 1.5% measured from these
pins and leaves 1.5% to the chip's grid down to them.

On the workload at the typical corner, the block draws 86.47 mW in A, 87.33 mW in B and
87.46 mW in C and 87.47 mW in D of release 1.4 (sign-off's power check, run record Release
1.4 run). Release 1.5's A drew 86.78 mW, B 87.63 mW, C and D 87.77 mW and its grade
97.73 mW (run record Release 1.5 run). Release 1.6's A draws 87.24 mW, B 88.08 mW, C and D
88.23 mW and its grade 97.73 mW (run record Release 1.6 run). A draws 0.46 mW more than in release 1.5;
that run did not split the difference between the 111 buffers that clock the E5 product
registers late and the rest. Release 1.3's layouts drew
88.5 mW in A, 89.3 mW in B, 89.45 mW in C and 89.45 mW in D, and release 1.2's 84.7, 85.6 and
85.7 mW: the lanes' write-back forwarding of release 1.3 added 3.8 mW, most of it in bypass
registers that loaded in every cycle (run record Lane macro access), and release 1.4 gives
those registers a clock gate of their own, which saves about 2 mW.

Clocks
------

``clk`` (137.5 MHz) and ``pclk`` (50 MHz) are asynchronous. Both enter on the south edge.
The Liberty includes each clock tree's insertion, so the arcs count from the clock pin of the
block, and it carries no driving cell on the clock pins. The clock tree paths in the views
are below (``make views``, from the flat timing of the final layout with the corner SPEF).
The earliest ``clk`` figures are set by the SRAM clock branches, which are tapped ahead of
the registers (see the plan, Clock tree).

=====  =========  ==============  ==============  ==============  ==============
clock  corner     earliest (ns)   latest (ns)     release 1.3     release 1.2
=====  =========  ==============  ==============  ==============  ==============
clk    slow       1.55            2.63            1.21, 2.20      1.23, 2.17
clk    typical    0.98            1.71            0.77, 1.43      0.79, 1.42
clk    fast       0.66            1.17            0.53, 0.97      0.54, 0.97
pclk   slow       0.45            0.74            0.45, 0.47      0.47, 0.66
pclk   typical    0.29            0.47            0.29, 0.31      0.30, 0.42
pclk   fast       0.20            0.32            0.20, 0.21      0.20, 0.28
=====  =========  ==============  ==============  ==============  ==============

These are revision A's figures of release 1.4 (rise edge). The committed views of A to D
are release 1.6's, whose clock paths were not read into this table. Release 1.4's views of
B, C and D gave the same figures to 4 ps. Sign-off's mean ``clk`` arrival at slow was 2.367
ns in A, 2.368 ns in B and 2.370 ns in D of release 1.4 (release 1.3: 2.080 ns in A), and
was 2.308 ns in A, 2.307 ns in B and 2.309 ns in C and D of release 1.5, and is 2.333 ns
in A, 2.336 ns in B, 2.339 ns in C and 2.340 ns in D of release 1.6. The tree of release 1.4 is later by about
0.3 ns: its builder balances the lane trees, behind their clock gates, against the
free-running tree with delay buffers. The ``pclk`` registers' own arrivals at slow lie from
0.681 to 0.983 ns, mean 0.729 ns (``tools/clock_trees.tcl`` on A's final layout), partly
later than the latest ``pclk`` path of the model. The model's figure
is what write_timing_model gives, and ``make accept`` compares the ports' checks and
clock-to-output times, not this figure. The ``pclk`` tree is built of sg13g2_buf_4 and sg13g2_buf_8
where release 1.0 used sg13g2_buf_16, which took its latest arrival from 0.47 to 0.65 ns at
the slow corner in 1.1; the top should take the figures from the Liberty, as before.

write_timing_model gives the clock-to-output arcs without derates, so the top's 5% derates
on the block's delay arcs give the same early and late figures as the flat timing. It also
ignores derates in the setup and hold values, which the top does not derate. The views build
therefore takes every setup and hold value again from the flat paths with the block's 5%
OCV, and takes out the budget driver's delay into the block's pin, which the top counts
itself. The resets ``rst_n`` and ``presetn`` are asynchronous and keep the model's values.
The top bounds them by set_max_delay, as the block does.

Port budgets
------------

The budgets are the specification's, counted from the clock edge at the top. Each port is
driven by an sg13g2_buf_4 and loaded with 10 fF.

===============================  =====  ==================  ==================
ports                            clock  input delay (ns)    output delay (ns)
===============================  =====  ==================  ==================
``iq0_*``, ``iq1_*``             clk    0.0 to 2.6
``ramp_strobe``                  clk    0.0 to 3.8
``res_ready``                    clk    0.0 to 3.6
``res_data``, ``res_valid``      clk                        0.0 to 3.6
``tone0_*``, ``tone1_*``         clk                        0.0 to 2.9
``apb_*``                        pclk   0.0 to 8.0          0.0 to 8.0
``scan_*`` (functional mode)     clk    0.0 to 2.0          0.0 to 2.0
===============================  =====  ==================  ==================

``make accept`` times each corner's Liberty in a top with one ``frd`` instance under these
budgets and compares every port's setup and hold required times and its clock-to-output
times, for rising and falling data, with the flat block on its final layout under the same
constraints and corner. The tolerance is 20 ps at every port. That is below the block's
smallest hold slack at sign-off (29 ps, fast corner) and far above the table interpolation
of the Liberty. For
revision A (``make accept``, 251 ports with a budget) the worst difference is 0.4 ps at every
corner, on the clock-to-output of the result stream and tone words. Twenty-two ports (the
unused byte address bits, ``scan_en`` and ``scan_out``) have no path in functional mode,
in the flat block and in the view alike.

Resets
------

The block has one reset for each clock, both active low: ``rst_n`` for the core on ``clk``
and ``presetn`` for the APB side on ``pclk``. Either may be asserted at any time, and they
may be released in either order. Both clocks must run while either reset is asserted.

===========  =====  ==================================================  ==========================
reset        clock  assertion and release                               minimum length
===========  =====  ==================================================  ==========================
``rst_n``    clk    both edges pass two ``clk`` flops                   8 ``pclk`` cycles (160 ns)
``presetn``  pclk   asserted asynchronously, released through two       8 ``pclk`` cycles (160 ns)
                    ``pclk`` flops
===========  =====  ==================================================  ==========================

The minimum lengths are those of the interface specification, section Resets. ``rst_n`` is
a synchronous reset of the core, so that no register that drives a macro pin or a clock-gate
enable changes between clock edges, and it acts within 3 ``clk`` cycles. Its state reaches
the APB side through a catch flop that ``rst_n`` sets asynchronously and two ``pclk`` flops.
The APB side therefore sees the core in reset from at most 3 ``pclk`` cycles after ``rst_n``
falls until 3 to 4 ``pclk`` cycles after it rises.

Both reset pins are bounded in the SDC by set_max_delay of one core period
(7.272 ns) to their first flops, and their hold checks are dropped.

===========  ============================================  ============================================
reset alone  core                                          APB side
===========  ============================================  ============================================
``rst_n``    every register is reset: lanes off, ``CTRL``  accesses to core registers complete with
             and ``PHASE_INC`` 0, ``STATUS`` flags and     PSLVERR and no effect, transfers in flight
             counters 0, frame and result stream empty,    end with PSLVERR, ``ID`` and ``STATUS``
             ramp phase 0. The calibration tables are      reads are served and the ``STATUS`` shadow
             kept.                                         reads 0
``presetn``  lanes, frames, tone words and the result      every register is reset except the
             stream run on                                 bridge's command, address and data,
                                                           ``apb_ready`` is 0 while ``presetn`` is
                                                           asserted, and the ``STATUS`` shadow reads 0
                                                           until the next round trip
===========  ============================================  ============================================

- ``toneN_valid`` and ``res_valid`` fall within 3 ``clk`` cycles of ``rst_n`` and stay 0
  until the core is out of reset. Result words not yet taken are lost, and the first-word
  flag (bit 15 of ``res_data``) marks the start of the next frame.
- The core ignores ``iqN_*``, ``ramp_strobe`` and ``res_ready`` while it is in reset.
- A clear sweep follows the release of ``rst_n`` and keeps the lanes waiting for about 260
  cycles. Firmware then sets ``CTRL.LANEn_EN`` again.
- A calibration write in flight at ``rst_n`` may or may not take effect. A bridge write in
  flight at ``presetn`` takes effect whole or not at all.
- ``ID`` and ``STATUS`` reads take wait states in the first 2 ``pclk`` cycles after
  ``presetn`` is released.
- In revision C the flags ``COEF_SAT0`` and ``COEF_SAT1`` are core registers. ``rst_n``
  clears them and ``presetn`` alone does not, so after an APB reset the first status round
  trip shows them again.

With ``test_mode`` at 1 both reset synchronizers are bypassed and the pins act on the
registers directly, so the tester controls every reset. The tester holds both resets
released while the chains shift.

Scan chains and shift mode
--------------------------

The block is full scan with 8 chains. Chains 0 to 6 hold the ``clk`` flops, those behind the
lane clock gates included, and chain 7 holds the ``pclk`` flops, so no shift path crosses
between the clocks. The scan flops are swapped in at placement and stitched on the placed
database. The RTL ties ``scan_out`` low, so only the layout netlist (``frd.v``) has the chains.

=============  ===  =====  ==============================================================
port           dir  width  use
=============  ===  =====  ==============================================================
``scan_in``    in   8      chain inputs, bits 0 to 6 on ``clk`` and bit 7 on ``pclk``
``scan_out``   out  8      chain outputs, in the same order
``scan_en``    in   1      1 selects the shift input of every scan flop
``test_mode``  in   1      1 opens both lane clock gates, bypasses both reset synchronizers
                           and passes the chain ends to ``scan_out``
=============  ===  =====  ==============================================================

In functional mode ``scan_en`` and ``test_mode`` are held at 0. Each chain leaves the block
through an AND gate with ``test_mode``, so ``scan_out`` is 0 in functional mode.

Shift mode (``shift`` in the sign-off configuration) has these conditions:

- ``clk`` and ``pclk`` both run at 25 MHz (40 ns), with the clock uncertainties of
  functional mode.
- ``scan_en`` and ``test_mode`` are 1, and ``rst_n`` and ``presetn`` are held at 1.
- The tester drives and samples every port with a budget of 0 to 10 ns, a quarter of the
  shift period, against the clock of the registers behind it. That is ``pclk`` for the APB
  ports and chain 7, and ``clk`` for every other port.

``frd_shift.sdc`` in the views holds these constraints. Revision A meets setup in shift mode
with 5.512 ns to spare at the slow corner (run record Fourth whole sign-off run, section
Second repair round: fifth whole run).

The ``clk`` chains are cut from the placed flops in strips of 40 um, west to east and back,
into seven chains of equal length. No chain ends on the first stage of a synchronizer. In
revision A the final netlist has 4,189 scan flops, with 581 on each ``clk`` chain and 122 on
chain 7 (run record Scan stitching and the shift simulation, and the scan stage's log
``build/flow/logs/scan.log``). ``make signoff`` runs the shift
simulation on the final netlist (``tools/run_scan_shift.sh``). It shifts a random pattern of
2,000 bits through every chain at the 40 ns period and fails unless each chain returns it at
one delay and the delays add up to the number of scan flops.

The ECOs add their flops as scan flops. Each new flop is connected to an existing clock leaf
with a free sink and is placed in the chain directly after a scan flop of that leaf. ECO 1
adds ``clk`` flops beside the E5 registers of both lanes. ECO 2 adds, in each lane, an overflow
flop beside each coefficient adder and the event flop, and flops at the status flags, mask
and status word on ``clk``, and at the mask and status shadow
on ``pclk``, so chain 7 grows as well. The chains of revisions B and C are therefore longer
than those of A, each by the flops that joined it. Their lengths are given in the run records
of those revisions, from the shift simulation on their own final netlists, and a test
program must take the lengths of the revision that it tests.

Revisions
---------

Each ECO revision is made by a script on the routed database of the revision before it.
The patch in ``eco/`` changes a copy of the previous revision's RTL, model and testbench, the
copy is synthesized again, and ``flow/eco.tcl`` edits the routed database to match it.

========  ==========================================  ==================  ===============  ==============================
revision  content                                     patch               make target      starts from
========  ==========================================  ==================  ===============  ==============================
A         base, RTL frozen at commit 87698f8                              ``make gds``     synthesis of ``rtl/``
B         A with ECO 1, convergent rounding of the    ``eco/eco1.patch``  ``make eco1``    routed database of A
          ten coefficient updates                                                          (``build/flow/final.odb``)
C         B with ECO 2, sticky coefficient            ``eco/eco2.patch``  ``make eco2``    routed database of B
          saturation flags ``COEF_SAT0`` and                                               (``build/eco1/flow/final.odb``)
          ``COEF_SAT1``
D         C with ECO 3, adaptation hold bits          ``eco/eco3.patch``  ``make eco3``    routed database of C
          ``HOLD0`` and ``HOLD1`` and ``ID``                                               (``build/eco2/flow/final.odb``),
          0x46524432, metal-only                                                           spare cells only
========  ==========================================  ==================  ===============  ==============================

``make eco2`` builds revision B first when it is missing, and ``make eco3`` revision C.
Revision D adds, removes, resizes and moves no cell: ``flow/eco3.tcl`` rewires spare cells
of C's layout and routes the changed nets again on Metal1 to Metal5 (run record Spare cells
and revision D). The sign-off configurations are
``signoff/frd.toml``, ``signoff/frd_eco1.toml``, ``signoff/frd_eco2.toml`` and
``signoff/frd_eco3.toml``, with the same limits, modes and port budgets. Revision D's frozen
table keeps C's base layers (every cell, fill included, in its place), clock tree, pins,
their order and outline, with no cell added, removed, resized or moved. Each ECO configuration has a frozen table that names its
starting database and keeps its clock tree, the placement of every starting cell (macros
included), the pins, their order and the outline, within at most 200 cells added and 300
moved. The macro name (``frd``), the ports and the outline are therefore the same in every
revision, and the top takes the views of one revision in place of another.

ECO 2's script also applies to revision A alone, as far as one trial ran it (run record
ECO 2 on revision A, a trial). ``make eco2a`` takes the RTL and model parts of
``eco/eco2.patch`` onto a copy of A's sources, since the bench part extends ECO 1's rounding
cases and does not apply to A, and runs the same ECO stages with the same target nets on A's
routed database. ``make eco2a-signoff`` then gave SIGNOFF PASS on a configuration written
from C's (frozen table started from A), with 113 cells added, 2 removed, 1 moved and 1
resized, +0.058 ns of setup and +0.030 ns of hold. What the trial did not run: ECO 2's
directed bench cases (the copy keeps A's bench), the views and their acceptance. It is no
revision: a stepping with ECO 2 alone would need the bench part rebased onto A and its own
configuration and views, and its clock-pin slew at typical was 148.96 ps against the limit
of 150 ps, 3 ps more than in C, since new wires run beside one long clock leaf.

The register map differs in ``STATUS``, and in revision D in ``CTRL`` and ``ID``:

========  ===================================================  ==========================
revision  ``STATUS`` bits 6:5                                  write mask to the core
========  ===================================================  ==========================
A, B      read 0, writes have no effect                        bits 4:0
C         ``COEF_SAT1``, ``COEF_SAT0``, sticky, W1C, cleared   bits 6:0
          by ``rst_n`` only
========  ===================================================  ==========================

The rounding of revision B has no register or enable. It changes the new model, and through
it the tone words and the result words, while ports, registers and cycle timing stay as in A.
The rules are in the interface specification, sections Revision B: convergent rounding and
Revision C: coefficient saturation flags. ``ID`` reads 0x46524431 in revisions A, B and C,
which no register tells apart, and 0x46524432 in revision D, the stepping with the hold bits
(``CTRL`` bits 2 and 3, interface section Revision D). Firmware tells D by its ``ID``; on A,
B and C the hold bits read 0 and a write to them has no effect.

Each revision has a folder of committed views:

========  ===========  ========================================================
revision  folder       command
========  ===========  ========================================================
A         ``views/A``  ``make views`` (``VIEWS_REV=A`` and ``VIEWS_FLOW_DIR=build/flow``
                       are the defaults)
B         ``views/B``  ``make views VIEWS_REV=B VIEWS_FLOW_DIR=build/eco1/flow``
C         ``views/C``  ``make views VIEWS_REV=C VIEWS_FLOW_DIR=build/eco2/flow``
D         ``views/D``  ``make views VIEWS_REV=D VIEWS_FLOW_DIR=build/eco3/flow``
========  ===========  ========================================================

For the top, revision D changes nothing but the timing views' figures: its LEF equals C's
but for the revision named in the first line, its ports and pins are C's, and its clock tree
is C's, cell for cell. Its clock latency and power are in the README's table and the run
record Release 1.4 run (sign-off's mean ``clk`` arrival at slow: 2.370 ns, C's tree).

The routed folder must exist before ``make views`` is run, since the views build does not
start the flow. ``make views-update`` and ``make accept`` take the same two settings. The
LEF and each Liberty file name their revision in their first line.

150 MHz grade
-------------

The grade ``frd_150`` is revision A's function with ``clk`` at 6.666 ns (150 MHz), laid out in
A's outline with A's pins (plan, 150 MHz speed grade). The figures and views below are those
of the grade's build in release 1.4, on the RTL with the bypass words' clock gate (run record
Release 1.4 run; signed off with the release bars). Its committed views are release 1.5's
(run record Release 1.5 run), which add the diodes at the macros. Its views are committed under
``views/G150`` (``make views VIEWS_REV=G150 VIEWS_FLOW_DIR=build/g150 GRADE=150
VIEWS_CONFIG=signoff/frd_150.toml``), and its LEF equals A's but for the revision in its first
line, which CI checks. A top that drops the grade in place of A changes the following:

- ``clk`` runs at 6.666 ns. ``pclk``, the shift clocks, the uncertainties and the derates stay.
- The port budgets stay the same in ns, since the chip around the block keeps its external
  delays. Each ``clk`` port path therefore has 0.606 ns less inside the block, which the
  grade's sign-off covers.
- The reset pins are bounded by one core period, 6.666 ns, to their first flops.
- The latency from sample to tone word is 10 cycles, 66.7 ns (72.7 ns in the base), and a
  frame of 512 results takes 9,487 cycles, 63.2 us.
- The grade clocks the lane product registers late on purpose (useful skew, up to about
  0.6 ns after the lane's mean at the slow corner). The latest ``clk`` arrival in the Liberty
  therefore lies well after the port registers, and the top balances its clock tree to the
  mean arrival of the port registers, from which the port budgets count, not to the latest.
  The grade's clock tree paths, from its Liberty files (rise edge), and sign-off's mean
  ``clk`` arrival at slow, 2.348 ns (A of release 1.3: 2.080 ns):

  =====  =========  ==============  ==============
  clock  corner     earliest (ns)   latest (ns)
  =====  =========  ==============  ==============
  clk    slow       1.51            3.27
  clk    typical    0.97            2.11
  clk    fast       0.66            1.44
  pclk   slow       0.47            0.64
  pclk   typical    0.30            0.41
  pclk   fast       0.20            0.27
  =====  =========  ==============  ==============

- The grade draws 97.58 mW on the workload at typical (its sign-off in release 1.4's build),
  about 81 mA at 1.2 V, and its static IR drop is 0.11% of the block's 1.5%.
- The grade is revision A only. ECO 1 and ECO 2 cannot be made on its layout as scripts, and
  a later revision at 150 MHz needs a layout of its own. Its spare cells stay in place.

What is not covered
-------------------

- The LEF pins carry no antenna figures, since write_abstract_lef writes none. The top
  places its own antenna diodes at the block's inputs. Inside the block every SRAM pin has
  its diode (plan, Antennas at the macros).
- ``make accept`` times the clock-to-output arcs at the budget's load of 10 fF only. Other
  loads rest on the tables of write_timing_model.
- No top-level floorplan, power grid or route has read the LEF yet.
- The views describe functional mode. Shift mode is given by ``frd_shift.sdc`` and the
  netlist with its SPEF.
- The views of A to D were accepted by ``make accept`` on their own layouts of release 1.6,
  and the grade's views of release 1.5 on its layout of release 1.6 (worst difference 0.5 to
  0.6 ps, run record Release 1.6 run).
- Sign-off times the functional and shift modes only, and checks clock-domain crossings in
  functional mode only. The capture cycle of a scan test (``scan_en`` at 0, ``test_mode`` at
  1) has no mode of its own.
- The testbench holds ``test_mode`` at 0. The reset bypass of test mode is therefore
  not simulated with a reset asserted, since the shift simulation holds both resets
  released.
