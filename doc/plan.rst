Nasturtium-FRD plan
===================

``frd`` is the flux-ramp demodulator and tone tracker of the SQUID-multiplexer readout chip.
It serves 512 resonator channels on two lanes of 256. Each lane takes one channelizer sample
per cycle at 137.5 MHz and serves its channels in fixed rotation, so every channel is updated
once every 256 cycles (537 kHz). For each sample the lane rotates I/Q by the channel's
calibration constant to get the tone's frequency error, updates the channel's model of
resonator frequency against flux-ramp phase by LMS, and predicts the channel's next
tone-frequency word. Once per ramp the fundamental pair of every channel is captured, and one
iterative CORDIC turns the 512 pairs into phase and amplitude on a valid/ready result stream.

The block is one flat level in IHP SG13G2 with about 50,000 logic cells and ten two-port
256x32 SRAM macros (RM_IHPSG13_2P_256x32_c2_bm_bist) in an L-shaped outline beside the tone
synthesizer. What is seen at the ports and registers, with every number needed to verify it,
is specified in `Nasturtium-FRD interface <interface.rst>`_. The units, their cycle alignment
and exact port lists are in `Units and their interfaces <units.rst>`_.

Function and number formats
---------------------------

We keep five values per channel with ``HARMONICS`` = 2: the offset ``c0`` and the sine and
cosine coefficients of the fundamental and of the second harmonic of the ramp phase. They live
in three model macros per lane, one 32-bit word each, so a lane reads and writes a 96-bit model
word every cycle. The formats, the arithmetic of every step and the CORDIC are defined bit for
bit in the interface (Number formats, Lanes, Frames and the result stream), and the reference
model follows them.

A few choices behind those tables:

- The offset carries 8 fraction bits below the tone word, so that a small gain still moves it.
  The prediction is summed in the offset's units and truncated once, in E9.
- The gain ``mu`` is in units of 2^-12 and the sine table has a full scale of 2^15, which makes
  the harmonic updates ``asr(g * s, 27)``. The offset, with its 8 fraction bits, takes
  ``asr(g, 4)``.
- The sine table holds a quarter wave at half-step offsets, so no entry is zero and quadrant
  folding needs no special case.
- The coefficient adders saturate by the signed-overflow rule. The overflow is taken from the
  signs of the operands and the sum, as derived for an n-bit adder in Estructuras de
  Computadores Digitales, section 10.1. Each adder is a two-level carry-lookahead adder of 4-bit
  blocks with block generate and propagate, as in Laboratory Exercise #10, An Introduction to
  High-Speed Addition, section 2. Its carry-in enters the first block's carry equations
  directly, so the rounding carry of ECO 1 costs no extra level (see ECO provisions).

Size and the number of harmonics
--------------------------------

The customer accepts two or three tracked harmonics (three or four model macros per lane), and
we plan two. Before synthesis the logic was estimated as follows.

==========================================================  ==============  ======
unit                                                        cells per copy  copies
==========================================================  ==============  ======
lane datapath and control                                   9,500           2
ramp-phase and harmonic reference                           4,500           1
CORDIC and result stream                                    2,000           1
APB slave, register bridge, status synchronizer, registers  1,500           1
macro wrappers, clock gates, reset synchronizers            1,500           1
total                                                       about 28,500
==========================================================  ==============  ======

With three harmonics the estimate was about 37,400 cells. Both lay about 4,500 cells from the
33,000 that the customer expects, so the estimate could not decide. The rule was to count
logic cells (all cells except buffers and tie cells) at the first synthesis for both values of
``HARMONICS`` and keep the one nearer 33,000. Two harmonics give 50,125 logic cells and three
give 65,370, so ``HARMONICS`` stays at 2. That is also the lowest value that the specification
allows.

The synthesized netlist of the frozen RTL (commit 87698f8) keeps every multiplier, coefficient
adder and replicated gain register as a module of its own, so its logic cells can be counted by
unit group:

==================================  ================  ======  ==============  ======
unit group                          module            copies  cells per copy  cells
==================================  ================  ======  ==============  ======
update products                     frd_lane_dot      8       about 1,900     15,196
prediction products                 frd_lane_dot      8       about 1,300     10,408
I/Q rotation                        frd_lane_dot      2       about 2,400     4,803
gain (``e`` times ``mu``)           frd_lane_dot      2       780             1,560
coefficient adders                  frd_coef_add      10      about 190       1,882
replicated harmonic gain registers  frd_lane_replica  4       24              96
all other logic, mapped flat                                                  16,180
total                                                                         50,125
==================================  ================  ======  ==============  ======

The other logic is the lane control and registers, the ramp-phase reference with its sine
tables, the CORDIC and result stream, the APB slave, register bridge and status synchronizer,
and the macro wrappers, clock gates and reset synchronizers.

The difference from the estimate lies in the multipliers. Each lane has four update products
(``g`` times each update reference, the ``update_sin`` and ``update_cos`` instances of both
harmonics) and four prediction products (each new coefficient times its prediction reference).
An update product multiplies the 24-bit ``g`` by a 16-bit reference and keeps the whole product
for ECO 1, and a prediction product is 16 by 16 bits. The eight multipliers of a lane take
12,802 cells, more than the 9,500 that the estimate gave the lane's whole datapath and control.
With the rotation, the gain, the coefficient adders and the replicated registers, the kept
datapath modules come to about 16,970 cells per lane.

The specification's figure of 33,000 cells is an estimate too, and the function that it asks
for at its lowest harmonic count needs these eight multipliers per lane. No logic was added to
reach a size and no function was dropped. The plan's size is therefore corrected to the
synthesized 50,125 logic cells with two harmonics. The three-harmonic variant, with twelve
macros and a different floorplan, is not used.

Lane pipeline
-------------

Latency is counted at the ports. A sample on the ``iq`` pins in cycle n is captured at edge E0
at the end of that cycle, and the E\ *k* registers hold it in cycle n + k + 1. Its tone word is
launched from E9 and is on the ``tone`` pins in cycle n + 10. The bound is 11 cycles, so the
first cut has latency 10 and one spare stage. The spare is kept for splitting a stage that
misses timing after placement. Folding the 24-bit saturation into E8 would win a stage back.

====  ========================================================================  ==============================
edge  work before the edge                                                      held after it
====  ========================================================================  ==============================
E0    input registers beside the west pins, channel counter and lock            sample, valid, channel
E1    port-A address of the calibration and model macros latched by the macros  sample, channel
E2    read data registered at the macro pins, with no logic in front            calibration word, model word
E3    rotation, two 16x12 products, their sum, shift and 16-bit saturation      error ``e``
E4    ``e`` times the 8-bit gain, or zero in the restart window                 ``g``
E5    ``g`` times each update reference, full product kept                      update terms
E6    coefficient add with carry-in and saturation                              new model, write-back, capture
E7    each new coefficient times its prediction reference                       prediction terms
E8    sum of the offset and the prediction terms                                ``y``
E9    shift and 24-bit saturation, register beside the tone pins                tone word
====  ========================================================================  ==============================

The update finishes before the prediction starts, with no bypass from the old coefficients,
because ECO 1 changes the coefficient that the prediction uses.

- The macro's clock-to-output at the slow corner is 5.25 to 5.57 ns over its load range (up
  to 64 fF). With 5% OCV that is 5.85 ns, which leaves 7.272 - 0.22 - 5.85 = 1.20 ns for the
  register's setup and the wire. That is why E2 stands at the pins with nothing in front.
- The macro inputs need up to 0.34 ns of hold at the fast corner, so the address and control
  paths from E0 get hold buffers.
- The write-back goes to port B of the same macros at the edge after E6. A sample accepted
  in cycle a writes at the end of a + 7, and one accepted in cycle b reads at the end of
  b + 1. In rotation a channel comes again 256 cycles later.
- Two samples of one channel come closer only at a sync error or when a lane that stopped
  at a marker locks again. A lane stops at the earliest one cycle after its last sample and
  waits at least one cycle with its enable set, so after a stop b - a is at least 3. The
  write of sample a then lands at the edge of b's read (undefined read data) or after it,
  before b's add at E6.
- The lane forwards such writes. In every cycle the write-back's channel is compared with
  the channels in E0 to E4. A write that lands at the edge of the read, or one edge later, is
  kept in a bypass register and replaces the model word at E3, so that E2 stays at the macro
  pins. A later one replaces the word at E3, E4 or E5 directly.
- The bypass registers (two offset words and four pair words a lane) are clocked through a
  gate of their own, which opens only at an edge where a collision, an E1 forward or an E1
  word to carry makes them load a word that is used. A word they would load at any other
  edge is never read. Loading the write-back word at every edge drew 2.16 mW in A of
  release 1.3, nearly all of it at their clock pins.
- Only the write that lands in the cycle of the add is not forwarded. It comes from the
  sample accepted one cycle before b, which has b's channel only when b is a sync error.
  Neither that sample nor any sample of the 9 cycles after the marker writes back or gives a
  tone word.
- A cycle without valid is a bubble. The counter holds and nothing is read or written.
- The first 256 samples that a lane accepts after each ramp restart update with ``g`` = 0.
  The tone word that a channel holds at the strobe was predicted for the old ramp, so its
  first error after a restart is up to twice the harmonic amplitude and would corrupt every
  model. The snapshot captures the pairs of these samples, which therefore equal the
  converged model.
- Each lane has its own clock gate. It is open while the lane is enabled or draining, during
  a clear sweep and during the core reset. The last of these is needed because the lane's
  registers have a synchronous reset. The bypass gate's enable includes the lane gate's, so
  the bypass registers see no edge that the lane's registers do not.

Reference pipeline
------------------

The ramp-phase reference in ``frd_ramp_ref`` restarts its 32-bit accumulator at the
registered strobe, so the sample on the pins in cycle s + 2 is the first with phase 0. It
looks up sin and cos of the fundamental and of the second harmonic at the sample's phase (for
the update) and at the phase of the channel's next sample, 256 cycles on (for the
prediction). With two harmonics these are eight 16-bit values, which reach the multipliers
through three register ranks:

====================  ==============================================  ==================  ==========================
rank                  place                                           update values       prediction values
====================  ==============================================  ==================  ==========================
generator register    ``frd_ramp_ref``, where the three regions meet  n + 3               n + 5
lane entry register   east end of the lane's band                     n + 4               n + 6
replicated registers  beside each group of multipliers                n + 5, meets ``g``  n + 7, meets the new model
====================  ==============================================  ==================  ==========================

Each cycle given is the one in which the rank holds the values of the sample that was on the
pins in cycle n.

Each reference bit feeds the partial products of one multiplier per lane, 16 to 24 loads. The
replicated registers keep that fan-out local, and the 128 wires per lane across the corridor
then carry one load each. If the corridor overflows at the first global route, the sine tables
are duplicated in each lane so that only the phase crosses.

Frames and throughput
---------------------

At an accepted strobe the ramp restarts and each locked lane writes the pairs of its first 256
samples after the restart into its snapshot macro. When both captures have ended, the frame
converts the 512 pairs, one every 18 cycles (16 micro-rotations, load and unload), and the
reads of the next pair overlap the current conversion. With ``res_ready`` held high and
no bubble on a captured lane, a frame takes fewer than

    256 + 12 + 512 x 18 + 20 = 9,504 cycles (69.1 us)

where 12 cycles cover the pipeline and the last snapshot write, and 20 the first read, the
last unload and the output stage. Strobes at 12 kHz come every 137.5 MHz / 12 kHz = 11,458
cycles (83.3 us), which leaves 1,954 cycles, or 17% of the ramp period. The frame would still
fit at ramp rates up to 14.4 kHz.

Bubbles on a lane stretch its capture, which is cut 512 cycles after the restart. The worst
frame is then 512 + 12 + 9,216 + 20 = 9,760 cycles, which still leaves 1,698 cycles (15%).
Only a receiver that holds ``res_ready`` low can push a frame past the next strobe, and that
strobe is dropped and counted.

A capture is also cut when its lane stops, is unlocked by a sweep request or has a sync error.
The channels that it didn't reach give zero pairs and ``STATUS.CAPTURE_CUTn`` is set. This
bound keeps a lane that stops, or one that is enabled but never locks, from holding up the
stream of both lanes.

A clear sweep writes zero to every model and snapshot entry over 256 cycles. One follows every
core reset, because a reset clears flops but not the SRAM, and firmware can request one. At a
request both lanes stop taking samples from the second cycle after the write (interface,
Clear sweep), and the sweep waits for the pipelines to drain and for the frame's last
snapshot read, so it never meets a conversion read. Strobes while a sweep is pending or
running are dropped and counted.

Memories and port use
---------------------

Every lane owns five macros. The snapshot macro stands in the shared region beside the
CORDIC, but it belongs to the lane's unit.

============  ============================  =====================================  ==========================
macro         port A                        port B                                 clock
============  ============================  =====================================  ==========================
model 0 to 2  pipeline read at E1           write-back after E6, sweep writes      lane clock (gated) on both
calibration   pipeline read at E1           APB read and write through the bridge  A gated, B free-running
snapshot      capture writes, sweep writes  conversion reads                       A gated, B free-running
============  ============================  =====================================  ==========================

The macros have no conflict handling, so every case where the two ports meet on one entry is
ruled out or resolved in the logic:

- An APB write to a calibration entry waits one cycle when its address equals the pipeline's
  read address in that cycle, and is then issued. A read of the same entry at the next edge
  can only come from a sync error, whose result is discarded, so the write never waits
  longer.
- A model write-back can land at the edge of a read of the same entry by the pipeline. The
  read data is then undefined and replaced by the forwarded word (Lane pipeline).
- The calibration port-B read data is registered at the macro pins and crosses the corridor
  one cycle later, because 5.85 ns of derated clock-to-output and a buffered wire of 1.4 to
  2.1 mm don't fit in one cycle.
- Captures and conversion reads never overlap, since the conversion starts after both
  captures end. A clear sweep waits for the frame's last snapshot read.

The wrapper ``frd_sram_2p`` ties the BIST inputs low, the bit masks high and A_DLY and B_DLY
to 1. The memory enable, read enable and write enable of every port come from registers with
a synchronous reset, so no reset edge can change them inside the macro's setup window.

Clocks and modes
----------------

========  ====================  ==============  =================  =============================
clock     ``func``              ``shift``       setup uncertainty  notes
========  ====================  ==============  =================  =============================
``clk``   7.272 ns (137.5 MHz)  40 ns (25 MHz)  0.22 ns            core, one clock gate per lane
``pclk``  20 ns (50 MHz)        40 ns (25 MHz)  0.6 ns             APB, asynchronous to ``clk``
========  ====================  ==============  =================  =============================

Hold uncertainty is 50 ps for both. Setup is signed off at the slow corner (1.08 V, 125 C)
with 5% OCV, and hold at the slow and the fast corner. Note that the macro's fast Liberty is
characterized at -55 C while the cells' is at -40 C. Each is used at its own fast corner.

The modes are ``func``, with ``scan_en`` and ``test_mode`` at 0, and ``shift``, with both
at 1.

The clocks meet only at these crossings:

- the bridge handshake (``br_req``, ``br_ack`` and their held buses),
- the status handshake (``st_req``, ``st_ack``, ``st_mask``, ``st_word``),
- the core-reset state on its way to ``pclk``.

Each crossing path is bounded by set_max_delay -ignore_clock_latency of one ``clk`` period
(7.272 ns), and its hold check is dropped with set_false_path -hold. The asynchronous reset
inputs get the same bound. We use no clock groups, because they would remove the bound. The
held buses are sampled two receiving cycles after their request or acknowledge edge, so one
``clk`` period is safe in both directions.

Every port of the core clock is registered beside its pins. Port budgets count from the mean
clock arrival at the registers.

===============================  ==================  =========================
ports                            delay outside (ns)  left inside (ns)
===============================  ==================  =========================
``iq0_*``, ``iq1_*`` in          2.6                 7.272 - 2.6 - 0.22 = 4.45
``ramp_strobe`` in               3.8                 3.25
``res_ready`` in                 3.6                 3.45
``res_data``, ``res_valid`` out  3.6                 3.45
``tone0_*``, ``tone1_*`` out     2.9                 4.15
``apb_*`` in and out (``pclk``)  8.0                 20 - 8.0 - 0.6 = 11.4
===============================  ==================  =========================

``res_ready`` drives only the flops of the registered output stage. The block is one flat
level, so there is no hierarchy to time flat. The kept adders are logical modules only and
are timed with the rest.

Resets
------

The core reset ``rst_n`` is synchronized to ``clk`` through two flops, for its assertion as
well as its release, and the result ``rst`` is a synchronous reset of every core register.
No register that drives a macro pin or a clock-gate enable can then change on an asynchronous
edge. The cost is that a reset needs the clocks running and the lane clock gates open, and
that it takes up to 3 ``clk`` cycles to act.

The core-reset state reaches ``pclk`` through a catch flop and two plain flops. The catch flop
is set asynchronously while ``rst_n`` is low and, once it is high, loads ``rst`` at each
``pclk`` edge, so ``core_in_reset`` cannot fall before the core itself is out of reset. The
two plain flops stand before any APB or handshake logic, because the catch flop changes at
any time.

The APB reset ``presetn`` asserts asynchronously and is released through two ``pclk`` flops.
The bridge's command, address and data registers have no reset, and neither have the
``frd_sync`` flops. In ``test_mode`` both reset synchronizers are bypassed and the pins act
directly.

.. list-table::
   :header-rows: 1

   * - reset alone
     - core domain
     - APB domain
   * - ``rst_n``
     - every register reset, lanes off, a clear sweep follows the release, calibration tables
       kept
     - pending transfers end with PSLVERR, core registers answer PSLVERR, ``ID`` and
       ``STATUS`` reads served
   * - ``presetn``
     - lanes, frames, tone words and stream run on, a bridge access in flight completes
       whole or not at all
     - every register cleared except the bridge's, ``apb_ready`` low

The interface gives both resets a minimum length of 8 ``pclk`` cycles (160 ns). That must
cover every synchronizer and handshake that the reset touches, and it does with margin.

For ``rst_n``:

- The APB side has ``core_in_reset`` within 2 ``pclk`` cycles, ends a pending transfer and
  lowers its request on the next edge. The request is low within 60 ns.
- The core's request synchronizer has no reset, and it shows the low request within 3 ``clk``
  cycles (21.8 ns), at 82 ns.
- The core leaves reset at least one ``clk`` cycle after ``rst_n`` rises, so ``rst_n`` must
  stay low for at least 82 - 7 = 75 ns. Otherwise the core could take the old request again.
- 160 ns leaves 85 ns of margin. The core's own two flops need only 3 ``clk`` cycles.
- On release the core is running within 3 ``clk`` cycles (21.8 ns), while ``core_in_reset``
  falls 3 to 4 ``pclk`` cycles after ``rst_n``. An access in the first APB cycle after that
  meets a running core.

For ``presetn``:

- The request falls at once, but the core may already have taken it. It sees a request
  within 3 ``clk`` cycles and must raise its acknowledge within 10 ``clk`` cycles of seeing it,
  a calibration access with its one-cycle wait included. With the request already low it
  drops the acknowledge one cycle later. The core is idle at most 102 ns after ``presetn``
  falls, and it no longer reads the held bridge registers.
- The low acknowledge reaches the APB side through its synchronizer within 3 ``pclk`` cycles,
  at 162 ns.
- The APB side runs again at least one ``pclk`` cycle after ``presetn`` rises, that is after
  180 ns for a reset of 160 ns. The first new request then finds both sides idle.
- The APB side also raises a request only while it sees the acknowledge low. The figure that
  protects the held registers is then the 102 ns, with 78 ns of margin.

Both clocks must run while either reset is asserted. The resets are independent, and either
order of release is allowed.

Scan
----

The design is full scan with 8 chains, 7 on ``clk`` and 1 on ``pclk``. Scan flops are swapped
in and stitched in the layout, and ``scan_out`` is tied low in the RTL until then. In
``shift`` both clocks run at 25 MHz with ``scan_en`` and ``test_mode`` at 1.

- Every chain stays in one clock domain, so no shift path crosses between ``clk`` and
  ``pclk``.
- No chain ends on a synchronizer's first stage, so that no output port is driven straight
  from a flop that samples the other clock.
- ``test_mode`` opens both lane clock gates (the gate's ``SCE`` input) and bypasses the reset
  synchronizers, so the tester controls every register.
- The ``clk`` chains are balanced and ordered by placement. Hold in ``shift`` is repaired like
  any other mode, since the gated and free-running branches of ``clk`` differ in delay.

Floorplan
---------

The outline follows from the area of the standard cells and the macros at 46% utilization of
the L-shaped core, with a bounding box of 1.6:1 and a notch of 35% of the box's width and 40%
of its height. The core keeps a margin of 10.08 um (21 tracks) in x and 11.34 um (three rows)
in y from the box and from the notch. For a box of height H the core area is then

    (1.6 H - 20.16)(H - 22.68) - 0.35 x 0.40 x 1.6 H^2

and we take the H at which this equals the area needed at 46%. The box is rounded up to whole
rows (3.78 um) and sites (0.48 um). The notch is taken from the rounded box and rounded up the
same way.

The planning estimate of 0.50 mm2 of cells gave a box of about 2,432 x 1,520 um. At RTL freeze
(commit 87698f8) synthesis gives 0.677 mm2 of cells, and the same arithmetic gives the outline
below.

==============  =====================================================  =======================
quantity        arithmetic                                             value
==============  =====================================================  =======================
macros          10 x 702.83 x 136.97 um2                               962,666 um2
L-shaped core   (676,817 + 962,666) / 0.46                             3,564,093 um2
box height      root of the core equation                              1,629.94 um
box width       1.6 x 1,629.94                                         2,607.91 um
core rows       (1,629.94 - 22.68) / 3.78 = 425.2, rounded up          426
core sites      (2,607.91 - 20.16) / 0.48 = 5,391.1, rounded up        5,392
box             20.16 + 5,392 x 0.48 wide, 22.68 + 426 x 3.78 high     2,608.32 x 1,632.96 um
notch width     0.35 x 2,608.32 = 912.91, rounded up to 1,902 sites    912.96 um
notch height    0.40 x 1,632.96 = 653.18, rounded up to 173 rows       653.94 um
L core          core box 2,588.16 x 1,610.28, less 912.96 x 653.94     3,570,641 um2 (45.92%)
west part       2,608.32 - 912.96                                      1,695.36 um
macro row       10.08 + 2 x 702.83 + 40.32                             ends at x = 1,456.06 um
corridor        1,695.36 - 1,456.06 - 20 (keep-out)                    219.30 um
lane band       (1,610.28 - 4 x 136.97 - 7.56) / 2                     527.42 um
==============  =====================================================  =======================

Rounding up leaves the core slightly larger than needed, so the utilization at sizing is
45.92% rather than 46%. The floorplan log of the frozen RTL gives the same figures:

=============================  =====================================================
quantity                       value
=============================  =====================================================
standard cells (synthesized)   676,817 um2, before scan replacement and repair
macros                         962,666 um2 (ten macros)
L-shaped core                  3,570,641 um2, utilization 45.92%
die box                        2,608.32 x 1,632.96 um (1.597:1), 4,259,282 um2
core box                       (10.08, 11.34) to (2,598.24, 1,621.62), 2,588.16 x 1,610.28 um
notch (northeast)              912.96 x 653.94 um
=============================  =====================================================

The outline was fixed at RTL freeze, and the ECO revisions must sign off in it too. The
lanes' write-back forwarding (Lane pipeline), added after the freeze, brings the synthesized
cells to 713,992 um2, so A's utilization at sizing is 46.96% in the same outline (47.24%
for the 150 MHz grade). The floorplan check holds it at 47% within half a point. The
floorplan stage sets the box and the notch as fixed numbers of sites and rows. It still
computes the derivation above for its log, but sizes nothing by it, and the floorplan check
fails on any other outline.

The outline is a six-corner polygon with the box's south-west corner at the origin. The tone
synthesizer fills the notch, x from 1,695.36 to 2,608.32 and y from 979.02 to 1,632.96. The
core keeps its margins from the notch too, so the core's inner corner is at
(1,685.28, 967.68). Since the cells came out about 35% larger than the estimate, the corridor
is 219 um wide rather than the planned 130 um, and each band 527 um high rather than 481 um.

There are three regions:

- Lane 0 takes the northwest, west of the notch.
- Lane 1 takes the southwest.
- The shared logic takes the southeast, east of lane 1's rows and under the notch up to its
  core edge at y = 967.68 um. It holds the ramp reference near the corridor, the two snapshot
  macros with the CORDIC and frame logic between them, and the APB slave and result stage
  along the south edge.

Samples enter at the west edge and flow east along their band to the tone pins at the notch.
The model traffic runs between the band and the macro rows on both sides of it, and the
reference enters from the corridor at the east end. Each band lies between two rows of two
macros, which stand 40.32 um apart in the row. The outer rows stand at the north and south
core edges. The inner rows stand back to back, 7.56 um apart, about the core's middle at
y = 816.48 um. Every pin edge therefore faces its lane's datapath. The macro's pins are on its
south edge in R0. The floorplan log places the macros as follows.

============  ======================  ====================  ===========  =========
row           macros, west to east    y (um)                orientation  pins face
============  ======================  ====================  ===========  =========
lane 0 outer  calibration, model 0    1,484.65 to 1,621.62  R0           south
lane 0 inner  model 1, model 2        820.26 to 957.23      MX           north
lane 1 inner  model 1, model 2        675.73 to 812.70      R0           south
lane 1 outer  calibration, model 0    11.34 to 148.31       MX           north
snapshot 0    x 1,795.20 to 2,498.03  604.80 to 741.77      R0           south
snapshot 1    x 1,795.20 to 2,498.03  238.14 to 375.11      MX           north
============  ======================  ====================  ===========  =========

The rows take x from 10.08 to 712.91 and from 753.23 to 1,456.06. Model 0 holds the offset,
and models 1 and 2 hold the pairs of the fundamental and of the second harmonic. The
calibration macro stands at the west end of the outer row, and its port-B read data is
registered at the macro pins and crosses to the bridge a cycle later (see Memories and port
use).

The snapshot macros stand under the notch, about 100 um from its west edge and from the core's
east edge. The free height of the southeast, 967.68 - 11.34 - 2 x 136.97 = 682.40 um, is split
in three: the south pins, the CORDIC between the macros, and the notch edge. Rounded to whole
rows, the macros face each other across 229.69 um and keep 226.80 um clear of the core's south
edge and 225.91 um of its notch edge.

Every macro has a keep-out of 20 um on every side for standard cells, clipped to the core. The
macros block Metal1 to Metal4, so a row is crossed only on Metal5, which runs horizontally.
Vertical traffic uses the corridor east of the rows. It carries the reference broadcast, the
bridge, the capture writes to the snapshot macros, the status and reset signals, scan and the
clock trunk. The neck lies between the east end of lane 0's inner row and the notch's
south-west corner, and counts as follows:

- Metal2 and Metal4 carry the vertical tracks at 0.48 um, 219.30 / 0.48 = 456 on each, 912 in
  all.
- About half are usable, because the corridor's own cells need Metal2 for their pins and the
  supply stacks cut through both layers. That leaves about 450.
- Lane 0 needs about 280 signals through the neck: 128 of reference, 75 of bridge, 42 of
  capture writes and about 35 of status, reset and scan.

This is about 60% of the usable tracks. With the planning estimate the neck was only 130 um
wide, so the first global route was to judge it. That route had no overflow with a neck of
213 um (run record First global route, section Congestion), and the sine tables stay shared
(see Reference pipeline).

Outside the macros the core has 3,570,641 - 962,666 = 2,607,975 um2, of which the synthesized
cells take about 26%. The local density is low because the macros' share of the 46% is large.
That room goes to the repeaters and replicated registers of the broadcast and to the ECO
cells.

======================================================  =================================  ===================================================
pins                                                    edge                               place
======================================================  =================================  ===================================================
``iq0_*`` (34)                                          west                               at the height of lane 0's band
``iq1_*`` (34)                                          west                               at the height of lane 1's band
``tone0_*`` (25)                                        notch, west edge (x = 1,695.36)    beside lane 0's band
``tone1_*`` (25)                                        notch, south edge (y = 979.02)     west end, nearest the corridor
clocks, resets, strobe, result stream, APB, scan (138)  south                              x from 1,496 to 2,548, ``clk`` at the corridor's foot
======================================================  =================================  ===================================================

Pins on the west and notch-west edges use Metal3, and those on the south and notch-south edges
Metal2. Each lane's E9 register stands beside its tone pins, so lane 1's word crosses the
corridor between E8 and E9. The south pins start two keep-outs east of lane 1's rows and stand
7.68 um (16 sites) apart.

With three harmonics a row of three macros (2,189 um) would not fit the west part of 1,695 um
either. Since two harmonics are kept, that twelve-macro variant was not placed.

Clock tree
----------

``clk`` enters at the foot of the corridor and its trunk runs north in the corridor for about
760 um to the meeting point of the three regions. There it branches west into each band and
east into the shared region. Each lane's clock gate (``frd_clock_gate``, an sg13g2_slgcp_1)
stands where the trunk meets the band, so a closed gate stops the band's whole subtree. The
gated clock also has a branch to its lane's snapshot macro in the southeast for port A. The
calibration and snapshot port-B clocks hang on the free-running tree. Each lane's bypass
gate, a second sg13g2_slgcp_1, hangs on ``clk`` beside the lane's gate, and the tree step
puts buffers after it while its registers' mean arrival is more than 0.04 ns ahead of the
lane tree's, since those registers load from the lane's write-back registers and feed its
E3 registers. In release 1.4's second build the bypass trees' mean arrivals lay from
0.003 ns ahead of to 0.043 ns after their lane trees' (A and the grade, slow corner,
placement estimates), so no such buffer was needed.

Note that sg13g2_slgcp_1 is on the platform's dont-use list. That only keeps the tools from
inserting it, and the instance in the wrapper stays.

- Release 1.1 builds the tree for power (run record Power recovery). Above the leaves the
  tree cells are sg13g2_buf_8, at most 350 um apart; the leaf buffers are sg13g2_buf_4, and
  the root and wide-net splits take their size from their loads. No dummy loads are
  inserted. Release 1.0's tree of 1,271 sg13g2_buf_16 took 29.7 of its 103.6 mW.
- The Liberty fanout limit of 8 also binds clock nets, and a leaf takes up to 8 sinks.
  Free sinks are kept only where the ECOs land: a leaf that holds an E5 product register
  (``e5_sin_delta``, ``e5_cos_delta``, ``e5_offset_delta``) or a register on either side
  of the status synchronizer (``u_st_req_sync``, the status flags, mask and word in
  ``clk``; ``u_st_ack_sync``, the status shadow and mask in ``pclk``) keeps at most 6
  (see ECO provisions).
- A register more than 200 um from its clock driver gets a buffer beside it. The builder
  still leaves some registers on nets that also drive tree buffers, a level early (see
  What is open in the README).
- After the tree is built, a tree cell whose loads see more than 0.16 ns of slew at the
  slow corner (about 0.11 ns at typical, on placement estimates) goes up a size at a time.
  The clock-pin slew stays under 150 ps at the typical corner with room for an ECO's
  loads; the aim is 140 ps or less in every revision.
- The 96 E5 product registers (``e5_sin_delta``, ``e5_cos_delta``) are clocked late in the
  base (``flow/skew_e5.tcl``): on each leaf they get a clock of their own behind three
  sg13g2_buf_4 in a row, beside them, which moves their clock 0.38 to 0.44 ns later at the
  slow corner on placement estimates. Without it the tree clocked the harmonics' gain copies
  and Booth digit registers, which launch the update products, up to 0.45 ns after the
  earliest product register, and that skew took ECO 1's reserve at the low product bits
  (see ECO provisions). The paths out of them, into the E6 coefficient adders, keep over
  1.2 ns. The 150 MHz grade clocks registers late by slack instead (150 MHz speed grade).
- The free-running register tree is balanced with the two lane trees: buffers at its root
  bring its mean register arrival within 0.04 ns of theirs at the slow corner, so that hold
  margin between them does not rest on skew.
- The port registers (E0, E9, the strobe register, the result stage, the APB registers) are
  balanced with the rest of the tree, because port budgets count from the mean arrival.
- The SRAM reads bind: 5.6 ns from clock to data of the 7.27 ns period at the slow corner.
  The macro clock pins are therefore taken off before the tree is built, and each then gets a
  branch of its own, tapped from its clock's tree where it reaches the pin about 0.7 ns before
  the mean arrival at that clock's registers. A branch is tapped only from a net that drives
  tree buffers alone, so no register hangs on a branch built early for a macro, and a tap
  that would arrive early is padded at the pin. Left to the tree builder, the macros were
  padded with chains of delay buffers and clocked after their read registers. The macro
  inputs have over 2 ns of setup to spare, and the early clock adds to their hold margin.
- Each SRAM's read registers stand beside its DOUT pins: they are put there before global
  placement and held while the rest is placed.
- Each E7 term register is moved onto the cell that drives its D pin after global
  placement, so that it stands beside its prediction multiplier and the long wire to the
  E8 tree lies on the path with slack to spare.

``pclk`` enters on the south edge beside the APB pins and has a small tree of its own, with no
gates, in the south strip of the shared region.

Power grid
----------

The grid has Metal1 follow-pin rails and TopMetal1 vertical straps across the core, and
Metal5 horizontal straps over the macros only. The TopMetal1 straps are also the block's
supply pins, and the chip connects to them with its TopMetal2, which the block does not use.

- TopMetal1 carries a VDD and a VSS strap, 2.2 um wide, every 75.6 um. Via stacks join them to
  the Metal1 rails at every crossing. The standard-cell areas have no Metal5 straps.
- The macro's supply pins are vertical Metal4 stripes, 17.7 um apart. VDD! covers the 47 um
  next to the pin edge, VDDARRAY! the array beyond 53.4 um, and VSS! the full height. Both
  VDD! and VDDARRAY! connect to VDD. The platform's supply patterns don't match these names,
  so the global connections name them.
- Over each macro, Metal5 straps 2.0 um wide run at a pitch of 20 um from an offset of 5 um,
  with a VDD and a VSS strap in every pitch. They cross every Metal4 stripe and are joined to
  the TopMetal1 straps above them. The 136.97 um height of a macro takes about seven pairs, so
  VDD straps cross both its periphery and its array.
- Metal5 over the macros is also the only signal layer across a row. Per pitch the straps
  take 2 x 2.0 of 20 um, which is 20% of Metal5 over the macro rows (about 14 x 2.0 = 28 of
  the 136.97 um over one macro).

The static IR-drop limit of 3% per rail covers the drop from the chip's supply to the cells,
so it is shared with the top level. We take 1.5% (18 mV at 1.2 V) for the block, measured from
its TopMetal1 pins, and leave 1.5% to the chip. The macros' typical Liberty gives about 26 pJ
per read and 33 pJ per write. Each lane makes four reads and three writes per cycle, which is
56 mW for both lanes at 137.5 MHz. With about 30 mW of cells the block draws about 70 mA. A
hand estimate gives well under 0.5% in the block's grid. The static analysis with the
workload's activity replaces it.

Antennas at the macros
----------------------

The antenna rule counts, layer by layer, the metal of a net against the gate area on it, and
a diode or a driver's diffusion protects the gates only from the first metal level that
joins it. The SRAM's own wires take up to 41% of the limit of 200 behind each of its inputs,
and its LEF gives a partial area on Metal2 alone, so ``check_antennas`` and
``repair_antennas`` count only the block's share of such a net, and a long route to an
address pin over Metal4 or Metal5 can break the rule in the GDS while both pass it. The
gates that an SRAM output drives are joined to their driver, inside the macro, only
through the macro's pin.

- Every macro input, and every gate input on a net that a macro output drives, has a
  ``sg13g2_antennanp`` diode of its own on its net, its pin within 60 um of the pin
  (``flow/macro_diodes.tcl``). A macro input's diode is placed at the pin just outside the
  macro's 20 um keep-out, facing it, and legalized; a gate's at the gate. The placement stage
  adds them after its timing repair, the clock pins' after the clock tree, and every later
  stage that changes the routed layout (the global route's repair, both repair rounds, both
  fix passes and the ECO stages) adds one wherever its change left a pin without one. ECO 3
  can add none, and stops if a pin lacks one.
- A macro input whose net a tie cell drives from within 60 um needs no diode: the tie's own
  diffusion lies beside the pin on a net with no other gate. Those are 220 of the 308
  inputs of each macro (the bit masks, the delay pins and the BIST port) and the data
  inputs that a macro's use leaves constant.
- The floorplan check (item ``macro_diodes``) checks the rule on its own on the placed and
  on each final database, and CI sees it fail on a copy with one diode removed
  (``tests/cases/damage_diodes.tcl``).
- Each revision's sign-off target also runs the kit's antenna deck on the final GDS, made
  stricter (``tools/antenna_strict.sh``): the macros' own metal and gates count, a diode or
  driver counts only from the metal level that joins it, and the deck's whole-net diode
  flag is off. Under this count a cumulative metal ratio up to 220 stands, as its
  acceptance allows, and is listed with its figure; anything over it fails. The count
  also reaches nets away from the macros whose route joins its driver only on a high
  metal, which ``check_antennas`` passes. CI sees the check fail on a small layout of one
  gate on a large Metal1 plate (``tests/cases/antenna_bad_gds.py``) and on a plate sized
  for a ratio of 230, stand at 210, and pass once a diode joins the plate.

ECO provisions
--------------

Synthesis would delete what the two ECOs need, so the base revision keeps it on purpose, and a
CI check looks for it in the synthesized netlist.

- The E5 product of ``g`` and each update reference keeps its full 39 bits as a net with a
  keep attribute. ECO 1 needs the 27 bits that the update discards. The offset's discarded bits
  are ``g[3:0]``, which the E4 register already holds.
- Each E6 coefficient adder is a kept instance of ``frd_coef_add``, and its carry-in is driven
  by a kept tie-low cell of its own. That is ten adders and ten ties with two harmonics.
- ECO 1 adds per harmonic coefficient a 26-bit OR tree (ten 4-input ORs in three levels),
  guard and sticky flops in E5 and one gate at E6 that drives the carry-in with
  guard AND (sticky OR LSB). That is 13 cells, and 4 for the offset, so 2 x (4 x 13 + 4) = 112
  cells against the limit of 200. With three harmonics it would be 164.
- ECO 2 adds per lane a sticky saturation flag in the core, its shadow bit and its mask bit on
  the APB side, and about five gates, which is 16 cells in all. The flags take ``STATUS`` bits
  5 and 6, which read 0 in the base revision.
- The routed base keeps at least 0.5 ns of setup slack at E6 and 1.0 ns at the kept low
  product bits, at the slow corner with OCV. One gate at E6 takes about 0.3 ns, and three
  levels of 4-input OR about 0.3 ns each. In the flow's own mode the SDC bounds the
  drivers of the kept low product bits by their reserve, with 0.55 ns for the E5 registers'
  setup time (0.46 ns at placement), counted from the launching register's clock as built
  and against the earliest clock arrival at an E5 product register once the tree is in; the
  sign-off modes carry no such bound. The product registers are clocked late (see Clock
  tree), since the skew between them and the launching registers cannot be won back by
  sizing. The placement, the tree stage and the first repair round stop when their result
  keeps less than 1.0 ns there (``flow/eco_reserve_gate.tcl``): the first two on their own
  timing tables, the repair round on the extraction of its result, which the second round
  reads first. The second round's and the fix passes' results are reported on the same
  table and not held to it, since the fix passes exist to mend what the second round
  leaves, and the table counts from the worst E5 register, whichever it is; the final
  table is held to it by A's sign-off target. E6 keeps its reserve without a bound.
- Note that a tie cell launches nothing and the low product bits have no load in the base, so
  no sign-off path covers either (the flow's bound above makes the low bits endpoints only
  while the flow repairs). The carry-in's depth through the lookahead is no greater than
  an operand's, so the operand paths stand in for it. The low-bit reserve is read from the
  arrival time at each kept net against the E5 register's required time. The final stage's
  timing table gives it as the row ``E5_low_bits``, and revision A's sign-off target fails
  when that row is below 1.0 ns (``tools/check_eco_reserve.py``).
- New flops must join existing clock leaves. ECO 1 adds 36 guard and sticky flops beside
  the E5 product registers, and ECO 2 adds six ``clk`` and four ``pclk`` flops beside the
  status synchronizer, and in each lane six flags beside the E6 coefficient adders. The
  leaves of the E5 product registers and of both sides of the status synchronizer keep at
  most 6 sinks, two spare for the ECOs; all other leaves take up to 8, and the E6 flags join
  the nearest leaf with a free sink. The clock stage prints how many sinks it moved to keep
  the provision, and the ECO logs record the leaf that each new flop joins. The product
  registers' late clocks (see Clock tree) are such leaves, but the rule takes the nearest
  one: in B of release 1.6, 21 of the 32 guard and sticky flops beside the update products
  joined a late clock and 11 an ordinary leaf.
- New flops join the scan chain of their leaf, and the scan shift simulation is run again on
  each ECO revision.

Both ECOs are scripts on the routed database with the clock tree and macros frozen, each
within 200 added and 300 moved cells, proved equivalent to the changed RTL and signed off
again. The ECO stage's repair (``flow/eco_repair.tcl``) sizes only the change's cells and
the old gates that drive its new loads. Where an endpoint stays below the repair's setup
margin (0.1 ns) after that, a path of the previous revision lost its slack to the new wires
around it: the gate output on its worst path with the slowest slew, above 0.3 ns at slow on
more than 20 fF of wire, takes a buffer beside its driver. The net keeps its name and
driver, so no old cell is resized or moved. The CI check of the synthesized netlist counts the ``frd_coef_add`` instances, checks
that each carry-in is driven by a tie-low cell that drives nothing else, and checks that every
kept product net is present at full width.

Spare cells
-----------

Once a revision's base layers are on masks, a change can only be made in the metal. The base
therefore carries groups of spare cells where late changes land, from revision A on, and every
revision keeps them in place. A change made with them is a metal-only ECO: it adds, removes,
resizes and moves no cell, and rewires spare inputs and outputs on Metal1 to Metal5.

Where late changes land
~~~~~~~~~~~~~~~~~~~~~~~

=========================================  ==============================================  ======  ======
region                                     anchor registers (found by name)                clock   groups
=========================================  ==============================================  ======  ======
lane n coefficient adders and rounding     ``wb_offset_q`` and each half of each           lane n  5 + 5
                                           harmonic's ``e6_pair``, one group each
lane n restart window                      ``e1_zero_gain``, ``zero_left_q``,              clk     1 + 1
                                           ``restart_pending_q``
lane n gain select                         ``e2_zero_gain``, ``e3_mu_digits``,             lane n  1 + 1
                                           ``e4_gain``
core registers                             ``u_core_regs`` but the status round trip       clk     4
status synchronizer, core side             ``u_core_regs`` status round trip               clk     2
                                           (``st_*``, ``mask``, ``flags``)
status synchronizer, APB side              ``u_apb`` status round trip                     pclk    2
                                           (``st_*``, ``shadow``)
APB read path                              ``u_apb.apb_rdata``                             pclk    3
tone-word registers by the notch           ``tone_freq`` and ``tone_valid`` of each        lane n  2 + 2
                                           lane
frame and result stream                    ``u_frame``                                     clk     3
total                                                                                              32
=========================================  ==============================================  ======  ======

The restart window's registers stand apart from the gain select that they steer: the placer
draws ``e1_zero_gain`` towards the ramp reference in the south (about 600 um from lane 0's
multipliers in a trial placement), so each gets a group of its own. The counts follow from
the changes that have been asked for or are likely. ECO 1 touched
every coefficient adder, so each of the ten adders gets a group of its own. Revision D's hold
needs two gates in each lane's gain select, two flops and about ten gates among the core
registers, and two gates in the APB read path; each region holds that much again for one
more change of that size, and the core registers, whose change is the largest, get four
groups. ECO 2 touched both sides of the status synchronizer, which get two groups each. The
tone-word registers and the result stream are where an output format would change.

The group
~~~~~~~~~

====================  =====  =========================================================
cell                  count  inputs in the base
====================  =====  =========================================================
``sg13g2_inv_1``      2      tied low
``sg13g2_nand2_1``    2      tied low
``sg13g2_nor2_1``     2      tied low
``sg13g2_a21oi_1``    2      tied low
``sg13g2_o21ai_1``    2      tied low
``sg13g2_mux2_1``     1      tied low
``sg13g2_buf_4``      1      tied low; a repeater for a long new connection
``sg13g2_sdfrbpq_1``  1      D tied low, ``RESET_B`` tied high, ``CLK`` on the region's
                             clock, ``SCD`` and ``SCE`` in a scan chain
``sg13g2_tielo``      4      each drives at most 7 spare inputs (fanout limit 8)
``sg13g2_tiehi``      1      the spare flop's ``RESET_B``
====================  =====  =========================================================

That is 13 spare cells and 5 tie cells a group, 416 spare cells in all, about 0.8% of the
50,125 logic cells. The mix gives each of the usual patch shapes: an OR or AND of two
signals (NOR or NAND and an inverter), an enable flop (AOI and OAI around the flop, as
synthesis builds ``lane_en``), a multiplexer, and a repeater. The outputs of spare gates
are left unconnected. Their inputs are tied low, so each gate sits at a fixed level and
draws leakage alone. A tie-high output is free for a change that must hold an existing
gate's input high.

How a spare flop is clocked and scanned
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each spare flop is a sink of the base's clock tree from the start: before the tree is built
its ``CLK`` joins the clock net of the nearest anchor register of its region (the lane's
gated clock at the adders, gain select and tone words, ``clk`` in the restart window and the
core, ``pclk`` on the APB side), so the tree builder puts it on a leaf
beside it. The scan stage stitches it into the chain of its place like any other flop, and
the scan shift simulation shifts through it. A change that uses it rewires ``D`` (and
``RESET_B`` if the new register has an asynchronous reset) and loads its ``Q``; its clock
leaf and its chain stay as they are, so a metal-only change never touches the clock tree
or the scan order. A flop left unclocked until it is used would save its clock power, but
joining a leaf in the metal would change that leaf's delay after sign-off and needs a leaf
with a free sink beside every group. The spare flop holds 0 after the first clock edge, since
its ``D`` is tied low.

Placement
~~~~~~~~~

``flow/spares.tcl``, run in the placement stage right after global placement, finds each
region's anchor registers by name, sorts them along the longer side of their spread, cuts
them into as many slices as the region has groups, and creates each group at the median
register of its slice. Detailed placement then legalizes the group around that point. The
spare gates and tie cells are ``dont_touch``, so timing repair neither sizes nor removes
them; the spare flops stay free, since the tree builder cannot take a ``dont_touch`` flop.
Every spare is named ``spare_REGION_GROUP_CELL`` (for example ``spare_core_regs_2_nand2_1``),
which is how the floorplan and scan check in CI counts them by region and checks their ties.

Cost
~~~~

From the cells' Liberty data at typical: 208.7 um2 a group and 6,677 um2 in all, about 0.8%
of the standard-cell area; leakage of 2.5 nW a group, 0.08 uW in all; and 32 clock pins of
about 2 fF each on the tree, under 0.2 mW of clock power with the flops' own clock power.
The rebuilt revisions' power runs give the measured figure (run record Spare cells and
revision D).

Revision D's route across the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``HOLDn`` leaves a spare flop among the core registers, south of the notch, and reaches the
restart-window logic of lane n, where the zero-gain term is formed. On release 1.1's layout of
revision C, ``u_core_regs.lane_en[0]`` stands at (1,649, 198) um, lane 0's zero-gain gate at
(1,638, 376) um (189 um away) and ``u_lane0.e1_zero_gain`` at (1,174, 376) um (653 um away);
lane 1's register is 390 um from ``lane_en[1]``. ECO 3 therefore puts each lane's OR beside
the zero-gain gate, ahead of the hold repair's delay cells, with the lane's restart-window
group. On the rebuilt base the hold wires are 237 and 203 um long (run record Spare cells
and revision D). A wire of 1 mm on Metal2 to Metal4 has about 0.17 pF and 2 kOhm: an
``sg13g2_sdfrbpq_1`` output reaches its 0.3 pF limit at about 1.6 mm and gives about 1.2 ns
of transition at the slow corner at 1 mm, inside the Liberty limit of 2.5 ns but slow beside
the design's other nets. Beyond
500 um the hold flop drives a spare ``sg13g2_buf_4`` of a group beside it, and one more
repeater joins for each further 1,200 um. The path has a whole 7.27 ns cycle, from the hold
flop to ``e1_zero_gain``.

150 MHz speed grade
-------------------

The grade ``frd_150`` is revision A's function at 150 MHz, so that a faster chip can drop the
block into the same floorplan. Its RTL is A's, cycle for cycle at the ports: 10 cycles from
sample to tone word and 9,487 cycles for a frame of 512 results. Its outline, pin sides, pins
and pin order are A's, so its LEF footprint is A's. Its limits differ from the base's only in
three places:

========================  ===============  ===============
limit                     base             grade
========================  ===============  ===============
``clk`` period, ``func``  7.272 ns         6.666 ns
frame goal                11,458 cycles    12,500 cycles
power, workload, typical  90.0 mW          98.0 mW
========================  ===============  ===============

Everything else is the base's: ``pclk`` at 50 MHz and shift at 25 MHz, the uncertainties and
5% OCV, the port budgets in ns, cells, IR drop (1.5% for the block), routing layers, spare
cells, scan and clock gating. Because the port budgets stay in ns, every core-to-core path
loses 0.606 ns and the port paths lose the same from their internal part.

The grade is built by ``make g150`` in ``build/g150``. ``GRADE=150`` selects the period (the
SDC reads ``FRD_CLK_PERIOD``) and the grade's settings where a stage has them. With the
default ``GRADE=base`` every stage is built as released.

Where the base stands at 6.666 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's revision A has +0.140 ns of setup at 7.272 ns. Read at 6.666 ns, 183 of its
9,135 setup endpoints fall short of +0.02 ns (sign-off's slack table, ``func``, slow corner):

=============================================  =========  ============  ============
endpoint class                                 endpoints  slack, 7.272  slack, 6.666
=============================================  =========  ============  ============
E5 update products (``e5_sin/cos_delta``)      65         0.140         -0.466
E7 prediction products (``e7_*_term``)         36         0.161         -0.445
E3 rotation (``e3_rotation``)                  15         0.176         -0.430
sine tables of the ramp reference              24         0.176         -0.430
E4 gain and its copies                         29         0.300         -0.306
lane control (``cal_pending_q``,               2          0.327         -0.279
``cal_port_enable_q``)
CORDIC (``u_cordic.x``)                        4          0.393         -0.213
E8 sum (``e8_sum``)                            7          0.394         -0.212
lane clock gate enable                         1          0.605         -0.001
=============================================  =========  ============  ============

The rest keeps its margin: the SRAM reads into E2 keep 1.13 ns at 7.272 (0.52 ns at 6.666),
the macro inputs 2.3 ns and the outputs 2.6 ns, and shift mode runs at 40 ns.

The worst E5 path of release 1.2 shows where a product's cycle goes, at the slow corner:

=======================================================  ======
step                                                     ns
=======================================================  ======
launch clock after the capture clock, less pessimism     0.08
digit register, clock to output (59 fF)                  0.58
digit fanout, four buffers in a row                      1.25
Booth selection and carry-save tree                      2.56
final adder, 22 gates (nearly all ``nand2``)             2.03
capture setup (0.35 ns of slew at D)                     0.42
uncertainty                                              0.22
total                                                    7.13
=======================================================  ======

At 6.666 ns this path lacks 0.47 ns. The fanout strings and the adder are the long parts,
and the capture register has 0.71 ns to give to E6.

How each class gains what it lacks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We take physical means first and change RTL only where a placed or routed report shows that a
path cannot be met otherwise.

- Final adders. Each lane product ends in one carry-propagate adder, inferred in
  ``frd_lane_dot`` and mapped with a Kogge-Stone carry tree, which ABC's area script rebuilds
  into strings of ``nand2``. The synthesis script cuts the adders of the E3 rotation, the E4
  gain and the two E8 sums out into kept modules and maps them as the coefficient adders are
  mapped, with the speed script. They keep a parallel-prefix carry of about log2(n) levels, as
  in the carry-lookahead tree of "An Introduction to High-Speed Addition" (Laboratory Exercise
  10), section 2.2, Two-Level Carry-lookahead Addition. The RTL and its function are
  unchanged. Cutting out the adders of all 16 update and prediction products as well took the
  synthesized cells from 45.9% to 47.7% of the core, past the 46% sizing of the fixed
  outline, so those products take clock skew instead.
- Sine table negation. Each sine table's sign step negates the registered magnitude before
  the reference registers, a 16-bit increment that the area script ripples through about 15
  gate pairs (3 ns at the slow corner). The grade's synthesis script (``flow/synth_grade.tcl``,
  which runs the base's first) cuts the eight negations out and maps them in the same way.
  Without it, the first layout with the lanes' write-back forwarding missed by 1.6 ns after
  the fix stage, on a prediction cosine whose chain the placer had spread over 340 um.
- Useful skew. After the tree, the product registers of E3, E4, E5, E7 and E8 and the sine
  tables' magnitude registers are clocked late where the paths into them are shorter of time
  than the paths out of them. The registers of one class on one leaf form a group. A round
  reads the setup slack into and out of every group (slow corner, placement estimates) and
  puts one sg13g2_buf_4 ahead of each group whose slack in is under 0.1 ns and worse than its
  slack out by more than two buffers (0.25 ns), at most ten rounds. The tree alone spreads a
  lane's registers by about 0.3 ns, and the E2 registers that launch E3 come up to 0.24 ns
  after the lane's mean, so offsets from the mean arrival left some capture registers ahead
  of their launch registers (run record 150 MHz grade: closure at 6.666 ns).
- Digit and gain fanout. The Booth digit and gain registers drive eight to sixty selection
  gates through strings of small buffers. Repair at the grade's period sizes them.
- Capture setup. The scan flop with reset takes 0.33 to 0.46 ns of setup at the slow corner,
  and the high end comes with slow data edges. Repair sizes the last gate of a product so
  that the slew at D stays low. Every register keeps its scan flop with reset, which the scan
  plan needs.
- The channel-zero markers (``iq0_chan_zero``, ``iq1_chan_zero``) drive about eight gates
  before ``cal_pending_q``, ``cal_port_enable_q`` and ``channel_q``. These are port paths,
  whose inside part shrinks from 4.45 to 3.85 ns, and skew cannot help them. Repair sizes
  them, and the stage report has a group for them.
- The lane clock-gate enable is launched from leaves of the tree and checked at the gate on
  the trunk, about 1.8 ns earlier. The repair after the tree mends it, as in the base, and the
  stage report has a group for it.
- Macro reads keep their early branch clocks (about 0.7 ns ahead of the registers) and 0.52 ns
  at 6.666 ns. Macro writes keep 2.8 ns and the outputs 1.9 ns.
- The last misses are mended as an ECO on the routed database, in a second pass of the fix
  stage: it sizes again, clocks a register that is still short later by one buffer at a time
  while the paths out of it keep 0.3 ns, splits a clock wire that takes over 0.25 ns to a load,
  and repairs hold.

The late clocks move slack along each chain of stages, so they cannot add to a chain's total.
From the macro read to E6 the worst slacks of release 1.2 read at 6.666 ns sum to -0.48 ns
(E2 +0.52, E3 -0.43, E4 -0.31, E5 -0.45, E6 +0.71), and E2 cannot lend, since its registers
can only be clocked later. That chain therefore needs about 0.5 ns from the speed-mapped
rotation and gain adders and from sizing, and the skew spreads the rest. After the grade's
tree (run record 150 MHz grade: closure at 6.666 ns) the classes sit at these mean clock
arrivals and slacks (slow corner, placement estimates, the flow's mode):

=======================  ================  ====================  ==================
registers                mean arrival, ns  after the lane mean   stage slack, ns
=======================  ================  ====================  ==================
E2 (launch E3)           2.385             -0.01
E3 ``e3_rotation``       2.752             +0.35                 E3 +0.017
E4 gain and copies       2.659             +0.26                 E4 -0.009
E5 update products       3.014             +0.62                 E5 +0.102
E6 write-back            2.354             -0.04                 E6 +0.143
E7, E8                   2.378, 2.421      -0.02, +0.02          E7 +0.070, E8 +0.133
sine-table magnitudes    2.324             -0.07                 +0.120 (ramp reference)
=======================  ================  ====================  ==================

E7, E8 and the sine tables took few buffers, since their repair after placement left them
short by less than the rounds' threshold. The CORDIC (-0.213 ns at 6.666 ns in release 1.2)
forms a loop through its step counter, where skew cannot help, and rests on sizing alone
(+0.240 ns after the tree).

The grade is revision A only. It carries no ECO 1 reserve and its E5 registers are clocked
late, so ECO 1 and ECO 2 cannot be made on its layout as scripts, and a later revision at
150 MHz needs a layout of its own. Its spare cells stay in place for metal-only changes.

Hold, power and what the top sees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Hold does not depend on the period, but the late product registers lose hold margin on
  every short path into them. Their data inputs come through the multipliers and keep over
  0.4 ns at the fast corner, and the scan data inputs from chain neighbours are repaired by
  the flow. The free-running tree stays balanced with the lane trees, so hold into the lanes
  does not rest on skew between them.
- Dynamic power scales with the clock: release 1.2's 84.69 mW becomes about 92.4 mW at
  150 MHz before any change, which leaves 5.6 mW under the 98 mW goal. The skew buffers take
  about 1.3 mW, the speed-mapped adders 0.6% more cell area, and the sizing at the grade's
  period the rest. The grade's layout draws 96.89 mW (run record 150 MHz grade: closure at
  6.666 ns).
- The static IR drop scales the same way, from 0.12% to about 0.13%, against the block's
  1.5%.
- The top sees the same LEF, pins and budgets in ns. The latency from sample to tone word is
  66.7 ns (72.7 ns in the base), and a frame takes 63.2 us (69.0 us). The clock latency and
  the Liberty arcs are the grade's own and come with its views. The late product registers
  move the latest register arrival by up to 0.55 ns while the mean, from which the port
  budgets count, moves little, so the top balances its clock to the mean arrival of the port
  registers (integration notes, 150 MHz grade).
