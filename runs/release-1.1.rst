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
