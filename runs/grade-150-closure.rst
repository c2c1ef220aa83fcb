150 MHz grade: closure at 6.666 ns
==================================

The grade is revision A's RTL with ``clk`` at 6.666 ns in A's outline and pins (plan, 150 MHz
speed grade). Every build here was made with ``GRADE=150`` at ``THREADS=6``, each in a folder of
its own, and every figure is the flow's own stage report (``reports/STAGE.stages.csv``, slow
corner, the flow's mode with ``scan_en`` and ``test_mode`` free) unless a sign-off run is named.

First placed timing at 6.666 ns
-------------------------------

The first build took A's flow and A's synthesized netlist unchanged and set only the period.
ABC's area script has no delay target: the netlist was byte for byte A's, and so was a
synthesis with ABC's period set to 3.3 ns. Placement repair, which works harder at the shorter
period, brought the worst slack to -0.166 ns, against +0.202 ns for A at 7.272 ns:

===========  =========  ==========  ============  =============================
group        placement  clock tree  global route  worst endpoint after the tree
===========  =========  ==========  ============  =============================
E3           +0.060     +0.041      -0.747        ``e3_rotation``
E4           -0.106     -0.118      -0.629        ``e4_harmonic_gain/q[23]``
E5           -0.037     -0.332      -0.896        ``e5_cos_delta[6]``
E7           +0.145     -0.134      -0.734        ``e7_sin_term[44]``
E8           +0.027     +0.086      -0.606        ``e8_sum[22]``
sine tables  +0.139     +0.089      -0.125        ``u_prd_cos.magnitude[3]``
CORDIC       +0.460     +0.155      -0.617        ``u_cordic.y[18]``
whole block  -0.166     -0.932      -1.402
===========  =========  ==========  ============  =============================

Global route reads about 0.6 ns pessimistic on this kit (A went from -0.641 ns on E5 there to
+0.140 ns at sign-off), so only the placement and the clock tree are read closely.

Classes of miss, cause and fix
------------------------------

ECO 1 reserve. The whole block's -0.932 ns after the tree was the flow-only bound on the
discarded low bits of the update products, which keeps ECO 1's reserve. At 6.666 ns the
repair strung 21 rebuffers in a row onto one such bit:

.. code-block:: text

     1    0.011    0.084    0.152    3.146 ^ u_lane0.harmonic[1].update_cos/rebuffer26771/X (sg13g2_buf_1)
   ...
     1    0.009    0.068    0.130    5.894 ^ u_lane0.harmonic[1].update_cos/rebuffer26751/X (sg13g2_buf_1)
     0    0.000    0.045    0.134    6.028 ^ u_lane0.harmonic[1].update_cos/_3945_/X (sg13g2_xor2_1)
                                    -0.932   slack (VIOLATED)

No ECO is planned on the grade's layout, so the grade keeps no reserve (plan, 150 MHz speed
grade).

Rebuffers inside modules. Placement and the tree remove the repair's rebuffer chains and repair
again without them. The cleanup matched top-level names only, but a buffer inside a kept module
is named after its scope (``u_lane1.rotation/rebuffer29022``). After the tree of the second
build 173 rebuffers were found and 19 removed, and 17 of those left lay in a row on the worst
E3 path. The grade's cleanup takes both forms (158 removed after the tree of the final build).
The base keeps its pattern, so that it builds as released.

Final adders. The final adder of a product, mapped with the area script inside it, is 22 to 25
gates deep, nearly all ``nand2`` (3.0 ns of the path after the tree in the first build). Cut
out into kept modules and mapped with the speed script, the adders of all 22 lane sums took E5
from -0.332 to +0.046 ns after the tree (with the skew below), but the synthesized cells from
45.92% to 47.72% of the L core, past the 46% sizing of the fixed outline. Sparser prefix trees
did not help (Han-Carlson and Brent-Kung 47.62%, Kogge-Stone after constant propagation
47.80%). The area comes with the cut, since each carry-save tree must then produce its full
sum and carry vectors. The grade cuts out only the adders of the E3 rotation, the E4 gain and
E8 (46.20%), and E5 and E7 rely on skew.

Skew inside the lane tree. The tree alone spreads a lane's registers over about 0.3 ns: in the
first build the E5 capture register was clocked 0.29 ns before the gain copy that launched its
worst path. The second build clocked the product registers late by whole buffer steps, which
left the E3 capture registers 0.2 ns ahead of their launch registers on the macro side. Targets
after the lane mean fared no better: with at most five rounds of buffers some groups stopped
short (E5 -0.309 ns after the tree), and with ten rounds every group met its target but E3 and
E5 still read -0.105 and -0.170 ns, because the E2 registers that launch E3 come up to 0.24 ns
after the mean:

.. code-block:: text

     8    0.052    0.104    0.248    2.619 ^ clkbuf_leaf_201_u_lane1.calibration_memory.a_clk/X (sg13g2_buf_4)
                   0.104    0.002    2.621 ^ u_lane1.e2_calibration[27]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   ...
     8    0.041    0.087    0.210    8.999 ^ clkbuf_leaf_205_u_lane1.calibration_memory.a_clk/X (sg13g2_buf_4)
                   0.087    0.001    9.000 ^ u_lane1.e3_rotation[14]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)

The grade now balances slack instead: a group takes one more buffer a round while the setup
slack into it is under 0.1 ns and worse than the slack out of it by more than 0.25 ns. After
the tree every group read -0.009 ns or better, with 349 buffers against 656 for the targets.

Static test inputs. The flow-only bound on ``scan_en``, ``test_mode`` and ``rst_n`` into
``pclk`` registers followed the core period, and read -0.408 ns after global route. It is the
base's 7.272 ns in every grade now.

Builds
------

=========  ===============================================  ===========  =========  ==========  ============
build      settings                                         utilization  placement  clock tree  global route
=========  ===============================================  ===========  =========  ==========  ============
first      A's flow, period only                            45.92%       -0.166     -0.932      -1.402
second     18 adders cut, one to three buffer steps         47.72%       -0.127     -0.156      -0.780
third      as second, rebuffers inside modules removed      47.72%       -0.076     -0.064      -0.759
grade      6 adders cut, skew by target (five rounds)       46.20%       -0.169     -0.309
grade      6 adders cut, skew by target (ten rounds)        46.20%       -0.169     -0.170      -0.900
grade      6 adders cut, skew by slack                      46.20%       -0.169     -0.009      -0.744
=========  ===============================================  ===========  =========  ==========  ============

Routed and signed off
---------------------

The grade's build with the slack-balanced skew (``make g150``, ``THREADS=6``) was routed and
repaired in two rounds, and its fix stage sized 81 cells for setup. ``signoff run
signoff/frd_150.toml`` on it passed 27 checks and failed four:

.. code-block:: text

  FAIL  slack        33 of 36 items passed
        fail setup/func/slow_1p08V_125C: -0.13772 ns (at least 0), u_lane1.e3_rotation[15]$_DFF_P_/Q to u_lane1.harmonic[0].e4_harmonic_gain/q[20]$_DFF_P_/D; 3 of 8913 endpoints miss, by 0.1621 ns in all
        fail hold/func/fast_1p32V_m40C: -0.010621 ns (at least 0), u_lane0.cal_port_wdata_q[11]$_DFFE_PP_/Q to u_lane0.calibration_memory.macro/B_DIN[11]; 1 of 8907 endpoints miss, by 0.01062 ns in all
  FAIL  clocks       15 of 16 items passed
        fail port_skew/func/slow_1p08V_125C/clk: 0.60044 ns (at most 0.5), u_lane0.e0_channel[2]$_DFF_P_/CLK at 2.751, mean 2.151; 6 of 212 port registers over

The other two failures were the views, not yet committed, and the record row. Power was
96.90 mW (goal 98.0), the clock-pin slew at typical 84.2 ps, the static IR drop 0.146% and
the logic cells 50,910.

Three causes:

- Setup: E4, from the late E3 rotation registers into two gain copies of lane 1. The tree's
  skew had made E3 0.35 ns late to mend E3, and E4 was left short after routing.
- Hold: one write-data pin of lane 0's calibration macro, whose clock branch is tapped early.
- Port skew: lane 0's E0 registers hang on a leaf 0.55 ns of wire from its parent (450 fF on
  ``clknet_6_8_0_u_lane0.calibration_memory.a_clk``), 0.35 ns later than in A.

A second pass of the fix stage (``flow/fix.tcl`` with ``FIX_IN=fix``, ``flow/fix_late.tcl``)
mends these as an ECO on the routed database: it sizes again, clocks each register still
under 0.02 ns of setup slack later by an sg13g2_buf_4 while the paths out of it keep 0.3 ns,
puts an sg13g2_buf_8 halfway along a clock wire that takes over 0.25 ns to a load, and
repairs hold. With one late buffer a register, it gave:

.. code-block:: text

  FAIL  slack        35 of 36 items passed
        fail setup/func/slow_1p08V_125C: -0.059416 ns (at least 0), u_lane1.e3_rotation[15]$_DFF_P_/Q to u_lane1.harmonic[0].e4_harmonic_gain/q[20]$_DFF_P_/D; 2 of 8913 endpoints miss, by 0.07865 ns in all
  PASS  electrical   19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  figures: period_ns=6.666 setup_slack_ns=-0.059416 hold_slack_ns=0.032036

One buffer was too little for the worst gain copy (-0.059 ns after routing), since the fix
pass judges on its own extraction, where the new clock nets have no wires. The second pass
now takes registers under 0.1 ns, the margin of its sizing, and gives each up to three
buffers. It clocked five registers later (``u_lane1.harmonic[0].e4_harmonic_gain/q[20]`` by
two buffers, another gain copy and two E3 rotation registers by one), split the one long
clock wire (0.333 ns to its farthest load, three loads behind the new buffer) and repaired
hold. ``signoff run signoff/frd_150.toml --record`` on the result, with the
views of this layout in place:

.. code-block:: text

  PASS  slack        36 of 36 items passed, 259 s
  PASS  clocks       16 of 16 items passed, 367 s
  PASS  power        4 of 4 items passed, 399 s
  SIGNOFF PASS frd_150: 30 passed; not applicable: frozen, levels, faults, record

========================================  ==============  ==============  ==============
figure                                    first sign-off  one buffer      grade
========================================  ==============  ==============  ==============
setup, slow, ``func``                     -0.1377 ns      -0.0594 ns      +0.0588 ns
hold, fast                                -0.0106 ns      +0.0320 ns      +0.0320 ns
port registers within 0.5 ns of the mean  6 over          pass            pass
power, workload at typical                96.90 mW                        96.89 mW
clock-pin slew at typical                 84.2 ps                         84.2 ps
static IR drop                            0.146%                          0.125%
logic cells                               50,910                          50,910
========================================  ==============  ==============  ==============

Own checks on the grade's final layout, each run once: the four-state check (``XCHECK PASS``,
701 samples), the scan-shift simulation (``SCAN PASS``, 4,221 flops on 8 chains), the floorplan
and chain check (0 checks failed, 46.20% at sizing) and ``make accept`` (worst difference
0.4 ps at each corner). The chain check first stopped at chain 6, whose last flop now reaches
the closing AND gate on its B input: the repair had swapped the gate's two inputs. The check
now takes either input.

Clock trees of the grade (``tools/clock_trees.tcl``, each corner in its own session):

====================  ===============  ===============
tree                  slow, mean (ns)  fast, mean (ns)
====================  ===============  ===============
``clk`` free-running  2.125            0.854
lane 0 (gated)        2.348            0.985
lane 1 (gated)        2.275            0.935
====================  ===============  ===============

The lane means include the late product registers, so the gaps (0.22 and 0.15 ns at slow, 0.13
and 0.08 ns at fast) are larger than A's (0.16 and 0.19, 0.09 and 0.09), and 167 hold endpoints
lie under 0.1 ns at fast (A: 100). 336 register clock pins hang on nets that also drive tree
buffers (A: 36), nearly all because a skew buffer and the registers it does not delay share a
leaf. The worst clock-pin slew is 135.4 ps at slow.

What is weak or was not run:

- The flow's own mode leaves ``test_mode`` free, and its final report shows -2.79 ns from
  ``test_mode`` to ``scan_out[7]`` and -2.44 ns to the lane clock gates: power recovery took
  its fanout buffers down to sg13g2_buf_1 driving up to 191 fF (1.2 ns of slew, within the
  limits). Sign-off holds ``test_mode`` in both modes, and the base's tree stayed sized.
- The grade was signed off on its development build, and again with ``--release``
  (``SIGNOFF PASS frd_150: 31 passed``, the record check included). The clean-checkout
  release run of A to D and the grade (release 1.3) has not been run.
- The second build, with all 22 adders cut out, was routed once (its flow report gave E3
  -0.049, E5 -0.065 and E7 -0.093 ns at the end) but not signed off, since it breaks the
  sizing of the outline.
