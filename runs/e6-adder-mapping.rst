E6: coefficient adders mapped for speed
=======================================

The first run on the complete RTL met the placement target with room to spare, but E6 had
only 0.167 ns at placement and -0.590 ns at the first global route, against the 0.5 ns that
the routed base must keep for the rounding change. The worst E6 path ran through the 32-bit
offset adder of lane 0 as about fifty two-input gates, one or two per bit:

.. code-block:: text

     2    0.081    0.334    0.334 v u_lane0.e5_offset_delta[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     2    0.070    0.097    0.430 ^ u_lane0.offset_add/_231_/Y (sg13g2_nand2_1)
   ...
     2    0.069    0.098    5.332 ^ u_lane0.offset_add/_352_/Y (sg13g2_nand2_2)
     7    0.584    0.471    5.803 v u_lane0.offset_add/_355_/Y (sg13g2_nand2_2)
                            6.494   data arrival time

The RTL describes a three-level carry lookahead, and frd_coef_add is a kept module, so ABC
maps it on its own. The area script that the design needs elsewhere folded the lookahead
into what is in effect a ripple carry. Mapped alone at the slow corner, the 32-bit adder
takes 4.31 ns with the area script and 2.31 ns with the speed script, for 2,684 against
3,687 um2.

We first tried a tighter ABC delay target (4.5 ns instead of 7.272 ns). The netlist came out
byte for byte the same, because the ORFS area script has no place for the target. That is
not the lever.

The fix is a synthesis hook (flow/synth_adders.tcl) that maps only the frd_coef_add modules
with the speed script before the main mapping, which then finds nothing left to map in
them. The carry-in port and its kept tie are untouched. The ten adders grow from
16,100 to 20,160 um2, 0.6% of the cell area.

.. list-table::
   :header-rows: 1

   * - slow corner, ns
     - area-mapped adders
     - speed-mapped adders
   * - E6 at placement
     - 0.167
     - 1.786
   * - E6 at global route
     - -0.590
     - 1.295
   * - WNS at placement
     - -0.025
     - 0.063
   * - WNS at global route
     - -0.590
     - -0.463
   * - TNS at global route
     - -41.24
     - -17.94

The same hook does not help the frd_lane_dot multipliers. Mapped alone, a 24x16 product is
slower with the speed script (5.23 ns against 4.17 ns) and 61% larger, so they stay with
the area script. Their final carry-propagate adders are in effect ripple carries too, which
sets the E5 low-bit reserve below (see the first global route).
