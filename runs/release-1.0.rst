Release 1.0 run
===============

The release run is one ``make -j3 signoff SIGNOFF_THREADS=4 RELEASE=1`` in a fresh clone of
commit 23377bc with an empty ``build/``. It built revision A from the RTL to GDS, revisions B
and C by their ECO stages, the views of each, and then ran for each revision ``make views
accept``, ``signoff run --release`` on its configuration, the four-state check, the
scan-shift simulation and the floorplan and chain check. The flow and the ECO stages ran at
the default ``THREADS=6``. It took 130.5 minutes of wall time and ended with
``revision A: pass``, ``revision B: pass``, ``revision C: pass``.

A first start of the same run on commit 454726a stopped after a minute: under ``make -j3``,
ECO 2's source copy was made before ECO 1's copy existed (``cp: cannot stat
'build/eco1/src/rtl'``). Commit d383e11 makes the one wait for the other. A second start was
stopped by hand when it showed that ``make signoff`` would build at the thread count that
``signoff run`` was given (5), not at the 6 of the recorded layouts; commit 23377bc makes 6
the default and gives ``signoff run`` its own ``SIGNOFF_THREADS``.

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

Figures
-------

From each revision's ``report.json`` of this run.

=====================================  ================  ================  ================
figure                                 A                 B                 C
=====================================  ================  ================  ================
setup WNS, slow, func                  +0.0567 ns        +0.0239 ns        +0.0249 ns
hold WNS, all corners and modes       +0.0290 ns        +0.0282 ns        +0.0294 ns
sample to tone word (bench)            10 cycles         10 cycles         10 cycles
strobe to 512th result (bench)         9,487 cycles      9,487 cycles      9,487 cycles
clock-pin slew at typical              145.73 ps         145.71 ps         145.77 ps
static IR drop                         0.138%            0.138%            0.138%
power, workload at typical             103.62 mW         104.50 mW         104.67 mW
logic cells                            50,125            50,276            50,389
registers                              4,189             4,225             4,247
cell area                              848,931 um2       852,490 um2       855,136 um2
cells added / removed                                    172 / 10          120 / 2
cells moved / resized                                    0 / 0             1 / 2
DRC violations, router violations      0, 0              0, 0              0, 0
lines, branches covered                100%, 98.58%      100%, 98.58%      100%, 98.59%
mutants, control mutants caught        100%, 100%        100%, 100%        100%, 100%
``make accept``, worst difference      0.4 ps            0.4 ps            0.4 ps
scan-shift simulation                  4,189 flops       4,225 flops       4,247 flops
four-state check                       701 samples       701 samples       701 samples
=====================================  ================  ================  ================

The own checks printed ``XCHECK PASS``, ``SCAN PASS`` and the floorplan and chain check's
``ok`` rows for each revision, and ``ACCEPT PASS`` for the abstract and the three corners of
each.

Against the README
------------------

Every figure of the README's table before this run (recorded by the fifth whole sign-off of
A and the ECO revisions' runs) came out the same, to the README's rounding. The
final netlists and DEFs of A, B and C are byte for byte those of the builds in which the
README's figures were recorded, and the built LEF and Liberty files of each revision equal
the committed ones under ``views/``, byte for byte (the ``rebuilt`` check allows 1%).

What was not run
----------------

- The release run does not include the trial of ECO 2 on revision A alone (run record
  ECO 2 on revision A, a trial).
- The stricter antenna deck on the GDS, IR drop with the chip's real supply points and timing
  inside the chip were not run; they belong to the top level (integration notes, Known
  limitations).
