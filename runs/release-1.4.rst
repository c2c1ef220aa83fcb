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

In a fresh clone of commit 9cad1e4, with ``build/`` linked to the first build's folder:
``make -j3 signoff-A signoff-B signoff-C signoff-D signoff-G150 THREADS=6 SIGNOFF_THREADS=4
SIGNOFF_FLAGS=--record``. Synthesis ran again, since its stamp holds the source paths; it
gave the same netlists, so floorplan, placement and scan insertion were kept by their stamps
(the content of every input), and every stage from the clock tree on ran again. The clone
was brought by ``git pull`` to commit 21a69f1 (pin swaps kept) before any fix stage ran, and
to 7ba2b2f (C's frozen list) before C's stages. The new views of each revision were put in
the clone's ``views/`` before its sign-off began.

The tree step gave the first build's figures to the picosecond (tree balance 0 and 1, both
bypass trees already 0.02 ns behind their lane trees, so no bypass balance buffer).

- A (scripts of 21a69f1; the later commits c40da9c and 7ba2b2f change only the grade's
  route stage and C's configuration): ``signoff run signoff/frd.toml --record``:
  SIGNOFF PASS frd, 30 passed (frozen, levels, faults and record not applicable). Setup
  +0.0704 ns at slow (worst of both modes), hold +0.0519 ns at fast, power 86.49 mW on the
  workload at typical (88.45 in release 1.3), of which the bypass words and their gates
  0.61 mW; static IR drop 0.11%; clock-pin slew 126.4 ps as sign-off reports it (limit 150);
  55,801 synthesized and 52,858 logic cells. ``make accept`` worst 0.6 ps; XCHECK PASS (701
  samples); SCAN PASS (4,609 flops, 8 chains); floorplan and chain check 0 failed. The port
  paths that missed in the first build now pass: the flow's repair saw their budgets as
  sign-off does.
- B: the sign-off failed ``slack``: setup -0.4513 ns from
  ``u_lane0.harmonic[1].e4_harmonic_gain/q[5]`` to ECO 1's
  ``u_lane0.harmonic[1].cos_round_sticky[0]``. The path runs through 29 ``sg13g2_buf_1`` in a
  row, ``u_lane0.harmonic[1].update_cos/rebuffer24283`` to ``rebuffer24310``, ahead of
  ``_3946_``, the E5 low bit that ECO 1 extends. The tree step's repair made them (40
  rebuffers inside that module in A's tree database), and the base's cleanup removed
  top-level rebuffers only. The flow-only bound that keeps ECO 1's reserve there read
  -0.197 ns in A's repair rounds and stopped nothing. ECO 1's repair may resize only its own
  cells and took the path from -0.676 to -0.371 ns in its view. SIGNOFF FAIL frd_eco1: it
  also failed ``electrical`` (``place22779/X`` at 300.4 fF against 300, a buffer of A's that
  ECO 1 gave a load) and ``frozen`` (placement: four cells of A moved, ``fanout23435``,
  ``scan_out_gate_7`` and ``u_lane0.harmonic[1].update_cos._2023_`` and ``._2028_``, beside
  five cells that the ECO stage's own repair resized on the failing paths). Power 87.34 mW,
  hold +0.0520 ns; 180 cells added, 10 removed, 5 resized, 4 moved. Every other check
  passed.
- C and D: their stages were ended, since B is to be built again.
- Grade: its route stage stopped: the incremental global route after the repair on route
  estimates ended with congestion (GRT-0116) after about 35 minutes. A full global route of
  that repaired design, a trial on its database, had no overflow (21.9% of the resources
  used). Commit c40da9c makes the grade route its repaired design again in full; the grade
  was then run again from its route stage (``make signoff-G150`` in the same clone), and that
  route had no overflow. Its fix passes, in their own view: the first from -0.437 to
  +0.100 ns (96 cells sized, 19 pin swaps), the second from -0.019 to +0.081 ns (12 sized,
  20 swaps, one late clock buffer); the first build's second pass had started at
  -0.149 ns. Its final stage's timing, which reads the SDC after the extraction: E4 +0.004
  ns and E3 +0.029 ns at slow in the functional groups. Its views and sign-off ran with
  ``--record`` in the same clone (the session that started them ended during ``make accept``;
  ``make signoff-G150`` then went on from there, the views unchanged):

  - ``signoff run signoff/frd_150.toml --record``: SIGNOFF PASS frd_150, 30 passed (frozen,
    levels, faults and record not applicable).
  - Setup +0.0040 ns at slow, ``u_lane1.e3_rotation[15]`` to
    ``u_lane1.harmonic[0].e4_harmonic_gain/q[18]`` (the grade's aim is +0.02 ns; the limit
    is 0); hold +0.0519 ns at fast (aim +0.03).
  - Power 97.58 mW on the workload at typical against the goal of 98.0 mW (100.6 mW on
    release 1.3's RTL); static IR drop 0.111%; clock-pin slew 81.8 ps; 56,679 synthesized
    and 53,649 logic cells; 45.03% utilization; sample to tone word 10 cycles, frame 9,487
    cycles.
  - ``make accept``: worst difference 0.5 ps (slow and typical), 0.4 ps (fast); XCHECK PASS
    (701 samples); SCAN PASS (4,609 flops on 8 chains); floorplan and chain check 0 failed.
  - ``signoff run signoff/frd_150.toml --release`` in a worktree of commit fb9be91 (its views
    and rows committed) on this build: SIGNOFF PASS frd_150, 31 passed, the record check
    included.
  - The grade's views (``views/G150``) and its rows of ``runs/signoff.csv`` are this build's.
    Its scripts are those of commit 7ba2b2f; the later commits change the base's rebuffer
    pattern, which the grade already used, so its stages are the same at the head, but
    their stamps, which hold the script's text, would run them again.

Third build
-----------

Commit 04e0bcf removes the rebuffers inside modules in the base too, as the grade does, so
A is built again from its placement. A fresh clone of that commit with an empty ``build/``
runs ``make -k -j2 signoff-A signoff-B signoff-C signoff-D THREADS=6 SIGNOFF_THREADS=4
SIGNOFF_FLAGS=--record`` (clone at ``/work/rel14b``, ``build/`` linked to
``/var/cache/frd-1.4b``). The session that started it ended during A's repair stage; the
same command in the same clone then went on from there, and the new views of each revision
were put in the clone's ``views/`` before its sign-off began.

- A: ``signoff run signoff/frd.toml --record``: SIGNOFF PASS frd, 30 passed. Setup
  +0.0722 ns, hold +0.0455 ns, power 86.47 mW. XCHECK PASS (701 samples), SCAN PASS (4,609
  flops on 8 chains), floorplan and chain check 0 failed. The final stage's timing table
  gives the E5 low bits 0.939 ns against the 1.0 ns that the plan keeps for ECO 1 (release
  1.3's A: 0.886 ns; the second build's: 0.413 ns). The check that A's sign-off target now
  runs on that table (commit 1b30a3b, ``tools/check_eco_reserve.py``) fails on it.
  ``signoff run signoff/frd.toml --release`` in a worktree of commit f9b4ef5 (A's views and
  rows committed) on this build: SIGNOFF PASS frd, 31 passed, the record check included.
  ``make accept``: worst difference 0.6 ps (slow, typical), 0.5 ps (fast). Clock-pin slew
  93.4 ps; mean ``clk`` arrival at slow 2.367 ns (release 1.3: 2.080 ns); 52,858 logic
  cells.
- B: SIGNOFF FAIL frd_eco1, 30 passed, failed ``slack`` only: setup -0.0186 ns,
  ``u_lane0.harmonic[1].e4_harmonic_gain/q[5]`` to ``u_lane0.harmonic[1].e5_cos_delta[10]``,
  1 of 9,763 endpoints. The same path keeps +0.125 ns in A. No cell of ECO 1 is on it: ECO
  1's registers joined the launching register's clock leaf (+0.019 ns), the rerouted wires
  around ECO 1's cells raised the capacitance of several nets on it (+0.08 ns), and its last
  gate, an sg13g2_xnor2_1, which has no larger size, drives 37.7 fF of wire to the E5
  register 210 um away (35.1 fF in A; +0.03 ns, and +0.014 ns of setup time on the slower
  edge). ECO 1's repair sized nothing: the path's cells are A's and drive no new load.
- Fix, first form (commit ece2771): an endpoint that still misses after the ECO repair has
  the net of its worst path with the most wire capacitance buffered beside its driver, when
  that is above 20 fF and driven by a gate. A trial on B's ECO database (scratch folder,
  four threads), and then B's repair stage in the clone, put one sg13g2_buf_4 on
  ``u_lane0.harmonic[1].update_cos_product[37]``; the final stage's timing read E5
  +0.022 ns (worst now ``u_lane1.harmonic[1].e5_cos_delta[10]``), against -0.019 ns before.
  That is below release 1.0's B figure (+0.024 ns), which each revision is to keep.
- Read on that layout, the worst remaining path's net with the most wire is driven by an
  sg13g2_inv_8 (45 fF), where a buffer only adds a stage. The rule now (commit c11115c)
  takes every endpoint below the repair's setup margin (0.1 ns) and buffers the gate output
  on its worst path with the slowest slew, above 0.3 ns at slow, on more than 20 fF of wire.
  Run as a script on that layout it picked ``u_lane0.error_value[0]`` (21.7 fF, slew
  0.960 ns, path to ``u_lane0.e4_gain[23]``, +0.079 ns) and
  ``u_lane1.harmonic[1].update_cos/_1466_`` (42.1 fF, 0.637 ns, the lane 1 E5 path).
- C's and D's stages were stopped both times, and B, C and D are built again from B's
  repair stage with the rule of c11115c (``make -k -j3 signoff-B signoff-C signoff-D`` in the
  same clone, brought to that commit).
- B with that rule: its repair buffered ``u_lane0.error_value[0]`` (21.7 fF, slew 0.960 ns),
  ``u_lane0.harmonic[1].update_cos_product[37]`` (35.1 fF, 0.513 ns) and
  ``u_lane1.harmonic[1].update_cos/_1466_`` (42.1 fF, 0.637 ns). The final stage read E5
  +0.101 ns and E4 +0.127 ns. ``signoff run signoff/frd_eco1.toml --record``: SIGNOFF PASS
  frd_eco1, 31 passed. Setup +0.1013 ns (``u_lane0.harmonic[1].upd_sin_digits[0]`` to
  ``u_lane0.harmonic[1].e5_sin_delta[6]``), hold +0.0455 ns, 87.33 mW, clock-pin slew
  93.4 ps, IR drop 0.115%, 53,015 logic cells; 182 cells added, 10 removed, 0 resized, 0
  moved, 617 nets rerouted. ``make accept`` 0.6 ps; XCHECK PASS (701 samples); SCAN PASS
  (4,645 flops on 8 chains); floorplan and chain check 0 failed.
- B with the release bars: ``signoff run signoff/frd_eco1.toml --release`` in a worktree of
  commit 2fa3293 (B's views and rows committed) on this build: SIGNOFF PASS frd_eco1, 32
  passed, the record check included.
- C: its repair buffered ``u_lane1.harmonic[1].update_cos/_1509_`` (25.6 fF, 0.505 ns); its
  final stage read E5 +0.090 ns and E4 +0.127 ns. ``signoff run signoff/frd_eco2.toml
  --record``: SIGNOFF PASS frd_eco2, 31 passed. Setup +0.0896 ns (the same E5 path as B's),
  hold +0.0455 ns, 87.46 mW, clock-pin slew 93.5 ps, IR drop 0.115%, 53,032 logic cells;
  134 cells added, 2 removed, 0 resized, 0 moved, 344 nets rerouted. ``make accept`` 0.6 ps;
  XCHECK PASS (701 samples); SCAN PASS (4,667 flops on 8 chains); floorplan and chain check
  0 failed. ``signoff run signoff/frd_eco2.toml --release`` in a worktree of commit 963cda1
  (C's views and rows committed) on this build: SIGNOFF PASS frd_eco2, 32 passed, the record
  check included.
- D: ``flow/eco3.tcl`` stopped on C's layout with "_27210_/B is not connected". In C of this
  build the bridge read data of bit 0 takes ``u_lane0.lane_en`` through an sg13g2_inv_1
  (``_27210_``) into an sg13g2_o21ai_1, whose partner pin carries the inverted CTRL read
  term from another sg13g2_inv_1; the search took the inverter's A pin and asked for a B
  pin. Commit d66b15c passed such gates through, and the search then found no pairing gate;
  commit f09eebf matches inputs fed by an inverter of the enable and takes the input of the
  inverter on the partner pin as the read term. ECO 3 then ran: CTRL read term ``_08636_``,
  19 spares used (release 1.3: 18; a buffer copy of the enable term is new), 29 nets routed
  again. D's final stage ended. Its first run of ``make -k signoff-D THREADS=6
  SIGNOFF_THREADS=4 SIGNOFF_FLAGS=--record`` (same clone, commit f09eebf) built the views and
  was stopped by the end of the machine's session eleven checks into the sign-off.
- D, again (a new clone of commit 0914248, which changes only documents after f09eebf,
  ``build/`` linked to the same folder, D's views of the first run copied into
  ``views/D``): ``make -k signoff-D THREADS=6 SIGNOFF_THREADS=4 SIGNOFF_FLAGS=--record``
  built the views again to the same bytes, ``make accept`` 0.6 ps (0.5 fast, 0.6 slow, 0.5
  typical). ``signoff run signoff/frd_eco3.toml --record``: SIGNOFF PASS frd_eco3, 31
  passed (not applicable: levels, faults, record), 2,707 s at four threads. Setup +0.0896
  ns (C's path), hold +0.0455 ns (fast), 87.47 mW, clock-pin slew 93.5 ps, IR drop 0.115%,
  52,893 logic cells in D's synthesis; 0 cells added, removed, resized or moved, 71 nets
  rerouted; mean ``clk`` arrival at slow 2.370 ns. XCHECK PASS (701 samples); SCAN PASS
  (4,667 flops on 8 chains); floorplan and chain check 0 failed.
- D with the release bars: ``signoff run signoff/frd_eco3.toml -j 4 --release`` in a
  worktree of commit ebb019a (D's views and rows committed) on this build: SIGNOFF PASS
  frd_eco3, 32 passed, the record check included.
- With that, release 1.4's A to D and the grade each give SIGNOFF PASS with the release bars
  on this build, and review row L3 is closed. CI (``.ci/run`` from a fresh clone with an
  empty home folder) gave 30 passed, 0 failed, on commit 22e6123.

Clock trees of A (``tools/clock_trees.tcl`` on A's final layout, each corner in a session
of its own):

- mean arrivals at slow: free-running ``clk`` tree 2.384 ns (1,204 registers), lane 0's
  gated tree 2.428 ns, lane 1's 2.630 ns, the bypass trees 2.458 and 2.500 ns, ``pclk``
  0.729 ns (0.681 to 0.983 ns); at fast 0.984, 1.005, 1.149, 1.055, 1.109 and 0.291 ns;
- hold endpoints under 0.1 ns: 2 at slow, 176 at fast (73 at fast in release 1.3);
- register clock pins on nets that drive tree buffers: 44 (36 in release 1.3); on macro
  branch taps: 0;
- worst register clock-pin slew at slow 160.3 ps (sign-off's figure at typical: 93.4 ps).
