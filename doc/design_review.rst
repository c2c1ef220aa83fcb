Design review
=============

The plan was checked against the requirements by working concrete cases through it and
recomputing its budgets. Every fault below has its failing case, and its fix is now part of
the specification. A row stays open until the test or run that covers it has passed. The
bench runs are repeated by CI at every landing, and the runs are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 14 6

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - R1
     - Only the pipeline writes the model macros, and a reset clears flops, not SRAM. After
       power-up every offset is random across the tone range, so no tone starts near its
       resonator and the LMS has nothing to lock to. Random fill in gate-level runs makes
       every tone word unpredictable.
     - serious
     - A clear sweep zeroes every model and snapshot entry after each core reset and on
       request, with samples ignored and tone valid low (interface, Clear sweep).
     - workload (from random memory contents), core_reset
     - closed
   * - R2
     - Ten register ranks lie between the ``iq`` and ``tone`` pins, so a sample in cycle n
       gives its word in cycle n + 10, not n + 9. Two spare stages would make 12 against
       the bound of 11.
     - serious
     - Latency is defined at the ports, the first cut is 10 and one stage is spare (plan,
       Lane pipeline).
     - workload (worst latency of every sample), lanes
     - closed
   * - R3
     - Synthesis folds the tied carry-in into the adder and deletes the unread low product
       bits, so ECO 1 would rebuild about 320 cells against its 200. Even kept, rounding
       logic in front of the carry-in costs 0.9 to 1.5 ns against 0.4 ns of reserve.
     - serious
     - Full-width kept product nets, a kept adder with its own tie on the carry-in, guard and
       sticky registered in E5, one gate at E6, and reserves of 0.5 ns at E6 and 1.0 ns on
       the low bits (plan, ECO provisions).
     - CI check of the ECO provisions in the synthesized netlist, routed base revision
       (runs/)
     - closed: the reserve that ECO 1 uses was measured by applying ECO 1 to a copy of the
       routed base and timing it on its extracted layout at slow with OCV. A single sticky
       flop failed by up to 0.79 ns, since the bits next to the guard bit keep only about
       0.9 ns before the E5 leaves. With the sticky bit registered in three parts by
       arrival, revision B meets setup without timing repair: 171 cells added (seven of them
       buffers on long new nets), 0 moved, E6 keeps 0.925 ns, and sign-off gives +0.024 ns
       on a base E5 path (runs, ECO revisions B and C)
   * - R4
     - Closing a lane's clock gate with a full pipeline leaves tone valid stuck high on a
       stale word. On re-enable the counter is hundreds of channels off. A disabled lane
       never fills its snapshot, so the CORDIC waits forever or sends stale words.
     - serious
     - An enable change acts at a channel-zero marker, the pipeline drains before the gate
       closes, tone valid is low while a lane is off or waiting, and a lane that is not
       captured gives zero pairs (interface, Lanes and Frames).
     - lanes, frames
     - closed
   * - R5
     - The core reset ends while the channelizer is at channel 100. The counter restarts at
       0 and 156 samples update the wrong channels before the marker raises a sync error.
     - serious
     - After a reset or an enable a lane waits and locks at the next marker without a sync
       error (interface, Lanes).
     - core_reset, lanes
     - closed
   * - R6
     - With the lane enables in the APB domain, a ``presetn`` pulse clears them and both
       lanes stop.
     - serious
     - The enables are core registers behind the bridge (interface, Registers and Resets).
     - apb_reset
     - closed
   * - R7
     - ``rst_n`` asserts while a bridge write holds its request. A level handshake keeps
       PREADY low through the reset and then writes into the fresh core. A toggle handshake
       replays the write or answers OKAY for a write that never happened.
     - serious
     - The core-reset state reaches ``pclk`` asynchronously, a pending request ends with
       PSLVERR, and both sides of each handshake return to matching idle states (interface,
       Resets, and plan, Resets).
     - core_reset, reset_min
     - closed
   * - R8
     - Firmware clears a flag and reads ``STATUS`` 40 ns later. The shadow comes from a
       round trip that was already in flight, so the flag still reads set.
     - serious
     - A ``STATUS`` write completes when the round trip that carried its mask returns, and
       the shadow is loaded from that round (interface, Registers).
     - status
     - closed
   * - R9
     - The estimates give about 28,500 cells with two harmonics and 37,400 with three, so the
       sizing rule can pick three. Five macros per lane then need a row of three (2,189 um)
       in a region about 1,750 um wide.
     - serious
     - With three harmonics the calibration macro stands at the west end of its band with
       its pins facing east, and the variant is reviewed again before placement (plan,
       Floorplan). The first synthesis gives 48,121 logic cells with two harmonics (50,125
       at RTL freeze) and 65,370 with three, so two are kept and the ten-macro floorplan stands.
     - first synthesis (runs/)
     - closed
   * - R10
     - The vectoring gain of 1.6468 takes a pair of magnitude above 39,795 past 65,535.
     - minor
     - The gain is removed at unload, and the amplitude is half the magnitude and saturates
       (interface, Frames and the result stream).
     - saturate, stream
     - closed
   * - R11
     - A core reset after word 300 ends the frame, and a receiver that counts 512 words
       misplaces every later word.
     - minor
     - Bit 15 of the result word marks the first word of a frame (interface, Number
       formats).
     - core_reset, stream
     - closed
   * - R12
     - ECO 2 needs the flag and a status and a mask bit across the synchronizer, three flops
       per lane in two domains. The fanout limit of 8 binds clock nets too, and a frozen leaf
       that is full cannot take a new flop.
     - minor
     - Three flops and five gates per lane are counted, and the leaves beside the E5
       registers and the status synchronizer have at most 6 sinks (plan, ECO provisions).
     - routed base revision: every clock leaf has at most 6 sinks (runs, fourth whole
       sign-off run)
     - closed
   * - R13
     - The calibration port-B read data, with the macro's derated clock-to-output and a
       buffered wire of 1.4 to 2.1 mm to the bridge, misses the 7.05 ns budget by about
       0.3 ns.
     - minor
     - The read data is registered at the macro pins and crosses one cycle later (plan,
       Memories and port use). The read registers are placed beside the DOUT pins, and the
       macro clock reaches the pins ahead of the registers (plan, Clock tree).
     - routed base revision: setup passes at every corner (runs, fourth whole sign-off run)
     - closed
   * - R14
     - About 280 north-south signals (reference 128, bridge 75, capture 42, status, reset
       and scan) meet about 300 usable tracks in the corridor beside lane 0's inner row.
     - minor
     - The first global route has no overflow on any layer and the neck averages 74% usage,
       so the sine tables stay shared (runs, first global route). Had the neck overflowed,
       the tables would have been duplicated per lane so that only the phase crosses.
     - first global route (runs/)
     - closed
   * - R15
     - An asynchronous reset of a macro's enable registers near its clock edge breaks the
       macro's setup and can write an undefined word to an undefined entry.
     - minor
     - The macro enable and write-enable registers reset synchronously, and a calibration
       write in flight at a core reset may or may not take effect (interface, Resets, and
       plan, Memories and port use).
     - core_reset, reset_min
     - closed

Recomputed and found sound: the frame budget, the macro read path into the E2 registers
(about 1 ns of slack), the port budgets with the planned register placement, the fit of ten
macros and the static IR drop. The spacing of reads and write-backs on the model macros and
the wait of a calibration write that meets the pipeline's read are rows L1 and L2 below.

Further cases
-------------

These cases came from reading the plan against the requirements, after the fixes above.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 14 6

   * - id
     - failing case
     - severity
     - decision
     - covered by
     - state
   * - F1
     - Every ramp reset corrupts every channel's model, and the snapshot captures the
       corrupted pair. The first sample after the strobe sees an error of up to twice the
       harmonic amplitude, because its tone word was predicted for the old ramp.
     - serious
     - The first 256 samples that a lane accepts after each restart update with g = 0.
       Write-back, capture and prediction still run (interface, Lanes).
     - workload (snapshot pairs equal the converged model), lanes
     - closed
   * - F2
     - A lane that stops during capture, or is enabled but never locks, blocks the result
       stream of both lanes.
     - serious
     - A capture is cut when its lane stops, is unlocked by a sweep request or has a sync
       error, or 512 cycles after the restart. Uncaptured channels give zero pairs and
       ``CAPTURE_CUTn`` is set (interface, Frames and the result stream).
     - lanes
     - closed
   * - F3
     - The core-reset state reaches the APB logic asynchronously and can falsely complete
       or hang a transfer.
     - serious
     - The asynchronous assertion only sets a catch flop, and two plain ``pclk`` flops
       follow before any APB or handshake logic (plan, Resets).
     - reset_min, core_reset
     - closed
   * - F4
     - A clear sweep requested by firmware collides with the conversion's snapshot reads.
     - minor
     - The lanes stop at the request, the sweep waits for the frame's last snapshot read,
       and strobes from the cycle after the request to the sweep's last cycle but one are
       dropped and counted (interface, Clear sweep).
     - frames
     - closed
   * - F5
     - A core reset in traffic disturbs the macros. An address changes inside the setup
       window at an asynchronous reset edge, or a clock-gate enable glitches.
     - serious
     - The whole core domain uses a reset synchronized to ``clk`` for assertion and release,
       so no register that drives a macro pin or a gate enable changes asynchronously. The
       synchronizer's delay lies inside the minimum reset length (plan, Resets).
     - core_reset, reset_min, static timing of the synchronous reset paths
     - closed
   * - F6
     - An APB reset during a bridge write changes the wrong register or calibration entry.
     - serious
     - The bridge's command, address and data registers have no reset and hold until the
       core has finished. The minimum length of ``presetn`` covers the request's return to
       idle (plan, Resets).
     - reset_min, apb_reset
     - closed


Spare cells and revision D
--------------------------

The spare cells' plan (plan, Spare cells) and revision D's specification (interface, Revision
D) were checked before revision D was built, by working these cases through them: a write of
``CTRL`` in the cycle of a sample, the hold across a restart window and a sync error, a held
lane at a strobe, the spare flop's scan and reset, and the route from ``CTRL`` to the far
lane in a 7.27 ns cycle, with distances measured on release 1.1's layout of revision C.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 14 6

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - S1
     - A ``CTRL`` write that sets ``HOLDn`` and changes ``LANEn_EN``: the specification said
       the enable changes at the same edge, which reads as if the sample in the cycle of the
       write took the new enable too. The RTL accepts that sample by the old enable and holds
       it by the new hold.
     - minor
     - Revision D's text now says that the enable acts as the base revision specifies and
       that the two effects are not tied (interface, Revision D).
     - D bench, ``lanes`` (24 hold writes in traffic a seed, one load edge for both lanes)
     - closed
   * - S2
     - A sample accepted just before the edge ``W`` that sets ``HOLDn`` still updates and can
       set ``COEF_SATn`` up to 9 cycles later, after the write may have completed on the APB;
       "a held lane sets no flag" was true only per sample.
     - minor
     - The flag rule is stated per sample: no sample that the hold applies to sets it, and a
       sample before ``W`` still can (interface, Revision D).
     - D bench, ``saturate`` (flags with either lane held, a flag set before the hold stays)
     - closed
   * - S3
     - Enabling a lane from off: a marker in the cycle after the ``CTRL`` write is also
       ignored, since the waiting state starts at the end of that cycle. The outcome table
       covered only the cycle of the write.
     - minor
     - A base behaviour, kept: the outcome table's row now covers an enable written in the
       cycle of a marker or in the cycle before it (interface, Where requests meet), and the
       section Lanes says that such a marker may be missed. The bench holds markers back while
       an enable crosses, so a test of its own drives these cycles.
     - enable test (``tools/run_enable_marker.sh``, offsets -3 to +3 on both lanes; fails on
       ``tests/cases/enable_marker_late.patch``)
     - closed
   * - S4
     - The restart window's registers run on the free-running ``clk``, but the plan gave the
       group the lane's gated clock.
     - minor
     - The plan's table gives ``clk``; the spare flop takes the clock of the nearest anchor,
       as the placement log prints.
     - placement log of the rebuilt base: both restart-window groups on ``clk``
     - closed
   * - S5
     - ECO 3 put each lane's OR at the E1 register's D pin, 650 um from lane 0's zero-gain
       gate on release 1.1's layout, and took the nearest spares, lane 1's group for both
       lanes.
     - serious
     - The OR goes where the zero-gain term is formed, ahead of the hold repair's delay
       cells, from the lane's own restart-window group (plan, Spare cells).
     - ``make eco3`` log: each lane's OR from its own restart-window group, 237 and 203 um from the hold flops
     - closed
   * - S6
     - The plan gave the slew limit as the reason for repeaters on the hold wire; the Liberty
       limit is 2.5 ns and a 1 mm wire from an ``sg13g2_sdfrbpq_1`` gives about 1.2 ns.
     - minor
     - The plan gives the wire's figures and the rule (a repeater beyond 500 um and one per
       further 1,200 um) for slew beside the design's other nets.
     - D sign-off, electrical (19 of 19)
     - closed
   * - S7
     - Antenna rules on the rerouted hold wires (190 to 650 um) cannot be met by adding
       diodes in a metal-only change.
     - serious
     - ``flow/eco3.tcl`` stops on any antenna violation after routing; the router's layer
       choice is the only remedy.
     - ``make eco3`` (0 antenna violations); D sign-off, antenna
     - closed
   * - S8
     - The spare search ignored regions: the HOLD1 flop came from the status synchronizer's
       group, spending its reserve.
     - minor
     - A change takes spares from its own region's groups first (``flow/eco3.tcl``).
     - ``make eco3`` log: both hold flops and their gates from the core registers' groups
     - closed
   * - S9
     - 384 spare gates with constant, unconnected outputs and 32 spare flops that nothing
       reads in functional mode could fail the structure and equivalence checks.
     - serious
     - Sign-off is run on the rebuilt revision A before the ECOs.
     - sign-off of the rebuilt A: structure, equiv and rtl pass
     - closed
   * - S10
     - In a metal-only change the router can also move clock wires of neighbouring nets.
     - minor
     - The clock tree is a kept item of revision D's frozen table, and the clock-pin slew is
       reported for every revision.
     - D sign-off: frozen clock_tree 0 changes, clocks pass; nine clock nets redrawn (run record Spare cells and revision D)
     - closed
   * - S11
     - The plan's area figure for a group (185 um2) was low.
     - minor
     - 208.7 um2 a group and 6,677 um2 in all, from the typical Liberty (plan, Spare cells).
     - plan
     - closed
   * - S12
     - Revision D had no model or bench change: the bench still expected the old ``ID`` and
       nothing tested the hold.
     - serious
     - ECO 3's patch carries the model and bench changes, written from the specification.
     - D bench: ``status``, ``lanes``, ``frames`` and ``saturate`` carry the hold cases; six broken copies of the RTL each failed
     - closed
   * - S13
     - Revision D is metal-only only against a revision C rebuilt from the new base: release
       1.1's C has no spares, and the GDS and views of A, B and C change in release 1.2.
     - serious
     - Release 1.2 rebuilds A, B and C with the spares, and the integration notes say that
       their GDS and views change.
     - release 1.2 run: D's frozen check against the C of the same run, 0 cells added,
       removed, resized or moved
     - closed

150 MHz speed grade
-------------------

The grade's section of the plan (plan, 150 MHz speed grade) was checked before the grade was
routed, against the requirements, the grade's limits, release 1.2's sign-off of revision A read
at 6.666 ns and the first trial layouts at 6.666 ns. The cases below were worked through with
those figures.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 14 6

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - G1
     - With the final adders of all 20 lane products and both E8 sums cut out and mapped for
       speed, the synthesized cells fill 47.72% of the L core at sizing, against 46% within
       0.5 points in the fixed outline. The cut also keeps logic that the area script had
       shared between each carry-save tree and its adder.
     - serious
     - Only the adders of the E3 rotation, the E4 gain and E8 are cut out (46.20% in a
       trial). E5 and E7 take clock skew instead.
     - the grade's floorplan check on its final layout: 46.20% at sizing
     - closed
   * - G2
     - The skew of whole buffer steps did not add up: E5's worst paths start at the gain
       copies, which were late themselves, E6 keeps 0.71 ns at 6.666 ns before lending, not
       over a nanosecond, and from E2 to E6 the worst slacks sum to -0.48 ns, so skew alone
       cannot close E3 to E5. The tree also spreads a lane's registers by about 0.3 ns, so a
       fixed count of buffers left some capture registers ahead of their launch registers.
     - moderate
     - Late clocks by slack: a group of registers on a leaf takes a buffer while the slack
       into it is short and worse than the slack out of it. The plan gives the chain's sum
       and what the adders and sizing must add, and the arrivals after the tree.
     - sign-off of frd_150: setup +0.0588 ns at slow, the worst path in E4
     - closed
   * - G3
     - The plan's lane control class is a port path: ``iq0_chan_zero`` drives about eight
       gates before ``cal_pending_q`` and ``cal_port_enable_q``, which keep -0.279 and
       -0.143 ns at 6.666 ns, and the stage report did not show them.
     - moderate
     - The plan names it a port path. The stage report has a lane control group, and the
       repair sizes the path.
     - sign-off setup of frd_150, every endpoint met; lane control +0.146 ns in the flow's final report
     - closed
   * - G4
     - The lane clock-gate enable keeps -0.001 ns at 6.666 ns. Its launching registers are
       leaves of the tree and the gate stands at the trunk, about 1.8 ns apart.
     - moderate
     - A clock-gate group in the stage report. The repair after the tree mends the path, as
       it does in the base (-2.36 ns before it there).
     - sign-off setup of frd_150, gating checks included
     - closed
   * - G5
     - ``make signoff-G150`` compares committed views that did not exist, and nothing checked
       that the grade's LEF equals A's.
     - moderate
     - The grade's views are committed from its layout and compared by its configuration,
       and CI compares its LEF with A's but for the first line, which names the revision.
     - sign-off rebuilt check of frd_150 (4 of 4); CI step grade_lef; ``make accept`` for G150, worst difference 0.4 ps
     - closed
   * - G6
     - A top that balances its clock to the latest arrival in the grade's Liberty would clock
       the block early against the port registers, since the late product registers move the
       latest arrival by up to 0.55 ns and the port budgets count from the mean. The
       integration notes had no grade section (reset bound, power, clock).
     - moderate
     - A grade section in the integration notes: the balance target is the mean arrival of
       the port registers, with the reset bound of 6.666 ns and the grade's power.
     - integration notes, section 150 MHz grade
     - closed
   * - G7
     - The 5.6 mW left under 98 mW was not itemized. The skew buffers alone take about
       1.3 mW at 150 MHz.
     - moderate
     - The plan itemizes it, and the grade's power is measured on its layout.
     - sign-off power of frd_150: 96.89 mW against 98.0
     - closed
   * - G8
     - The flow-only bounds on the static ``scan_en``, ``test_mode`` and ``rst_n`` paths into
       ``pclk`` registers shrank with the core period (-0.41 ns at global route), so repair
       would size trees that never switch at speed.
     - minor
     - The bound stays at 7.272 ns in every grade. ``scan_en`` into the scan-enable pins is
       still timed at the core period in the flow's mode, as in the base.
     - the grade's final stage report: ``apb`` +0.265 ns
     - closed
   * - G9
     - The sine tables miss by 0.43 ns at 6.666 ns, not 0.3 ns or less, and took no skew,
       although their magnitude registers keep 1.94 ns into the reference registers.
     - minor
     - The magnitude registers are clocked 0.30 ns late. The CORDIC, whose registers form a
       loop, is left to sizing.
     - sign-off setup of frd_150; ``ramp_ref`` +0.166 and ``frame`` +0.390 ns in the flow's final report
     - closed
   * - G10
     - The plan said that everything else is the base's, but the grade carries no ECO 1
       reserve and its E5 registers are clocked late, so ECO 1 and ECO 2 cannot be made on
       its layout as scripts.
     - minor
     - The plan says that the grade is revision A only and that a later revision at 150 MHz
       needs its own layout. Its spare cells remain for metal-only changes.
     - plan, 150 MHz speed grade
     - closed

The three-harmonic variant (twelve macros) gets a review of its own before its placement,
and only if the first synthesis chooses it.

Lane macro access
-----------------

Two faults were found in the laid-out lane, both with legal inputs (rows L1 and L2). They
concern every revision and the grade. The grade is signed off on the mended RTL, with the
bypass words' clock gate, in release 1.4 (run record Release 1.4 run). Row L3 is the power
that the mend of L1 costs.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 14 6

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - L1
     - A lane stops at a marker one cycle after a channel-0 sample, is enabled again, and
       locks at a marker three to six cycles later. Its sample reads the model macros before
       the earlier sample's write-back lands, or at the same edge, so it computes from the
       old word and its own write-back drops the earlier update.
     - serious
     - Each write-back that lands after a later sample of the same channel has read the
       macros is forwarded into that sample's model registers, at E3 to E5 (plan, Lane
       pipeline).
     - ``relock_model`` test; sign-off of A to D in release 1.3
     - closed
   * - L2
     - A run of markers, each a sync error taken as channel 0, reads ``CAL0[0]`` in every
       cycle. A calibration write to that entry was held again in each of those cycles, so
       the APB transfer waited for the whole run and hung if the markers did not stop.
     - serious
     - The write is held for one cycle and then issued (plan, Memories and port use).
     - ``cal_hold`` test; sign-off of A to D in release 1.3
     - closed
   * - L3
     - The forwarding's bypass registers (two offset words and four pair words a lane) load
       the write-back word at every lane-clock edge: 2.16 mW in A of release 1.3, and the
       grade drew 100.6 mW against its goal of 98.0 mW on that RTL.
     - major
     - A clock gate of its own for each lane's bypass words, open only at the edges where
       they load a word that is read (plan, Lane pipeline and Clock tree).
     - ``relock_model`` test, and its run on a copy whose gate leaves out the E1 term;
       sign-off power of A to D and the grade in release 1.4 (86.47 to 87.47 mW, and 97.58
       mW in the grade)
     - closed
