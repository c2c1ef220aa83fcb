Clean-checkout sign-off and the first ECO 1 trial
=================================================

Clean checkout
--------------

``make signoff THREADS=6 RELEASE=1`` ran from a fresh clone of commit c0d7cb9 with an empty
build folder (09:34 to 10:42 UTC, 68 minutes). Tools: Yosys 0.69+post, OpenROAD 26Q2, signoff
1.6d, Verilator 5.046, Icarus Verilog 13.0, KLayout 0.30.8.

- ``SIGNOFF PASS frd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``, with
  the release bars and the record check within 2% of runs/signoff.csv. The clone lay
  outside the project's parent folder, so lock was not applicable there. It passes from
  the working copy (``--only lock``).
- ``XCHECK PASS: 701 samples of the control outputs, none unknown``, ``SCAN PASS: 4189 flops
  on 8 chains``, and the floorplan and chain check with 0 failures.
- Every database from floorplan.odb to final.odb is byte-identical to the recorded build.
  The release bars added only the note that the kit's extra DRC rules are left out above
  10,000 cells.
- The first attempt, from commit e407843, stopped at the first repair round (ORD-0007,
  repair.odb does not exist). The second round's target-specific exports had reached the
  first round when make built it as a prerequisite. Commit c0d7cb9 puts them on the
  command lines.

ECO 1 trial
-----------

The first cut of ECO 1 was applied by flow/eco.tcl to a copy of the signed-off base and
timed in the flow's final report at the slow corner with the extracted parasitics.

With one sticky flop per update, the 26-input OR of the discarded bits failed setup by up to
0.79 ns. The discarded bits leave the product's final adder over about 4.5 ns (bit 0 at
1.2 ns, bit 25 at 5.7 ns after the launching clock pin), so the bits next to the guard bit
keep about 0.9 ns before the E5 edge, and three levels of 4-input gates took 1.6 ns. Sizing
only the new cells reached -0.57 ns.

With the sticky bit registered in three parts (bits 25:22, 21:14 and 13:0), the change
meets setup without repair:

=====================================  ==========================
figure                                 trial
=====================================  ==========================
cells added                            164 (36 flops, 10 ties)
cells removed                          10 (the carry-in ties)
unchanged cells moved                  0 (locked)
slow setup WNS (flow report)           +0.023 ns (a base E5 path)
E6 reserve after the change            0.925 ns
fast hold WNS                          +0.049 ns
=====================================  ==========================

The trial was not run through sign-off, and its model and bench change was not yet part of
the patch.
