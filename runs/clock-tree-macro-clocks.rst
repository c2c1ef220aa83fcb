Clock tree: macro clock pins
============================

The cts stage (flow/cts.tcl) builds both trees with clusters of at most 6 sinks, reads the
SDC again with the tree built, and repairs setup at the slow corner and hold at both
corners. The leaves came out as the ECOs need them, none over 6 sinks:

.. code-block:: text

   leaves with  4 sinks: 61
   leaves with  5 sinks: 35
   leaves with  6 sinks: 530
   widest leaf: 6 sinks

The first tree left two faults at the macros, both read from the stage's reports on the
lane revision before the last one.

Slew at the macro clock pins
----------------------------

The tree builder stops splitting a net once it has fewer than 8 sinks. Each lane's gated
macro branch has 8 macro clock pins, so one buffer drove four macros up to a millimetre
apart:

.. code-block:: text

   Pin                                              Limit    Slew   Slack
   u_lane1.calibration_memory.macro/A_CLK            0.38    0.63   -0.25 (VIOLATED)
   u_lane1.harmonic[0].model_memory.macro/B_CLK      0.38    0.54   -0.16 (VIOLATED)

Setting a macro cluster size of 1 changed nothing, because the split stops before the
clustering is used. The stage now puts a sg13g2_buf_8 at every macro clock pin.
insert_buffer crashed in its name generator (a segmentation fault in makeNewInstName)
until the buffer and net names were given.

Macro read paths
----------------

The builder pads every macro branch with a chain of delay buffers up to the latency of the
registers, and the extra buffer at the pin made the macros later still. Calibration port B
then launched 1.1 ns after the register that takes its read data, whose wire crosses the
lane toward the bridge:

.. code-block:: text

     1    0.010    0.032    0.169    4.287 ^ clkbuf_macro_119226/X (sg13g2_buf_8)
                   0.042    0.001    4.288 ^ u_lane0.calibration_memory.macro/B_CLK
     1    0.055    0.194    5.662    9.950 ^ u_lane0.calibration_memory.macro/B_DOUT[24]
     1    0.425    0.123    0.226   10.176 ^ wire18933/X (sg13g2_buf_8)
                   1.153    0.604   10.780 ^ u_lane0.cal_rdata[24]$_DFF_P_/D
                  ...               10.428 ^ u_lane0.cal_rdata[24]$_DFF_P_/CLK
                                    -1.161   slack (VIOLATED)

The macro inputs (address, enables and write data) had 3.2 ns to spare at the same point.
The macro buffer is therefore fed from the net eight buffers further up its branch, which
clocks the macros about 1 ns before their registers. Delay buffers left without a load are
removed (38 of them). The macro input paths keep 2.7 ns.

.. list-table::
   :header-rows: 1

   * - cts stage, slow corner
     - first tree
     - buffers at the pins
     - buffers fed 1 ns early
   * - setup WNS (ns)
     - -0.206
     - -0.303
     - +0.068
   * - failing endpoints
     - 32
     - 32
     - 0
   * - macro clock pins over the slew limit
     - 5
     - 0
     - 0
   * - macro input paths (ns)
     - 3.25
     - 3.24
     - 2.70
   * - hold WNS, fast (ns)
     - 0.048
     - 0.050
     - 0.046

The first column is the first RTL revision, the others the next one. The skew toward the
macros is timed at sign-off like any other, on extracted parasitics in both modes.
