# Revision C: revision B with ECO 2, sticky coefficient saturation flags COEF_SAT0 and COEF_SAT1.
# Same modes, budgets and exceptions as revision A (signoff/frd.toml); the RTL is the patched
# copy that make eco2-src builds, and the layout is the ECO stage's on revision B's
# routed database.
include = "signoff/frd.limits.toml"
design = "build/eco2/src/design.json"

[files]
synth = "build/eco2/flow/results/1_synth.v"
odb = "build/eco2/flow/final.odb"
gds = "build/eco2/flow/final.gds"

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

# ECO
# Revision B's routed database is the start. The clock tree, the placement of every
# start cell (macros included), the pins, their order and the outline are kept.
[frozen]
start = "build/eco1/flow/final.odb"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  "u_apb.shadow[5]$_DFFE_PN0P_",
  "u_apb.shadow[6]$_DFFE_PN0P_",
  "u_apb.st_mask[5]$_SDFFCE_PN0P_",
  "u_apb.st_mask[6]$_SDFFCE_PN0P_",
  "u_core_regs.flags[5]$_SDFF_PP0_",
  "u_core_regs.flags[6]$_SDFF_PP0_",
  "u_core_regs.mask[5]$_DFFE_PP_",
  "u_core_regs.mask[6]$_DFFE_PP_",
  "u_core_regs.st_word[5]$_DFFE_PP_",
  "u_core_regs.st_word[6]$_DFFE_PP_",
  "u_lane0.coef_sat$_SDFF_PP0_",
  "u_lane0.e6_harmonic_overflow[0]$_DFF_P_",
  "u_lane0.e6_harmonic_overflow[1]$_DFF_P_",
  "u_lane0.e6_harmonic_overflow[2]$_DFF_P_",
  "u_lane0.e6_harmonic_overflow[3]$_DFF_P_",
  "u_lane0.e6_offset_overflow$_DFF_P_",
  "u_lane1.coef_sat$_SDFF_PP0_",
  "u_lane1.e6_harmonic_overflow[0]$_DFF_P_",
  "u_lane1.e6_harmonic_overflow[1]$_DFF_P_",
  "u_lane1.e6_harmonic_overflow[2]$_DFF_P_",
  "u_lane1.e6_harmonic_overflow[3]$_DFF_P_",
  "u_lane1.e6_offset_overflow$_DFF_P_",
  "_16360_",
  "_16362_",
]
reason = "ECO 2 adds in each lane the overflow flop beside each coefficient adder and the event flop, their bits of the status flags, W1C mask and status word in clk, and of the mask and status shadow in pclk: the 22 flops named here, on existing clock leaves (scan flops, spliced into the chains); it removes _16360_ and _16362_, the read-data gates of bits 6 and 5 that selected only the bridge data, which the new read-data gates replace"

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 300

# VIEWS
# The committed abstract and timing models of revision C equal a fresh make views.
[[rebuilt]]
committed = "views/C/frd.lef"
built = "build/views-C/frd.lef"

[[rebuilt]]
committed = "views/C/frd_slow.lib"
built = "build/views-C/frd_slow.lib"

[[rebuilt]]
committed = "views/C/frd_typ.lib"
built = "build/views-C/frd_typ.lib"

[[rebuilt]]
committed = "views/C/frd_fast.lib"
built = "build/views-C/frd_fast.lib"
