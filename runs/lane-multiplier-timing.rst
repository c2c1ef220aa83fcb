Lane multiplier timing
======================

After the coefficient adders were mapped for speed, the placed design met setup with
+0.063 ns, and every lane stage close to zero ended in a frd_lane_dot product: E3 +0.324,
E5 +0.111 and E7 +0.063 ns. The E5 low-bit cones, which the rounding change taps, had
0.401 ns against the 1.0 ns reserve. We aimed for +0.45 ns on each of the three stages and
1.0 ns on the low bits, with the same stages, latency and function.

Cause
-----

The worst paths spent a third of the cycle before the first partial-product gate. In E5 one
bit of ``e4_gain`` fed the selection gates of all four update products (about 65 loads), in
E7 the multiplicand came from ``wb_pair_q``, which also drives the model macro and the
snapshot macro, and in E3 the calibration word from the macro pins went through the Booth
recoder and its fanout:

.. code-block:: text

     4    0.109    0.692    0.759    0.759 ^ u_lane1.e4_gain[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     8    0.048    0.310    0.411    1.845 ^ u_lane1.harmonic[0].update_sin/fanout7580/X (sg13g2_buf_1)
     2    0.007    0.088    0.173    2.018 v u_lane1.harmonic[0].update_sin/_2647_/Y (sg13g2_nand2_2)

     5    0.245    0.718    0.713    1.331 ^ place21974/X (sg13g2_buf_2)
     8    0.035    0.236    0.813    2.144 ^ u_lane0.harmonic[0].predict_cos/place21972/X (sg13g2_buf_1)
     1    0.005    0.133    0.203    2.689 v u_lane0.harmonic[0].predict_cos/_2294_/Y (sg13g2_a22oi_1)

The final adders are not ripple carries, as the first global route suggested. ORFS maps every
inferred adder with a Kogge-Stone carry tree (``lcu_kogge_stone.v``), and the long strings of
``nand2`` on the reports are its levels. We wrote the Kogge-Stone tree out in frd_lane_dot
to check this, and the result did not move (E5 +0.109 ns, low bits 0.480 ns), so that change
was dropped. The low bits come late because bits 14 to 26 are the tallest columns of the
carry-save tree, not because of the adder.

Fix
---

- Every multiplier operand that is known a cycle early is recoded a cycle early, and the
  multiplier starts from registered Booth digits: the update and prediction references
  between the lane entry registers and the registers beside the multipliers, I and Q between
  E1 and E2, and the gain ``mu`` in E3. frd_lane_dot takes the digits (negative, two, one)
  and the recoding is one function in frd_lane.
- In the rotation the sample is now the Booth operand and the calibration word the
  multiplicand. That is 17 rows against 13, one level more in the tree, but the macro data
  no longer passes a recoder.
- The prediction multipliers take their own copy of the new pair (``e6_pair``), and each
  harmonic has its own copy of the gain (``e4_harmonic_gain``). Yosys merges registers with
  the same input, so the gain copy is a kept module, ``frd_lane_replica``
  (``rtl/frd_lane_replica.sv``, added to ``design.json``).
- The sign constant of a product and the count of negated last digits are now added rather
  than merged. With the 12-bit multiplicand of the rotation they overlap at bit 14.
- Bit 0 of each update product is formed in the lane from the two lowest operand bits.

The last item comes from a failed run. With copies of the gain for every update product, the
placement stopped in its report with ``no discarded update product bits found``. The report
walks up the kept product bits and stops at the first one that has a load, and bit 0, which
inside the multiplier also starts the first carry, had two loads in every product. Formed
outside the kept multiplier it has none. The same run put E4 at +0.020 ns, because the gain
then fed five registers spread over the band, so we keep one copy per harmonic.

Results
-------

All figures are at placement, slow corner, from ``make place FLOW_DIR=build/lane2/flow
THREADS=4`` (``place.stages.csv``):

.. code-block:: text

  E3            0.502  u_lane1.e2_sample_digits[8]$_DFF_P_/Q -> u_lane1.e3_rotation[16]$_DFF_P_/D
  E4            0.450  u_lane1.e3_rotation[17]$_DFF_P_/Q -> u_lane1.e4_gain[23]$_DFF_P_/D
  E5            0.216  u_lane1.harmonic[0].e4_harmonic_gain/q[0]$_DFF_P_/Q -> u_lane1.harmonic[0].e5_sin_delta[10]$_DFF_P_/D
  E7            0.504  u_lane1.harmonic[0].prd_cos_digits[0]$_DFF_P_/Q -> u_lane1.e7_cos_term[20]$_DFF_P_/D
  E5_low_bits    0.993  432 discarded product bits, latest at 5.706 ns

.. list-table::
   :header-rows: 1

   * - slow corner, ns
     - before
     - Kogge-Stone written out
     - gain copy per product
     - final
   * - WNS
     - 0.063
     - 0.109
     - 0.020
     - 0.114
   * - E3 rotation
     - 0.324
     - 0.198
     - 0.285
     - 0.502
   * - E4 gain
     - 1.179
     - 1.626
     - 0.020
     - 0.450
   * - E5 update products
     - 0.111
     - 0.109
     - 0.229
     - 0.216
   * - E5 low-bit cones (flow report)
     - 0.401
     - 0.480
     - not reported
     - 0.993
   * - E5 low-bit cones (per product)
     - 
     - 
     - 
     - 0.973
   * - E6 coefficient add
     - 1.786
     - 1.646
     - 1.659
     - 1.461
   * - E7 prediction products
     - 0.063
     - 0.295
     - 0.501
     - 0.504
   * - E8 prediction sum
     - 1.215
     - 1.069
     - 1.129
     - 0.889
   * - synthesized area, um2 (macros included)
     - 1,600,665
     - 1,626,493
     - 
     - 1,625,822
   * - placed cell area, um2
     - 736,510
     - 
     - 
     - 775,602

The per-product figure was measured with OpenROAD on ``place.odb`` after
``estimate_parasitics -placement``. For each of the eight update products we took the
required time at the D pins of its own E5 delta registers, subtracted the latest arrival at
the drivers of its bits 0 to 26, and kept the worst product. The flow report holds all
products against the worst E5 register, which is why it reads 20 ps more. Neither counts
the loads that the rounding change will add.

E3 and E7 meet their +0.45 ns. E5 misses it by 0.23 ns. Seven of the eight products keep
1.075 to 1.271 ns on their low bits, and lane 1's first sine product misses the reserve by
27 ps (bit latest at 5.706 ns). With the digits registered, the E5 path reaches its first
partial-product gate at 1.36 ns instead of 2.02 ns, but the carry-save tree and adder after
it still take 5.1 ns as mapped by the area script. A column-wise (Dadda) reduction or 4:2
compressors in frd_lane_csa are the next things to try. E4 gave up 0.73 ns to the gain
copies and stays at +0.45 ns. The outline grows with the cell area, to an L core of
3,571,414 um2 (3,504,945 before).

Not checked
-----------

Only the flow through placement was run, so the global-route figures are not known for this
RTL, and hold, the clock tree and routing were not looked at. ``signoff run`` passed on
lock, design, bench, coverage and mutants, and ``tools/check_eco_provisions.tcl`` passed on
the synthesized netlist.
