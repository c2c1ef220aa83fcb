# Nasturtium-FRD

Nasturtium-FRD is the flux-ramp demodulator and tone tracker of a microwave SQUID multiplexer
readout chip. Two lanes each take one channelizer sample per cycle and serve 256 channels in
rotation. For every sample a lane rotates I/Q by the channel's calibration constant, updates
the channel's resonator model against the flux-ramp phase by LMS, and predicts the channel's
next tone-frequency word. Once per ramp the block converts each channel's fundamental to
phase and amplitude and streams the 512 results. It is one flat block, `frd`, in IHP SG13G2
at 137.5 MHz, with ten two-port 256x32 SRAM macros in an L-shaped outline.

**Release 1.6** keeps release 1.5's RTL and mends revision A's ECO 1 reserve at the update
products' discarded low bits (plan, ECO provisions), which release 1.5's A missed at 0.837
ns against 1.0 ns. The base now clocks its 96 E5 product registers late, behind three
sg13g2_buf_4 on each of their leaves (plan, Clock tree), since the tree had clocked the
registers that launch the update products up to 0.45 ns after them and the repair could not
win that back by sizing. The flow's bound on the low bits counts from the product registers,
and the placement, the tree stage and the first repair round stop when their result keeps
less than 1.0 ns there (`flow/eco_reserve_gate.tcl`). Its build (run record
runs/release-1.6.rst), from the scripts of commit `4acdf7f`, gives:

- A: SIGNOFF PASS, 30 passed, 87.24 mW, setup +0.1493 ns, hold +0.0467 ns; its ECO 1
  reserve check passes at 1.049 ns on the final stage's table (0.837 ns in release 1.5), and
  the flow's tables keep at least 1.0 ns at the placement (1.242 ns), the tree stage (1.135
  ns) and the first repair round (1.042 ns);
- B: SIGNOFF PASS, 31 passed, 88.08 mW, setup +0.1269 ns; 178 cells added, 10 removed, none
  resized or moved;
- C: SIGNOFF PASS, 31 passed, 88.23 mW, setup +0.1168 ns; 141 cells added, 2 removed;
- D: SIGNOFF PASS, 31 passed, 88.23 mW, setup +0.1167 ns; 19 spares in use, no cell added,
  removed, resized or moved;
- the grade, built again: none of the changes acts on it, and it gives release 1.5's figures
  (SIGNOFF PASS, 30 passed, 97.73 mW against its goal of 98.0 mW, setup +0.0534 ns).

Every revision passes its own checks in the same run: the views' acceptance, the four-state
check, the scan shift, the floorplan and chain check and the strict antenna count on its GDS
(no marker), and for A the ECO 1 reserve check. **The design is signed off** on release
1.6: one `make -j3 signoff SIGNOFF_THREADS=4 SIGNOFF_FLAGS=--record` run over `build/`,
which this release's make targets had built from an empty folder at the scripts of commit
`4acdf7f`, gave SIGNOFF PASS at every level and passed those scripts (run record
runs/release-1.6.rst). The head differs from commit `4acdf7f` in the build's inputs only by a comment of
`flow/eco_reserve_gate.tcl` and by the documents under `doc/`, which the stages' and the
ECO copies' stamps count, so a build at the head redoes those stages. It was not one run from a clean checkout: the layouts were built by
`make gds`, `make g150` and `make eco3` first, and the release bars (`--release`) were not
run.

**Release 1.5** builds from commit `a20f94e` (run record runs/release-1.5.rst). It gave
each SRAM input and each gate that an SRAM output drives a diode of its own, and A to D and
the grade gave SIGNOFF PASS with `--record`, but A's ECO 1 reserve check failed at 0.837 ns,
so release 1.5 was not signed off.

**Release 1.4** builds from commit `f09eebf` (run record runs/release-1.4.rst). It gated the
clock of each lane's write-back bypass words (commit `d7cdd80`), and A to D and the grade
gave SIGNOFF PASS with the release bars, but A's ECO 1 reserve check failed at 0.939 ns,
so release 1.4 was not signed off either. A clean build of its scripts (commit `3b21764`)
broke the antenna rule at one SRAM address pin in each revision under the strict count (A
to D at 233 on Metal4, the grade at 257 on Metal3).

**Release 1.3**, which builds from commit `5045d07`, carries the mend of two lane faults (design review, rows L1 and L2): a lane
that locks again within six cycles of its last sample now computes from the model that the
earlier samples wrote, and a calibration write that meets the lane's read is held for one
cycle only. Revisions A to D give SIGNOFF PASS with the release bars (88.45, 89.31, 89.45
and 89.45 mW against the power goal of 90 mW), and pass the project's own checks of that
time; A kept 0.886 ns of the ECO 1 reserve, which the later check fails. The layouts come from one fresh clone (run record runs/release-1.3.rst): `make -j3
signoff SIGNOFF_THREADS=4 RELEASE=1` at commit `8803004` built them all, and after the ECO
repair's fanout step was mended (commit `5071da3`) C and D were built again from B's routed
database in the same folder. The GDS, netlists and timing views of A to D change from
release 1.2; their LEF, pins and outline do not.

**The 150 MHz grade** (`frd_150`, revision A's RTL with `clk` at 6.666 ns in A's outline and
pins) missed on release 1.3's RTL (setup -0.159 ns, 100.6 mW against its power goal of 98.0
mW; run record runs/lane-macro-access.rst). On the head's RTL, with the bypass words' clock
gate, its build of release 1.4 (scripts of commit `7ba2b2f`, run record
runs/release-1.4.rst) gives SIGNOFF PASS with the release bars, 31 passed, at 97.58 mW and
setup +0.0040 ns, and passes the own checks; its views, column and picture below are that
build's.

**Release 1.2** stays buildable from commit `91b9139` (run record runs/release-1.2.rst),
**release 1.1** from commit `3c064c7` (runs/release-1.1.rst) and **release 1.0** from commit
`23377bc` (runs/release-1.0.rst).

<img src="runs/route.png" width="480" alt="routed frd: lane 0 in the northwest, lane 1 in the southwest, snapshots in the southeast, the notch in the northeast">
<img src="runs/g150.png" width="480" alt="routed 150 MHz grade in the same outline and pins">

## Revisions

| revision | content | built by | sign-off configuration |
|---|---|---|---|
| A | base, RTL frozen at commit `87698f8`, with the lane mend of `8803004` and, from release 1.4, the bypass words' clock gate of `d7cdd80` | `make gds` | `signoff/frd.toml` |
| B | A with ECO 1, convergent rounding of the ten coefficient updates | `make eco1`, on A's routed database | `signoff/frd_eco1.toml` |
| C | B with ECO 2, sticky flags `COEF_SAT0` and `COEF_SAT1` in `STATUS` | `make eco2`, on B's routed database | `signoff/frd_eco2.toml` |
| D | C with ECO 3, hold bits `HOLD0` and `HOLD1` in `CTRL`, `ID` 0x46524432; metal-only, from the spare cells | `make eco3`, on C's routed database | `signoff/frd_eco3.toml` |
| G150 | 150 MHz grade: A's RTL with `clk` at 6.666 ns, in A's outline and pins | `make g150` (`GRADE=150`), in `build/g150` | `signoff/frd_150.toml` |

Each ECO's RTL, model and testbench change is a patch in `eco/`, applied to a copy under
`build/eco1/src`, `build/eco2/src` and `build/eco3/src`. The specification of each revision is in
`doc/interface.rst`, and the hand-off views (LEF and Liberty at three corners) are committed
under `views/A` to `views/D` (`doc/integration.rst`). The spare cells are planned in
`doc/plan.rst` (section Spare cells) and placed by `flow/spares.tcl`; runs/spares.png marks
their groups on A's layout.

## Targets and results

The figures come from release 1.6's `make signoff` run (run record runs/release-1.6.rst),
each revision signed off with `--record`, with release 1.5's figures in parentheses
(runs/release-1.5.rst). An empty cell means that the row does not apply to that revision.
Earlier releases are in runs/release-1.4.rst to runs/release-1.0.rst. The grade's limits
are those of `signoff/frd_150.limits.toml` (clock 6.666 ns, frame goal 12,500 cycles, power
98.0 mW), and everything else is the base's.

| target | limit | A (release 1.6) | B (release 1.6) | C (release 1.6) | D (release 1.6) | grade (150 MHz, release 1.6) |
|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS (`make signoff`, `--record`; release bars not run on 1.6) | **SIGNOFF PASS**, 30 passed | **SIGNOFF PASS**, 31 passed | **SIGNOFF PASS**, 31 passed | **SIGNOFF PASS**, 31 passed | **SIGNOFF PASS**, 30 passed |
| power, workload at typical | at most 90 mW | **87.24 mW** (86.78) | **88.08 mW** (87.63) | **88.23 mW** (87.77) | **88.23 mW** (87.77) | **97.73 mW** (97.73; goal at most 98.0 mW) |
| sample to tone word | at most 11 cycles | 10 (10) | 10 (10) | 10 (10) | 10 (10) | 10 (66.7 ns) |
| strobe to 512th result, ready held | at most 11,458 cycles | 9,487 (9,487) | 9,487 (9,487) | 9,487 (9,487) | 9,487 (9,487) | 9,487 (goal at most 12,500) |
| setup, slow, routed and extracted, 5% OCV | 0 ns; aim at least 1.0's (A +0.057, B +0.024, C +0.025), D at least C's | +0.1493 ns (+0.0278) | +0.1269 ns (+0.0355) | +0.1168 ns (+0.0370) | +0.1167 ns (+0.0367), 0.1 ps under C's | +0.0534 ns at 6.666 ns (+0.0534; aim +0.02) |
| hold, all corners and modes | 0 ns; aim at least 1.0's (A +0.029, B +0.028, C +0.029), D at least C's | +0.0467 ns (+0.0521) | +0.0468 ns (+0.0522) | +0.0468 ns (+0.0536) | +0.0468 ns (+0.0522), 0.005 ps under C's | +0.0559 ns (+0.0559; aim +0.03) |
| clock-pin slew at typical | at most 150 ps; aim 140 | 84.0 ps (85.1) | 84.2 ps (85.6) | 85.3 ps (88.1) | 85.3 ps (88.1) | 81.2 ps (81.2) |
| slew, capacitance, fanout | Liberty and SDC | pass | pass | pass | pass | pass |
| DRC, LVS, antennas (sign-off) | clean | clean | clean | clean | clean | clean |
| antennas on the GDS with the macros' own metal (`tools/antenna_strict.sh`) | no ratio over 220 (200 to 220 listed) | 0 markers (0) | 0 markers (0) | 0 markers (0) | 0 markers (0) | 0 markers (0) |
| diodes at the macros (floorplan check, item `macro_diodes`) | every SRAM input and every gate an SRAM output drives, within 60 um | 910 diodes, 2,554 inputs on a tie cell, farthest 58.1 um | 910 diodes, 2,554 inputs on a tie cell, farthest 58.1 um | 910 diodes, 2,554 inputs on a tie cell, farthest 58.1 um | 910 diodes, 2,554 inputs on a tie cell, farthest 58.1 um | 906 diodes, 2,558 inputs on a tie cell, farthest 49.6 um |
| static IR drop | 3% per rail (block budget 1.5%) | 0.10% (0.10%) | 0.10% (0.10%) | 0.10% (0.10%) | 0.10% (0.10%) | 0.11% (0.11%) |
| cells added, removed, resized, moved (ECO) | at most 200 added and 300 moved; D none |  | 178, 10, 0, 0; 648 nets rerouted (184, 10, 2, 0; 827) | 141, 2, 0, 0; 354 nets rerouted (140, 2, 0, 0; 336) | 0, 0, 0, 0; 73 nets rerouted (0, 0, 0, 0; 67) |  |
| clock tree, macros, pins, outline | frozen |  | kept | kept | kept | A's pins; LEF equals A's but for its first line |
| outline box, notch | fixed | 2,608.32 x 1,632.96 um, notch 912.96 x 653.94 um | same | same | same | same |
| logic cells | specification's estimate about 33,000; plan corrected to the synthesized figure | 52,858 (52,858) | 53,015 (53,015) | 53,032 (53,032) | 52,893 in its synthesis (52,893) | 53,649 (53,649) |
| spare cells (not in the logic count), in use | plan: 32 groups of 13 spares and 5 ties | 416 and 160 ties, 0 in use | 416 and 160 ties, 0 in use | 416 and 160 ties, 0 in use | 19 in use (core registers 13, APB read 2, each lane's restart window 2) | 416 and 160 ties, 0 in use |
| bench, coverage, mutants | `signoff` bars | pass | pass | pass | pass | pass |
| views accepted (`make accept`) | 20 ps | 0.5 ps (0.5) | 0.5 ps (0.5) | 0.6 ps (0.6) | 0.6 ps (0.5) | 0.6 ps (0.6) |
| own checks: four-state, scan shift, floorplan and chains | pass | pass, 4,609 flops (4,609) | pass, 4,645 flops (4,645) | pass, 4,667 flops (4,667) | pass, 4,667 flops (4,667) | pass, 4,609 flops (4,609) |
| own check: ECO 1 reserve at the E5 low bits (plan, ECO provisions) | 1.0 ns | **pass**, 1.049 ns (0.837, a fail) |  |  |  | no reserve kept (plan) |

The cell row: the specification estimates about 33,000 cells, and `HARMONICS` is already at
its lowest value. The eight multipliers of each lane take 12,802 cells, and the lanes'
write-back forwarding about 2,600 more, so the plan gives the synthesized logic cells
(doc/plan.rst, Size and the number of harmonics). Nothing was added to reach a size and no
function was cut. The 416 spare cells and their 160 tie cells stand apart from that count:
they serve later metal-only changes (plan, Spare cells).

## Status

Release 1.6 (runs/release-1.6.rst): A to D and the 150 MHz grade give SIGNOFF PASS with
`--record` in one `make signoff` run, and every own check passes in it, A's ECO 1 reserve
check included, so the design is signed off (see above for what that run was). The
committed views of A to D are release 1.6's; the grade's are release 1.5's, which its new
layout accepts. Release 1.5 for A to D and the grade (runs/release-1.5.rst), buildable from
commit `a20f94e`; release 1.4 from commit `f09eebf` (runs/release-1.4.rst); release 1.3
from commit `5045d07` (runs/release-1.3.rst), release 1.2 from commit `91b9139`
(runs/release-1.2.rst), release 1.1 from commit `3c064c7` (runs/release-1.1.rst) and
release 1.0 from commit `23377bc` (runs/release-1.0.rst).

Closed:
- specification, plan (sizes corrected to the synthesized netlist) and the review tables
  (`doc/design_review.rst`); rows S1 to S13 come from the review of the spare cells' plan and
  revision D's specification, rows G1 to G10 from the grade's review, rows L1 and L2 from
  the lane faults of release 1.2, and row L3 from the power of their mend; all are closed;
- RTL frozen at `87698f8`, with the lanes' write-back forwarding and one-cycle calibration
  hold of `8803004` (rows L1 and L2), reference model and self-checking testbench with twelve
  runs (`doc/verification.rst`); the bench and model are part of the locked set;
- the relock test and the calibration-hold test: each failed on the RTL before the mend
  (`the sample of cycle 18778 (channel 0) used the model from before the update of cycle
  18774`; `took 148 wait states`) and passes after it, and CI runs each on a copy that
  re-creates its fault (run record runs/lane-macro-access.rst);
- the clear sweep's general rules (lanes, frames, where requests meet) tied to the cycles of
  Clear sweep in the interface;
- the interface's open cases of release 1.2 closed in its text: wait states by access,
  `HARMONICS` = 2 only, the clear sweep's cycles, the ramp phase after a core reset, the
  frame's last strobe, the sync-error sample, the stopped lane and the tone word after a
  core reset; the plan's power grid as built;
- spare cells in the base: 32 groups by region, placed by query after global placement,
  clocked and scanned from the start, counted and their ties checked by the floorplan and
  scan check (which fails on `tests/cases/damage_spares.tcl`'s damaged copy);
- ECO 1, ECO 2 and ECO 3 made again by their scripts on release 1.6's A, B and C (B 178
  cells added and 10 removed, C 141 added and 2 removed, each with its repair, no cell of
  the previous revision resized or moved), with D's 19 spares and no cell added, removed, resized or moved; the ECO repair buffers a weak gate on
  a long wire of a path short of its margin, and ECO 3 finds the CTRL read term behind an
  inverted lane enable;
- hand-off views of A to D, each accepted by `make accept`, and the integration notes;
- release 1.4 of A to D and the grade: SIGNOFF PASS with the release bars, and the own
  checks passed but A's ECO 1 reserve check (below); release 1.3 of A to D: the same, the
  reserve check not yet written;
- release 1.5 of A to D and the grade: SIGNOFF PASS with `--record`, and the own checks
  passed but A's ECO 1 reserve check; CI gave 35 passed, 0 failed, on commit `d165cd1`;
- ECO 1's reserve at the E5 low bits (plan, ECO provisions): A of release 1.6 keeps 1.049
  ns, and A's check (`tools/check_eco_reserve.py`, 1.0 ns on the final stage's table) passes
  in the `make signoff` run in which every level gives SIGNOFF PASS. The E5 product registers
  are clocked late, and the placement, tree stage and first repair round stop under 1.0 ns
  (`flow/eco_reserve_gate.tcl`, seen to fail in CI on a short table and on one without the
  row). Release 1.5's A kept 0.837 ns, 1.4's 0.939 ns and 1.3's 0.886 ns. CI gave 38
  passed, 0 failed, on commit `4acdf7f`;
- A's setup aim: A of release 1.6 keeps +0.1493 ns against the aim of release 1.0's +0.057
  ns (release 1.5: +0.0278 ns);
- the antenna faults at the SRAM pins that a clean build of release 1.4's scripts showed in
  the GDS: each SRAM input and each gate that an SRAM output drives has its own diode
  (floorplan check item `macro_diodes`, seen to fail on `tests/cases/damage_diodes.tcl`), and
  the strict count on the GDS (`tools/antenna_strict.sh`, seen to fail in CI on layouts with a
  ratio of 5,000 and of 230) finds no marker on A to D and on the grade of releases 1.5 and 1.6;
- review row L3, the bypass registers' power: their clock gate takes A to D to 86.47 to
  87.47 mW (88.45 to 89.45 in release 1.3) and the grade to 97.58 mW against its goal of
  98.0.

Open:
- The 150 MHz grade: releases 1.5 and 1.6 give SIGNOFF PASS with `--record` at setup
  +0.0534 ns, above its aim of +0.02 ns; the release bars were not run on them. Its other open items were
  not measured again and stand as release 1.2's build gave them: its clock trees (grade-150-closure run record), the
  `test_mode` fanout in the flow's own mode, and no `--early` run in CI.
- Release 1.4's clock tree is about 0.3 ns later than release 1.3's (mean `clk` arrival at
  slow 2.367 ns in A against 2.080 ns; integration notes, Clocks), since the tree step
  balances the gated lane and bypass trees with delay buffers.
- The release bars (`--release`) were not run on release 1.6, nor on 1.5.
- ECO 1's guard and sticky flops join the nearest leaf with a free sink (plan, ECO
  provisions), and in B of release 1.6 11 of the 32 beside the products joined ordinary
  leaves rather than the late clocks of the product registers, so their paths do not get
  the late clock's time (B's eco1 log).
- The flow's tables of the second repair round's and the first fix pass's results are
  reported and not held to the reserve; in A of release 1.6 the second round's result read
  0.647 ns while a rerouted net left E5 at -1.22 ns, and the fix pass mended it (1.023 ns).
- D of release 1.6 keeps less than C, against the aim that D keeps at least C's margins:
  setup +0.116662 ns against C's +0.116781 ns (0.1 ps) and hold +0.046817 ns against C's
  +0.046822 ns (0.005 ps); ECO 3 rerouted 73 nets. In release 1.5 D was 0.3 ps and 1.5 ps
  under C.
- In the flow's own mode, where `scan_en` and `test_mode` are free and timed at the core
  period, A's final stage reads -1.07 ns on the scan-enable tree in release 1.5, and -1.094
  ns from `test_mode` to `scan_out[4]` and -0.826 ns to a bypass gate's enable in release
  1.6. Sign-off holds `scan_en` at 0 in the
  functional mode and passes the shift mode at 40 ns, and the ECO stages repair with it held
  at 0. A clean build of commit `3b21764` read -0.600 ns on two endpoints in that mode; that
  build was not repeated, so those endpoints are not known.
- The clock-tree figures below were measured on release 1.4 and not again on 1.5 or 1.6.
- Review finding 2 of 1.0 stays partly open: 44 registers of A of release 1.4 hang on nets
  of the tree that also drive tree buffers (36 in 1.3 and 1.2, 54 in 1.1), from
  `tools/clock_trees.tcl` on A's final layout of release 1.4's third build.
- Review finding 3 of 1.0 is not removed, and release 1.4 is worse on it than 1.3: hold
  rests on the skew between the free-running and the lane trees. In A of release 1.4 the
  lane trees' mean arrivals lie 0.04 and 0.25 ns after the free-running tree's at slow and
  0.02 and 0.17 ns at fast (1.3: 0.17, 0.14 and 0.09, 0.06), and 176 endpoints stay under
  0.1 ns of hold at fast (73 in 1.3). A's worst hold is +0.0455 ns (1.3: +0.0544 ns). The
  bypass words' trees lie 0.07 and 0.13 ns after the free-running tree at slow.
- Revision D's bench cannot see the edge at which `CTRL` loads (the hold-edge test checks
  it, reading the `CTRL` registers), and a frame captures only samples whose gain is 0 either
  way, so the held-lane snapshot check stays weak (listed in the copy's
  `doc/verification.rst`).
- The locked bench's `apb_reset` run carries a calibration write across the APB reset in
  only some of its 40 cases now that the hold lasts one cycle (verification notes).
- The relock test drives relocks 4 to 10 cycles after the last sample; 3 cycles needs an
  enable written in the stopping marker's cycle, which the specification leaves free.
- The pclk clock tree path in the Liberty of A of release 1.4 (0.45 to 0.74 ns at slow)
  does not cover the pclk registers' arrivals in the flat timing (0.68 to 0.98 ns, mean
  0.73 ns, `tools/clock_trees.tcl`); `make accept` compares the ports' checks, not that
  figure (integration notes, Clocks).
- The repair rounds decide on nets they make without extracted wires (EST-0027); the fix
  stage mends what the second round leaves, with a 2% capacitance margin.
- Not run by the project, since they belong to the top level: the strict antenna count on
  the chip's GDS (the block runs it on its own), IR drop from the chip's bumps, and timing inside the chip
  (doc/integration.rst, What is not covered).

## Use

Tools: the `signoff` sign-off command, OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys
with read_slang, Verilator, Icarus Verilog and KLayout, and the IHP SG13G2 kit in
`$PDK_ROOT`.

- `make ci` is the test command: `signoff` on lock, design, bench, coverage and mutants for
  revision A and on lock, design and bench for the patched copies of B, C and D, a
  four-state Icarus check of the control outputs after reset, the enable test of a lane
  enabled next to a channel-zero marker, the relock test (also on a copy whose bypass gate
  leaves out a term of its enable), the calibration-hold test and
  revision D's hold-edge test (and that each fails on a broken copy of the RTL), the 150 MHz grade's design file, bench and LEF against A's
  (and that the file and LEF checks fail on damaged copies), the flow through placement,
  the check of the ECO provisions in the synthesized netlist (and that it fails on a damaged
  copy), the floorplan, scan, spare-cell and macro-diode targets (and that they fail on a
  damaged outline, on damaged spares and on a copy without one diode), the strict antenna
  count on small layouts written for the test (that it fails at ratios of 5,000 and 230,
  lists 210 and passes once a diode joins), and `signoff run --early` on the placed
  database.
- `make synth`, `floorplan`, `place`, `scan`, `cts`, `route`, `repair`, `fix`, `gds` run the flow
  stage by stage into `build/flow`. A stage reruns only when the content of its inputs
  changes. Results repeat exactly only at a fixed thread count: the recorded layouts were
  built with `THREADS=6`, the default.
- `make eco1`, `make eco2` and `make eco3` build revisions B, C and D into
  `build/eco1/flow`, `build/eco2/flow` and `build/eco3/flow`. `make eco1-src eco2-src
  eco3-src` only patch the copies.
- `make views VIEWS_REV=B VIEWS_FLOW_DIR=build/eco1/flow` builds a revision's views, and
  `make accept` with the same settings checks them as the top level would.
- `make signoff` builds every revision (A to D) and the 150 MHz grade to GDS and runs, for each, its views and acceptance,
  `signoff run` on its configuration, the four-state check and the scan-shift simulation on
  its final netlist, the floorplan and chain check on its final database and the strict
  antenna count on its GDS (up to 15 minutes each); for A also the ECO 1 reserve check on its
  final stage's timing table. The recorded layouts of release 1.6 were judged by one `make -j3 signoff
  SIGNOFF_THREADS=4 SIGNOFF_FLAGS=--record` run over `build/`, after `make gds`, `make g150`
  and `make eco3` had built them there; with `-j5` on 48 GB the kernel killed two sign-off
  runs for want of memory. `make -j3
  signoff SIGNOFF_THREADS=4` judges A while the ECOs are built, at most 14 threads at once,
  and took 216.9 minutes from a clean checkout for release 1.3 with four revisions and the
  grade, beside another build (122.0 for 1.2 with four, 143.7 for 1.1 with three). `RELEASE=1`
  adds the release bars.
- `make g150` builds the 150 MHz grade into `build/g150`: `GRADE=150` sets `clk` to 6.666 ns
  and selects the grade's settings (speed-mapped adders of E3, E4 and E8 and of the sine
  tables' negation, late clocks on the lane product registers, a second fix pass), while `GRADE=base`, the default, builds A as
  released. Its views: `make views VIEWS_REV=G150 VIEWS_FLOW_DIR=build/g150 GRADE=150
  VIEWS_CONFIG=signoff/frd_150.toml`.
- `make eco2a` and `make eco2a-signoff` run the trial of ECO 2 on revision A alone.
- `make images-final` draws A's layout and the spare groups (runs/route.png,
  runs/spares.png). `make gds FIX_SETUP=0` builds the fix stage without its setup sizing, as
  release 1.1 had it (runs/fix-setup-trial.rst).
- `signoff run signoff/frd.toml --only lock,design,bench,coverage,mutants --out build/NAME`
  runs the function checks alone.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and testbench |
| `tests/` | the four-state check, the enable test, the relock and calibration-hold tests with their lane model, and the hold-edge test (the scan-shift bench is in `tools/`); `tests/cases/` holds the damaged and broken inputs that the checks must fail on |
| `constraints/` | SDC for both modes |
| `flow/` | ORFS synthesis settings and the OpenROAD stages |
| `tools/` | generators and the project's own checks |
| `signoff/` | sign-off configurations of A to D and the grade, and the locked limits |
| `designs/` | the grade's design file, A's but for the period |
| `eco/` | each ECO's RTL, model and testbench patch and the nets it drives anew |
| `views/` | committed LEF and Liberty of each revision |
| `doc/` | specification, plan, review |
| `runs/` | run table, run records, pictures |
