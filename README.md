# Nasturtium-FRD

Nasturtium-FRD is the flux-ramp demodulator and tone tracker of a microwave SQUID multiplexer
readout chip. Two lanes each take one channelizer sample per cycle and serve 256 channels in
rotation. For every sample a lane rotates I/Q by the channel's calibration constant, updates
the channel's resonator model against the flux-ramp phase by LMS, and predicts the channel's
next tone-frequency word. Once per ramp the block converts each channel's fundamental to
phase and amplitude and streams the 512 results. It is one flat block, `frd`, in IHP SG13G2
at 137.5 MHz, with ten two-port 256x32 SRAM macros in an L-shaped outline.

**Release 1.2** stands: revisions A, B, C and D each give SIGNOFF PASS with the release
bars, the power goal of 90 mW included, in one clean-checkout `make -j3 signoff
SIGNOFF_THREADS=4 RELEASE=1` of commit `91b9139` (run record runs/release-1.2.rst): 84.7,
85.6, 85.7 and 85.7 mW. The base carries 32 groups of spare cells for metal-only changes, A,
B and C are rebuilt on it, and revision D is made from C by ECO 3 in the metal alone
(adaptation hold bits `HOLD0` and `HOLD1`, `ID` 0x46524432). The commits from `91b9139` to
`e912ded` add tests, their CI steps and documents only. The later ones add the 150 MHz
grade, whose settings sit beside the base's in the constraints and flow scripts and are
meant to leave the base as released (see Open).

**The 150 MHz grade** (`frd_150`, revision A's RTL with `clk` at 6.666 ns in A's outline and
pins) gives SIGNOFF PASS with the release bars on its development build (`make g150` at
the scripts of commit `61b5a22`, 31 passed; run record runs/grade-150-closure.rst): setup
+0.0588 ns, hold +0.0320 ns, 96.89 mW against its goal of 98.0 mW. It is not released yet:
release 1.3, one clean-checkout `make signoff RELEASE=1` of A to D and the grade, has not
been run.

**Release 1.1** stays buildable from commit `3c064c7` (run record runs/release-1.1.rst), and
**release 1.0** from commit `23377bc` (runs/release-1.0.rst).

<img src="runs/route.png" width="480" alt="routed frd: lane 0 in the northwest, lane 1 in the southwest, snapshots in the southeast, the notch in the northeast">
<img src="runs/g150.png" width="480" alt="routed 150 MHz grade in the same outline and pins">

## Revisions

| revision | content | built by | sign-off configuration |
|---|---|---|---|
| A | base, RTL frozen at commit `87698f8` | `make gds` | `signoff/frd.toml` |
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

The figures of A to D come from the release run of 1.2 (run record runs/release-1.2.rst,
commit `91b9139`), with release 1.1's figures in parentheses (runs/release-1.1.rst). Release
1.0's are in runs/release-1.0.rst. The grade's column comes from the sign-off of its
development build (`make g150` at the scripts of commit `61b5a22`, run record
runs/grade-150-closure.rst); its limits are those of `signoff/frd_150.limits.toml` (clock
6.666 ns, frame goal 12,500 cycles, power 98.0 mW), and everything else is the base's.

| target | limit | A | B | C | D | grade (150 MHz, development build) |
|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS with the release bars | **SIGNOFF PASS**, 31 passed (pass) | **SIGNOFF PASS**, 32 passed (pass) | **SIGNOFF PASS**, 32 passed (pass) | **SIGNOFF PASS**, 32 passed | **SIGNOFF PASS**, 31 passed, with the release bars on the development build |
| power, workload at typical | at most 90 mW | **84.69 mW** (84.53) | **85.56 mW** (85.42) | **85.69 mW** (85.58) | **85.69 mW** | **96.89 mW** (goal at most 98.0 mW) |
| sample to tone word | at most 11 cycles | 10 (10) | 10 (10) | 10 (10) | 10 | 10 (66.7 ns) |
| strobe to 512th result, ready held | at most 11,458 cycles | 9,487 (9,487) | 9,487 (9,487) | 9,487 (9,487) | 9,487 | 9,487 (goal at most 12,500) |
| setup, slow, routed and extracted, 5% OCV | 0 ns; at least 1.0's (A +0.057, B +0.024, C +0.025), D at least C's | +0.1398 ns (+0.0486) | +0.0879 ns (+0.0484) | +0.0873 ns (+0.0554) | +0.0870 ns, 0.3 ps below C's (listed) | +0.0588 ns at 6.666 ns (aim +0.02) |
| hold, all corners and modes | 0 ns; at least 1.0's (A +0.029, B +0.028, C +0.029), D at least C's | +0.0502 ns (+0.0344) | +0.0502 ns (+0.0350) | +0.0504 ns (+0.0338) | +0.0504 ns | +0.0320 ns (aim +0.03) |
| clock-pin slew at typical | at most 150 ps; aim 140 | 92.8 ps (76.1) | 92.9 ps (88.9) | 93.0 ps (118.1) | 93.0 ps | 84.2 ps |
| slew, capacitance, fanout | Liberty and SDC | pass | pass | pass | pass | pass |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | clean |
| static IR drop | 3% per rail (block budget 1.5%) | 0.12% (0.13%) | 0.12% (0.12%) | 0.12% (0.12%) | 0.12% | 0.12% |
| cells added, removed, resized, moved (ECO) | at most 200 added and 300 moved; D none | | 176, 10, 0, 0 (169, 10, 4, 3) | 120, 2, 1, 1 (121, 2, 0, 0) | 0, 0, 0, 0; 65 nets rerouted | |
| clock tree, macros, pins, outline | frozen | | kept | kept | kept, with C's base layers | A's pins; LEF equals A's but for its first line |
| outline box, notch | fixed | 2,608.32 x 1,632.96 um, notch 912.96 x 653.94 um | same | same | same | same |
| logic cells | specification's estimate about 33,000; plan corrected to the synthesized figure | 50,125 | 50,276 | 50,389 | 50,302 in its synthesis; its layout has C's cells | 50,910 |
| spare cells (not in the logic count), in use | plan: 32 groups of 13 spares and 5 ties | 416 and 160 ties, 0 in use | same | same | 18 in use (core registers 12, APB read 2, each lane's restart window 2) and one spare tie-high input | 416 and 160 ties, 0 in use |
| bench, coverage, mutants | `signoff` bars | pass | pass | pass | pass | pass |
| views accepted (`make accept`) | 20 ps | 0.5 ps (0.5) | 0.5 ps (0.5) | 0.5 ps (0.5) | 0.5 ps | 0.4 ps |
| own checks: four-state, scan shift, floorplan and chains | pass | pass, 4,221 flops | pass, 4,257 flops | pass, 4,279 flops | pass, 4,279 flops | pass, 4,221 flops |

The cell row: the specification estimates about 33,000 cells, and `HARMONICS` is already at
its lowest value. The eight multipliers of each lane take 12,802 cells, so the plan now
gives the synthesized 50,125 logic cells (doc/plan.rst, Size and the number of harmonics).
Nothing was added to reach a size and no function was cut. The 416 spare cells and their 160
tie cells stand apart from that count: they serve later metal-only changes (plan, Spare
cells).

## Status

Release 1.2 from commit `91b9139` (runs/release-1.2.rst), release 1.1 from commit `3c064c7`
(runs/release-1.1.rst) and release 1.0 from commit `23377bc` (runs/release-1.0.rst). The
committed views of A, B, C and D are release 1.2's, and those of the 150 MHz grade
(`views/G150`) come from its development build.

Closed:
- specification, plan (sizes corrected to the synthesized netlist) and the review tables
  (`doc/design_review.rst`); rows S1 to S13 come from the review of the spare cells' plan and
  revision D's specification, and all are closed (S3 by the enable test, S13 by the
  release run);
- RTL frozen at `87698f8`, reference model and self-checking testbench with twelve runs
  (`doc/verification.rst`); the bench and model are part of the locked set;
- spare cells in the base: 32 groups by region, placed by query after global placement,
  clocked and scanned from the start, counted and their ties checked by the floorplan and
  scan check (which fails on `tests/cases/damage_spares.tcl`'s damaged copy);
- ECO 1 and ECO 2 made again by their scripts on the new A and B (176 and 120 cells added,
  0 and 1 moved), with every spare left in place;
- revision D by ECO 3 in the metal alone: 18 spares used, no cell added, removed, resized or
  moved, C's base layers, clock tree, pins and outline kept (sign-off's frozen check), proved
  equivalent to the patched RTL; its bench cases were written from the specification and
  each of six broken RTL copies fails them;
- review of release 1.1: finding 1 (setup below 1.0) fixed by the fix stage's setup sizing,
  now on by default; finding 2 (C's views at HEAD) fixed, since every revision's views are
  rebuilt and committed; finding 3 (`test_mode` paths in the flow's own mode) fixed: the
  flow's mode holds `test_mode` as the static input it is (false paths into register pins,
  reason in `constraints/frd.sdc`), and the flow's final report has no path from it below
  +1.2 ns; finding 4 (C's clock-pin slew 118 ps) fixed: a new ECO register far from its leaf
  moves beside the leaf's sinks, and every revision is at 93 ps or less;
- hand-off views of A to D, each accepted by `make accept` (worst difference 0.5 ps), and the
  integration notes with revision D;
- release 1.2: the clean-checkout run of all four revisions gave SIGNOFF PASS with the
  release bars on each, and its databases, netlists and DEFs are byte for byte those of
  the development builds;
- the 150 MHz grade: plan section with the base's shortfall at 6.666 ns by path class and
  the means for each (`doc/plan.rst`, 150 MHz speed grade), its review (rows G1 to G10, all
  closed), flow settings by stage selected by `GRADE=150` (speed-mapped adders of the E3
  rotation, the E4 gain and E8, late clocks on product registers by slack, a second fix pass
  as an ECO on the routed database), SIGNOFF PASS on its development build with setup
  +0.0588 ns, hold +0.0320 ns and 96.89 mW, its views committed and accepted (0.4 ps), its
  LEF equal to A's but for the first line (CI step grade_lef), and the own checks passed.
  The RTL is A's, so no equivalence proof between RTLs is needed.

Open:
- Release 1.3 has not been run: one clean-checkout `make signoff RELEASE=1` of A to D and
  the grade. The flow scripts shared with the base changed for the grade (the SDC takes the
  period from `FRD_CLK_PERIOD`, the grade's settings sit beside the base's), so every
  stage of A reruns. The changes are meant to leave the base as released. In CI's clean
  clone at commit `b144a92`, A's floorplan and placed databases are byte for byte release
  1.2's, and its synthesized netlist differs only in the source paths of its attributes;
  the later stages, and B to D, were not rebuilt.
- The grade's clock trees: the late product registers lift the lane trees' mean arrivals,
  so the gaps to the free-running tree are 0.22 and 0.15 ns at slow and 0.13 and 0.08 ns at
  fast, 167 hold endpoints lie under 0.1 ns at fast, and 336 register clock pins hang on
  nets that also drive tree buffers, nearly all beside a skew buffer on a shared leaf (run
  record 150 MHz grade, Routed and signed off).
- In the flow's own mode the grade's `test_mode` fanout was left at sg13g2_buf_1 by power
  recovery (-2.79 ns from `test_mode` to `scan_out[7]` in the flow's final report); sign-off
  holds `test_mode` in both modes.
- CI does not run `signoff run --early` on the grade: its synthesis alone takes about 10
  minutes. It was run once on the grade's placed database (4 passed, `constrained`,
  `exceptions` and `sdc`).
- Revision D's setup slack (+0.0870 ns) is 0.3 ps below C's (+0.0873 ns), against the aim
  that D keep at least C's margins. The path is in lane 0's multiplier, untouched by ECO 3;
  its launch clock is 0.5 ps later because the router redrew a lane 0 clock net near the
  changed nets (runs/release-1.2.rst, D's setup against C's). Its hold is C's.
- Review finding 2 of 1.0 stays partly open: 36 registers of A hang on nets of the tree that
  also drive tree buffers (54 in 1.1, 156 in 1.0), from `tools/clock_trees.tcl` on A's final
  layout (run record Spare cells and revision D, section Clock trees of A).
- Review finding 3 of 1.0 is improved, not removed: hold rests on the skew between the
  free-running and the lane trees, whose mean arrivals differ by 0.16 and 0.19 ns at slow and
  0.09 and 0.09 ns at fast (1.1: 0.18, 0.13 and 0.11, 0.07), and 100 endpoints of A stay under
  0.1 ns of hold at fast (92 in 1.1). A's worst hold is +0.0502 ns (1.1: +0.0344).
- Revision D's bench cannot see the edge at which `CTRL` loads (the hold-edge test now
  checks it, reading the `CTRL` registers), and a frame captures only samples whose gain is
  0 either way, so the held-lane snapshot check stays weak (listed in the copy's
  `doc/verification.rst`).
- In revision D the router also redrew the wires of nine clock nets beside the changed ones;
  the clock tree's cells, places and sinks are C's and the clock checks pass.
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
  enabled next to a channel-zero marker and revision D's hold-edge test (and that each fails
  on a broken copy of the RTL), the 150 MHz grade's design file, bench and LEF against A's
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
  its final netlist, and the floorplan and chain check on its final database. `make -j3
  signoff SIGNOFF_THREADS=4` judges A while the ECOs are built, at most 14 threads at once,
  and took 122.0 minutes from a clean checkout for release 1.2 with four revisions (143.7
  for 1.1 with three, 130.5 for 1.0). `RELEASE=1` adds the release bars.
- `make g150` builds the 150 MHz grade into `build/g150`: `GRADE=150` sets `clk` to 6.666 ns
  and selects the grade's settings (speed-mapped adders of E3, E4 and E8, late clocks on the
  lane product registers, a second fix pass), while `GRADE=base`, the default, builds A as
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
| `tests/` | the four-state check, the enable test and the hold-edge test (the scan-shift bench is in `tools/`); `tests/cases/` holds the damaged and broken inputs that the checks must fail on |
| `constraints/` | SDC for both modes |
| `flow/` | ORFS synthesis settings and the OpenROAD stages |
| `tools/` | generators and the project's own checks |
| `signoff/` | sign-off configurations of A to D and the grade, and the locked limits |
| `designs/` | the grade's design file, A's but for the period |
| `eco/` | each ECO's RTL, model and testbench patch and the nets it drives anew |
| `views/` | committed LEF and Liberty of each revision |
| `doc/` | specification, plan, review |
| `runs/` | run table, run records, pictures |
