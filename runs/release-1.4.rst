Release 1.4 run
===============

Release 1.4 gates the clock of each lane's write-back bypass words (commit d7cdd80; plan,
Lane pipeline and Clock tree). In release 1.3 those 384 registers loaded the write-back
word at every lane-clock edge and drew 2.16 mW in A's power run, and the 150 MHz grade drew
100.6 mW against its goal of 98.0 mW on that RTL (run record Lane macro access).

First build
-----------

A first build of the gate ran in a fresh clone, with ``THREADS=6`` and sign-off with
``--record``. Its flow scripts for the tree step, the fix stage and the base's last stage
were not kept in the repository; commits d7cdd80 and 9cad1e4 hold them written again, to
the same effect, with the further fixes below. Its results:

- Grade: SIGNOFF FAIL ``frd_150``, 29 passed, failed ``slack`` only: setup -0.0620 ns,
  ``u_lane1.e2_calibration[12]`` to ``u_lane1.e3_rotation[17]``, 1 endpoint. Power 97.78 mW
  (goal 98.0), hold +0.0526 ns, clock-pin slew 84.5 ps, static IR drop 0.103%, 56,679
  synthesized cells; ``make accept`` 0.4 ps, four-state check, scan shift (4,609 flops) and
  floorplan check passed.
- A: ``slack`` failed, setup -0.1143 ns, ``iq0_valid`` to ``u_lane0.suppress_left_q[0]``, 2
  endpoints; every other check passed. Power 86.58 mW (88.45 in release 1.3); the bypass
  registers drew 0.61 mW (2.16 before).
- The tree builder's latency balancing put 16 delay buffers ahead of the gates and the
  free-running tree, and the lane registers' mean arrival rose about 0.35 ns from release
  1.3's.

Causes and fixes found on that build
------------------------------------

- Three flow faults met while building it:

  - the tree step's split of a wide clock net stopped with RSZ-0086: the builder had left
    four pclk buffers up to 18 um below the die, and a split buffer at their middle lay
    outside it. The split buffer's place is now kept inside the core (commit d7cdd80);
  - A's final stage stopped on a driver at 340 fF against 300: the fix stage judged slew and
    capacitance under the functional mode's case analysis, which leaves the nets of
    ``test_mode`` and ``scan_en`` unchecked, and the bypass gates' test enables took
    ``test_mode``'s tree out to the lanes. The fix stage now lifts that case analysis for its
    electrical check, and every build ends with its second pass (commit 9cad1e4).

- A's setup miss: a path from the input port through two ``sg13g2_nor4_1`` levels. The flow
  read it at +0.18 ns on the final layout. Every flow stage read the SDC before its
  parasitics, so the port budgets' reference pin, the register nearest the mean clock
  arrival, was picked on arrivals without wires: it arrived at 2.155 ns at the slow corner
  on the extracted layout, where the mean lay near 2.45 ns, and sign-off, which reads the
  SPEF first, picked ``u_lane1.snap_rd_data[13]`` at 2.452 ns. The flow, reading the SPEF
  first, gives -0.117 ns on the same layout. The repair, fix, ECO and final stages now read
  the SDC again after their parasitics, and the global-route repair after its estimate
  (commit 9cad1e4).
- The grade's setup miss: its second fix pass read -0.149 ns before sizing and -0.024 ns
  after, of which the last phase swapped pins on 18 instances. A swapped net has no
  extracted wires (EST-0027), and sign-off found -0.062 ns. Two trials of that pass on the
  first build's database, with the scripts of commit 9cad1e4, each followed by an extraction
  and a timing run that reads the SPEF before the SDC:

  - without pin swaps (``-skip_pin_swap``, as commit 9cad1e4 had it): sizing alone left the
    worst path at -0.149 ns in the pass, and -0.114 ns on ``u_lane1.e3_rotation[17]`` on its
    extraction. The swaps therefore gain about 0.05 ns on the layout and are kept (commit
    21a69f1);
  - with buffer and split moves as well: the repair stopped with RSZ-0074 (no tree from the
    incremental global routes), so the routed database takes sizing and swaps only.

  The path runs from ``e2_calibration[12]``, a multiplicand bit that fans out to every
  partial product of the rotation, through ``sg13g2_o21ai_1``, ``sg13g2_nand3_1`` and
  ``sg13g2_xnor2_1`` gates that have no larger size in the library, and its endpoint is
  already clocked two buffers late with 0.053 ns left on its paths into E4.

Second build
------------

In a fresh clone of commit 9cad1e4, brought to 21a69f1 by ``git pull`` before any stage
after the clock tree ran (``make -j3 signoff-A signoff-B signoff-C signoff-D
signoff-G150 THREADS=6 SIGNOFF_THREADS=4 SIGNOFF_FLAGS=--record``), with ``build/`` linked to
the first build's folder. Synthesis ran again, since its stamp holds the source paths, and
floorplan, placement and scan insertion were kept where their stamps (the content of every
input) matched; every stage from the clock tree on ran again. The new views of each
revision were put in the clone's ``views/`` before its sign-off began.

Results: under way.
