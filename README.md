# Nasturtium-FRD

Nasturtium-FRD is the flux-ramp demodulator and tone tracker of a microwave SQUID multiplexer
readout chip. Two lanes each take one channelizer sample per cycle and serve 256 channels in
rotation. For every sample a lane rotates I/Q by the channel's calibration constant, updates
the channel's resonator model against the flux-ramp phase by LMS, and predicts the channel's
next tone-frequency word. Once per ramp the block converts each channel's fundamental to
phase and amplitude and streams the 512 results. It is one flat block, `frd`, in IHP SG13G2
at 137.5 MHz, with ten two-port 256x32 SRAM macros in an L-shaped outline.

**Release 1.4**, which builds from commit `f09eebf`, carries a clock gate for each lane's write-back bypass
words (commit `d7cdd80`, plan, Lane pipeline), which the 150 MHz grade needs for its power
goal, and flow fixes: the port budgets are taken on the extracted wires, every build ends
with the fix stage's second pass, the fix stage checks the shift mode's nets (`9cad1e4`),
the grade routes its repaired design again in full (`c40da9c`), the base removes the
rebuffers inside modules as the grade does (`04e0bcf`), the ECO stage's repair buffers a
weak gate on a long wire of a path short of its margin (`c11115c`), and ECO 3 finds the
CTRL read term behind an inverted lane enable (`f09eebf`). Release 1.4's third build (run
record runs/release-1.4.rst), in one clone brought forward from commit `04e0bcf` to
`f09eebf` (the commits between change only the ECO stages and A's sign-off target), gives,
in the table below:

- A: SIGNOFF PASS with the release bars, 31 passed, 86.47 mW (88.45 mW in release 1.3);
- B: SIGNOFF PASS with the release bars, 32 passed, 87.33 mW;
- C: SIGNOFF PASS with the release bars, 32 passed, 87.46 mW;
- D: SIGNOFF PASS with the release bars, 32 passed, 87.47 mW; ECO 3 used 19 spares after
  two mends of its CTRL read-term search;
- the 150 MHz grade: SIGNOFF PASS with the release bars, 31 passed, 97.58 mW against its
  goal of 98.0 mW, setup +0.0040 ns.

A to D and the grade pass the project's own checks on these layouts but one: A keeps 0.939
ns of ECO 1's reserve at the E5 low bits against the plan's 1.0 ns (listed below). The
grade's build ran at the scripts of commit `7ba2b2f`; the commits up to `f09eebf` change the
ECO stages, A's sign-off target and the base's rebuffer cleanup, which already matched the
grade's, and leave the grade's flow as it was.

**Release 1.3**, which builds from commit `5045d07`, carries the mend of two lane faults (design review, rows L1 and L2): a lane
that locks again within six cycles of its last sample now computes from the model that the
earlier samples wrote, and a calibration write that meets the lane's read is held for one
cycle only. Revisions A to D give SIGNOFF PASS with the release bars (88.45, 89.31, 89.45
and 89.45 mW against the power goal of 90 mW), and pass the project's own checks. The layouts come from one fresh clone (run record runs/release-1.3.rst): `make -j3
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

The figures of A to D come from release 1.4's third build (run record
runs/release-1.4.rst; each signed off with the release bars), with release 1.3's figures in
parentheses
(runs/release-1.3.rst; C and D of 1.3 on their layouts built again at commit `5071da3`).
Earlier releases are in runs/release-1.2.rst, runs/release-1.1.rst and runs/release-1.0.rst. The grade's column comes from its sign-off
with the release bars on the head's RTL (release 1.4's build, scripts of commit `7ba2b2f`,
run record runs/release-1.4.rst), with its figures on release 1.2's RTL in parentheses
(runs/grade-150-closure.rst). Its limits are those of `signoff/frd_150.limits.toml` (clock
6.666 ns, frame goal 12,500 cycles, power 98.0 mW), and everything else is the base's.

| target | limit | A (release 1.4) | B (release 1.4) | C (release 1.4) | D (release 1.4) | grade (150 MHz, release 1.4's build) |
|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS with the release bars | **SIGNOFF PASS**, 31 passed (pass) | **SIGNOFF PASS**, 32 passed (pass) | **SIGNOFF PASS**, 32 passed (pass) | **SIGNOFF PASS**, 32 passed (pass) | **SIGNOFF PASS**, 31 passed (pass) |
| power, workload at typical | at most 90 mW | **86.47 mW** (88.45) | **87.33 mW** (89.31) | **87.46 mW** (89.45) | **87.47 mW** (89.45) | **97.58 mW** (96.89; goal at most 98.0 mW) |
| sample to tone word | at most 11 cycles | 10 (10) | 10 (10) | 10 (10) | 10 (10) | 10 (66.7 ns) |
| strobe to 512th result, ready held | at most 11,458 cycles | 9,487 (9,487) | 9,487 (9,487) | 9,487 (9,487) | 9,487 (9,487) | 9,487 (goal at most 12,500) |
| setup, slow, routed and extracted, 5% OCV | 0 ns; at least 1.0's (A +0.057, B +0.024, C +0.025), D at least C's | +0.0722 ns (+0.0753) | +0.1013 ns (+0.0588) | +0.0896 ns (+0.0567) | +0.0896 ns (+0.0567) | +0.0040 ns at 6.666 ns (+0.0588; aim +0.02) |
| hold, all corners and modes | 0 ns; at least 1.0's (A +0.029, B +0.028, C +0.029), D at least C's | +0.0455 ns (+0.0544) | +0.0455 ns (+0.0544) | +0.0455 ns (+0.0544) | +0.0455 ns (+0.0544) | +0.0519 ns (+0.0320; aim +0.03) |
| clock-pin slew at typical | at most 150 ps; aim 140 | 93.4 ps (90.0) | 93.4 ps (90.0) | 93.5 ps (90.0) | 93.5 ps (90.0) | 81.8 ps (84.2) |
| slew, capacitance, fanout | Liberty and SDC | pass | pass | pass | pass | pass |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | clean |
| static IR drop | 3% per rail (block budget 1.5%) | 0.11% (0.08%) | 0.11% (0.08%) | 0.11% (0.08%) | 0.11% (0.08%) | 0.11% (0.12%) |
| cells added, removed, resized, moved (ECO) | at most 200 added and 300 moved; D none | | 182, 10, 0, 0 (180, 10, 0, 0) | 134, 2, 0, 0 (109, 2, 1, 0) | 0, 0, 0, 0; 71 nets rerouted (0, 0, 0, 0; 57 nets) | |
| clock tree, macros, pins, outline | frozen | | kept | kept | kept, with C's base layers | A's pins; LEF equals A's but for its first line |
| outline box, notch | fixed | 2,608.32 x 1,632.96 um, notch 912.96 x 653.94 um | same | same | same | same |
| logic cells | specification's estimate about 33,000; plan corrected to the synthesized figure | 52,858 (52,699) | 53,015 (52,865) | 53,032 (52,989) | 52,893 in its synthesis (53,010) | 53,649 (50,910) |
| spare cells (not in the logic count), in use | plan: 32 groups of 13 spares and 5 ties | 416 and 160 ties, 0 in use | same | same | 19 in use (core registers 13, APB read 2, each lane's restart window 2; release 1.3: 18) and one spare tie-high input | 416 and 160 ties, 0 in use |
| bench, coverage, mutants | `signoff` bars | pass | pass | pass | pass | pass |
| views accepted (`make accept`) | 20 ps | 0.6 ps (0.4) | 0.6 ps (0.5) | 0.6 ps (0.5) | 0.6 ps (0.5) | 0.5 ps (0.4) |
| own checks: four-state, scan shift, floorplan and chains | pass | pass, 4,609 flops (4,545) | pass, 4,645 flops (4,581) | pass, 4,667 flops (4,603) | pass, 4,667 flops (4,603) | pass, 4,609 flops (4,221) |
| own check: ECO 1 reserve at the E5 low bits (plan, ECO provisions) | 1.0 ns | **FAIL**, 0.939 ns (0.886, not checked in 1.3) | | | | no reserve kept (plan) |

The cell row: the specification estimates about 33,000 cells, and `HARMONICS` is already at
its lowest value. The eight multipliers of each lane take 12,802 cells, and the lanes'
write-back forwarding about 2,600 more, so the plan gives the synthesized logic cells
(doc/plan.rst, Size and the number of harmonics). Nothing was added to reach a size and no
function was cut. The 416 spare cells and their 160 tie cells stand apart from that count:
they serve later metal-only changes (plan, Spare cells).

## Status

Release 1.4 for A to D and the 150 MHz grade (runs/release-1.4.rst), buildable from commit
`f09eebf`; release 1.3 from commit `5045d07` (runs/release-1.3.rst), release 1.2 from
commit `91b9139` (runs/release-1.2.rst), release 1.1 from commit `3c064c7`
(runs/release-1.1.rst) and release 1.0 from commit `23377bc` (runs/release-1.0.rst). The
committed views of A to D (`views/A` to `views/D`) are release 1.4's third build, and those
of the 150 MHz grade (`views/G150`) its release 1.4 build.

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
- ECO 1, ECO 2 and ECO 3 made again by their scripts on release 1.4's A, B and C (B 182
  cells added and 10 removed, C 134 added and 2 removed, each with its repair), with D's 19
  spares and no cell added, removed, resized or moved; the ECO repair buffers a weak gate on
  a long wire of a path short of its margin, and ECO 3 finds the CTRL read term behind an
  inverted lane enable;
- hand-off views of A to D, each accepted by `make accept`, and the integration notes;
- release 1.4 of A to D and the grade: SIGNOFF PASS with the release bars, and the own
  checks passed but A's ECO 1 reserve check (below); release 1.3 of A to D: the same, the
  reserve check not yet written. CI gave 30 passed, 0 failed, on commit `22e6123`;
- review row L3, the bypass registers' power: their clock gate takes A to D to 86.47 to
  87.47 mW (88.45 to 89.45 in release 1.3) and the grade to 97.58 mW against its goal of
  98.0.

Open:
- The 150 MHz grade: on the head's RTL it gives SIGNOFF PASS with the release bars, but its
  setup margin (+0.0040 ns) is below its aim of +0.02 ns. Its other open items were not measured again on this build and
  stand as release 1.2's build gave them: its clock trees (grade-150-closure run record), the
  `test_mode` fanout in the flow's own mode, and no `--early` run in CI.
- Release 1.4's clock tree is about 0.3 ns later than release 1.3's (mean `clk` arrival at
  slow 2.367 ns in A against 2.080 ns; integration notes, Clocks), since the tree step
  balances the gated lane and bypass trees with delay buffers.
- ECO 1's reserve at the E5 low bits: the plan keeps 1.0 ns, and A's sign-off target now
  checks it on the final stage's timing table (`tools/check_eco_reserve.py`). A of release
  1.4's third build keeps 0.939 ns, so that check fails (listed miss; release 1.3's A kept
  0.886 ns, and its B passed).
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
- Not run by the project, since they belong to the top level: the stricter antenna deck on
  the chip's GDS, IR drop from the chip's bumps, and timing inside the chip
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
  copy), the floorplan, scan and spare-cell targets (and that they fail on a damaged outline
  and on damaged spares), and `signoff run --early` on the placed database.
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
  its final netlist, and the floorplan and chain check on its final database; for A also the
  ECO 1 reserve check on its final stage's timing table. `make -j3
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
