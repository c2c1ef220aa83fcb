ECO revisions B and C
=====================

Revision B is the base A with ECO 1 (convergent rounding of the ten coefficient updates) and
revision C is B with ECO 2 (the sticky flags ``COEF_SAT0`` and ``COEF_SAT1``). Each was built
by ``make eco1`` and ``make eco2`` at ``THREADS=6`` from the routed database of the revision
before it, and signed off with ``signoff run signoff/frd_eco1.toml`` and ``frd_eco2.toml``
(``-j 5`` and ``-j 6``, ``--record``). The scripts are those of commit 05da4ac, and the
figures of B and C come from the last build and run of each.

Results
-------

=====================================  ================  ================  ================
figure                                 A                 B                 C
=====================================  ================  ================  ================
verdict                                SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS
setup WNS, slow, func (sign-off)       +0.057 ns         +0.024 ns         +0.025 ns
hold WNS, fast (sign-off)              +0.029 ns         +0.028 ns         +0.029 ns
setup WNS, slow (flow report)          +0.023 ns         +0.024 ns         +0.025 ns
cells added / removed                                    172 / 10          120 / 2
cells moved / resized                                    0 / 0             1 / 2
nets rerouted                                            609               291
new flops (scan flops on old leaves)                     36                22
scan flops on 8 chains                 4,189             4,225             4,247
clock-pin slew at typical              145.7 ps          145.7 ps          145.8 ps
static IR drop                         0.14%             0.14%             0.14%
power, workload at typical             103.6 mW          104.5 mW          104.7 mW
=====================================  ================  ================  ================

A's figures are those of the fifth whole run (run record Fourth whole sign-off run). In every
revision the four-state check, the scan-shift simulation through all chains, the floorplan
and chain check and ``make accept`` (worst difference at most 0.4 ps at any corner) passed.
Bench, coverage and mutants of the patched copies: 100% of lines, 98.6% of branches, 30 of
30 mutants and 20 of 20 control mutants in both.

ECO 1
-----

The patch copier took 164 cells from the resynthesized netlist (36 flops, the sticky ORs,
the carry-in gates and 10 ties shared by at most four loads) and removed the ten tie cells
that held the carry-ins low. The sticky bit is registered in three parts by arrival (run
record Clean-checkout sign-off and the first ECO 1 trial). After routing, seven new nets
with pins more than 200 um apart got a buf_8 beside their driver, and the two new loads that
took net21129 to nine loads moved behind a buf_2, which makes 172. No unchanged cell moved
and none was resized. The E6 paths keep 0.925 ns, and the worst path
is the base's E5 update product, as in A.

ECO 2
-----

Four builds and one sign-off run failed before C passed:

- ``net apb_wdata[5] is not in the database``. Port nets carry their bus index without
  escapes. The lookup now tries both forms, and a new load of a port joins the output of the
  port's input buffer.
- The first routed C had -12.37 ns on ``u_apb.apb_rdata[5]``, reached from
  ``u_ramp_ref.g_harmonic[0].upd_index[8]``. The copier had matched new logic against B's
  resynthesized netlist, whose generated net names are not those of the database, and so
  wired the patch to unrelated nets. Every ECO now matches against the base synthesis, whose
  names the database keeps. The ``equiv`` check would have failed on that netlist.
- ``no scan flop on the leaf of u_lane0.coef_sat drives its successor directly``. A new
  register now joins only a leaf that has such a flop.
- With the matching fixed, the extracted C had -6.57 ns at ``u_lane0.coef_sat``. The event
  ORed the overflow of all five adders of a lane, which lie up to 650 um apart, in one
  cycle, and a nor4_1 drove 233 fF. Each overflow is now registered beside its adder and the
  event is taken one cycle later, which the interface allows (the flag is set from cycle
  n + 9 at the latest). The repair after routing also buffers long new nets and may size up
  the cells of B that drive new loads, which fixed a test_mode path to ``u_apb.br_addr``
  (-0.17 ns) whose input buffer had gained two loads.

- The first whole sign-off of C failed two checks, both on ``_12996_``, the inverter that
  drives ``presetn_sync``. electrical: ``worst _12996_/Y 9 (at most 8)``, since the two new
  shadow flops reset from that net. frozen: ``_12996_ (was 1652.16 60.48 MX, is 1651.68
  60.48 MX)``, since the repair had sized it up and legalization shifted it one site. The
  repair now puts new loads behind a buffer where they take a net past eight loads, and the
  configuration lists ``_12996_`` under the frozen exceptions with that reason. ECO 1 gained
  one such buffer too, and B was built and signed off again.

C then added 120 cells, 22 of them flops, and the flow's final report gave +0.025 ns of
setup at slow and +0.049 ns of hold at fast.

Scan chains
-----------

The shift simulation of each final netlist (``SCAN PASS``) gives these lengths:

=====  =====  =====  =====
chain  A      B      C
=====  =====  =====  =====
0      581    581    587
1      581    583    583
2      581    589    593
3      581    589    592
4      581    581    582
5      581    592    596
6      581    588    588
7      122    122    126
total  4,189  4,225  4,247
=====  =====  =====  =====


What was not run
----------------

- ECO 2's script was run on revision B only for this record. A later trial ran it on A
  alone (run record ECO 2 on revision A, a trial).
- The clean-checkout ``make signoff`` of all three revisions with the release bars was not
  run for this record. It was run later and gave the same figures (run record Release 1.0
  run).
