Floorplan: flops left out of scan replacement
=============================================

The floorplan check of the first placed database found plain flops among the scan flops.

.. code-block:: text

   FAIL scan_flops                 3593 scan flops, 104 plain flops

All 104 were registers on kept nets: the four low gain bits of each lane and the E5 update
deltas, whose inputs are the kept product nets. scan_replace does not swap a cell that sits
on a dont_touch net. The kept nets are now released for scan_replace and set dont_touch
again right after it, so that the later repairs still leave them alone.

.. list-table::
   :header-rows: 1

   * - floorplan
     - scan flops
     - plain flops
   * - before
     - 3,593
     - 104
   * - after
     - 3,797
     - 0

The counts differ by more than 104 because the RTL changed between the two runs.
