Worst paths of the signed-off block
===================================

These are the worst setup paths of ``frd`` at the slow corner and its worst hold paths at the
fast corner, in mode ``func``, from the clean-checkout sign-off of commit c0d7cb9 (record
"Clean-checkout sign-off and the first ECO 1 trial", section Clean checkout). Its databases are
byte-identical to those of the fifth whole run. The reports in its flow folder list the five
worst endpoints of each path group, one path each, so every excerpt comes from them:

- setup from the sign-off report setup.rpt in ``signoff/timing/func/slow_1p08V_125C``
- hold from hold.rpt in ``signoff/timing/func/fast_1p32V_m40C`` (and ``shift`` beside it)
- endpoint counts from the slack table sta.tsv that sign-off writes beside each report

The excerpts keep the report's columns (fanout, cap in fF, slew, delay and time in ns). Under
the 5% OCV launch clocks are late and capture clocks early, and every required time includes
the uncertainty (0.22 ns for setup, 0.05 ns for hold).

Setup, slow corner
------------------

=  =====================================  =====================================  ======  =====
#  startpoint                             endpoint                               slack   stage
=  =====================================  =====================================  ======  =====
1  u_lane1.harmonic[0].upd_sin_digits[1]  u_lane1.harmonic[0].e5_sin_delta[11]   0.0567  E5
2  u_lane1.harmonic[0].upd_sin_digits[5]  u_lane1.harmonic[0].e5_sin_delta[10]   0.0847  E5
3  u_lane1.harmonic[0].prd_cos_digits[3]  u_lane1.e7_cos_term[22]                0.1053  E7
4  u_lane0.e3_rotation[16]                u_lane0.e4_gain[22]                    0.1128  E4
5  u_lane1.harmonic[1].upd_cos_digits[0]  u_lane1.harmonic[1].e5_cos_delta[9]    0.1264  E5
=  =====================================  =====================================  ======  =====

Paths 1, 2 and 5 are the E5 update product in lane 1 (path 1 shown):

.. code-block:: text

                       0.0357    0.0029    2.3691 ^ u_lane1.harmonic[0].upd_sin_digits[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
        5   85.3097    0.2919    0.5726    2.9417 ^ u_lane1.harmonic[0].upd_sin_digits[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
        7   39.2660    0.1198    0.2580    3.8388 v u_lane1.harmonic[0].update_sin/place17594/X (sg13g2_buf_2)
        3   12.7529    0.1087    0.2145    6.5397 ^ u_lane1.harmonic[0].update_sin/_2315_/Y (sg13g2_nand2b_1)
        1    3.2239    0.0441    0.0691    8.8533 v u_lane1.harmonic[0].update_sin/_3901_/Y (sg13g2_nand2_2)
        5  110.6379    0.0623    0.1231    9.2964 ^ clkbuf_6_24__f_u_lane1.calibration_memory.a_clk/X (sg13g2_buf_16)
                       0.0649    0.0089    9.3054 ^ u_lane1.harmonic[0].e5_sin_delta[11]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 0.1599    9.2453   clock reconvergence pessimism
                                -0.3351    8.9102   library setup time
                                           8.9102   data required time

They are limited by the product of the gain and a reference (Booth selection, carry-save tree
and final adder). In path 1 the digit register and its fanout buffers take 1.47 ns, the tree
runs to 6.54 ns and the final adder, 25 gates deep and nearly all nand2, ends at 8.85 ns. The
capture flop hangs on clkbuf_6_24__f without a leaf buffer, so after pessimism removal its
clock comes 0.18 ns before the launch clock (0.06 ns in path 2).

Path 3 is the E7 prediction product of the new cosine coefficient:

.. code-block:: text

                       0.0346    0.0016    2.3717 ^ u_lane1.harmonic[0].prd_cos_digits[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        1    3.1318    0.0925    0.1449    8.2624 ^ u_lane1.harmonic[0].predict_cos/_2639_/Y (sg13g2_xnor2_1)
        1  132.3605    0.4269    0.4205    8.6829 ^ place16471/X (sg13g2_buf_2)
                       0.4308    0.0351    8.7180 ^ u_lane1.e7_cos_term[22]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                       0.0387    0.0019    9.3838 ^ u_lane1.e7_cos_term[22]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.4556    8.8233   library setup time
                                           8.8233   data required time

It is limited by the product's tree and adder, whose bit leaves the multiplier at 8.26 ns,
and by a long last wire (132 fF on one load, driven by a buf_2) to ``e7_cos_term[22]``. That
wire's 0.43 ns slew also raises the setup time to 0.46 ns, against 0.34 to 0.38 ns elsewhere.

Path 4 is the E4 gain of lane 0:

.. code-block:: text

                       0.0315    0.0005    2.4123 ^ u_lane0.e3_rotation[16]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        7   45.9990    0.7189    0.6644    3.5148 ^ _15967_/Y (sg13g2_o21ai_1)
        5   55.3919    0.6349    0.8296    4.3444 v _16000_/Y (sg13g2_a21oi_1)
        3  102.7982    0.0909    0.1922    8.7581 v place16466/X (sg13g2_buf_8)
                       0.1124    0.0354    8.7935 v u_lane0.e4_gain[22]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                       0.0301    0.0009    9.3869 ^ u_lane0.e4_gain[22]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.3698    8.9062   library setup time
                                           8.9062   data required time

It is limited by the 16-bit saturation of the error ahead of the product with ``mu``. The
range test (``_15967_``) and the select of ``error_value[1]`` (``_16000_``) are minimum-size
gates with 7 and 5 loads, which take 1.49 ns at 0.6 to 0.7 ns of slew. The gain copy of
harmonic 1 (``e4_harmonic_gain/q[22]``) follows at 0.138 ns from the same startpoint.

Hold, fast corner
-----------------

=  ================================================  ==========================================  ======
#  startpoint                                        endpoint                                    slack
=  ================================================  ==========================================  ======
1  u_frame.u_result_out.res_data[3]                  res_data[3] (output port)                   0.0290
2  u_lane1.zero_left_q[0]                            u_lane1.e7_offset[29]/SCD                   0.0492
3  u_ramp_ref.g_harmonic[1].u_upd_sin.magnitude[10]  u_lane1.harmonic[1].upd_cos_digits[23]/SCD  0.0493
4  u_ramp_ref.g_harmonic[1].u_upd_sin.magnitude[9]   u_lane1.harmonic[1].e5_cos_delta[4]/SCD     0.0496
5  u_ramp_ref.ref_prd_sin[26]                        u_lane1.prd_sin_entry[26]/D                 0.0499
=  ================================================  ==========================================  ======

Path 1 is a result-stream output:

.. code-block:: text

                       0.0226    0.0037    0.7826 ^ u_frame.u_result_out.res_data[3]$_SDFFCE_PN1P_/CLK (sg13g2_sdfrbpq_1)
        3   19.0148    0.0523    0.1520    0.9346 v u_frame.u_result_out.res_data[3]$_SDFFCE_PN1P_/Q (sg13g2_sdfrbpq_1)
        1   11.0577    0.0301    0.0618    0.9964 v output20449/X (sg13g2_buf_1)
                       0.0155    0.0010    0.9177 ^ u_lane1.harmonic[1].e5_sin_delta[6]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                           0.9677   data required time

It is limited by the port budget, which counts from the mean clock arrival. The constraints
take that arrival from the clock pin of a lane 1 register (0.918 ns here), while the result
register on the free-running register tree is clocked at 0.783 ns, so its clock-to-output and
output buffer (0.214 ns) stand against 0.135 ns of skew and the uncertainty. Nine more result
bits, between ``res_data[16]`` and ``res_data[31]``, lie under 0.06 ns.

Paths 2 to 5 run from the free-running register tree into lane 1's gated tree (path 5 shown):

.. code-block:: text

                       0.0155    0.0007    0.8485 ^ u_ramp_ref.ref_prd_sin[26]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        3   34.2503    0.0803    0.1723    1.0208 v u_ramp_ref.ref_prd_sin[26]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                       0.0807    0.0045    1.0252 v u_lane1.prd_sin_entry[26]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                       0.0157    0.0020    1.0332 ^ u_lane1.prd_sin_entry[26]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.1079    0.9753   library hold time
                                           0.9753   data required time

They are limited by the skew between the two trees. The launching flops are clocked at
0.85 ns and the lane flops at 1.01 to 1.03 ns, and with no cell between Q and the pin the
clock-to-output (0.16 to 0.17 ns) and the negative hold time (-0.10 ns) carry the skew. Paths
2 to 4 are scan-data inputs of chain neighbours on the two trees, and path 5 is the reference
broadcast into the lane entry register (the plan, section Reference pipeline). All four end
within a picosecond of the 0.05 ns margin that the repair stage asks for hold.

In mode ``shift`` at the fast corner the worst hold path is the same ``res_data[3]`` path,
0.0290 ns in its report and 0.028985 ns in its slack table, 14 fs below ``func``.

Where the margin is
-------------------

Setup margin is thin and sits in the lane multipliers. At the slow corner 2 of 9,171 endpoints
are under 0.1 ns, 28 under 0.2 ns, 122 under 0.5 ns and 299 under 1.0 ns. Of the 28, 27 are
E5, E7 or E4 product registers (17, 7 and 3) and one is a sine-table register of the ramp
reference. Each of the five paths above also gives 0.06 to 0.19 ns to the clock, since launch
and capture share only the upper levels of the lane tree. The SRAM reads, which the plan
expected to bind (section Clock tree), keep 1.36 to 1.77 ns thanks to the early macro branches,
and the ports keep 0.54 ns or more. ECO 1 adds its logic beside E5, where margin is least.

Hold margin rests on clock skew at the fast corner, where 163 of 9,057 endpoints are under
0.1 ns. The 33 under 0.06 ns are result-stream ports (10), scan-data pins (10), write-data pins
of the model and calibration macros (9) and reference entry registers (4). Hold at the slow
and typical corners is +0.098 and +0.088 ns. Not excerpted here is setup at the typical and
fast corners and in ``shift`` at the slow corner (+1.948, +2.748 and +5.512 ns at worst).
