Nasturtium-FRD interface
========================

The block ``frd`` demodulates two channelizer lanes of 256 channels each, tracks each
channel's tone against the flux-ramp phase, predicts the next tone-frequency word of every
channel, and once per ramp streams the phase and amplitude of each channel's fundamental.
This note specifies what is seen at the ports and registers, fully enough to verify the
block from it. The plan gives the structure behind it.

All times are in cycles of ``clk`` unless they name ``pclk``. A "cycle n" of a port is the
clock period in which the value is on the pins, and it is captured at the rising edge that
ends that period.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 137.5 MHz (7.272 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``iq0_data``, ``iq1_data``
     - in
     - 32
     - clk
     - sample, I in bits 31:16 and Q in bits 15:0, 16-bit two's complement each
   * - ``iq0_valid``, ``iq1_valid``
     - in
     - 1
     - clk
     - a sample is on ``iqN_data`` in this cycle
   * - ``iq0_chan_zero``, ``iq1_chan_zero``
     - in
     - 1
     - clk
     - the sample in this cycle belongs to channel 0 (read only with valid)
   * - ``tone0_freq``, ``tone1_freq``
     - out
     - 24
     - clk
     - predicted tone-frequency word, two's complement
   * - ``tone0_valid``, ``tone1_valid``
     - out
     - 1
     - clk
     - ``toneN_freq`` holds a word in this cycle
   * - ``ramp_strobe``
     - in
     - 1
     - clk
     - flux-ramp reset strobe; a rising edge is one strobe
   * - ``res_data``
     - out
     - 32
     - clk
     - result word
   * - ``res_valid``
     - out
     - 1
     - clk
     - ``res_data`` holds a word
   * - ``res_ready``
     - in
     - 1
     - clk
     - the receiver takes the word in a cycle with both valid and ready
   * - ``apb_addr``
     - in
     - 12
     - pclk
     - PADDR, byte address; bits 1:0 are ignored
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1
     - pclk
     - PSEL, PENABLE, PWRITE
   * - ``apb_wdata``
     - in
     - 32
     - pclk
     - PWDATA
   * - ``apb_rdata``
     - out
     - 32
     - pclk
     - PRDATA, valid in the cycle that completes a read
   * - ``apb_ready``
     - out
     - 1
     - pclk
     - PREADY
   * - ``apb_slverr``
     - out
     - 1
     - pclk
     - PSLVERR, valid in the cycle that completes a transfer
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - 
     - scan test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - 
     - scan chain inputs (chains 0 to 6 on ``clk``, chain 7 on ``pclk``)
   * - ``scan_out``
     - out
     - 8
     - 
     - scan chain outputs

``scan_out`` is driven low until the chains are stitched in the layout. In functional mode
``scan_en`` and ``test_mode`` are held at 0.

Number formats
--------------

We write ``asr(x, k)`` for the arithmetic shift right of a two's complement value, that is
``floor(x / 2^k)``, and ``sat_n(x)`` for ``x`` clamped to ``[-2^(n-1), 2^(n-1) - 1]``. All
other arithmetic is exact integer arithmetic.

.. list-table::
   :header-rows: 1

   * - word
     - layout
   * - sample
     - ``I`` = bits 31:16, ``Q`` = bits 15:0, signed 16 bits
   * - calibration word
     - ``cr`` = bits 31:20 and ``ci`` = bits 19:8 (signed 12 bits, 1.11 format), LMS gain
       ``mu`` = bits 7:0 (unsigned, in units of 2^-12)
   * - model word 0
     - offset ``c0``, signed 32 bits, 24 integer and 8 fraction bits of the tone word
   * - model word 1
     - ``a1`` = bits 31:16, ``b1`` = bits 15:0, signed 16 bits, in tone-word units
   * - model word 2
     - ``a2`` = bits 31:16, ``b2`` = bits 15:0, as model word 1
   * - snapshot word
     - ``a1`` = bits 31:16, ``b1`` = bits 15:0, as written back
   * - tone word
     - signed 24 bits
   * - result word
     - phase = bits 31:16 (two's complement, full circle 2^16), first word of a frame =
       bit 15, amplitude = bits 14:0 (unsigned)

Ramp phase and harmonic reference
----------------------------------

The ramp phase is a 32-bit fraction of a ramp period (full circle 2^32). A strobe is a cycle
``s`` in which ``ramp_strobe`` is 1 and was 0 in cycle ``s - 1``. The strobe restarts the
ramp: the sample on the ``iq`` pins in cycle ``n >= s + 2`` has the phase

``phase(n) = (n - s - 2) * INC mod 2^32``

until the next strobe, where ``INC`` is the value of ``PHASE_INC`` in cycle ``s`` (a later
write to ``PHASE_INC`` acts at the next strobe). A sample in cycle ``s`` or ``s + 1`` still
has the phase of the previous ramp. After a core reset the phase is 0 for every sample until
the first strobe, and ``INC`` is 0 until then too. ``ramp_strobe`` held at 1 across the end
of a core reset is no strobe. The phase advances every cycle, with or without a sample.

The sine table has 256 entries ``T[k] = round(32767 * sin(2*pi*(k + 0.5) / 1024))``,
``k = 0 .. 255`` (so ``T[0] = 101`` and ``T[255] = 32767``). For a 10-bit index ``p`` with
quadrant ``q = p[9:8]`` and ``k = p[7:0]``, ``sine(p)`` is ``T[k]``, ``T[255 - k]``,
``-T[k]`` or ``-T[255 - k]`` for ``q`` = 0, 1, 2 or 3. For a phase ``f``:

.. list-table::
   :header-rows: 1

   * - value
     - definition
   * - ``s1(f)``
     - ``sine(f[31:22])``
   * - ``c1(f)``
     - ``sine(f[31:22] + 256 mod 1024)``
   * - ``s2(f)``
     - ``sine(f[30:21])``
   * - ``c2(f)``
     - ``sine(f[30:21] + 256 mod 1024)``

These are the references of the fundamental and the second harmonic, the two harmonics that
the block tracks. Only this configuration is offered (``HARMONICS`` = 2 in the RTL), and the
block is built and verified with it alone.

For a sample with phase ``f``, the update uses the reference at ``f`` and the prediction uses
the reference at ``fp = f + 256 * INC mod 2^32``, the phase of the channel's next sample.

Lanes
-----

Each lane serves channels 0 to 255 in fixed rotation, one sample per cycle at most. A lane is
*off*, *waiting* or *locked*.

- After a core reset both lanes are off. A write of ``CTRL`` loads at one ``clk`` edge, and
  the cycle that ends at that edge is the cycle of the write. Setting ``CTRL.LANEn_EN`` takes
  the lane from off to waiting. A waiting lane ignores samples until one arrives with
  ``iqN_chan_zero`` set, and that sample locks the lane as channel 0. A marker in the cycle of
  the write or in the cycle after it may be missed (see Where requests meet).
- A locked lane accepts every sample that has ``iqN_valid`` set, and gives it the channel
  number that follows the previous accepted one (255 is followed by 0). A cycle without valid
  is a bubble and changes nothing.
- A sample with ``iqN_chan_zero`` set whose channel number would not be 0 is a sync error.
  ``STATUS.SYNC_ERRn`` is set, the sample is taken as channel 0, and neither that sample nor
  any sample accepted in the 9 cycles after it writes back its model word or gives a tone
  word. They are processed otherwise, and rotation continues from 0.
- Clearing ``CTRL.LANEn_EN`` acts at the next sample with ``iqN_chan_zero`` set, which is not
  accepted and does not set ``STATUS.SYNC_ERRn``. The lane is then off. Samples already
  accepted finish normally.
- From cycle ``w + 2`` to cycle ``a + 256`` of a clear sweep (see Clear sweep), both lanes
  are waiting (or off, if their enable is clear) and ignore samples.

For each accepted sample of channel ``ch`` with ``I``, ``Q``, phase ``f``, calibration word
``{cr, ci, mu}`` and model ``{c0, a1, b1, a2, b2}`` of that channel, the lane computes:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - error
     - ``e = sat_16(asr(I * cr + Q * ci, 11))``
   * - gain
     - ``g = e * mu``, or ``g = 0`` for the first 256 samples that the lane accepts after each
       restart of the ramp (see below)
   * - updates
     - ``d0 = asr(g, 4)``; ``da1 = asr(g * s1(f), 27)``, ``db1 = asr(g * c1(f), 27)``,
       ``da2 = asr(g * s2(f), 27)``, ``db2 = asr(g * c2(f), 27)``
   * - new model
     - ``c0' = sat_32(c0 + d0)``, ``a1' = sat_16(a1 + da1)`` and likewise ``b1'``, ``a2'``,
       ``b2'``
   * - prediction
     - ``y = c0' + asr(a1' * s1(fp), 7) + asr(b1' * c1(fp), 7) + asr(a2' * s2(fp), 7) +
       asr(b2' * c2(fp), 7)``
   * - tone word
     - ``sat_24(asr(y, 8))``

The new model is written back to the channel's entry, and the tone word is on ``toneN_freq``
with ``toneN_valid`` set in cycle ``n + 10`` for a sample accepted in cycle ``n`` (the
latency, counted at the ports, is 10 cycles). ``toneN_valid`` is 0 in every other cycle, so it
is 0 while a lane is off or waiting. ``toneN_freq`` holds its last word while
``toneN_valid`` is 0. A core reset sets it to 0.

A sample is the first after a restart when it is the first sample that the lane accepts with
a phase of the new ramp. The 256 samples from it on (counted while the lane stays locked, so the count ends if the
lane leaves the locked state) update with ``g = 0``, because the tone word that each channel received before the strobe was
predicted for the old ramp, and its error says nothing about the model. Their new model
equals the old one, and their tone words are predicted as usual. A strobe that is dropped as
a frame (below) restarts the ramp all the same.

The update saturates, by the signed-overflow rule, when both operands have the same sign and
the sum has the other: the result is then the largest or smallest value of its width.

Frames and the result stream
----------------------------

A strobe is *accepted* when no frame is in progress and it is not in cycles ``w + 1`` to
``a + 255`` of a clear sweep (see Clear sweep). Otherwise it is *dropped*:
``STATUS.FRAME_DROP`` is set and ``STATUS.DROP_COUNT`` counts it (saturating at 255). Both
kinds restart the ramp.

At an accepted strobe a frame begins, and each lane that is locked in cycle ``s + 2`` is
captured: the new model pair ``{a1', b1'}`` of each of its first 256 samples after the restart
goes to the snapshot entry of its channel. A lane's capture ends early, and is *cut*, when the
lane stops (disable, clear sweep request), when it has a sync error, or when 512 cycles have
passed since cycle ``s + 2``. ``STATUS.CAPTURE_CUTn`` is then set. The sample with the sync
error is not captured. A channel whose pair was not captured in this frame, and every channel
of a lane that was not locked in cycle ``s + 2``, gives a zero pair. A lane that the sample of
cycle ``s + 2`` locks counts as locked in that cycle. A lane that stops in cycle ``s + 2`` (at a
marker with ``LANEn_EN`` clear, or held by a clear sweep that a ``CTRL`` write in cycle ``s``
requested) is not captured. A lane that is not captured does not set ``STATUS.CAPTURE_CUTn``.

When the capture of both lanes has ended, the frame converts the 512 pairs in the order
lane 0 channels 0 to 255, then lane 1 channels 0 to 255. Each pair ``(a1, b1)`` gives one
result word. ``res_valid`` stays set until the word is taken (``res_valid`` and
``res_ready``), and the words of one frame leave in that order. Bit 15 is 1 only for lane 0
channel 0. The frame ends when its 512th word is taken, and a strobe in the cycle in which
that word is taken is dropped. The words are converted one each 18 cycles, so with
``res_ready`` held high and no bubble on a captured lane a frame takes fewer than
256 + 12 + 512 x 18 + 20 = 9,504 cycles from strobe to its last word. At a ramp rate of
12 kHz strobes come every 11,458 cycles, and every frame leaves before the next strobe.

A core reset ends a frame in progress: words not yet taken are lost. The first-word flag lets
the receiver find the start of the next frame.

The result word for a pair ``(a1, b1)`` is computed by this CORDIC, bit for bit:

1. If ``a1 = 0`` and ``b1 = 0`` the word is phase 0 and amplitude 0.
2. Else, with 20-bit two's complement registers ``x``, ``y`` and ``z``: if ``b1 < 0`` then
   ``x = -b1``, ``y = -a1``, ``z = 2^19``; else ``x = b1``, ``y = a1``, ``z = 0``.
3. For ``i = 0 .. 15``: if ``y >= 0`` then ``x, y, z = x + asr(y, i), y - asr(x, i),
   z + A[i]``, else ``x, y, z = x - asr(y, i), y + asr(x, i), z - A[i]``, all at once and
   modulo 2^20. ``A`` = 131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163,
   81, 41, 20, 10, 5 (that is ``round(atan(2^-i) * 2^20 / (2*pi))``).
4. Phase = bits 19:4 of ``z + 8`` (modulo 2^20). Amplitude = ``min(asr(x * 19898, 16),
   32767)``.

The amplitude is the magnitude of the pair divided by two, to within a few units, with the
CORDIC gain (1.64676) removed, so the largest pair (46,341) fits in 15 bits.

Clear sweep
-----------

A clear sweep writes zero to every entry of the three model tables and the snapshot table of
both lanes. One runs after every core reset, and firmware can request one by writing 1 to
``CTRL.SWEEP``. The calibration tables are not swept. Firmware writes them before it enables
a lane.

For a request whose ``CTRL`` write is in cycle ``w`` (the cycle of the write, see Lanes):

- Both lanes take the samples of cycles ``w`` and ``w + 1`` as usual. From cycle ``w + 2`` on
  they ignore samples and are waiting (or off). A capture that this cuts short sets
  ``STATUS.CAPTURE_CUTn``.
- A strobe in cycle ``w`` is accepted or dropped as usual. Strobes from cycle ``w + 1`` on are
  dropped.
- The sweep waits for the first cycle ``a``, from ``w + 5`` on, in which no accepted sample is
  left in either lane (the last one was accepted in cycle ``a - 11`` or earlier) and the frame
  in progress, if any, has read its last snapshot entry. It then runs for 256 cycles, from
  ``a + 1`` to ``a + 256``.
- From cycle ``a + 256`` on, strobes are accepted again unless a frame is still in progress.
  From cycle ``a + 257`` on, a sample with ``iqN_chan_zero`` set locks a lane whose enable is
  set, as in Lanes.

With no frame in progress and no sample in flight, ``a`` is ``w + 5``, so strobes are
accepted from cycle ``w + 261`` and markers lock from cycle ``w + 262``. If a locked lane
accepts the sample of cycle ``w + 1`` and no frame is in progress, ``a`` is ``w + 12``.
``STATUS.SWEEP_BUSY`` is 1 while a sweep is pending or running.

Registers
---------

The registers are on APB3 at 32 bits. Accesses to addresses not listed read 0, ignore the
write and complete with no error. ``ID`` and ``STATUS`` reads are answered on the APB side.
Accesses to ``CTRL``, ``PHASE_INC``, ``CAL0`` and ``CAL1`` pass the register bridge to the
core clock and complete when the bridge returns. A ``STATUS`` write completes when the status
round trip that carries its mask returns, so it may first wait for the round trip in flight.
The wait states (access-phase cycles with PREADY low) are:

.. list-table::
   :header-rows: 1

   * - access
     - wait states
   * - ``ID`` read or write, ``STATUS`` read, address not listed
     - 0
   * - ``CTRL``, ``PHASE_INC``
     - 5 to 6
   * - ``CAL0``, ``CAL1``
     - 6 to 8
   * - ``STATUS`` write
     - 6 to 16
   * - ``CTRL``, ``PHASE_INC``, ``CAL0``, ``CAL1`` or ``STATUS`` write while the APB side sees
       the core in reset
     - 0, with PSLVERR

The ranges cover a bridge access that starts right after another one and a calibration
write held one cycle by a lane read (see Where requests meet). In the first 2 ``pclk`` cycles
after ``presetn`` is released an access can wait longer. Otherwise no access takes more than
16 wait states, and one that does has hung.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x46524431
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW, core
     - 0
     - bit 0 ``LANE0_EN``, bit 1 ``LANE1_EN``, bit 8 ``SWEEP`` (write 1 to request a clear
       sweep, reads 0); other bits read 0
   * - 0x008
     - ``PHASE_INC``
     - RW, core
     - 0
     - ramp phase increment per cycle
   * - 0x00C
     - ``STATUS``
     - RO, W1C
     - 0
     - see below
   * - 0x800 to 0xBFC
     - ``CAL0[256]``
     - RW, core
     - none
     - lane 0 calibration word of channel ``(addr - 0x800) / 4``
   * - 0xC00 to 0xFFC
     - ``CAL1[256]``
     - RW, core
     - none
     - lane 1 calibration word of channel ``(addr - 0xC00) / 4``

.. list-table:: STATUS
   :header-rows: 1

   * - bits
     - name
     - kind
     - meaning
   * - 0, 1
     - ``SYNC_ERR0``, ``SYNC_ERR1``
     - sticky, W1C
     - a channel-zero marker out of rotation
   * - 2
     - ``FRAME_DROP``
     - sticky, W1C
     - a strobe was dropped; writing 1 also clears ``DROP_COUNT``
   * - 3, 4
     - ``CAPTURE_CUT0``, ``CAPTURE_CUT1``
     - sticky, W1C
     - a lane's capture ended before its 256th channel
   * - 7:5
     - 
     - 
     - read 0
   * - 8, 9
     - ``LOCKED0``, ``LOCKED1``
     - live
     - the lane is locked
   * - 10
     - ``SWEEP_BUSY``
     - live
     - a clear sweep is pending or running
   * - 11
     - ``FRAME_BUSY``
     - live
     - a frame is in progress
   * - 15:12
     - 
     - 
     - read 0
   * - 23:16
     - ``DROP_COUNT``
     - counter
     - dropped strobes, saturating at 255
   * - 31:24
     - ``FRAME_COUNT``
     - counter
     - accepted strobes, modulo 256

``STATUS`` reads return an APB-side shadow, which the status synchronizer reloads from the
core on every round trip (about every 8 ``pclk`` cycles). A write carries its mask of ones to
the core on the next round trip, and the shadow that the write leaves is loaded on that same
round, so a read right after the write shows the cleared flags. Writes to bits other than
0 to 4 have no effect. While the APB side sees the core in reset the shadow reads 0, and the
first round trip after the reset loads it again.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - APB write to a calibration entry in the cycle the lane reads that entry
     - the write is held one cycle; the sample uses the old word and the channel's next
       sample the new one
   * - APB write to a calibration entry of a channel in the pipeline
     - free: the sample uses the old or the new word
   * - snapshot capture against the conversion's read
     - cannot meet: conversion starts after both captures end, and a sweep waits for the last
       read
   * - a flag set in the same core cycle that a W1C mask clears it
     - the flag stays set
   * - ``STATUS`` read right after a ``STATUS`` write
     - shows the state after the clear
   * - APB access to ``CTRL``, ``PHASE_INC``, ``CAL0``, ``CAL1`` or a ``STATUS`` write while
       the core is in reset
     - completes with PSLVERR and no effect; ``ID`` and ``STATUS`` reads complete normally
   * - enable written in the cycle of a channel-zero marker, or in the cycle before it
     - free: it acts at that marker or at the next
   * - strobe while a frame is in progress, or in cycles ``w + 1`` to ``a + 255`` of a clear
       sweep
     - dropped (see Frames); the frame in progress is unchanged
   * - clear sweep requested during a frame
     - the lanes stop from the second cycle after the write (a running capture is cut, see
       Clear sweep); the sweep waits for the frame's last snapshot read
   * - ``CTRL.SWEEP`` written while a sweep is pending or running
     - one sweep serves both requests

Resets
------

Either reset may be asserted at any time. ``rst_n`` is synchronized to ``clk`` for its
assertion and its release, and ``presetn`` asserts asynchronously and is released through a
synchronizer in the ``pclk`` domain. Both clocks must run while either reset is asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it resets
   * - ``rst_n``
     - 8 ``pclk`` cycles (160 ns)
     - every core register: lanes off, ``CTRL`` and ``PHASE_INC`` 0, flags and counters 0,
       frame and stream empty, phase 0. A clear sweep follows its release. The calibration
       tables keep their contents, except that a calibration write in flight may or may not
       take effect.
   * - ``presetn``
     - 8 ``pclk`` cycles (160 ns)
     - the APB side: ``apb_ready`` is 0 while it is asserted and the ``STATUS`` shadow reads 0
       until the next round trip. A bridge write in flight takes effect whole or not at all.
       The lanes, frames, tone words and stream run on.

- The core outputs react to ``rst_n`` within 3 cycles of ``clk``: ``toneN_valid`` and
  ``res_valid`` are then 0 until the core is out of reset.
- The APB side sees the core reset from at most 3 ``pclk`` cycles after ``rst_n`` falls until
  3 to 4 ``pclk`` cycles after it rises. Accesses to core registers in that time complete with
  PSLVERR and no effect. A bridge or status transfer in flight when it begins is ended with
  PSLVERR, and neither side replays it.
- After the core reset the clear sweep keeps the lanes waiting for about 260 cycles.
- ``res_ready``, ``iqN_*`` and ``ramp_strobe`` are ignored while the core is in reset.

Revision B: convergent rounding
-------------------------------

Revision B rounds every coefficient update of both lanes to the coefficient's last bit, with
ties to even, where the base revision truncates. The registers, ports and timing are those of
the base revision.

We write ``round(x, k)`` for ``x / 2^k`` rounded this way. With ``r = x mod 2^k``, the
dropped bits as an unsigned ``k``-bit value, it is ``asr(x, k) + c``, where

- the guard bit is bit ``k - 1`` of ``x``,
- the sticky bit is 1 when ``r mod 2^(k-1)`` is not 0,
- the last bit is bit 0 of ``asr(x, k)``,
- the carry ``c`` is the guard bit AND (the sticky bit OR the last bit).

The updates of the lane computation become ``d0 = round(g, 4)``, ``da1 = round(g * s1(f), 27)``,
``db1 = round(g * c1(f), 27)``, ``da2 = round(g * s2(f), 27)`` and
``db2 = round(g * c2(f), 27)``. The carry enters the same saturating add as the update, for
example ``c0' = sat_32(c0 + asr(g, 4) + c)``, so a rounded update that crosses full scale
saturates as before and counts as a saturation. The prediction, the tone word and the result
words follow from the new model unchanged.

.. list-table:: Offset updates at and near a half
   :header-rows: 1

   * - ``g``
     - ``asr(g, 4)``
     - guard, sticky, last bit
     - ``d0``
   * - 8
     - 0
     - 1, 0, 0
     - 0
   * - 24
     - 1
     - 1, 0, 1
     - 2
   * - -8
     - -1
     - 1, 0, 1
     - 0
   * - -24
     - -2
     - 1, 0, 0
     - -2
   * - 9
     - 0
     - 1, 1, 0
     - 1
   * - -9
     - -1
     - 0, 1, 1
     - -1

Revision C: coefficient saturation flags
----------------------------------------

Revision C is revision B with two sticky flags in ``STATUS``, one for each lane, set when an
update of that lane saturates. The rest of the register map is unchanged.

.. list-table:: STATUS bits of revision C
   :header-rows: 1

   * - bits
     - name
     - kind
     - meaning
   * - 5, 6
     - ``COEF_SAT0``, ``COEF_SAT1``
     - sticky, W1C
     - an applied update of the lane saturated a coefficient
   * - 7
     -
     -
     - read 0
   * - 15:12
     -
     -
     - read 0

``COEF_SATn`` is set by a sample of lane ``n`` whose new model is written back and for which
any of the five adds (``c0``, ``a1``, ``b1``, ``a2``, ``b2``) saturates, with the rounding of
revision B. A sample that a sync error suppresses sets nothing, and a sample of the restart
window cannot saturate, since its gain is 0. For a saturating sample in cycle ``n`` the flag
is set from cycle ``n + 9`` at the latest, two ``clk`` edges after the edge that loads the
new model, and it reaches ``STATUS`` through the status round trip like the other flags.

The flags are cleared as the other sticky flags are. Writing 1 to bit 5 or 6 of ``STATUS``
clears the flag on the next status round trip, which now carries mask bits 6 to 0. A flag
set in the same core cycle that its mask clears it stays set, and a read right after the
write shows the state after the clear. Writes to bits other than 0 to 6 have no effect.

``rst_n`` clears both flags. ``presetn`` alone does not. The shadow reads 0 while the APB
side is in reset, and the first round trip after it shows the flags again.

Revision D: adaptation hold and stepping identifier
---------------------------------------------------

Revision D is revision C with two hold bits in ``CTRL`` and a new value of ``ID``. It is made
from revision C in the metal layers alone (plan, section Spare cells), and its ports, pins and
the rest of its register map are those of revision C.

.. list-table:: Registers changed in revision D
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x46524432
     - block identifier of revision D (revisions A, B and C read 0x46524431)
   * - 0x004
     - ``CTRL``
     - RW, core
     - 0
     - bit 0 ``LANE0_EN``, bit 1 ``LANE1_EN``, bit 2 ``HOLD0``, bit 3 ``HOLD1``, bit 8
       ``SWEEP`` (write 1 to request a clear sweep, reads 0); other bits read 0

``HOLDn`` freezes the model of lane ``n`` while the lane goes on predicting from it:

- Every sample that lane ``n`` accepts while its hold applies updates with ``g = 0``, as a
  sample of the restart window does. Its new model equals the old one and is written back,
  its tone word is predicted from that model as usual, and a frame that captures it takes its
  pair as usual.
- The hold that applies to a sample is the value of ``HOLDn`` in the cycle after the sample
  is on the pins: for a sample on the pins in cycle ``m``, the value that ``CTRL`` holds after
  the ``clk`` edge that ends cycle ``m``, the edge that captures the sample.
- A write of ``CTRL`` loads all its fields at one ``clk`` edge ``W``, between the write's setup
  phase and its completion on the APB. A sample on the pins in the cycle that ends at ``W``
  (the cycle of the write) and every later sample use the new ``HOLDn``. Every sample before
  it uses the old one. ``LANEn_EN`` is loaded at the same edge and acts as the base revision
  specifies; its effect is not tied to that of ``HOLDn``. A sample in the cycle of the write
  is held or not by the new hold, and accepted or not as the base revision allows for an
  enable written in that cycle (see Where requests meet).
- The gain is ``g = 0`` when ``HOLDn`` applies or the sample is in the restart window. The two
  are independent: the restart window's count of 256 samples runs on while the hold applies,
  and clearing ``HOLDn`` in the window leaves the rest of the window at ``g = 0``.
- A sync error is handled as in the base revision, whether the hold applies or not: the
  sample and those accepted in the 9 cycles after it write back no model word and give no
  tone word.
- A held sample cannot saturate, since its gain is 0, so no sample that the hold applies to
  sets ``COEF_SATn``. A sample before ``W`` can still set it, up to 9 cycles after its own
  cycle and so possibly after the write has completed on the APB; a flag set before the hold
  stays set until it is cleared.
- ``HOLDn`` reads back as written. It does not change the state of the lane: a held lane
  that is off or waiting stays so, and a clear sweep zeroes the model whatever the hold.
- ``rst_n`` clears ``HOLD0`` and ``HOLD1`` with the rest of ``CTRL``. ``presetn`` alone does not.
  A ``CTRL`` write that ends with PSLVERR, as during a core reset, changes nothing.

Firmware that measures with a frozen model sets ``HOLDn`` before the first sample of the
measurement and clears it after the last one. Since ``W`` lies inside the write's bridge
crossing, the samples during a write are the only ones whose hold the firmware cannot place.
