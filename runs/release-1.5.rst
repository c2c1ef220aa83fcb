Release 1.5 run
===============

Release 1.5 mends two faults that a clean build of release 1.4 (commit 3b21764) showed
outside the sign-off command. Its RTL is release 1.4's.

- The GDS broke the antenna rule on one address net of an SRAM in each layout:
  ``u_lane1.model0_memory.macro/A_ADDR[0]`` at a ratio of 233 against 200 on Metal4 in A to
  D, and ``u_lane1.calibration_memory.macro/A_ADDR[5]`` at 257 on Metal3 in the grade. That
  count includes the metal and gates inside the macros and credits a diode or driver only
  from the metal that joins it; ``check_antennas`` and sign-off's antenna check passed both.
- ``make signoff`` failed revision A on the project's ECO 1 reserve check, and the flow's own
  mode read -0.600 ns on two endpoints at A's final stage.

Changes
-------

- Diodes at the macros (plan, Antennas at the macros; commit dae645a): every SRAM input and
  every gate that an SRAM output drives has a diode of its own within 60 um, added by the
  placement and topped up by every later stage that changes the layout. The floorplan
  check's item ``macro_diodes`` checks it.
- The strict antenna count runs on each revision's GDS in its sign-off target
  (``tools/antenna_strict.sh``; commits 81b6418, 8038cbc, e7169dd).
- ECO 1's reserve bound in the flow's mode counts 0.55 ns for the E5 registers' setup
  (commit e4b8c4d) and, after the clock tree, counts from the clocks as built against the
  earliest E5 register (commit 6331867). The tree stage reads the SDC again on its wires.
- The first repair round puts downsized cells back once more where it ends under its
  floor (commit e8e9814).
- The ECO stages hold ``scan_en`` and ``test_mode`` at 0 for their setup repairs (commit
  aade9be) and take back a resize that would move a cell of the previous revision (commit
  ebd72ab).

Builds
------

All in one checkout with ``THREADS=6``, sign-off with ``-j 4 --record``.

- A first build of A, with the diodes and the 0.55 ns bound that ignored the clock
  arrivals, ended with the flow's mode at +0.043 ns and the reserve at 0.684 ns: the bound
  was met while E5 registers' clocks arrived from 2.19 ns and the launching registers' up to
  2.66 ns at slow. Its GDS gave one marker under the strict count, 200.6 on Metal4 at
  ``place22899/A`` (net ``u_lane0.sweep_write_q``, joined to its driver on Metal5), and none
  at a macro. It was not signed off.
- A of release 1.5, at the scripts of commit 6331867. The repair rounds ran again with the
  repair scripts of commit e8e9814 and gave the same databases (``fix2.odb`` and
  ``final.def`` with the same checksums), so the later stages did not run again.
- The grade, at the scripts of commit e8e9814. Its first repair round at commit 6331867 had
  stopped at 0.049 ns against its floor of 0.050 ns; with the second put-back it put back no
  cell and the repair reached 0.051 ns.
- B, C and D on that A, at the scripts of commit ebd72ab. A first ECO 1 at commit 6331867
  failed sign-off's ``frozen`` check: its repair sized up and moved five of A's cells, three
  on the scan-enable tree and the chain ends, which the flow's mode times at the core period
  (-1.07 ns on A's final layout), and two multiplier gates of
  ``u_lane1.harmonic[0].update_cos`` and ``update_sin`` on ECO 1's sticky paths. The
  second ECO 1, and then ECO 2 and ECO 3, were built by ``make eco1``, ``eco2`` and ``eco3``
  in turn, each revision's sign-off steps running beside the next stage, and each gave
  SIGNOFF PASS, 31 passed.

Figures
-------

From each revision's ``report.json``; release 1.4's in parentheses. Every revision was signed
off with ``signoff run CONFIG -j 4 --record``; the release bars were not run.

====================================  ==========  ==========  ==========  ==========  ==========
figure                                A           B           C           D           grade
====================================  ==========  ==========  ==========  ==========  ==========
sign-off verdict                      PASS, 30    PASS, 31    PASS, 31    PASS, 31    PASS, 30
power, workload at typical (mW)       86.78       87.63       87.77       87.77       97.73
                                      (86.47)     (87.33)     (87.46)     (87.47)     (97.58)
setup, slow (ns)                      +0.0278     +0.0355     +0.0370     +0.0367     +0.0534
                                      (+0.0722)   (+0.1013)   (+0.0896)   (+0.0896)   (+0.0040)
hold, all corners and modes (ns)      +0.0521     +0.0522     +0.0536     +0.0522     +0.0559
                                      (+0.0455)   (+0.0455)   (+0.0455)   (+0.0455)   (+0.0519)
clock-pin slew at typical (ps)        85.1        85.6        88.1        88.1        81.2
cells added, removed, resized, moved  none        184, 10,    140, 2,     0, 0, 0, 0  none
                                                  2, 0        0, 0
nets rerouted by the ECO                          827         336         67
strict antenna count on the GDS       0           0           0           0           0
diodes at the macros                  909         909         909         909         906
macro inputs on a tie cell            2,555       2,555       2,555       2,555       2,558
farthest diode from its pin (um)      57.5        57.5        57.5        57.5        49.6
scan flops                            4,609       4,645       4,667       4,667       4,609
``make accept``, worst (ps)           0.5         0.5         0.6         0.5         0.6
ECO 1 reserve at the E5 low bits      0.837 ns                                        none kept
                                      (0.939)
====================================  ==========  ==========  ==========  ==========  ==========

Each passed the four-state check (701 samples), the scan shift on its 8 chains and the
floorplan and chain check. The strict count took 787 to 963 s on each of B, C and D. ECO 1's
repair sized up three cells of A, took one back to keep its place (``eco: 3 cells of the
previous revision resized, 1 of them taken back``) and kept two that fit in place.

Open
----

- A's reserve check fails at 0.837 ns against 1.0 ns, so ``make signoff`` still fails A.
  The low bit that sets it, ``u_lane1.harmonic[0].update_cos/_3922_``, ends a 5.2 ns path of
  sized NAND gates, launched 0.54 ns after the earliest E5 register's clock.
- A's setup margin, +0.028 ns, is below release 1.0's +0.057 ns that the README keeps as
  an aim.
- In the flow's own mode A's final stage reads -1.07 ns on ``scan_en`` into scan enables
  (a chain of ``sg13g2_buf_1`` on its tree). Sign-off holds ``scan_en`` at 0 in the
  functional mode and times the shift mode at 40 ns, where it passes.
- The clean build of commit 3b21764 that gave -0.600 ns was not run again here, so which
  endpoints those were is not known.
- D keeps less than C on both margins, against the aim that D keeps at least C's: setup
  +0.0367 ns against +0.0370 ns and hold +0.0522 ns against +0.0536 ns. D's worst hold path,
  ``u_lane0.wb_offset_q[17]`` to ``u_lane0.model0_memory.macro/B_DIN[17]`` at the fast
  corner, is B's worst at B's figure; ECO 3 rerouted 67 nets.
