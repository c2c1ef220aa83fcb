# Nasturtium-FRD

Nasturtium-FRD is the flux-ramp demodulator and tone tracker of a microwave SQUID multiplexer
readout chip. Two lanes each take one channelizer sample per cycle and serve 256 channels in
rotation. For every sample a lane rotates I/Q by the channel's calibration constant, updates
the channel's resonator model against the flux-ramp phase by LMS, and predicts the channel's
next tone-frequency word. Once per ramp the block converts each channel's fundamental to
phase and amplitude and streams the 512 results. It is one flat block, `frd`, in IHP SG13G2
at 137.5 MHz, with ten two-port 256x32 SRAM macros in an L-shaped outline.

**Release 1.0.** Revisions A, B and C each give SIGNOFF PASS with the release bars in one
clean-checkout `make -j3 signoff SIGNOFF_THREADS=4 RELEASE=1` of commit `23377bc` (run record
runs/release-1.0.rst), with their views accepted and the project's own checks passed.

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

Every figure comes from the release run of commit `23377bc` (runs/release-1.0.rst), which
rebuilt all three layouts from a clean checkout. They equal the figures recorded before it
(runs/fourth-signoff.rst for A, runs/eco-revisions.rst for B and C), and the final netlists,
DEFs and views came out byte for byte the same.

| target | limit | A | B | C |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | pass | pass | pass |
| sample to tone word | at most 11 cycles | 10 | 10 | 10 |
| strobe to 512th result, ready held | at most 11,458 cycles | 9,487 | 9,487 | 9,487 |
| setup, slow, routed and extracted, 5% OCV | 0 ns | +0.057 ns | +0.024 ns | +0.025 ns |
| hold, all corners and modes | 0 ns | +0.029 ns | +0.028 ns | +0.029 ns |
| clock-pin slew at typical | at most 150 ps | 145.7 ps | 145.7 ps | 145.8 ps |
| slew, capacitance, fanout | Liberty and SDC | pass | pass | pass |
| DRC, LVS, antennas | clean | clean | clean | clean |
| static IR drop | 3% per rail (block budget 1.5%) | 0.14% | 0.14% | 0.14% |
| power, workload at typical | | 103.6 mW | 104.5 mW | 104.7 mW |
| cells added, moved (ECO) | at most 200, 300 | | 172, 0 | 120, 1 |
| clock tree, macros, pins, outline | frozen | | kept | kept |
| outline box, notch | fixed | 2,608.32 x 1,632.96 um, notch 912.96 x 653.94 um | same | same |
| logic cells | specification's estimate about 33,000; plan corrected to the synthesized figure | 50,125 | 50,276 | 50,389 |
| bench, coverage, mutants | `signoff` bars | pass (100% lines, 30/30, 20/20) | pass | pass |
| views accepted (`make accept`) | 20 ps | 0.4 ps | 0.4 ps | 0.4 ps |

The cell row: the specification estimates about 33,000 cells, and `HARMONICS` is already at
its lowest value. The eight multipliers of each lane take 12,802 cells, so the plan now
gives the synthesized 50,125 logic cells (doc/plan.rst, Size and the number of harmonics).
Nothing was added to reach a size and no function was cut.

## Status

Release 1.0, from commit `23377bc` and its release run (runs/release-1.0.rst).

Closed:
- specification, plan (sizes corrected to the synthesized netlist) and the review table,
  every row closed (`doc/design_review.rst`);
- RTL frozen at `87698f8`, reference model and self-checking testbench with twelve runs
  (`doc/verification.rst`);
- the base flow, its whole sign-off from a clean checkout, the locked outline and the
  excerpts of the worst setup and hold paths (runs/worst-paths.rst);
- ECO 1 and ECO 2 as scripted stages on the routed database, each within 200 added and 300
  moved cells with the clock tree, macros, pins and outline frozen, and a whole sign-off run
  of each;
- hand-off views of every revision, their acceptance, and the integration notes;
- the release run: `make -j3 signoff SIGNOFF_THREADS=4 RELEASE=1` from a clean checkout, all
  three revisions SIGNOFF PASS (130.5 minutes);
- ECO 2's script on revision A alone, as a trial (`make eco2a`, `make eco2a-signoff`):
  SIGNOFF PASS, 113 cells added and 1 moved (runs/eco2-on-a-trial.rst).

Open:
- ECO 2 on A alone is a trial, not a revision: its bench part, views and acceptance were not
  made, and its clock-pin slew at typical (148.96 ps) keeps 1 ps of the 150 ps limit.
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
- `make synth`, `floorplan`, `place`, `scan`, `cts`, `route`, `repair`, `gds` run the flow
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
  and took 130.5 minutes from a clean checkout. `RELEASE=1` adds the release bars.
- `make eco2a` and `make eco2a-signoff` run the trial of ECO 2 on revision A alone.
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
