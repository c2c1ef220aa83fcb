Registers off tree nets, a trial
================================

Review finding 2 on release 1.0 asks that no register hang on a branch built early for a
macro. In the 1.1 flow no register hangs on a macro branch tap, but 54 registers of A still
hang on nets of the tree that also drive tree buffers, and get the clock a level early
(run record Power recovery, Review findings). Commit 9fc98f3's clock stage moves every such
register to a leaf buffer of its own (an sg13g2_buf_4 for the registers of one net within
100 um of each other, up to 8). Its first build stopped in the second repair round's
routing with DRT-1231, no access point on ``u_lane0.snapshot_memory.macro/A_DIN[0]``. This
trial finds that stop's remedy and builds the layout to the end.

The stop and its remedy
-----------------------

The router can stop with DRT-1231 on a routed database also at a pin whose net the change
did not touch, and it finds the pin again once that net's wires are routed afresh.
``flow/detail_route.tcl`` does so for every detailed routing of a changed layout (the repair
rounds, their antenna rounds, the fix stage and the ECO stages): on DRT-1231 it destroys the
wires of the net on the named pin and routes again; any other error, the same pin twice or
more than eight pins stop the stage. The router's messages are held until it ends and the
caught error is printed as ``[handled DRT-1231]``, since a stage fails on any ``[ERROR`` line.
On a layout where the router does not stop, the stage's database is the same as without it.

In this build it acted once: the second round's first routing stopped at
``u_lane0.snapshot_memory.macro/A_DIN[0]`` (net ``net19057``) at 90% of the 0th iteration; its
wires were destroyed and the second routing ended without a violation, as did the antenna
round after it.

How it was built
----------------

The flow of commit 3c064c7 with ``flow/cts.tcl`` of commit 9fc98f3 and
``flow/detail_route.tcl`` in an earlier wording (``flow/antennas.tcl`` did not yet source it
itself, and its comments differed; the commands were the same), at ``THREADS=6``, in a
folder of its own, continuing the first build's folder. The later changes to the fix and
ECO stages do not act on A at their defaults.

- floorplan to detailed routing and the first repair round as in the first build (make
  rebuilt the first round for the changed scripts, byte for byte the first build's
  database);
- the second repair round once outside make, with make's command line (``REPAIR_IN=repair
  REPAIR_OUT=repair2 SETUP_MARGIN=0.1 openroad ... flow/repair.tcl``), to see the remedy act,
  and its database kept;
- the fix stage, the final stage and the GDS by ``make gds``.

Checks run on its final layout: ``signoff run signoff/frd.toml --only
power,clocks,slack,electrical`` (its own ``--out``), and ``tools/clock_trees.tcl`` at the slow
and at the fast corner, each in a session of its own. Not run: the rest of sign-off, ECO 1
and ECO 2 on it, views, the own checks.

Results
-------

=========================================  ==========================  ==========================
figure                                     A of 1.1 (recorded)         trial
=========================================  ==========================  ==========================
registers moved by the clock stage         0                           46, on 42 buffers
registers on nets that drive tree buffers  54                          0
registers on macro branch taps             0                           0
power, workload at typical                 84.53 mW                    84.56 mW
clock group                                11.04 mW                    11.14 mW
setup, slow, func                          +0.0486 ns                  +0.0359 ns
hold, worst of all corners and modes       +0.0344 ns                  +0.0130 ns
clock-pin slew at typical                  76.05 ps                    72.99 ps
capacitance, slow                          298.8 fF, pass              300.2 fF, fail (limit 300)
clk against lane trees, slow               0.18, 0.13 ns               0.145, 0.116 ns
clk against lane trees, fast               0.11, 0.07 ns               0.090, 0.065 ns
latest register arrival, slow              2.594 ns                    2.507 ns
hold endpoints under 0.1 ns, fast          92                          99
worst register clock-pin slew, slow        122.8 ps                    116.8 ps
=========================================  ==========================  ==========================

Both worst paths are those of A: setup from ``u_lane1.harmonic[0].upd_sin_digits[5]`` to
``e5_sin_delta[10]`` inside lane 1's update multiplier, and hold at the fast corner from
``u_lane0.cal_port_wdata_q[14]`` to the data pin ``B_DIN[14]`` of lane 0's calibration
memory. The capacitance miss is the Q pin of ``u_ramp_ref.ref_upd_cos[5]``, which the fix
stage did not see on the second round's extraction.

The hold path, timed at the fast corner alone on each final layout (``report_checks
-path_delay min -format full_clock_expanded``): the memory's ``B_CLK`` arrives 0.044 ns
later in the trial (0.834 against 0.790 ns), since the long wire after ``clkbuf_macro_1_1``
on the macro branch is routed otherwise and loads it with 261 against 204 fF (0.250 against
0.205 ns); the data arrives only 0.023 ns later. The register clocks are the same to 4 ps.

Conclusion
----------

The remedy lets the build finish, and the clock stage then leaves no register on a tree net
and narrows the gaps between the trees. But the trial's setup and hold slack (+0.0359 and
+0.0130 ns) fall below those of A of 1.1 and of 1.0 (+0.057 and +0.029 ns), and one pin
misses its capacitance limit by 0.2 fF. Release 1.1 keeps the clock stage without the move,
and review finding 2 stays partly open for this reason. The remedy stays in the flow.
