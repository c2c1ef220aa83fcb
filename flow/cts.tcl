source $::env(FRD_ROOT)/flow/setup.tcl

read_db $::env(FLOW_DIR)/scan.odb
read_sdc $::env(FRD_ROOT)/constraints/frd.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement

# CLOCK TREE
# Liberty's fanout limit of 8 binds clock nets too. Leaves take at most 6 sinks, so that
# every leaf keeps two free sinks for the flops that the ECOs add beside the E5 product
# registers and the status synchronizer.
clock_tree_synthesis \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 6 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -repair_clock_nets

# MACRO CLOCK PINS
# The tree builder stops splitting a net below 8 sinks, so one buffer can drive the clock
# pins of four macros up to a millimetre apart, and the pins then see 0.6 ns of slew against
# the macro's 0.38 ns limit. A buffer is put at every macro clock pin that lies far from its
# driver.
#
# The builder also pads each macro branch with delay buffers up to the latency of the
# registers. The macros' read paths are the critical ones (5.7 ns from clock to data at the
# slow corner, and calibration port B crosses the lane to its bridge register), while their
# inputs have over 3 ns to spare. Each macro buffer is therefore fed from the net eight
# buffers further up its branch, so the macros are clocked about 1 ns before their
# registers. The sign-off run times both sides of this skew.
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_buffers 0
set skipped_buffers 8
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] found x y

    # insert_buffer crashes when it has to make up the names itself.
    set load [get_pins [string map {\\ ""} [$inst getName]]/$pin]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $load \
      -buffer_name clkbuf_macro_$macro_buffers -net_name clknet_macro_$macro_buffers \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr macro_buffers

    set input [[driver_inst [$iterm getNet]] findITerm A]
    set tap [$input getNet]
    set passed 0
    while {$passed < $skipped_buffers || [net_loads $tap] >= 8} {
      set driver [driver_inst $tap]
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        break
      }
      set tap [[$driver findITerm A] getNet]
      incr passed
    }
    $input disconnect
    $input connect $tap
  }
}

# Delay buffers left without a load are removed.
set removed 1
set dead_buffers 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && [net_loads $output] == 0 && ![llength [$output getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set removed 1
      incr dead_buffers
    }
  }
}
puts "macro clock pins buffered: $macro_buffers, unloaded clock buffers removed: $dead_buffers"
detailed_placement

# PROPAGATED CLOCKS
# The port budgets count from the mean clock arrival, which needs the built tree, so the
# SDC is read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(FRD_ROOT)/constraints/frd.sdc
set stage_name cts
source $::env(FRD_ROOT)/flow/check_constraints.tcl
estimate_parasitics -placement

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at slow and hold at slow and fast. Hold
# keeps 50 ps over the uncertainty, because the routed parasitics still move it.
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 0.05
set rebuffers [get_cells -quiet rebuffer*]
if {[llength $rebuffers]} {
  remove_buffers {*}$rebuffers
  repair_timing -setup -repair_tns 100 -setup_margin 0.05 -sequence unbuffer,sizeup,swap,clone,split
}
repair_timing -hold -hold_margin 0.05 -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_db $::env(FLOW_DIR)/cts.odb

# REPORTS
source $::env(FRD_ROOT)/flow/report_timing.tcl
source $::env(FRD_ROOT)/flow/report_clock.tcl
