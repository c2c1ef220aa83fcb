Scan stitching and the shift simulation
=======================================

The place stage swaps every flop for its scan twin, and the scan stage (flow/scan.tcl)
stitches the chains on the placed database. Each flop's clock pin is traced back through
buffers and the lane clock gates to its port, which splits the flops into the clk and pclk
domains. The lane-gated flops belong to clk. The clk flops are taken in horizontal strips
of 40 um, west to east and back, and cut into seven chains of equal length. Chain 7 holds
the pclk flops. A chain whose last flop is a synchronizer stage has that flop swapped with
the one before it. The RTL ties each scan_out low, so the stage moves the port from the
tie to the last Q and removes the tie. Kept nets are released only for the one connection
that they need, as the floorplan record on scan replacement describes. The stage then
buffers every port, so that no port drives or loads a flop pin directly.

On the lane revision with the Booth digits the chains came out as follows:

.. code-block:: text

   chain 0: 581 flops, last u_frame.pair_b\[5\]$_SDFFCE_PN0P_
   chain 6: 581 flops, last u_lane0.e5_offset\[31\]$_DFF_P_
   chain 7: 122 flops, last u_apb.u_br_ack_sync.q$_DFF_P_
   [INFO RSZ-0027] Inserted 123 sg13g2_buf_1 input buffers.
   [INFO RSZ-0028] Inserted 125 sg13g2_buf_1 output buffers.

The floorplan check with CHECK_CHAINS=1 follows every chain from scan_in to scan_out. On
the routed database it first stopped at nets where repair had put a buffer tree on a flop
output that also feeds a macro, since it followed only one buffer. It now searches the
whole buffer tree for the next scan input or scan_out port, and passes on the final
database:

.. code-block:: text

   ok   scan_flops                 4189 scan flops, 0 plain flops
   ok   scan_chains                every flop on one chain of a single clock

Shift simulation
----------------

tools/run_scan_shift.sh runs tools/scan_shift_tb.sv in Icarus on a netlist written from
the database, with the kit's cell and SRAM models. Both clocks run at the 40 ns shift
period, scan_en and test_mode are 1 and the resets are held released. A random pattern of
2,000 bits goes into every scan_in. Each chain must give the pattern back at scan_out at
exactly one delay, and the delays must add up to the number of scan flops in the netlist.

With zero-delay cells a flop on a shorter clock branch changes Q in the same time step in
which a flop on a longer branch samples it, and the chain then loses bits. The script
therefore gives every flop output 0.1 ns in a run-time copy of the kit's cell models.

.. list-table::
   :header-rows: 1

   * - netlist
     - result
   * - stitched, first RTL revision (3,797 flops)
     - SCAN PASS, 7 x 525 on clk and 122 on pclk
   * - the same with the SCD pin of u_lane0.e3_offset[20] tied low
     - SCAN FAIL, chain 6 returns no shifted copy of its pattern (exit 1)
   * - final netlist, Booth-digit revision (4,189 flops)
     - SCAN PASS, 7 x 581 on clk and 122 on pclk

The damaged copy was made once by hand and is not part of make. A run takes about two
minutes. The changed chain walker was run once on a copy of the final database with the
scan input of u_lane1.sweep_addr_q[4] disconnected, and failed:

.. code-block:: text

   FAIL scan_chains                chain 3 stops at net u_lane1.harmonic\[0\].model_memory.b_addr\[6\]; 3697 of 4189 scan flops are on a chain
