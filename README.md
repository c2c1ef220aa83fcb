# Nasturtium-FRD

Nasturtium-FRD is the flux-ramp demodulator and tone tracker of a microwave SQUID multiplexer
readout chip. Two lanes each take one channelizer sample per cycle and serve 256 channels in
rotation. For every sample a lane rotates I/Q by the channel's calibration constant, updates
the channel's resonator model against the flux-ramp phase by LMS, and predicts the channel's
next tone-frequency word. Once per ramp the block converts each channel's fundamental to
phase and amplitude and streams the 512 results. It is one flat block, `frd`, in IHP SG13G2
at 137.5 MHz, with ten two-port 256x32 SRAM macros in an L-shaped outline.

**Release 1.1** stands: revisions A, B and C each give SIGNOFF PASS with the release bars,
the power goal of 90 mW included, in one clean-checkout `make -j3 signoff SIGNOFF_THREADS=4
RELEASE=1` of commit `3c064c7` (run record runs/release-1.1.rst): 84.5, 85.4 and 85.6 mW
(103.6, 104.5 and 104.7 mW in 1.0). The 1.1 flow rebuilds the clock tree for power (run
record runs/power-recovery.rst); the RTL is unchanged. Check out `3c064c7` to rebuild it.

**Release 1.0** stays buildable from commit `23377bc` (run record runs/release-1.0.rst).

<img src="runs/route.png" width="480" alt="routed frd: lane 0 in the northwest, lane 1 in the southwest, snapshots in the southeast, the notch in the northeast">

## Revisions

| revision | content | built by | sign-off configuration |
|---|---|---|---|
| A | base, RTL frozen at commit `87698f8` | `make gds` | `signoff/frd.toml` |
| B | A with ECO 1, convergent rounding of the ten coefficient updates | `make eco1`, on A's routed database | `signoff/frd_eco1.toml` |
| C | B with ECO 2, sticky flags `COEF_SAT0` and `COEF_SAT1` in `STATUS` | `make eco2`, on B's routed database | `signoff/frd_eco2.toml` |

Each ECO's RTL, model and testbench change is a patch in `eco/`, applied to a copy under
`build/eco1/src` and `build/eco2/src`. The specification of each revision is in
`doc/interface.rst`, and the hand-off views (LEF and Liberty at three corners) are committed
under `views/A`, `views/B` and `views/C` (`doc/integration.rst`).

## Targets and results

The figures come from release 1.1's clean-checkout run of commit `3c064c7`
(runs/release-1.1.rst), the 1.0 figures in parentheses from release 1.0's run of commit
`23377bc` (runs/release-1.0.rst).

| target | limit | A | B | C |
|---|---|---|---|---|
| sign-off verdict, release bars | SIGNOFF PASS | pass (pass) | pass (pass) | pass (pass) |
| power, workload at typical | at most 90 mW | **84.53 mW** (103.62) | **85.42 mW** (104.50) | **85.58 mW** (104.67) |
| sample to tone word | at most 11 cycles | 10 (10) | 10 (10) | 10 (10) |
| strobe to 512th result, ready held | at most 11,458 cycles | 9,487 (9,487) | 9,487 (9,487) | 9,487 (9,487) |
| setup, slow, routed and extracted, 5% OCV | 0 ns; at least 1.0's | +0.0486 ns (+0.0567), below 1.0 | +0.0484 ns (+0.0239) | +0.0554 ns (+0.0249) |
| hold, all corners and modes | 0 ns; at least 1.0's | +0.0344 ns (+0.0290) | +0.0350 ns (+0.0282) | +0.0338 ns (+0.0294) |
| clock-pin slew at typical | at most 150 ps; aim 140 | 76.1 ps (145.7) | 88.9 ps (145.7) | 118.1 ps (145.8) |
| slew, capacitance, fanout | Liberty and SDC | pass | pass | pass |
| DRC, LVS, antennas | clean | clean | clean | clean |
| static IR drop | 3% per rail (block budget 1.5%) | 0.13% (0.14%) | 0.12% (0.14%) | 0.12% (0.14%) |
| cells added, moved (ECO) | at most 200, 300 | | 169, 3 (172, 0) | 121, 0 (120, 1) |
| clock tree, macros, pins, outline | frozen | | kept | kept |
| outline box, notch | fixed | 2,608.32 x 1,632.96 um, notch 912.96 x 653.94 um | same | same |
| logic cells | specification's estimate about 33,000; plan corrected to the synthesized figure | 50,125 | 50,276 | 50,389 |
| bench, coverage, mutants | `signoff` bars | pass (100% lines, 30/30, 20/20) | pass | pass |
| views accepted (`make accept`) | 20 ps | 0.5 ps (0.4) | 0.5 ps (0.4) | 0.5 ps (0.4) |
| own checks: four-state, scan shift, floorplan and chains | pass | pass, 4,189 flops | pass, 4,225 flops | pass, 4,247 flops |

The cell row: the specification estimates about 33,000 cells, and `HARMONICS` is already at
its lowest value. The eight multipliers of each lane take 12,802 cells, so the plan now
gives the synthesized 50,125 logic cells (doc/plan.rst, Size and the number of harmonics).
Nothing was added to reach a size and no function was cut.

## Status

Release 1.1 from commit `3c064c7` (runs/release-1.1.rst); release 1.0 from commit `23377bc`
(runs/release-1.0.rst).

After release 1.1 the flow gained three changes, none of them in a release yet:
`flow/detail_route.tcl` (a router stopped by DRT-1231 routes the named pin's net afresh), the
ECO stages' ordering of nets by database id (it was by memory address), and the fix stage's
setup sizing, off unless `FIX_SETUP=1`. Rebuilt with them from the release's A, the stages
give A byte for byte as released, B with the same cells, places and wires (two of ECO 1's
fanout buffers exchange their names), and C with the same cells and places but other wires
(runs/release-1.1.rst, Rebuilt after the release). The README's figures and the committed
views are release 1.1's.

Closed:
- specification, plan (sizes corrected to the synthesized netlist) and the review table,
  every row closed (`doc/design_review.rst`);
- RTL frozen at `87698f8`, reference model and self-checking testbench with twelve runs
  (`doc/verification.rst`); the bench and model are now part of the locked set;
- the base flow, its whole sign-off, the locked outline and the excerpts of the worst setup
  and hold paths (runs/worst-paths.rst);
- ECO 1 and ECO 2 as scripted stages on the routed database, each within 200 added and 300
  moved cells with the clock tree, macros, pins and outline frozen, made again by their
  scripts on the 1.1 layouts of A and B;
- hand-off views of every revision, their acceptance, and the integration notes, rebuilt
  for 1.1;
- the power goal of 90 mW: A 84.53, B 85.42, C 85.58 mW. The clock tree went from 29.70 to
  11.04 mW in A; the split before and after is in runs/power-recovery.rst;
- release 1.1, from one clean-checkout release run whose final netlists, DEFs and views are
  byte for byte those of the recorded builds (runs/release-1.1.rst);
- review findings 1, 4, 5 and 6 on release 1.0 (clock buffers sized to their loads, ECO
  headroom, exact frozen exceptions, E7 registers beside their multipliers).

Open:
- Setup slack of A is +0.0486 ns against +0.0567 ns in 1.0 (B +0.0484 against +0.0239, C
  +0.0554 against +0.0249; hold is above 1.0 in all three). The worst path is inside lane 1's
  update multiplier (`upd_sin_digits[4]` to `e5_sin_delta[10]`); the second repair round
  works to 0.1 ns on its own extraction and the rerouting of its changes takes the rest.
  A trial of setup sizing in the fix stage (`make gds FIX_SETUP=1`) sizes up that path's
  launching flop alone and gives A +0.1047 ns of setup, hold and power unchanged
  (runs/fix-setup-trial.rst); it waits for the next release and its clean-checkout run.
- Release 1.1's ECO repair numbered its fanout buffers in memory-address order, so a rebuild
  of `3c064c7` can give B with `eco1_fanout_1` and `eco1_fanout_2` named the other way round
  and then C with other wires. The flow after the release takes the nets in id order; with
  it, C's wires differ from release 1.1's, so `make signoff` at this commit fails C's rebuilt
  check and acceptance against the committed release views (every other check of C passed:
  setup +0.0329 ns, hold +0.0325 ns, 85.58 mW). The next release rebuilds and commits C's
  views.
- Review finding 2 is partly open: no register hangs on a macro branch, but 54 registers
  (156 in 1.0) still hang on nets of the tree that also drive tree buffers, and get the
  clock a level early. A trial that moves them to leaf buffers of their own now builds to
  the end (runs/tree-net-registers-trial.rst): its stop in routing (DRT-1231 at an SRAM
  data pin) is mended by `flow/detail_route.tcl`, which routes the named pin's net afresh.
  It leaves no register on a tree net, but its setup and hold slack (+0.0359 and +0.0130 ns)
  fall below 1.1's and 1.0's, the hold through a rerouted macro clock wire, so release 1.1
  keeps them. ECO 2 also puts `u_lane1.coef_sat` on such a net (157 um from its driver).
- Review finding 3 is improved, not removed: the free-running tree is balanced with the lane
  trees at its root, and routed they differ by 0.18 and 0.13 ns at slow and 0.11 and 0.07 ns
  at fast (0.24, 0.19, 0.12 and 0.09 ns in 1.0); 92 endpoints stay under 0.1 ns of hold at
  fast (150 in 1.0).
- The flow's own merged mode, with `test_mode` free at the functional period, shows -0.557
  ns on paths from the `test_mode` port in A; `test_mode` is held in both signed-off modes,
  where sign-off's setup is met. 1.0 had these paths met in the flow's report.
- The repair rounds decide on nets they make without extracted wires (EST-0027); the fix
  stage mends what the second round leaves, on its own extraction.
- ECO 2 on A alone, repeated on A of 1.1 (runs/eco2-on-a-trial.rst): every check passes but
  frozen, since the trial's configuration is written from C's exact exceptions and the
  trial's legalization moved five other cells by at most 11.34 um; clock-pin slew 118.09 ps
  (148.96 ps in the trial on 1.0).
- Not run by the project, since they belong to the top level: the stricter antenna deck on
  the chip's GDS, IR drop from the chip's bumps, and timing inside the chip
  (doc/integration.rst, What is not covered).

## Use

Tools: the `signoff` sign-off command, OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys
with read_slang, Verilator, Icarus Verilog and KLayout, and the IHP SG13G2 kit in
`$PDK_ROOT`.

- `make ci` is the test command: `signoff` on lock, design, bench, coverage and mutants for
  revision A and on lock, design and bench for the patched copies of B and C, a four-state
  Icarus check of the control outputs after reset, the flow through placement, the check of
  the ECO provisions in the synthesized netlist (and that it fails on a damaged copy), the
  floorplan and scan targets (and that they fail on a damaged outline), and
  `signoff run --early` on the placed database.
- `make synth`, `floorplan`, `place`, `scan`, `cts`, `route`, `repair`, `fix`, `gds` run the flow
  stage by stage into `build/flow`. A stage reruns only when the content of its inputs
  changes. Results repeat exactly only at a fixed thread count: the recorded layouts were
  built with `THREADS=6`, the default.
- `make eco1` and `make eco2` build revisions B and C into `build/eco1/flow` and
  `build/eco2/flow`. `make eco1-src eco2-src` only patch the copies.
- `make views VIEWS_REV=B VIEWS_FLOW_DIR=build/eco1/flow` builds a revision's views, and
  `make accept` with the same settings checks them as the top level would.
- `make signoff` builds every revision to GDS and runs, for each, its views and acceptance,
  `signoff run` on its configuration, the four-state check and the scan-shift simulation on
  its final netlist, and the floorplan and chain check on its final database. `make -j3
  signoff SIGNOFF_THREADS=4` judges A while the ECOs are built, at most 14 threads at once,
  and took 143.7 minutes from a clean checkout for release 1.1 (130.5 for 1.0). `RELEASE=1`
  adds the release bars.
- `make eco2a` and `make eco2a-signoff` run the trial of ECO 2 on revision A alone.
- `make gds FIX_SETUP=1` runs the fix stage with its setup sizing, a trial that no release has
  taken yet (runs/fix-setup-trial.rst).
- `signoff run signoff/frd.toml --only lock,design,bench,coverage,mutants --out build/NAME`
  runs the function checks alone.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and testbench |
| `tests/` | the four-state check (the scan-shift bench is in `tools/`) |
| `constraints/` | SDC for both modes |
| `flow/` | ORFS synthesis settings and the OpenROAD stages |
| `tools/` | generators and the project's own checks |
| `signoff/` | sign-off configurations of A, B and C and the locked limits |
| `eco/` | each ECO's RTL, model and testbench patch and the nets it drives anew |
| `views/` | committed LEF and Liberty of each revision |
| `doc/` | specification, plan, review |
| `runs/` | run table, run records, pictures |
