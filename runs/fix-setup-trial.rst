Setup sizing in the fix stage, a trial
======================================

A of release 1.1 signs off at +0.0486 ns of setup slack, below release 1.0's +0.0567 ns
(README, Open). Its worst path runs from ``u_lane1.harmonic[0].upd_sin_digits[4]`` to
``e5_sin_delta[10]`` inside lane 1's update multiplier. The second repair round leaves it at
0.105 ns on the first round's extraction, and the ECO routing of the round's own changes
takes it back to 0.049 ns: the fix stage, which reads the extraction of the second round's
result, already sees 0.049 ns there. This trial lets the fix stage repair setup too.

What the fix stage does with ``FIX_SETUP=1``
--------------------------------------------

- It reads the functional mode's constraints. The flow's merged mode leaves ``test_mode``
  free, and its paths from that port (-0.557 ns in the flow's own report) are no repair's to
  mend; sign-off times both modes with ``test_mode`` held.
- After mending the slew and capacitance misses, it runs ``repair_timing -setup
  -setup_margin 0.1 -repair_tns 100 -sequence sizeup``: cells are sized up, nothing else.
- Resized cells are legalized with the new ones, and the nets on their pins routed again.

Sizing alone, because the repair times the layout on the extraction it read: a pin swap or
a new buffer makes nets without extracted wires (EST-0027), on which its figure is too good.
A first run with ``-sequence sizeup,swap`` swapped the pins of one cell; the repair then
read 0.105 ns, and sign-off read 0.032 ns on the result, worse than without it.

How it was built
----------------

From A of release 1.1 (the recorded build, byte for byte the release run's), at
``THREADS=4``: the extraction of the second round, the fix stage, the final stage and the
GDS, in a folder of its own. The trial ran the fix stage of commit 176794f with these changes
written into it. Then, with the committed scripts and the same databases of the repair rounds
(built at ``THREADS=6``), ``make gds FIX_SETUP=1 THREADS=4`` gave the trial's final netlist
and DEF byte for byte. Checks on its final layout:
``signoff run signoff/frd.toml --only power,clocks,slack,electrical`` (its own ``--out``).
Not run on it: the rest of sign-off, the views, the own checks.

Results
-------

The repair found one endpoint under 0.1 ns and sized up one cell, the launching flop
``u_lane1.harmonic[0].upd_sin_digits[4]`` (sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2); the rest
of the netlist is the same, fill cells aside.

=====================================  =======================  =======================
figure                                 A of 1.1 (release run)   trial
=====================================  =======================  =======================
setup, slow, func                      +0.0486 ns               +0.1047 ns
worst setup path                       lane 1 ``upd_sin_digits  lane 0
                                       [4]`` to ``e5_sin_delta  ``e4_harmonic_gain/q[14]``
                                       [10]``                   to ``e5_cos_delta[9]``
hold, worst of all corners and modes   +0.0344 ns               +0.0345 ns
power, workload at typical             84.53 mW                 84.53 mW
electrical, clocks, power, slack       pass                     pass
=====================================  =======================  =======================

Release 1.0's A had +0.0567 ns. The trial takes A above it with one sized flop and no
change of power.

ECO 1 and ECO 2 on the trial's A
--------------------------------

``make eco1 eco2 THREADS=6`` on the trial's A (ECO scripts of commit 176794f, as released),
then ``signoff run signoff/frd_eco1.toml`` and ``frd_eco2.toml`` with ``--only
power,clocks,slack,electrical,frozen``, each with its own ``--out``:

=====================================  ===============  ===============  ===============
figure                                 A                B                C
=====================================  ===============  ===============  ===============
setup, slow, func, trial               +0.1047 ns       +0.0661 ns       +0.0483 ns
setup, release 1.1                     +0.0486 ns       +0.0484 ns       +0.0554 ns
setup, release 1.0                     +0.0567 ns       +0.0239 ns       +0.0249 ns
hold, trial                            +0.0345 ns       +0.0350 ns       +0.0337 ns
power, trial                           84.53 mW         85.42 mW         85.58 mW
clock-pin slew at typical, trial       76.05 ps         88.92 ps         118.05 ps
cells added / moved / resized, trial                    169 / 3 / 4      121 / 0 / 0
checks run, trial                      pass             pass             pass
=====================================  ===============  ===============  ===============

The frozen check passed on B and C with their exact exceptions unchanged. The ECO stages'
repair works on the extraction before its own routing, and that routing takes C's worst
path (lane 1's ``upd_cos_digits[6]`` to ``e5_cos_delta[9]``) to +0.0483 ns, below C of 1.1
and above C of 1.0. Every trial figure is at or above release 1.0's; the next release would
take ``FIX_SETUP=1`` and, for C, a like sizing step after ECO 2's routing.
