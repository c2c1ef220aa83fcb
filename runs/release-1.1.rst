Release 1.1 run
===============

The release run is one ``make -j3 signoff SIGNOFF_THREADS=4 RELEASE=1`` in a fresh clone of
commit 3c064c7 with an empty ``build/`` (not linked to any earlier build). It built revision
A from the RTL to GDS with the 1.1 flow (clock tree rebuilt for power, run record Power
recovery), revisions B and C by their ECO stages, the views of each, and then ran for each
revision ``make views accept``, ``signoff run --release`` on its configuration, the
four-state check, the scan-shift simulation and the floorplan and chain check. The flow and
the ECO stages ran at the default ``THREADS=6``. It took 143.7 minutes of wall time (1.0:
130.5), while other runs shared the machine, and ended with ``revision A: pass``,
``revision B: pass``, ``revision C: pass``.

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
=========  ==========================  ==========================================================

The locked limits include the goal ``power_mw`` of at most 90 mW, so the power figures below
passed under the release bars.

Figures
-------

From each revision's ``report.json`` of this run; release 1.0's figures (run record Release
1.0 run) in parentheses.

=====================================  ====================  ====================  ====================
figure                                 A                     B                     C
=====================================  ====================  ====================  ====================
power, workload at typical             84.53 mW (103.62)     85.42 mW (104.50)     85.58 mW (104.67)
  clock group                          11.04 mW              11.12 mW              11.17 mW
  sequential                           25.98 mW              26.32 mW              26.41 mW
  combinational                        18.25 mW              18.73 mW              18.74 mW
  macros                               29.26 mW              29.25 mW              29.25 mW
setup WNS, slow, func                  +0.0486 ns (+0.0567)  +0.0484 ns (+0.0239)  +0.0554 ns (+0.0249)
hold WNS, all corners and modes        +0.0344 ns (+0.0290)  +0.0350 ns (+0.0282)  +0.0338 ns (+0.0294)
clock-pin slew at typical              76.05 ps (145.73)     88.90 ps (145.71)     118.05 ps (145.77)
clk latency, slow (mean)               2.100 ns              2.104 ns              2.111 ns
sample to tone word (bench)            10 cycles             10 cycles             10 cycles
strobe to 512th result (bench)         9,487 cycles          9,487 cycles          9,487 cycles
static IR drop                         0.126% (0.138%)       0.125% (0.138%)       0.125% (0.138%)
logic cells                            50,125                50,276                50,389
registers                              4,189                 4,225                 4,247
cell area                              799,160 um2           802,638 um2           805,318 um2
                                       (848,931)             (852,490)             (855,136)
cells added / removed                                        169 / 10 (172 / 10)   121 / 2 (120 / 2)
cells moved / resized                                        3 / 4 (0 / 0)         0 / 0 (1 / 2)
DRC violations, router violations      0, 0                  0, 0                  0, 0
lines, branches covered                100%, 98.58%          100%, 98.58%          100%, 98.59%
mutants, control mutants caught        100%, 100%            100%, 100%            100%, 100%
``make accept``, worst difference      0.5 ps                0.5 ps                0.5 ps
scan-shift simulation                  4,189 flops           4,225 flops           4,247 flops
four-state check                       701 samples           701 samples           701 samples
=====================================  ====================  ====================  ====================

The own checks printed ``XCHECK PASS``, ``SCAN PASS`` and the floorplan and chain check's
``0 checks failed`` for each revision, and ``ACCEPT PASS`` for the abstract and the three
corners of each.

Against the recorded builds
---------------------------

Every figure of the README's table before this run (recorded by ``make -j3 signoff
SIGNOFF_THREADS=4 RELEASE=1`` at commit c4eab3b on the recorded builds, run record Power
recovery) came out the same, to the README's rounding. The final netlists and DEFs of A, B
and C are byte for byte those of the recorded builds, as are A's placed, clock-tree, global
and detailed routing databases; the extracted SPEF differs only in its date line. The built
LEF and Liberty files of each revision equal the committed ones under ``views/``, byte for
byte.

What was not run
----------------

- The release run does not include the trials: ECO 2 on revision A alone (run record ECO 2
  on revision A, a trial) and the move of registers off tree nets (run record Registers off
  tree nets, a trial).
- The stricter antenna deck on the GDS, IR drop with the chip's real supply points and timing
  inside the chip were not run; they belong to the top level (integration notes, What is
  not covered).

Rebuilt after the release
-------------------------

Three changes to the flow followed the release: ``flow/detail_route.tcl`` (the routers of the
repair rounds, their antenna rounds, the fix stage and the ECO stages route a net afresh
where DRT-1231 stops them; run record Registers off tree nets, a trial), the ECO stages'
ordering of nets by database id (below), and the fix stage's opt-in setup sizing
(``FIX_SETUP=1``, off by default; run record Setup sizing in the fix stage, a trial). In the
release run's folder, with those scripts, ``make gds eco1 eco2 THREADS=6`` ran the repair
rounds, the fix and final stages and ECO 1 and ECO 2 again (in two passes: the repair rounds
with the router change, which their scripts share with today's, then the rest):

- A: both repair rounds' databases, the fix database, the final netlist and DEF byte for
  byte the release's;
- B: the same cells, places and wires; the two fanout buffers of ECO 1's repair,
  ``eco1_fanout_1`` and ``eco1_fanout_2``, exchange their names (and their nets' names), and
  nothing else differs;
- C: the same cells in the same places, fill aside, but other wires and two antenna diodes
  fewer (173 against 175): with B's two nets named the other way round and ECO 2's nets
  taken in id order, its router and antenna repair worked in another order. Its whole
  sign-off (``make signoff-C SIGNOFF_THREADS=4``) gave ``SIGNOFF FAIL frd_eco2 (not signed
  off): 31 passed; failed: rebuilt``: the committed views of C are release 1.1's, and the
  Liberty files built from the new wires differ in 46 to 54 entries; ``make accept`` against
  those views failed at the slow corner (10 mismatches, worst ``apb_addr[5]`` at 60.1 ps
  against a tolerance of 20 ps). Setup +0.0329 ns, hold +0.0325 ns, power 85.58 mW,
  clock-pin slew 118.05 ps; four-state, scan-shift (4,247 flops) and floorplan checks
  passed.

The ECO repair numbered its fanout buffers in the order of the nets' handles, whose text
holds a memory address. The release run's B agrees with the recorded build, but the first
rebuild of B above, with the release's own ordering, already exchanged the two names, so
commit 3c064c7 does not fix them, and a rebuild that changes them also changes C's wires.
The ECO stages now take the nets in the order of their database ids, which do not depend on
memory addresses; that order gives the names above. Until a release rebuilds C with it and
commits its views, ``make signoff`` after this change fails C's rebuilt check and its
acceptance, as above; the views under ``views/C`` stay release 1.1's.
