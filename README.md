# Nasturtium-FRD

Nasturtium-FRD is the flux-ramp demodulator and tone tracker of a microwave SQUID multiplexer
readout chip. Two lanes each take one channelizer sample per cycle and serve 256 channels in
rotation. For every sample a lane rotates I/Q by the channel's calibration constant, updates
the channel's resonator model against the flux-ramp phase by LMS, and predicts the channel's
next tone-frequency word. Once per ramp the block converts each channel's fundamental to
phase and amplitude and streams the 512 results. It is one flat block, `frd`, in IHP SG13G2
at 137.5 MHz, with ten two-port 256x32 SRAM macros in an L-shaped outline.

<img src="runs/route.png" width="480" alt="routed frd: lane 0 in the northwest, lane 1 in the southwest, snapshots in the southeast, the notch in the northeast">

## Targets and results

**RTL freeze: commit `87698f8`.** Layout figures come from the block built from that RTL by
the flow of commit `fd16621` (`make gds THREADS=6`), signed off in the fifth whole run
(runs/fourth-signoff.rst, section "Second repair round: fifth whole run"), which passes;
outline figures from the same build's floorplan log. Figures of earlier builds name their
run.

| target | limit | measured | run |
|---|---|---|---|
| sample to tone word | at most 11 cycles | 10 | bench, workload |
| strobe to 512th result, ready held | at most 11,458 cycles | 9,487 | bench, workload |
| setup, slow corner, routed and extracted, 5% OCV | 0 ns | +0.057 ns | runs/fourth-signoff.rst |
| hold, all corners and modes | 0 ns | +0.029 ns (fast) | runs/fourth-signoff.rst |
| clock-pin slew at typical | at most 150 ps | 145.7 ps | runs/fourth-signoff.rst |
| slew, capacitance, fanout | Liberty and SDC | pass at every corner and mode | runs/fourth-signoff.rst |
| DRC, LVS | clean | 0 DRC markers, LVS clean | runs/fourth-signoff.rst |
| antenna | none over ratio 200 | 0 nets | runs/fourth-signoff.rst |
| static IR drop | 3% per rail (block budget 1.5%) | 0.14% | runs/fourth-signoff.rst |
| power, workload at typical | | 103.6 mW | runs/fourth-signoff.rst |
| utilization of the L core at the floorplan | 46% | 45.92% | doc/plan.rst, Floorplan |
| outline box | about 1.6:1 | 2,608.32 x 1,632.96 um (1.597:1) | doc/plan.rst, Floorplan |
| notch | 35% x 40% of the box | 912.96 x 653.94 um | doc/plan.rst, Floorplan |
| logic cells, HARMONICS = 2 (3 gives 65,370) | about 33,000 (limit 99,000) | 50,125 logic cells (64,039 placed) | runs/fourth-signoff.rst |
| E6 setup reserve (ECO 1) | at least 0.5 ns | 1.341 ns routed | flow report, final stage |
| E5 low-bit reserve (ECO 1) | at least 1.0 ns | 0.879 ns routed (open) | flow report, final stage |
| bench, coverage, mutants | `signoff` bars | pass | `make ci` |

## Status

Closed:
- specification (`doc/interface.rst`, `doc/plan.rst`, `doc/units.rst`) and the review table
  (`doc/design_review.rst`);
- the RTL at two harmonics, frozen at commit `87698f8`, the reference model and the
  self-checking testbench (twelve runs, `doc/verification.rst`, which also lists what no run
  reaches);
- constraints for `func` and `shift`, synthesis, floorplan, power grid, placement, scan
  stitching, clock tree with explicit SRAM clock branches, routing, two repair rounds on the
  extracted layout, antenna diodes after routing, GDS;
- the whole `signoff` run on the routed block: **SIGNOFF PASS**, 29 checks passed, figures
  recorded in `runs/signoff.csv`;
- the project's own checks on the final layout: four-state check of the netlist, scan-shift
  simulation through the 8 chains, floorplan, pin and chain check.

A clean-checkout `make signoff THREADS=6 RELEASE=1` of commit `c0d7cb9` gave SIGNOFF PASS
with the release bars, and every database equals the recorded build
(runs/clean-signoff-eco1-trial.rst). The outline is now fixed by the locked limits and
checked by the floorplan check.

Open:
- ECO 1 and ECO 2: the ECO stages and the first cut of ECO 1 exist (164 cells added, setup
  +0.023 ns in the flow's report, runs/clean-signoff-eco1-trial.rst), but neither ECO has a
  sign-off configuration or a sign-off run yet;
- the hand-off views exist for revision A only (`make views`, `make accept`), and are not
  yet listed for the rebuilt check;
- the planned size in doc/plan.rst and the excerpts of the worst paths;
- the E5 low-bit reserve for ECO 1 (0.879 ns of the planned 1.0 ns on the routed layout).
  The flow bounds the low-bit drivers in its own SDC mode, but the bound counts from the
  launching clock pin and leaves out clock latency and OCV (about 0.12 to 0.2 ns); the
  report's count of 432 bits holds each of the 216 discarded bits twice;
- ECO 1 and ECO 2, hand-off views (LEF, Liberty per corner, abstract);
- the `br_ack` reset-value mutant is documented as equivalent at the ports, and the held
  acknowledge mutant is caught by the `apb_reset` run (doc/verification.rst).

## Use

Tools: the `signoff` sign-off command, OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys
with read_slang, Verilator, Icarus Verilog and KLayout, and the IHP SG13G2 kit in
`$PDK_ROOT`.

- `make ci` is the test command: `signoff` on lock, design, bench and mutants, a four-state
  Icarus check of the control outputs after reset, the flow through placement, the check of
  the ECO provisions in the synthesized netlist (and that it fails on a damaged copy), the
  floorplan and scan targets, and `signoff run --early` on the placed database.
- `make synth`, `floorplan`, `place`, `scan`, `cts`, `route`, `repair`, `gds` run the flow
  stage by stage into `build/flow`. A stage reruns only when the content of its inputs
  changes. `repair` runs both repair rounds on the extracted layout. Results repeat exactly
  only at a fixed thread count: the recorded layout was built with `THREADS=6`.
- `make signoff` builds the block to GDS and runs `signoff run signoff/frd.toml`, the
  four-state check and the scan-shift simulation on the final netlist, and the floorplan and
  chain check on the final database. It takes about 2 hours on 6 to 8 cores, 30 minutes of
  them in DRC.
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
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, plan, review |
| `runs/` | run table, run records, pictures |
