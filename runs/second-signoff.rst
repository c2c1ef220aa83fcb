Second whole sign-off run, on the committed RTL
===============================================

The first whole run used a layout built from a working copy of the lane. We rebuilt the
block with ``make gds`` from the committed RTL (Booth digits, flat digit vector) with the
same stages and settings, and ran ``signoff run signoff/frd.toml`` on it again.

The result is worse than the first run's in timing, although nothing in the flow changed.
The netlist differs in its mapping, so placement and the clock tree differ, and two weak
points of the flow now show:

- The SRAM clock buffers were meant to be fed about 1 ns early. In this tree lane 0's
  calibration macro is clocked at 3.18 ns through a chain of fourteen delay buffers, and its
  port-B read register was placed about 1 mm away behind three wire buffers, so the path
  misses by 0.745 ns:

  .. code-block:: text

     2.1489 ^ delaybuf_54_clk/X (sg13g2_buf_16)
     3.1846 ^ u_lane0.calibration_memory.macro/B_CLK
     8.8064 ^ u_lane0.calibration_memory.macro/B_DOUT[29]
     9.4942 ^ wire19873/X (sg13g2_buf_4)
    10.3525 ^ u_lane0.cal_rdata[29]$_DFF_P_/D

- Two clock pins of lane 0 see 439 ps of slew at the typical corner, a leaf left on a long
  wire.

Hold on the scan paths between the gated and the free-running trees, slew, capacitance and
antennas are of the same kind as in the first run.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - first run (working copy)
     - second run (committed RTL)
   * - setup, slow, func
     - -0.038 ns, 4 endpoints
     - -0.745 ns, 39 endpoints
   * - hold, slow
     - -0.177 ns, 96 endpoints
     - -0.162 ns, 34 endpoints
   * - hold, fast
     - -0.114 ns, 154 endpoints
     - -0.084 ns, 87 endpoints
   * - clock-pin slew, typical
     - pass
     - 439 ps at 2 pins
   * - capacitance, slow
     - 44 pins
     - 39 pins
   * - antenna
     - 12 nets
     - 11 nets
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean
   * - static IR drop, power
     - 0.20%, 104.4 mW
     - 0.19%, 104.9 mW

The run took 35 minutes on 14 cores, DRC 29 of them. Its verdict was FAIL because the
pending list still held the first run's rows; with the list brought to this run, the
misses above stand open.

The fixes for the next run follow from the paths: keep each SRAM's read registers beside
its pins by a placement group or a region, build the SRAM clock branches explicitly rather
than through the delay chain, repair hold, slew and capacitance on the extracted routed
layout, and insert antenna diodes after detailed routing.
