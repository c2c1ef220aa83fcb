# MODE
# Sign-off sets FRD_MODE to func or shift. The flow leaves it unset and gets the functional
# clocks with scan_en and test_mode free, so that shift paths also get hold repair.
if {[info exists ::FRD_MODE]} {
  set frd_mode $::FRD_MODE
} elseif {[info exists ::env(FRD_MODE)]} {
  set frd_mode $::env(FRD_MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set frd_mode $::env(SIGNOFF_MODE)
} else {
  set frd_mode flow
}
if {$frd_mode ni {flow func shift}} {
  error "frd.sdc: unknown mode $frd_mode"
}

# CLOCKS
# The 150 MHz grade sets FRD_CLK_PERIOD to 6.666 ns. Everything else is the base's.
if {[info exists ::FRD_CLK_PERIOD]} {
  set func_clk_period $::FRD_CLK_PERIOD
} elseif {[info exists ::env(FRD_CLK_PERIOD)]} {
  set func_clk_period $::env(FRD_CLK_PERIOD)
} else {
  set func_clk_period 7.272
}
if {$frd_mode eq "shift"} {
  set clk_period 40.0
  set pclk_period 40.0
} else {
  set clk_period $func_clk_period
  set pclk_period 20.0
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# TEST MODE
# Functional mode holds both scan controls low. The flow's own mode leaves them free.
if {$frd_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
# Shift mode holds both high: the scan muxes select the chain, the clock gates are open and
# the reset synchronizers are bypassed.
if {$frd_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}
# test_mode is static in both signed-off modes: 0 throughout functional mode and 1 throughout
# shift mode, set before the first clock and never changed while either clock runs. The flow's
# own mode leaves it free only so that both of its settings are repaired together, so its
# transitions are not timed there: its paths into register data and reset pins are false in
# the flow's mode. The clock gates' test enables, which it alone drives, keep their
# clock-gating checks, so that no endpoint is left without a constraint. Sign-off holds
# test_mode by case analysis and never times its transitions either.
if {$frd_mode eq "flow"} {
  set_false_path -from [get_ports test_mode] -to [concat [all_registers -data_pins] [all_registers -async_pins]]
}
# The tester holds both resets released while it shifts.
if {$frd_mode eq "shift"} {
  set_case_analysis 1 [get_ports {rst_n presetn}]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set apb_inputs [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]

if {$frd_mode ne "shift"} {
  # Channelizer lanes, strobe and result stream
  set_input_delay {*}$core_edge -max 2.6 [get_ports {iq0_* iq1_*}]
  set_input_delay {*}$core_edge -min 0.0 [get_ports {iq0_* iq1_*}]
  set_input_delay {*}$core_edge -max 3.8 [get_ports ramp_strobe]
  set_input_delay {*}$core_edge -min 0.0 [get_ports ramp_strobe]
  set_input_delay {*}$core_edge -max 3.6 [get_ports res_ready]
  set_input_delay {*}$core_edge -min 0.0 [get_ports res_ready]
  set_output_delay {*}$core_edge -max 2.9 [get_ports {tone0_* tone1_*}]
  set_output_delay {*}$core_edge -min 0.0 [get_ports {tone0_* tone1_*}]
  set_output_delay {*}$core_edge -max 3.6 [get_ports {res_data* res_valid}]
  set_output_delay {*}$core_edge -min 0.0 [get_ports {res_data* res_valid}]

  # APB
  set_input_delay {*}$apb_edge -max 8.0 $apb_inputs
  set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
  set_output_delay {*}$apb_edge -max 8.0 $apb_outputs
  set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

  # Scan chains 0 to 6 on clk and chain 7 on pclk, quiet in functional mode
  set_input_delay {*}$core_edge -max 2.0 $core_scan_in
  set_input_delay {*}$core_edge -min 0.0 $core_scan_in
  set_output_delay {*}$core_edge -max 2.0 $core_scan_out
  set_output_delay {*}$core_edge -min 0.0 $core_scan_out
  set_input_delay {*}$apb_edge -max 2.0 [get_ports {scan_in[7]}]
  set_input_delay {*}$apb_edge -min 0.0 [get_ports {scan_in[7]}]
  set_output_delay {*}$apb_edge -max 2.0 [get_ports {scan_out[7]}]
  set_output_delay {*}$apb_edge -min 0.0 [get_ports {scan_out[7]}]

  # Scan controls and resets
  set_input_delay {*}$core_edge 0.0 [get_ports {scan_en test_mode rst_n}]
  set_input_delay {*}$apb_edge 0.0 [get_ports presetn]
}

# Shift mode: the tester drives and samples every port a quarter of the 40 ns shift period
# from the clock of the registers behind it. Chain 7 shifts with the APB on pclk.
if {$frd_mode eq "shift"} {
  set core_inputs [concat [get_ports {iq0_* iq1_* ramp_strobe res_ready}] $core_scan_in]
  set core_outputs [concat [get_ports {tone0_* tone1_* res_data* res_valid}] $core_scan_out]
  set shift_apb_inputs [concat $apb_inputs [get_ports {scan_in[7]}]]
  set shift_apb_outputs [concat $apb_outputs [get_ports {scan_out[7]}]]
  set_input_delay {*}$core_edge -max 10.0 $core_inputs
  set_input_delay {*}$core_edge -min 0.0 $core_inputs
  set_output_delay {*}$core_edge -max 10.0 $core_outputs
  set_output_delay {*}$core_edge -min 0.0 $core_outputs
  set_input_delay {*}$apb_edge -max 10.0 $shift_apb_inputs
  set_input_delay {*}$apb_edge -min 0.0 $shift_apb_inputs
  set_output_delay {*}$apb_edge -max 10.0 $shift_apb_outputs
  set_output_delay {*}$apb_edge -min 0.0 $shift_apb_outputs
}

# CLOCK DOMAIN CROSSINGS
# Every crossing between clk and pclk is bounded to one functional core period. A held bus
# is launched at least one cycle before the request or acknowledge that qualifies it, and
# the receiver reads it only after that edge has passed its two-flop synchronizer, so the
# bound keeps each bus settled before it is read. Hold has no meaning across the
# asynchronous boundary.
set crossing_bound $func_clk_period

# Bridge request into the clk synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_apb.br_req*] -to [get_pins u_core_regs.u_br_req_sync.stage1*/D]
# Bridge request, no hold across the asynchronous boundary
set_false_path -hold -from [get_cells u_apb.br_req*] -to [get_pins u_core_regs.u_br_req_sync.stage1*/D]

# Bridge write, address and data, held by pclk registers until br_ack returns
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_apb.br_write* u_apb.br_addr* u_apb.br_wdata*}] -to [get_clocks clk]
# Bridge bus, no hold across the asynchronous boundary
set_false_path -hold -from [get_cells {u_apb.br_write* u_apb.br_addr* u_apb.br_wdata*}] -to [get_clocks clk]

# Status request into the clk synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_apb.st_req*] -to [get_pins u_core_regs.u_st_req_sync.stage1*/D]
# Status request, no hold across the asynchronous boundary
set_false_path -hold -from [get_cells u_apb.st_req*] -to [get_pins u_core_regs.u_st_req_sync.stage1*/D]

# Status clear mask, held by pclk registers until st_ack returns
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_apb.st_mask*] -to [get_clocks clk]
# Status clear mask, no hold across the asynchronous boundary
set_false_path -hold -from [get_cells u_apb.st_mask*] -to [get_clocks clk]

# Bridge acknowledge into the pclk synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_core_regs.br_ack*] -to [get_pins u_apb.u_br_ack_sync.stage1*/D]
# Bridge acknowledge, no hold across the asynchronous boundary
set_false_path -hold -from [get_cells u_core_regs.br_ack*] -to [get_pins u_apb.u_br_ack_sync.stage1*/D]

# Bridge read data, settled a cycle before br_ack rises and held until br_req falls
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_core_regs.br_rdata*] -to [get_clocks pclk]
# Bridge read data, no hold across the asynchronous boundary
set_false_path -hold -from [get_cells u_core_regs.br_rdata*] -to [get_clocks pclk]

# Status acknowledge into the pclk synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_core_regs.st_ack*] -to [get_pins u_apb.u_st_ack_sync.stage1*/D]
# Status acknowledge, no hold across the asynchronous boundary
set_false_path -hold -from [get_cells u_core_regs.st_ack*] -to [get_pins u_apb.u_st_ack_sync.stage1*/D]

# Status word, loaded before st_ack rises and held until st_req falls
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_core_regs.st_word*] -to [get_clocks pclk]
# Status word, no hold across the asynchronous boundary
set_false_path -hold -from [get_cells u_core_regs.st_word*] -to [get_clocks pclk]

# RESETS
# rst_n is asynchronous to both clocks. It enters the core through a two-flop synchronizer
# and sets the pclk catch flop directly.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to [get_cells {u_core_reset.stage1* u_core_reset.caught*}]
# Core reset input, no hold against either clock
set_false_path -hold -from [get_ports rst_n] -to [get_cells {u_core_reset.stage1* u_core_reset.caught*}]

# The synchronized core reset is sampled by the pclk catch flop
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_core_reset.stage2*] -to [get_pins u_core_reset.caught*/D]
# Core reset state, no hold across the asynchronous boundary
set_false_path -hold -from [get_cells u_core_reset.stage2*] -to [get_pins u_core_reset.caught*/D]

# presetn clears its own synchronizer asynchronously
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports presetn] -to [get_cells u_apb_reset_sync.stage*]
# APB reset input, no hold against pclk at the synchronizer
set_false_path -hold -from [get_ports presetn] -to [get_cells u_apb_reset_sync.stage*]

# FLOW MODE
# The flow leaves scan_en and test_mode free, which opens paths from them and from rst_n
# (through the reset bypass) into pclk registers. All three are static while the clocks run,
# so these paths are only bounded, at the base's core period in every grade.
if {$frd_mode eq "flow"} {
  set_max_delay 7.272 -ignore_clock_latency -from [get_ports {scan_en test_mode rst_n}] -to [get_clocks pclk]
}
# Static test controls, no hold against pclk in the flow's mode
if {$frd_mode eq "flow"} {
  set_false_path -hold -from [get_ports {scan_en test_mode rst_n}] -to [get_clocks pclk]
}

# ECO 1 RESERVE, FLOW MODE ONLY
# ECO 1 adds a sticky OR of each update product's discarded low bits ahead of new E5 flops,
# so those bits must arrive 1.0 ns before an E5 register's required time (the plan's ECO
# provisions). They have no load in the base, so no timed path reaches them. In the flow's
# mode their drivers are bounded as endpoints: the period less the setup uncertainty, 0.55 ns
# for the E5 registers' setup time at the slow corner (0.46 ns at placement) and the reserve,
# counted from the launching register's clock as built and against the earliest clock
# arrival at an E5 product register (e5_sin_delta and e5_cos_delta), since the flow's table
# measures the reserve against the worst E5 register's required time, and the worst E5
# registers are the product registers at the multipliers' ends. Before the clock tree the
# clocks are ideal and both arrivals are zero. After it the product registers are clocked
# late (flow/skew_e5.tcl), and a launching register's clock can still arrive after the
# earliest of them. The discarded bits of a product are the run of
# unloaded bits that starts at its lowest unloaded bit, as the flow's timing report reads
# them. Sign-off's modes carry no
# such bound. The 150 MHz grade keeps no reserve, because no ECO is planned on its layout.
if {$frd_mode eq "flow" && ![info exists ::env(FRD_GRADE)]} {
  set low_bit_buses [dict create]
  foreach net [get_nets -quiet {u_lane*.update_*_product* u_lane*.*.update_*_product*}] {
    if {[regexp {^(.*)\[([0-9]+)\]$} [get_full_name $net] -> bus bit]} {
      dict lappend low_bit_buses $bus [list $bit $net]
    }
  }
  set low_bit_drivers {}
  dict for {bus bits} $low_bit_buses {
    set found 0
    foreach entry [lsort -integer -index 0 $bits] {
      set net [lindex $entry 1]
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        if {$found} {
          break
        }
        continue
      }
      incr found
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend low_bit_drivers $driver
      }
    }
  }
  if {![llength $low_bit_drivers]} {
    error "frd.sdc: no discarded update product bit found"
  }
  set e5_clock_arrival 0.0
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set e5_clock_pins [get_pins -quiet -of_objects [get_cells {u_lane*.harmonic*.e5_sin_delta* u_lane*.harmonic*.e5_cos_delta*}] -filter "name == CLK"]
    if {![llength $e5_clock_pins]} {
      error "frd.sdc: no E5 register clock pin found"
    }
    set e5_clock_arrival 1e30
    foreach pin $e5_clock_pins {
      set e5_clock_arrival [expr {min($e5_clock_arrival, [get_property $pin arrival_max_rise])}]
    }
  }
  set_max_delay [expr {$clk_period - 0.22 - 0.55 - 1.0 + $e5_clock_arrival}] -to $low_bit_drivers
}
