Flow checks on bad inputs
=========================

Each check that CI relies on was run once on an input that it must reject.

The floorplan check (tools/check_floorplan.tcl) ran on a copy of a placed database in which
lane 0's model 0 macro was turned to MX and iq0_valid was moved to the south edge on
Metal2. It failed with status 1:

.. code-block:: text

   FAIL macro_orientation          lane 0 rows bottom to top: MX MX MX R0; ...
   FAIL keepouts                   20 um halo, 9 of 10 blocked, 933 cells and 36 rows inside
   FAIL pin_sides                  iq0_valid (west0, Metal2)
   4 checks failed

Its fourth failure was real at the time (see the scan replacement record). With no database
it also fails, with status 1.

The constraint check that every stage runs after reading the SDC was given a copy of the
SDC without the tone output delays. The stage stopped:

.. code-block:: text

   Error: check_setup: 51 problems, first {Warning: There are 50 output ports missing set_output_delay.}
          {unconstrained endpoint tone0_freq[0]} ...

A copy with a misspelt crossing register passed check_setup, since OpenSTA only warns, but
the stage's log filter in the Makefile matches these lines and fails the stage:

.. code-block:: text

   [WARNING STA-0349] instance 'u_core_regs.br_acknowledge*' not found.
   [WARNING STA-0471] no valid objects specified for -from.

The chain part of the floorplan check was run on two copies of the placed database with
chains stitched by a throwaway script, one of them ending chain 7 on the first stage of the
bridge acknowledge synchronizer. The first passed, the second failed:

.. code-block:: text

   ok   scan_chains                every flop on one chain of a single clock
   FAIL scan_chains                chain 7 ends on synchronizer stage u_apb.u_br_ack_sync.stage1$_DFF_P_

Stitching also showed that the kept nets refuse new connections while they are dont_touch
(ODB-0373 on ``u_lane0.offset_update_low[0]``), so the stitching stage has to release them
around its edits, as the floorplan does around scan_replace.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - floorplan check
     - turned macro, moved pin
     - fails, status 1
   * - floorplan check
     - no database
     - fails, status 1
   * - check_setup in a stage
     - output delays missing
     - stage fails
   * - log filter in a stage
     - name that matches nothing
     - stage fails
   * - chain check
     - chain ends on a synchronizer
     - fails, status 1

An SDC that sets only the -min output delay on a port is not caught by either, because
OpenSTA does not count the port as unconstrained.
