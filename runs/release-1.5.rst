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
  ``u_lane1.harmonic[0].update_cos`` and ``update_sin`` on ECO 1's sticky paths.

Figures
-------

From each revision's ``report.json``; release 1.4's in parentheses.

==========================================  ===================  ==================
figure                                      A                    grade
==========================================  ===================  ==================
sign-off verdict (--record)                 PASS                 PASS, 30 passed
power, workload at typical                  86.78 mW (86.47)     97.73 mW (97.58)
setup, slow                                 +0.0278 ns (+0.0722) +0.0534 ns (+0.0040)
hold, all corners and modes                 +0.0521 ns (+0.0455) +0.0559 ns (+0.0519)
strict antenna count on the GDS             0 markers            0 markers
diodes at the macros                        909                  906
macro inputs on a tie cell                  2,555                2,558
farthest diode from its pin                 57.5 um              49.6 um
ECO 1 reserve at the E5 low bits            0.837 ns (0.939)     none kept
==========================================  ===================  ==================

Each passed ``make accept`` (A 0.6 ps, grade 0.6 ps), the four-state check (701 samples),
the scan shift (4,609 flops on 8 chains) and the floorplan and chain check.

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
