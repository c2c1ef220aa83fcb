Lane macro access
=================

Two faults in ``frd_lane`` were found on the laid-out revisions, both with legal inputs
(design review, rows L1 and L2). This record covers the mend, its tests and its cost in the
layout. The release run that rebuilt A to D on it has its own record (Release 1.3 run).

Faults and mend
---------------

A lane that stops at a marker one cycle after a channel-0 sample and is enabled again can
lock at a marker three to six cycles after that sample. Its sample reads the model macros at
E1 while the earlier write-back of the same channel lands at the edge after E6, at the same
edge or later. The relocked sample then computed from the word before the earlier update. The
lane now forwards every write-back that lands after a later sample of its channel has read
the macros into that sample's model registers (plan, Lane pipeline). Writes that land at the
edge of the read or one edge later go through two bypass registers into E3, so that E2 stays
at the macro pins; later ones go straight into E3, E4 or E5.

A calibration write that met the pipeline's read of its entry was held again in every cycle
while the conflict lasted, so a run of markers (each a sync error read as channel 0) held the
APB transfer for as long as it lasted. The write is now held for one cycle and then issued.

The three ECO patches were rebased onto the new lane. Only ECO 1's hunk at E5 changes in
content, where its rounding registers stand beside the forwarded ``e5_offset``.

Tests
-----

Both directed tests check at the ports against a lane model built on the reference model's
update (verification notes, section on the directed tests). Each was run on the RTL before
the mend and after it:

==============  ============================================================  ========================================
test            before the mend                                               after it
==============  ============================================================  ========================================
relock_model    ``RELOCK_MODEL FAIL: lane 0, stop after channel 0, lock 4     ``RELOCK_MODEL PASS: 72 cases ... 39487
                cycles after channel 0: the sample of cycle 18778 (channel    tone words (136 right after a
                0) used the model from before the update of cycle 18774       write-back), 38107 cycles``
                (tone0_freq 000015, expected 00002e)``
cal_hold        ``CAL_HOLD FAIL: lane 0: the write to CAL0[0] took 148 wait   ``CAL_HOLD PASS: 8 runs of markers on
                states during a run of 400 markers, normal calibration        both lanes, calibration writes against
                writes took 5 to 6``                                          them within 7 wait states``
==============  ============================================================  ========================================

On the RTL before the mend, every relock 4 to 6 cycles after the channel-0 sample failed,
with the stop after channel 0, 1 or 2, and every relock 7 or more cycles after it passed. A
copy with the same-edge bypass alone removed failed at 6 cycles. CI runs both tests, and each
on a copy that re-creates its fault (``tests/cases/relock_no_forwarding.patch``,
``tests/cases/cal_hold_renewed.patch``). The locked bench, the benches of B, C, D and the
grade, the four-state check, the enable test and the hold-edge test pass on the new RTL. The
function checks of A (``signoff run signoff/frd.toml --only lock,design,bench,coverage,mutants``)
passed: 100% of lines, 98.65% of branches, 100% of mutants and 95% of control mutants.

The locked bench's ``apb_reset`` run meets its calibration writes with a run of markers.
With the hold now one cycle, most of those writes complete before the APB reset asserts: a
probe of seed 12 found 14 of 40 still inside the core at the reset (verification notes,
Known gaps).

Cost
----

The bypass registers (388 flops in both lanes) and the forwarding multiplexers add about
37,000 um2 of synthesized cells. In the fixed outline the utilization at sizing rises from
45.92% to 46.96% for A, and the floorplan check, which held it at 46% within half a point,
failed on CI's placed database. It now holds 47% (plan, Floorplan).

The bypass registers load the write-back word in every cycle, whether or not a forward
follows, and draw 2.16 mW in A's power run (``instances.tsv`` of A's sign-off in the release
run, cells named ``*bypass*``). A draws 88.45 mW against 84.69 mW in release 1.2: sequential
28.68 mW (26.08), combinational 18.87 (18.33), clock 11.65 (11.02), macros 29.26 (29.26).

The 150 MHz grade
-----------------

The grade's first layout on the new RTL (in the release clone of 8803004, with the grade's
settings of release 1.2's development build) read -1.051 ns in the sine tables' group after
placement (A: +0.635) and -1.624 ns after the fix stage:

::

    u_ramp_ref.g_harmonic[0].u_prd_cos.magnitude[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)   2.870
    _19286_/Y (sg13g2_nand4_1)       0.092 pF  slew 1.649                            4.405
    ...
    _19293_/Y (sg13g2_a21oi_2)       0.212 pF  slew 1.459                            7.426
    ...
    u_ramp_ref.ref_prd_cos[14]$_DFF_P_/D                                             9.660
                                                                  slack (VIOLATED)  -1.624

The table's negation was mapped as a ripple of 15 a21oi and inverter pairs, and the placer had
put three of its stages 340 um above the rest of the chain. A trial that moved every
combinational cell on a failing path to the median of the cells it connects to, on that
placed database, made the worst slack -2.165 ns and was dropped. The grade's synthesis now
maps the eight negations with a Kogge-Stone carry tree and the speed script
(``flow/synth_grade.tcl``), and its placement then read +0.748 ns in that group.

The grade's development build on the new RTL (``make g150`` at commit d3522b1, then ``make
signoff-G150`` with ``--record`` in place of the release bars) gave ``SIGNOFF FAIL frd_150:
27 passed; failed: slack, rebuilt, goals``:

- setup at slow -0.1589 ns, from ``u_lane0.e3_rotation[16]`` to
  ``u_lane0.harmonic[0].e4_harmonic_gain/q[15]``, 4 of 9,561 endpoints missing by 0.32 ns
  in all (the grade of release 1.2's RTL: +0.0588 ns after its second fix pass);
- power 100.6 mW on the workload at typical against the goal of 98.0 mW (96.89 mW on
  release 1.2's RTL): sequential 31.32 mW, clock 14.44, combinational 22.64;
- ``rebuilt``, since ``views/G150`` holds the views of the grade of release 1.2's RTL.

Every other check passed: hold +0.021 ns, clock-pin slew 88.1 ps at typical, static IR drop
0.128%, 53,514 logic cells. The sine tables' group, the first layout's worst, no longer
limits. The power miss follows from the base's: the bypass registers and multiplexers cost
A 3.8 mW at 137.5 MHz, which at 150 MHz more than uses up the grade's 1.1 mW of margin. The
grade's views, figures in ``runs/signoff.csv`` and README column stay those of release 1.2's
RTL, and the grade is listed as open.

One more fault of the process is recorded here: the grade's development build ran its second
fix pass twice at once for 8 minutes (a waiting script started ``make signoff-G150`` on a
stale status file, and was stopped). The first process went on and wrote the stage's
database. The second truncated the stage's log; whether it wrote any other file before it
was stopped was not checked. Sign-off judges the final database on its own extraction, but
this build is not clean, and the grade is to be built again before its figures are used.
