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
     - APB reset alone in traffic, with the lanes and the stream unchanged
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
     - coefficients driven to saturation, full-scale pairs at the CORDIC

The twelve runs take about 4 s together in Verilator. With ``res_ready`` held the worst frame
takes 9,487 cycles and every tone word leaves 10 cycles after its sample.

Known gaps
----------

The sign-off bars for coverage and mutants are met, but these points are not reached or not
observable at the ports, and are listed so that they are not mistaken for tested:

- The lane clock-gate enable stuck at 1, and the clock gates' test pins, change power only.
  A mutant of the enable survived every run up to the RTL of commit 2eebdea. On the RTL of
  commit 87698f8, where the reset opens the gate, it is caught, and only the ``br_ack``
  mutant below survives (control mutants 95% in each run on that RTL).
- The reset value of ``br_ack`` inverted heals itself after the core reset, because the APB
  side waits for the acknowledge to fall before it launches. A mutant of it survives.
- The one-cycle hold of a calibration write that meets the pipeline's read cannot be seen
  with the kit's ideal SRAM model, which returns the old word on a read and write of one
  entry in one cycle.
- The reset of ``apb_slverr`` and one stage of the APB reset synchronizer, ``FRAME_COUNT``
  bits 6 and 7, and some carry terms of ``frd_cla_block`` are not caught by any run.
- ``c0`` saturation at plus or minus 2^31 needs about a million cycles, so the tone word's
  24-bit saturation is not reached. The CORDIC amplitude clamp can never act, because the
  largest amplitude of a 16-bit pair is about 23,170.
- The bench avoids the cycles where the specification leaves the outcome free: the exact
  cycle of the 512-cycle capture limit, markers that change a lane's state within a few
  cycles of a strobe, and enable writes in a marker's cycle.
- ``test_mode`` is held at 0, so its branches are not covered, and ``scan_out`` is not
  checked. The scan chains have their own shift simulation.
- The model covers two harmonics only.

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
