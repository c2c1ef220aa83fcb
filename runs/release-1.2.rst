Release 1.2 run
===============

The release run is one ``make -j3 signoff SIGNOFF_THREADS=4 RELEASE=1`` in a fresh clone of
commit 91b9139 with an empty ``build/`` (not linked to any earlier build). It built revision
A from the RTL to GDS with the spare cells of the plan (section Spare cells), revisions B and
C by their ECO stages, revision D from C by ECO 3 in the metal alone, and the views of each.
For each revision it then ran ``make views accept``, ``signoff run --release`` on its
configuration, the four-state check, the scan-shift simulation and the floorplan and chain
check. The flow and the ECO stages ran at the default ``THREADS=6``. It took 122.0 minutes of
wall time (release 1.1: 143.7 minutes for three revisions) and ended with
``revision A: pass``, ``revision B: pass``, ``revision C: pass`` and ``revision D: pass``.

Verdicts
--------

=========  ==========================  ==========================================================
revision   configuration               verdict (``--release``)
=========  ==========================  ==========================================================
A          ``signoff/frd.toml``        SIGNOFF PASS frd: 31 passed; not applicable: frozen,
                                       levels, faults
B          ``signoff/frd_eco1.toml``   SIGNOFF PASS frd_eco1: 32 passed; not applicable: levels,
                                       faults
C          ``signoff/frd_eco2.toml``   SIGNOFF PASS frd_eco2: 32 passed; not applicable: levels,
                                       faults
D          ``signoff/frd_eco3.toml``   SIGNOFF PASS frd_eco3: 32 passed; not applicable: levels,
                                       faults
=========  ==========================  ==========================================================

The locked limits include the goal ``power_mw`` of at most 90 mW, so the power figures below
passed under the release bars. D's goals also hold ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` at 0 against C, and each was 0.

Figures
-------

From each revision's ``report.json`` of this run, with release 1.1's figures (run record
Release 1.1 run) in parentheses.

=====================================  ===================  ===================  ===================  ===================
figure                                 A                    B                    C                    D
=====================================  ===================  ===================  ===================  ===================
power, workload at typical             84.69 mW (84.53)     85.56 mW (85.42)     85.69 mW (85.58)     85.69 mW
  clock group                          11.02 mW (11.04)     11.06 mW (11.12)     11.09 mW (11.17)     11.09 mW
  sequential                           26.08 mW (25.98)     26.42 mW (26.32)     26.51 mW (26.41)     26.51 mW
  combinational                        18.33 mW (18.25)     18.83 mW (18.73)     18.84 mW (18.74)     18.84 mW
  macros                               29.26 mW (29.26)     29.25 mW (29.25)     29.25 mW (29.25)     29.25 mW
setup WNS, slow, func                  +0.1398 ns           +0.0879 ns           +0.0873 ns           +0.0870 ns
                                       (+0.0486)            (+0.0484)            (+0.0554)
hold WNS, all corners and modes        +0.0502 ns           +0.0502 ns           +0.0504 ns           +0.0504 ns
                                       (+0.0344)            (+0.0350)            (+0.0338)
clock-pin slew at typical              92.75 ps (76.05)     92.89 ps (88.90)     92.95 ps (118.05)    92.95 ps
clk latency, slow (mean)               2.105 ns (2.100)     2.112 ns (2.104)     2.113 ns (2.111)     2.113 ns
sample to tone word (bench)            10 cycles            10 cycles            10 cycles            10 cycles
strobe to 512th result (bench)         9,487 cycles         9,487 cycles         9,487 cycles         9,487 cycles
static IR drop                         0.116% (0.126%)      0.116% (0.125%)      0.116% (0.125%)      0.116%
logic cells                            50,125 (50,125)      50,276 (50,276)      50,389 (50,389)      50,302 in its
                                                                                                      synthesis
spare cells and ties                   416 and 160          416 and 160          416 and 160          416 and 160,
                                                                                                      18 spares in use
registers (synthesized)                4,189 (4,189)        4,225 (4,225)        4,247 (4,247)        4,249
cell area                              806,187 um2          809,841 um2          812,521 um2          812,521 um2
                                       (799,160)            (802,638)            (805,318)
cells added / removed                                       176 / 10 (169 / 10)  120 / 2 (121 / 2)    0 / 0
cells moved / resized                                       0 / 0 (3 / 4)        1 / 1 (0 / 0)        0 / 0
nets rerouted (frozen check)                                639                  307                  65
DRC violations, router violations      0, 0                 0, 0                 0, 0                 0, 0
lines, branches covered                100%, 98.58%         100%, 98.58%         100%, 98.59%         100%, 98.59%
mutants, control mutants caught        100%, 100%           100%, 100%           100%, 100%           100%, 100%
``make accept``, worst difference      0.5 ps               0.5 ps               0.5 ps               0.5 ps
scan-shift simulation                  4,221 flops          4,257 flops          4,279 flops          4,279 flops
four-state check                       701 samples          701 samples          701 samples          701 samples
=====================================  ===================  ===================  ===================  ===================

Every setup and hold slack is at least release 1.0's (A +0.057 and +0.029 ns, B +0.024 and
+0.028, C +0.025 and +0.029). D's hold is C's (+0.0504 ns), but D's setup is 0.3 ps below C's
(+0.0870 against +0.0873 ns), which misses the aim that D keep at least C's margins (below).
The scan-shift counts include the 32 spare
flops, which the synthesized register count does not. The own checks printed
``XCHECK PASS``, ``SCAN PASS`` and the floorplan and chain check's ``0 checks failed`` for
each revision, and ``ACCEPT PASS`` for the abstract and the three corners of each.

Revision D
----------

ECO 3 of this run printed the same lines as the development build (run record Spare cells
and revision D): HOLD0 and HOLD1 registers ``spare_core_regs_2_flop_0`` and
``spare_core_regs_1_flop_0``, the zero-gain OR at each lane's ``e1_zero_gain`` from the
restart window's spare NOR and inverter, HOLD0 over 237 um and HOLD1 over 203 um with no
repeater, ``eco3: 18 spares used`` and ``eco3: wires of 30 nets routed again, 46 nets
touched``. The floorplan check on D's final database:

::

    ok   spare_cells                32 groups, 416 spares and 160 ties, 18 in use
         spares in use by region: ... lane0_restart 2/13, lane0_gain 0/13, lane1_restart 2/13,
         lane1_gain 0/13, core_regs 12/52, status_core 0/26, status_apb 0/26, apb_read 2/39, ...

Every other region shows 0 in use. Sign-off's frozen table against C: ``base_layers``,
``clock_tree``, ``pins``, ``pin_order`` and ``outline`` ``0 changes`` each, and the figures
``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0,
``nets_rerouted`` 65. Its equivalence check proved 4,251 of 4,251 registers' next states, 117
of 117 outputs and 3,080 of 3,080 macro inputs equal to the netlist synthesized from D's
RTL, with ``scan_en`` and ``test_mode`` at 0.

D's setup against C's
---------------------

D's worst setup path is C's second worst, from ``u_lane0.harmonic[1].e4_harmonic_gain/q[0]``
to ``u_lane0.harmonic[1].e5_sin_delta[10]`` inside lane 0's update multiplier, which ECO 3
does not touch. Its cells and data delays are C's. Its launch clock arrives 0.5 ps later,
because the router of ECO 3 redrew ``clknet_1_0_0_u_lane0.calibration_memory.a_clk``, a net
of lane 0's tree near the changed nets, and its load grew from 111.36 to 111.92 fF. Its
capture clock, on another branch, arrives 0.1 ps earlier.

::

    C:   5  111.3604    0.1050    0.2073    1.4758 ^ clkbuf_1_0_0_u_lane0.calibration_memory.a_clk/X (sg13g2_buf_8)
         ...                                0.0876   slack (MET)
    D:   5  111.9247    0.1054    0.2076    1.4760 ^ clkbuf_1_0_0_u_lane0.calibration_memory.a_clk/X (sg13g2_buf_8)
         ...                                0.0870   slack (MET)

It is one of the nine clock nets that the router redrew beside the changed ones (run record
Spare cells and revision D). Two trials of ECO 3 on C's final database, outside make, marked
the 64,340 routed nets that ECO 3 does not touch before ``detail_route_changed`` and took the
mark off after it: the first with ``$net setWireType FIXED``, the second with ``$net
setDoNotTouch 1``. Each gave a DEF byte for byte the same as D's, with the same nine clock
nets redrawn, so the router honours neither mark. No other way of keeping the router off the
untouched nets was tried. The miss is listed, and D meets timing with +0.0870 ns.

Against the recorded builds
---------------------------

The databases of every stage of A, from the floorplan to the final one, and the ECO
databases and final databases, netlists and DEFs of B, C and D are byte for byte those of
the development builds (run record Spare cells and revision D). Their extracted SPEF files
differ only in the date line, and their GDS files only in the 235 time stamps of the library
and structure headers. So every figure of the development builds stands, to the README's
rounding. The built LEF and Liberty files of each revision equal the committed ones under
``views/``, as the ``rebuilt`` check of each sign-off shows (``0 entries differ``).

Later commits
-------------

The commits after 91b9139 that follow in this release add two directed tests (the enable
test of the base, the hold-edge test of revision D) with their CI steps, share the
testbenches' harness, and change documents. They change no RTL, ECO patch, constraint or
flow script, so ``make signoff`` at the release's head rebuilds the same layouts.

What was not run
----------------

- The trials are not part of the release run: ECO 2 on revision A alone (run record ECO 2
  on revision A, a trial) and the move of registers off tree nets (run record Registers off
  tree nets, a trial).
- The stricter antenna deck on the GDS, IR drop from the chip's supply points and timing
  inside the chip were not run; they belong to the top level (integration notes, What is
  not covered).
