Verification
============

The testbench (``tb/frd_tb.sv``) drives ``frd`` only at its ports and checks it against the
bit-accurate reference model (``model/frd_model_pkg.sv``), both written from
``doc/interface.rst``. Every tone word is checked for its value and its cycle, every result
word for its value and order, every APB response for data and PSLVERR, and the status bits
against the age that the shadow can have. Outputs that must be low are checked in every cycle.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it drives
   * - ``workload``
     - both lanes at full rate on a simulated resonator per channel, strobes every 11,458
       cycles, ``res_ready`` held; prints ``frame_cycles`` and ``tone_latency_cycles``
   * - ``core_reset`` (two seeds)
     - core reset alone in traffic, during a frame and a bridge access, release at a random
       channel, an access in the first ``pclk`` cycle after it
   * - ``apb_reset``
     - APB reset alone in traffic, with the lanes and the stream unchanged, and 40 times a
       calibration write that meets a run of markers, with an APB reset 4 to 8 ``pclk``
       cycles into it and a read of the other lane's table waiting behind it
   * - ``reset_min``
     - both resets at 8 ``pclk`` cycles, alone and together, from random states and in every
       cycle of a bridge transfer and a status round trip
   * - ``stream`` (two seeds)
     - random and long back-pressure, valid gaps
   * - ``lanes`` (two seeds)
     - markers out of rotation, disable and enable in traffic and across a strobe, a lane
       that stops during its capture, a lane enabled before its first marker
   * - ``frames``
     - strobes during a frame, ``DROP_COUNT`` saturation, a sweep during a frame, strobes
       during a sweep, ``FRAME_COUNT`` past 16
   * - ``status``
     - W1C and an immediate read, a flag set again after the clear, calibration write
       against the pipeline's read, read-back, unlisted addresses
   * - ``saturate``
     - coefficients driven to saturation, full-scale pairs at the CORDIC, then the offsets of
       channels 10 to 15 of both lanes driven to both 32-bit rails and held there, so that the
       tone words pass both 24-bit rails; prints the counts of offset and tone-word
       saturations and fails unless both rails of each were reached

Every run prints how many offset and tone-word saturations it saw. The bench recounts each
update near a rail without the clamps, and it fails if the recount disagrees with the model.

The twelve runs take about 7 s together in Verilator (``rtl_simulation_s`` 6.95 in the
``design,bench`` run of the sign-off command). With ``res_ready`` held the worst frame takes
9,487 cycles and every tone word leaves 10 cycles after its sample.

In rotation an offset moves by at most 522,240 per update (``e`` = -32,768 and ``mu`` = 255),
so from zero it needs about 4,100 updates, or 1.05 million cycles, to reach 2^31. The
``saturate`` run gets there faster with a marker every 16 samples. Each marker is a sync
error that restarts the rotation at channel 0, channels 1 to 9 are suppressed, and channels
10 to 15 update every 16 cycles. A sample accepted in cycle a writes back at the end of
a + 7, and the channel's next read comes at the end of a + 17, so the update sees its own
last result. Starting from offsets near plus or minus 2^28, the last of the twelve channels
reached its rail 74,807 cycles after the phase began. In the run with seed 18 (261,857 cycles, 1.4 s) the bench
counted 7,000 offset saturations (3,499 high, 3,501 low) and 4,612 tone-word saturations
(2,403 high, 2,209 low), and every tone word and result word matched the model.

The coverage run on this bench reaches 624 of 624 lines and 277 of 281 branches. The four
branches left are the CORDIC amplitude clamp and the three ``test_mode`` selects.

Two copies were run to see the checks fail:

- With the markers left out of a scratch copy of the bench, the ``saturate`` run failed with
  "the offsets of channels 10 to 15 did not reach their rails" and zero counts.
- With the 24-bit clamp of the tone word removed from a scratch copy of the RTL, only the
  ``saturate`` run failed (``tone0_freq 8026b0, expected 7fffff``).

Known gaps
----------

The sign-off bars for coverage and mutants are met, but these points are not reached or not
observable at the ports, and are listed so that they are not mistaken for tested:

- The lane clock-gate enable stuck at 1, the bypass gate's enable stuck at 1, and the clock
  gates' test pins, change power only. A mutant of the lane gate's enable survived every run
  up to the RTL of commit 2eebdea. On the RTL of commit 87698f8, where the reset opens the
  gate, it is caught.
- The locked bench drives no lock within six cycles of a channel's last sample, so it does
  not reach the write-back forwarding. In the sign-off command's mutant run on the RTL with
  the bypass gate (``--only lock,design,bench,coverage,mutants``), the draw's control mutant
  92, the collision compare of ``u_lane1.read_collision`` stuck at 0, survived it. The relock
  test catches that change: a scratch copy with lane 0's compare stuck at 0 failed with ``the
  sample of cycle 19851 (channel 0) used the model from before the update of cycle 19845``.
- The mutant that the draw lists as "the value after 'br_ack <= 1'b0;' inverted" in
  ``frd_core_regs.sv`` (number 96) is not the reset value. It inverts the held acknowledge in
  ``BR_DONE``, so a request that an APB reset withdrew is acknowledged there, and the next
  access completes before its read data has settled. The held calibration write of the
  ``apb_reset`` run catches it. On a scratch copy of the RTL with that change, 6 of its 40
  reads returned ``00000000`` (for example ``CAL1[0] read 00000000, expected c2f25834``),
  and no other run failed. In the sign-off command's mutant run on the current bench it is
  caught by the same run, and the draw gives 30 of 30 and 20 of 20 control mutants caught,
  with the clock-gate enable above set aside.
- The reset value of ``br_ack`` inverted is equivalent at the ports. While the core is in
  reset the APB side sees ``core_in_reset`` and neither launches nor completes a bridge
  transfer. The bridge request is low during the whole reset, because its minimum length
  leaves time for the abort, so the acknowledge falls at the first ``clk`` edge after the
  reset ends. ``core_in_reset`` falls at the third ``pclk`` edge after the core reset ends,
  and the acknowledge, one ``clk`` period later but still before the second of those edges,
  has passed its two synchronizer stages by the same edge. A difference could show only
  with ``test_mode`` at 1, with a core reset shorter than its minimum, or with ``clk``
  slower than ``pclk``. A scratch copy of the RTL with the reset value inverted passed all
  twelve runs.
- The ``apb_reset`` run's calibration writes meet a run of markers, which holds each of them
  for one cycle only. Most of them complete before the APB reset asserts: in a probe of seed
  12, 14 of the 40 writes were still inside the core at the reset, 19 had been acknowledged
  by the core and 7 had completed. The bench is locked, so the run stays as it is.
- The one-cycle hold of a calibration write that meets the pipeline's read cannot be seen
  with the kit's ideal SRAM model, which returns the old word on a read and write of one
  entry in one cycle.
- The reset of ``apb_slverr`` and one stage of the APB reset synchronizer, ``FRAME_COUNT``
  bits 6 and 7, and some carry terms of ``frd_cla_block`` are not caught by any run.
- ``c0`` and the tone word reach their rails only in the ``saturate`` run, and only under
  periodic sync errors, not in plain rotation. The CORDIC amplitude clamp can never act,
  because the largest amplitude of a 16-bit pair is about 23,170.
- The bench avoids the cycles where the specification leaves the outcome free: the exact
  cycle of the 512-cycle capture limit, markers that change a lane's state within a few
  cycles of a strobe, and enable writes in a marker's cycle. The enable writes have a test of
  their own (below); the other two are not driven.
- ``test_mode`` is held at 0, so its branches are not covered, and ``scan_out`` is not
  checked. The scan chains have their own shift simulation.
- The model covers two harmonics only.

The enable test (``tests/enable_marker_tb.sv``, ``tools/run_enable_marker.sh``) drives the
case that the bench leaves out: a lane enabled from off by a ``CTRL`` write whose load edge
falls near a channel-zero marker. For each lane it holds that lane's stream before channel 0,
writes the enable and releases the marker so that it lands at an offset ``d`` from the cycle
of the write (``d = 0``: the marker is in that cycle; ``d = -1``: in the cycle after it),
with every ``d`` from -3 to +3 and one far case on each side. The only internal signal it
reads is the enable register, to measure ``d``; the rest is checked at the ports. The first
tone word must come 10 cycles after the marker that the interface specification allows
(section Where requests meet): this marker for ``d`` of -2 or less, this or the next for -1
and 0, the next for +1 or more. The other lane stays locked throughout and its tone words
must follow its samples. It runs in Verilator with the kit's cell and SRAM models (about
10 s; Icarus needs minutes for the 20,600 cycles), and fails unless every offset was
produced on both lanes. In its run on the RTL both lanes started at the next marker for
``d`` of -1 to +3, and at this marker for -2 and less. CI also runs it on a copy of the RTL
with ``tests/cases/enable_marker_late.patch``, where a waiting lane locks only at the second
marker, and expects it to fail with ``locked one marker late``.

A disable written in the cycle of a marker is left free by the specification and is not
driven by either test.

Revision D's bench cannot see the ``clk`` edge at which a ``CTRL`` write loads, so it checks
the hold only within bounds around each write (section Adaptation hold of that copy's
notes). The hold-edge test (``tests/hold_edge_tb.sv``, ``tools/run_hold_edge.sh``) runs on
the patched sources of revision D and pins the edge down. It reads the enable and hold
registers to find the edge ``W`` of each write, and checks everything else at the ports:
every accepted sample of both lanes must give the tone word of the held update exactly when
the hold that the interface specification (section Revision D) gives for its cycle is set,
computed by the revision's reference model, and the channel's next rotation must show the
word written back. The stimulus keeps the two updates 72 to 235 tone-word steps apart and
has no strobe, so only the hold gives ``g = 0``. It sets and clears each hold with samples
at every offset from -4 to +4 cycles of ``W`` on both lanes, writes both holds at once, and
writes an enable and a hold together with a marker at -1, 0 and +1, checking that both
fields load at one edge. In its run (40 cases, 37,420 cycles, about 25 s with the build) each
lane switched with the sample of the cycle of the write, both lanes on the same sample when
one write changed both, and every enable loaded with its hold. CI also runs it on a copy
with ``tests/cases/hold_edge_late.patch``, where the hold reaches the lane one cycle late,
and expects ``used the normal update where HOLD0 applies``.

Two more directed tests drive the lane's macro accesses where the bench does not reach. They
share ``tests/frd_lane_judge.svh``, a model of each lane at the ports built on the reference
model's update, which checks every tone word and ``toneN_valid`` against the specification's
lock, rotation, sync-error and restart rules. The only internal signal they read is the enable
register, to find the load edge of each ``CTRL`` write.

- The relock test (``tests/relock_model_tb.sv``, ``tools/run_relock_model.sh``) trains a
  lane, clears its enable, stops it at a marker one cycle after the sample of channel 0, 1 or
  2, sets the enable again and lets it lock at a marker 4 to 10 cycles after the channel-0
  sample, with markers in every cycle and with the marker held back. Each of the 72 cases on
  both lanes must give the tone words of the model that the earlier samples wrote (136 tone
  words come right after such a write-back). CI also runs it on a copy with
  ``tests/cases/relock_no_forwarding.patch``, where the lane forwards no write-back, and
  expects ``used the model from before the update``, and on a copy with
  ``tests/cases/bypass_gate_short.patch``, whose bypass clock gate leaves out the term that
  carries an E1 bypass word into E2, and expects a wrong tone word (``gave tone0_freq ffffeb,
  expected ffffe9`` at a lock 6 cycles after the channel-0 sample). Scratch copies whose gate
  leaves out the collision term or the E1 forward term failed the same way.
- The calibration hold test (``tests/cal_hold_tb.sv``, ``tools/run_cal_hold.sh``) measures
  12 plain calibration writes on each lane (5 to 6 wait states), then sets up a write to entry
  0 at the start of a run of markers, each a sync error read as channel 0. Every such write
  must complete within one wait state more than the plain ones, read back its word, and the
  first sample of channel 0 that gives a tone word afterwards must use it. A read of the entry
  and a write to the other lane's table run during each run of markers. After 40 wait states
  the test stops the markers and fails, so the bus never hangs. CI also runs it on a copy with
  ``tests/cases/cal_hold_renewed.patch``, where the hold is renewed while the conflict lasts,
  and expects the write to CAL0[0] to wait past the bound (148 wait states in its run).

Both tests take about 30 s with their build. Their limits:

- Relock distances under 4 cycles after the last sample are not produced, since they need
  the enable written in the cycle of the stopping marker or the one before, which the
  specification leaves free.
- The calibration hold test cannot tell a one-cycle hold from one of two or three ``clk``
  cycles, and it sees the old word only in the first sample of a run, since every later read
  of the run is a suppressed sync error. Only entry 0 is written against a run.
- The relock test has one strobe, so a relock inside the zero-gain window after a restart is
  not driven.

The four-state check (``tests/xcheck_tb.sv``, ``tools/run_xcheck.sh``) runs the RTL in
Icarus from unknown state and fails if a control output is unknown once reset has acted. It
was seen to fail with the reset of the lane's tone-valid register removed.

``make signoff`` runs the same check on the final netlist, where the flops are the kit's
cell models and, as in the scan-shift run, a run-time copy of the models gives each flop
output 0.1 ns so that no flop sees its neighbour's new state on the same edge. Two misses
were found there and mended:

- ``scan_out`` was unknown after reset, since a chain may end on a register without a
  reset. Each chain now leaves through an AND gate with ``test_mode``.
- ``toneN_valid`` was unknown after the third ``clk`` edge of reset. The lane's clock gate
  took its enable from a register that is itself reset on that edge, so a gate closed at
  power-up passed the reset to the lane's registers one edge late. The RTL clock gate is the
  same cell, but a behavioural register counts the edge from 0 to unknown as a rising edge,
  so the RTL run hid it. The reset now opens the gate directly, as the specification's
  reaction within 3 cycles requires.

150 MHz grade
-------------

The grade ``frd_150`` has revision A's RTL, model and testbench unchanged, so its
function is A's and no equivalence proof between two RTLs is needed. CI runs ``signoff`` on
lock, design and bench for the grade's configuration, whose design file gives ``clk`` at
6.666 ns, so every bench run applies that period (``+period_ns=6.666``). A check in CI holds
the grade's design file to A's but for the period (``tools/check_grade_design.py``), and
fails on a copy with one RTL file dropped. Sign-off proves the grade's netlist equivalent to
the RTL, as for every revision. The grade's synthesis cuts six adders out into modules of
their own (plan, 150 MHz speed grade), which changes the netlist's hierarchy and not its
function.
