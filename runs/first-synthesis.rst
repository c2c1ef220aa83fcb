First synthesis: harmonic count
===============================

The plan sizes the block by the harmonic count and keeps the value whose logic cells
(buffers, ties and macros aside) lie nearer 33,000. We ran the ORFS synthesis of the
complete RTL with both values, with the settings of ``flow/config.mk`` (area script, speed
mapping of the coefficient adders). The three-harmonic run used a copy of ``rtl/frd.sv``
with the parameter changed, outside the repository.

.. list-table::
   :header-rows: 1

   * - HARMONICS
     - all cells
     - buffers
     - ties
     - macros
     - logic cells
     - flops
     - cell area, um2
   * - 2
     - 51,262
     - 3,119
     - 12
     - 10
     - 48,121
     - 3,797
     - 637,998
   * - 3
     - 69,637
     - 4,239
     - 16
     - 12
     - 65,370
     - 4,649
     - 848,260

Both counts lie above the planned 33,000, because the eight multipliers of a lane are
about twice the plan's estimate (a 24 x 16 update product alone maps to about 2,000 cells).
Two harmonics is the nearer value, so ``HARMONICS`` stays at 2 and the ten-macro floorplan
stands. The three-harmonic floorplan is not reviewed again, since it is not used.

The counts are below the sign-off size bar of 1.5 times the 66,000 cells of the limits.
The cell areas are the ORFS totals less the macros (96,267 um2 each) and include the
buffers that the floorplan removes.
