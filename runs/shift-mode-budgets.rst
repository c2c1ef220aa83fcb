Constraints: port budgets in shift mode
=======================================

We ran the early sign-off on the placed database to hold the SDC to the sign-off rules in
both modes. The first version gave the functional ports their functional budgets in shift
mode as well, and failed:

.. code-block:: text

   FAIL  sdc          19 of 21 items passed
           fail input_delay/shift: ... iq0_chan_zero, iq0_data[0], iq0_data[10] and 65 more:
             no [[timing.port]] gives input_ns (the SDC has [0, 2.6] ns as written at slow_1p08V_125C)
           fail output_delay/shift: ... tone0_freq[0], tone0_freq[10], tone0_freq[11] and 47 more:
             no [[timing.port]] gives output_ns (the SDC has [0, 2.9] ns as written at slow_1p08V_125C)

The limits give port budgets for functional mode only. With the delays taken out of shift
mode the other side fails, since every port must then still carry a delay:

.. code-block:: text

   FAIL  constrained  17 of 19 items passed
           fail input_delay/shift: 115 inputs have no set_input_delay: apb_addr[10], ...
           fail output_delay/shift: 117 outputs have no set_output_delay: apb_rdata[0], ...

Both checks pass only with a shift-mode budget in the configuration. The SDC now gives
every port in shift mode a tester budget of a quarter of the 40 ns shift period against the
clock of its registers (pclk for the APB and chain 7), holds both resets released by case
analysis while the tester shifts, and gives the scan ports 2 ns in functional mode. With
these two entries added to a trial configuration, the early run passes in both modes:

.. code-block:: text

   [[timing.port]]
   name = "scan_*"
   modes = ["func"]
   input_ns = [0.0, 2.0]
   output_ns = [0.0, 2.0]
   driver = "sg13g2_buf_4"
   load_ff = 10

   [[timing.port]]
   name = "*"
   modes = ["shift"]
   input_ns = [0.0, 10.0]
   output_ns = [0.0, 10.0]
   driver = "sg13g2_buf_4"
   load_ff = 10

.. code-block:: text

   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  exceptions   3 of 3 items passed
   SIGNOFF PARTIAL frd (not signed off): 4 passed; not applicable: placement

Until the configuration has them, the early run fails on exactly the two shift-mode items.
The scan port budget in functional mode is only judged once the chains are stitched.
