# The 150 MHz grade: revision A's RTL with clk at 6.666 ns, laid out in the base's outline and
# pins by the grade's flow settings (make g150). Modes, budgets in ns and exceptions are the
# base's; the SDC takes the period from FRD_CLK_PERIOD.
include = "signoff/frd_150.limits.toml"
design = "designs/frd_150.json"

[files]
synth = "build/g150/results/1_synth.v"
odb = "build/g150/final.odb"
gds = "build/g150/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/frd.sdc"]
vars = { FRD_MODE = "func", FRD_CLK_PERIOD = "6.666" }

[[mode]]
name = "shift"
sdc = ["constraints/frd.sdc"]
vars = { FRD_MODE = "shift", FRD_CLK_PERIOD = "6.666" }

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

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "registers are word-aligned, so the byte address bits select nothing"

# CROSSINGS
# Shift mode is not searched for crossings, because it only shifts the chains, so the reset
# entry covers functional mode alone. In shift mode test_mode takes both raw resets past
# their synchronizers while the tester holds them released.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "rst_n is sampled by u_core_reset.stage1 and sets u_core_reset.caught; presetn clears u_apb_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.br_req", "u_apb.st_req"]
reason = "bridge and status requests, toggled in pclk and synchronized by u_core_regs.u_br_req_sync and u_st_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.br_ack", "u_core_regs.st_ack"]
reason = "bridge and status acknowledges, synchronized into pclk by u_apb.u_br_ack_sync and u_st_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2"]
reason = "the core reset state enters pclk through u_core_reset.caught and u_core_reset.u_caught_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.br_write", "u_apb.br_addr", "u_apb.br_wdata", "u_apb.st_mask"]
reason = "held by pclk registers from before the request toggles until its acknowledge returns, read in clk only after u_br_req_sync or u_st_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.br_rdata", "u_core_regs.st_word"]
reason = "loaded a cycle before the acknowledge toggles and held until the next request, read in pclk only after u_br_ack_sync or u_st_ack_sync"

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

# VIEWS
# The committed abstract and timing models of the grade equal a fresh make views. Its
# abstract equals revision A's but for the first line (CI step grade_lef).
[[rebuilt]]
committed = "views/G150/frd.lef"
built = "build/views-G150/frd.lef"

[[rebuilt]]
committed = "views/G150/frd_slow.lib"
built = "build/views-G150/frd_slow.lib"

[[rebuilt]]
committed = "views/G150/frd_typ.lib"
built = "build/views-G150/frd_typ.lib"

[[rebuilt]]
committed = "views/G150/frd_fast.lib"
built = "build/views-G150/frd_fast.lib"
