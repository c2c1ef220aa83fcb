First global route
==================

This is the first run of the whole flow on the complete RTL, from synthesis through a first
global route, with the coefficient adders mapped for speed (see the E6 record). It fixes
the outline for now and tells us where the lanes and the corridor stand.

.. image:: place.png
   :width: 640

Outline
-------

Synthesis gives 646,064 um2 of cells once its 3,087 buffers are removed, and the ten macros
take 962,666 um2. At 46% the L core needs 3,497,000 um2. With a 1.6:1 box of height H, a
notch of 0.35 by 0.40 of the box, and margins of 10.08 um (21 tracks) in x and 11.34 um
(three rows) in y, the core is (1.6 H - 20.16)(H - 22.68) - 0.224 H^2, so H is about
1,615 um. Rounded up to whole rows and sites:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - box
     - 2,583.84 x 1,617.84 um (1.597:1)
   * - notch
     - 904.32 x 646.38 um
   * - L core
     - 3,504,945 um2, 45.90% at sizing
   * - lane bands
     - 519.9 um between the rows, both lanes
   * - corridor
     - 213 um from the rows to the notch
   * - snapshots
     - 227 um above the south edge, 226 um below the notch
   * - after scan replacement
     - 701,179 um2 of cells
   * - placed
     - 736,510 um2 of cells, 48.48%

The placed design holds 58,774 cells, of which 4,347 are repair buffers and 6,306 ties, so
48,121 logic cells against the 33,000 of the requirements. The limits allow it.

Timing at the slow corner
-------------------------

Placement meets the target of -0.36 ns with a positive worst slack. The global route reads
about 0.5 ns worse on the multiplier stages, which is the known pessimism of global-route
parasitics on this kit. The E3, E5 and E7 paths all end in a frd_lane_dot product.

.. list-table::
   :header-rows: 1

   * - slow corner, ns
     - placed
     - global route
   * - WNS
     - 0.063
     - -0.463
   * - TNS
     - 0.00
     - -17.94
   * - E3 rotation
     - 0.324
     - -0.455
   * - E5 update products
     - 0.111
     - -0.407
   * - E5 low-bit cones (reserve 1.0)
     - 0.401
     - 0.109
   * - E6 coefficient add (reserve 0.5)
     - 1.786
     - 1.295
   * - E7 prediction products
     - 0.063
     - -0.463
   * - E8 prediction sum
     - 1.215
     - 0.636

The E5 low-bit cones miss their reserve. The discarded product bits come out of the final
carry-propagate adder of each update product, whose bits arrive one after the other: bit 4
at 3.5 ns, bit 16 at 5.0 ns and bit 26 at 5.8 ns. Meeting it takes a faster final adder
in frd_lane_dot, or a sticky bit formed before that adder, in the RTL.

Congestion
----------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          235301         82828           35.20%             0 /  0 /  0
   Metal3          408150        130122           31.88%             0 /  0 /  0
   Metal4          576499         44346            7.69%             0 /  0 /  0
   Metal5          717040         62774            8.75%             0 /  0 /  0
   Total          1936990        320070           16.52%             0 /  0 /  0

No layer overflows. The heat map is hottest in the corridor's neck beside lane 0's inner
row, where the reference, bridge and snapshot nets pass north: its tiles average 74% of the
derated capacity, 90% at the 95th percentile, and one tile reaches 100%. The neck is 213 um
wide rather than the planned 130 um, because the cells came out larger than planned. The
lane bands average 55% (lane 0) and 60% (lane 1). We keep the shared harmonic tables.

Not checked
-----------

Hold is not judged before the clock tree, the scan chains are not stitched yet, and no
detailed route or DRC has run. The SRAM figures use the kit's slow and fast Liberty views.
From an empty build folder, synthesis through the global route and the pictures took 6 min
41 s on 6 threads, synthesis 1.5 min of it. A second build folder gave the same figures to
the last digit.
