Placement: rebuffer chains on the worst paths
=============================================

This run placed an early cut of the RTL, before the lane's products moved into kept
multiplier modules. After global placement and repair the worst path ran from the E6
write-back register into the E7 prediction product, at -0.533 ns. Seventeen one-input
buffers in a row sat on it, each driving a few femtofarads.

.. code-block:: text

     1    0.006    0.046    0.170    4.998 v rebuffer26500/X (sg13g2_buf_1)
     1    0.005    0.043    0.115    5.114 v rebuffer26499/X (sg13g2_buf_1)
   ...
     1    0.003    0.034    0.100    6.560 v rebuffer26485/X (sg13g2_buf_1)
     1    0.003    0.033    0.099    6.659 v rebuffer26484/X (sg13g2_buf_1)
                                     -0.533   slack (VIOLATED)

The chain is 1.8 ns of delay that no load needs. repair_timing builds such chains when it
rebuffers a side branch of a critical net, and then cannot undo them. The placement stage
now removes every ``rebuffer*`` cell after the first repair and repairs again without the
buffering move. The call is guarded, because remove_buffers with an empty list strips every
buffer in the design.

.. list-table::
   :header-rows: 1

   * - early RTL, placed, slow corner
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - before repair
     - -0.826
     - 
     - 117
   * - repair with chains
     - -0.533
     - -4.77
     - 38
   * - chains removed, repaired again
     - -0.392
     - -8.64
     - 36

TNS grew because the second repair stopped on the worst path. With the complete RTL the
first repair leaves no rebuffer cells, so the guard skips the second pass.
