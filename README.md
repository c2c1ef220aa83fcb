# Nasturtium-FRD

Nasturtium-FRD is the flux-ramp demodulator and tone tracker of a microwave SQUID multiplexer
readout chip. Two lanes each take one channelizer sample per cycle and serve 256 channels in
rotation. For every sample a lane rotates I/Q by the channel's calibration constant, updates
the channel's resonator model against the flux-ramp phase by LMS, and predicts the channel's
next tone-frequency word. Once per ramp the block converts each channel's fundamental to
phase and amplitude and streams the 512 results. It is one flat block, `frd`, in IHP SG13G2
at 137.5 MHz, with ten two-port 256x32 SRAM macros in an L-shaped outline.

<img src="runs/place.png" width="480" alt="placed frd: lane 0 in the northwest, lane 1 in the southwest, snapshots in the southeast, the notch in the northeast">

## Targets and results

Figures come from the RTL of commit `3849b5a` unless a row says otherwise. The block is
**not signed off**: the whole `signoff` run on the layout of commit `2eebdea` fails on the
items in `signoff/pending` (runs/second-signoff.rst). The first whole run, on a layout built
from a working copy of the lane, is kept in runs/first-signoff.rst.

| target | limit | measured | run |
|---|---|---|---|
| sample to tone word | at most 11 cycles | 10 | bench, workload |
| strobe to 512th result, ready held | at most 11,458 cycles | 9,487 | bench, workload |
| placed setup slack, slow corner, 5% OCV | no worse than -0.36 ns | +0.114 ns | runs/lane-multiplier-timing.rst |
| setup slack at first global route (before the Booth change) | judged after the tree | -0.463 ns | runs/first-global-route.rst |
| global-route overflow | 0 | 0 on every layer | runs/first-global-route.rst |
| utilization of the L core at the floorplan | 46% | 45.93% | runs/lane-multiplier-timing.rst |
| outline box | about 1.6:1 | 2,608.80 x 1,632.96 um (1.598:1) | runs/lane-multiplier-timing.rst |
| notch | 35% x 40% of the box | 912.96 x 653.94 um | runs/lane-multiplier-timing.rst |
| logic cells, HARMONICS = 2 (3 gives 65,370) | about 33,000 (limit 99,000) | 48,121 before the Booth change | runs/first-synthesis.rst |
| E6 setup reserve (ECO 1) | at least 0.5 ns | 1.461 ns placed | runs/lane-multiplier-timing.rst |
| E5 low-bit reserve (ECO 1) | at least 1.0 ns | 0.973 ns placed, worst product (open) | runs/lane-multiplier-timing.rst |
| static IR drop | 3% per rail (block budget 1.5%) | 0.19% | runs/second-signoff.rst |
| setup, slow corner, routed and extracted | 0 ns | -0.745 ns (39 endpoints) | runs/second-signoff.rst |
| hold, all corners, routed and extracted | 0 ns | -0.162 ns slow, -0.084 ns fast | runs/second-signoff.rst |
| DRC, LVS | clean | 0 DRC markers, LVS clean | runs/second-signoff.rst |
| antenna | none over ratio 200 | 11 nets, worst 347 | runs/second-signoff.rst |
| power, workload at typical | | 104.9 mW | runs/second-signoff.rst |
| bench, coverage, mutants | `signoff` bars | pass | `make ci` |

## Status

Closed:
- specification (`doc/interface.rst`, `doc/plan.rst`, `doc/units.rst`) and the review table
  (`doc/design_review.rst`);
- the RTL at two harmonics, the reference model and the self-checking testbench (twelve runs,
  `doc/verification.rst`, which also lists what no run reaches);
- constraints for `func` and `shift`, synthesis, floorplan, power grid, placement, scan
  stitching, clock tree, routing and GDS, with a first whole `signoff` run (26 checks pass,
  DRC and LVS clean).

Open (each with its figure in `signoff/pending`):
- setup at lane 0's calibration port-B read (-0.745 ns, macro clocked late and its read
  register placed far away), hold on scan paths between the gated and free-running trees,
  clock-pin slew at 2 pins, slew and capacitance on long nets, antennas on 11 nets;
- the four-state check on the final netlist (`scan_out` unknown after reset);
- the E5 low-bit reserve for ECO 1 (0.973 ns of the planned 1.0 ns on one of eight products);
- RTL freeze, ECO 1 and ECO 2, hand-off views (LEF, Liberty, abstract);
- two surviving control mutants (`br_ack` reset value, lane clock-gate enable stuck on),
  which the bars allow but which still want better tests.

## Use

Tools: the `signoff` sign-off command, OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys
with read_slang, Verilator, Icarus Verilog and KLayout, and the IHP SG13G2 kit in
`$PDK_ROOT`.

- `make ci` is the test command: `signoff` on lock, design, bench and mutants, a four-state
  Icarus check of the control outputs after reset, the flow through placement, the check of
  the ECO provisions in the synthesized netlist (and that it fails on a damaged copy), the
  floorplan and scan targets, and `signoff run --early` on the placed database.
- `make synth`, `floorplan`, `place`, `scan`, `cts`, `route`, `gds` run the flow stage by
  stage into `build/flow`. A stage reruns only when the content of its inputs changes.
- `make signoff` builds the block to GDS and runs `signoff run signoff/frd.toml`, the
  four-state check and the scan-shift simulation on the final netlist, and the floorplan and
  chain check on the final database. It takes about 1.5 hours on 8 cores.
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
