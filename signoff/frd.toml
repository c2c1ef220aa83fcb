include = "signoff/frd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/final/frd.odb"
gds = "build/flow/final/frd.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/frd.sdc"]
vars = { FRD_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/frd.sdc"]
vars = { FRD_MODE = "shift" }

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis, and scan_out is tied low in the RTL"

# SHIFT-MODE PORT BUDGETS
# The limits give port budgets for functional mode only. In shift mode every port is timed
# by the tester against the 40 ns shift clock, with a quarter of the period each way.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# BUDGETS
# The 3% static drop of the limits is shared with the chip, so the block keeps to half of it.
[[goal]]
figure = "ir_drop_pct"
max = 1.5
