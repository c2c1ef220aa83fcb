Release 1.3 run
===============

Release 1.3 carries the lanes' write-back forwarding and the one-cycle calibration hold (run
record Lane macro access) into revisions A to D. It was built in one fresh clone with an
empty ``build/`` (not linked to any earlier build), at the default ``THREADS=6``, in three
steps:

1. ``make -j3 signoff SIGNOFF_THREADS=4 RELEASE=1`` at commit 8803004, the commit of the RTL
   change and the rebased ECO patches (216.9 minutes, beside a development build of the
   grade). It built A from the RTL to GDS, B and C by their ECO stages, D from C by ECO 3 in
   the metal alone, the 150 MHz grade with its settings of that commit, and the views of
   each, and ran for each the views' acceptance, ``signoff run --release``, the four-state
   check, the scan-shift simulation and the floorplan and chain check.
2. After ``git pull`` to commit 5071da3, which mends the ECO repair's fanout step and C's
   frozen list (below), ``make -j2 signoff-C signoff-D SIGNOFF_THREADS=4
   SIGNOFF_FLAGS=--record``. No stage of A ran again. B's repair stage ran again under the
   mended script and gave the same two fanout buffers as in the first step and views (LEF and three Liberty files)
   byte for byte the same as the first step's. C's repair and final stages and D's ECO 3 and final
   stages ran again, and C and D were signed off with ``--record``.
3. The views and recorded figures of these layouts were committed. A and B were then signed
   off with the release bars by ``signoff run CONFIG -j 4 --release`` in worktrees of commit
   964b6f3, which holds them, with ``build/`` linked to the clone's, and ``make accept``, the
   four-state check, the scan-shift simulation and the floorplan and chain check (with the
   check of commit 77b36e4) ran again there. C and D were signed off in step 2 with ``--record``, their new views put in the
   clone's ``views/`` before each sign-off began; their ``make accept``, four-state check,
   scan-shift simulation and floorplan and chain check ran there too.
4. C and D were signed off with the release bars by ``signoff run CONFIG -j 4 --release``
   in worktrees of commit ba4a0ee, which holds their views and recorded figures, with
   ``build/`` linked to the clone's. D's scan-shift simulation and floorplan and chain check,
   which the end of the step-2 session had stopped, ran there to their end.

First step
----------

Every check of A and B passed but those that compare committed files with the new build:

- ``rebuilt``: the committed Liberty files were release 1.2's (the LEF of each revision is
  unchanged);
- ``record``: ``runs/signoff.csv`` held release 1.2's figures, and power, cell area and wire
  length moved by more than 2%;
- ``make accept`` against the committed views (856 mismatches at the slow corner for A);
- the floorplan and chain check's ``utilization`` item, which held 46% at sizing: A sizes to
  46.96% in the fixed outline (plan, Floorplan), and the check holds 47% from commit 77b36e4.

C also failed ``electrical`` (``_15501_/Y`` drove 9 pins, limit 8) and ``frozen`` (its exact
list still named release 1.2's removed gates ``_13097_`` and ``_13099_``, and ECO 2 now
removes ``_16266_`` and ``_16268_``). D, made from C in the metal alone, inherited the fanout
miss. ECO 2 adds one load to net ``_11873_``, which had 8 in B, and the repair's fanout step
buffered only two or more new loads on a net of at most 7 old ones. It now also moves the old
gates nearest to a lone new load behind the buffer, on functional nets, and leaves the nets
it handled before as they were. A first form of that rule also took over fifteen scan-enable
nets of B, and was stopped before B's layout was used. XCHECK PASS and SCAN PASS on each
revision. The grade's sign-off was stopped after its layout read -1.624 ns of setup after
the fix stage (run record Lane macro access, The 150 MHz grade).

Verdicts
--------

- A, ``signoff/frd.toml``, ``--release``: ``SIGNOFF PASS frd: 31 passed; not applicable: frozen, levels, faults``
- B, ``signoff/frd_eco1.toml``, ``--release``: ``SIGNOFF PASS frd_eco1: 32 passed; not applicable: levels, faults``
- C, ``signoff/frd_eco2.toml``, ``--release``: ``SIGNOFF PASS frd_eco2: 32 passed; not applicable: levels, faults``
- D, ``signoff/frd_eco3.toml``, ``--release``: ``SIGNOFF PASS frd_eco3: 32 passed; not applicable: levels, faults``

The step-2 runs with ``--record`` gave ``SIGNOFF PASS`` with 31 passed for each (record not
applicable), and the same figures.

With them, ``make accept`` gave ACCEPT PASS on the abstract and at every corner for each
revision that finished (worst difference 0.4 ps for A, 0.5 ps for B, C and D), and the
four-state check, the scan-shift simulation and the floorplan and chain check passed for
each (A: 4,545 flops, B: 4,581, C: 4,603, D: 4,603; D's chain check: 18 spares in use).

Figures
-------

From each revision's ``report.json``, with release 1.2's figures in parentheses.

=================================  ======================  ======================  ======================  ======================
figure                             A                       B                       C                       D                     
=================================  ======================  ======================  ======================  ======================
power, workload at typical         88.45 mW (84.69)        89.31 mW (85.56)        89.45 mW (85.69)        89.45 mW (85.69)
  clock group                      11.65 mW                11.68 mW                11.71 mW                11.71 mW
  sequential                       28.68 mW                29.01 mW                29.10 mW                29.10 mW
  combinational                    18.87 mW                19.36 mW                19.38 mW                19.38 mW
  macros                           29.26 mW                29.25 mW                29.25 mW                29.25 mW
setup WNS, slow, func              +0.0753 ns (+0.1398)    +0.0588 ns (+0.0879)    +0.0567 ns (+0.0873)    +0.0567 ns (+0.0870)
hold WNS, all corners and modes    +0.0544 ns (+0.0502)    +0.0544 ns (+0.0502)    +0.0544 ns (+0.0504)    +0.0544 ns (+0.0504)
clock-pin slew at typical          90.01 ps (92.75)        90.01 ps (92.89)        90.04 ps (92.95)        90.04 ps (92.95)
clk latency, slow (mean)           2.080 ns                2.082 ns                2.085 ns                2.085 ns
static IR drop                     0.083% (0.116%)         0.083% (0.116%)         0.084% (0.116%)         0.084% (0.116%)
logic cells                        52,699 (50,125)         52,865 (50,276)         52,989 (50,389)         53,010 (50,302)
synthesized cells                  55,625                  55,781                  55,920                  55,940
cell area                          851,013 um2             854,748 um2             857,211 um2             857,211 um2
cells added / removed                                      180 / 10                109 / 2                 0 / 0
cells moved / resized                                      0 / 0                   0 / 1                   0 / 0
nets rerouted (frozen check)                               625                     272                     57
lines, branches covered            100%, 98.65%            100%, 98.65%            100%, 98.66%            100%, 98.66%
mutants, control mutants caught    100%, 95%               100%, 90%               100%, 95%               100%, 95%
=================================  ======================  ======================  ======================  ======================

What was not run
----------------

- The 150 MHz grade is not part of this release (README, Open).
- The stricter antenna deck on the GDS, IR drop from the chip's supply points and timing
  inside the chip were not run; they belong to the top level (integration notes, What is
  not covered).
