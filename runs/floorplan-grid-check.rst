Floorplan: supply check on an unplaced design
=============================================

The first floorplan stopped in its own supply check. Two faults showed in the log, one
real and one of our making.

.. code-block:: text

   [WARNING ODB-0383] u_lane0.offset_round_tie is marked do not touch and will be skipped in global connections.
   [WARNING PSM-0039] Unconnected instance u_lane0.e4_offset\[14\]$_DFF_P__2881/VDD at location (3.059um, 5.400um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

We had set dont_touch on the ten kept rounding ties so that tie repair would leave them
alone, and global_connect skips the supply pins of a dont_touch cell. Those ties would have
reached the layout with floating supplies. The flow now sets dont_touch on the tie outputs
and on the kept product nets instead, which protects the ECO provisions just as well and
leaves the cells free for global_connect.

The thousands of PSM-0039 lines came from running check_power_grid before placement: every
standard cell still sits at the origin. The floorplan now checks the grid with
``-floorplanning`` (rails, straps and macro pins only), and the placement stage repeats the
full check on placed cells.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - kept ties on VDD and VSS
     - 0 of 10
     - 10 of 10
   * - VDD and VSS connectivity at the floorplan
     - fail (unplaced cells)
     - all shapes connected
   * - VDD and VSS connectivity after placement
     - not run
     - all shapes connected
