source $::env(FRD_ROOT)/flow/setup.tcl

read_db $::env(FLOW_DIR)/scan.odb
read_sdc $::env(FRD_ROOT)/constraints/frd.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement

# MACRO CLOCK PINS, TAKEN OFF BEFORE THE TREE
# The tree builder balances the SRAMs with the registers: it padded their branches with
# chains of up to fourteen delay buffers and clocked a macro 0.3 ns after the register that
# reads it. The SRAMs' read paths are the critical ones (5.6 ns from clock to data at the slow
# corner), while their inputs have over 2 ns to spare. Their clock pins are therefore taken
# off their nets here, the tree is built for the registers alone, and each pin then gets a
# branch of its own that reaches it a set time before the registers of its clock.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    lappend macro_pins [list $inst $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "macro clock pins taken off the tree: [llength $macro_pins]"

# CLOCK TREE
# Liberty's fanout limit of 8 binds clock nets too. Leaves take at most 6 sinks, so that
# every leaf keeps two free sinks for the flops that the ECOs add beside the E5 product
# registers and the status synchronizer. Buffers stand up to 200 um apart: at 100 um the
# tree repeated each trunk three times over and reached the registers 3.3 ns after the port
# at the slow corner, and on-chip variation scales with that depth.
clock_tree_synthesis \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 6 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 \
  -repair_clock_nets

# WIDE CLOCK NETS
# With 200 um between buffers the builder drove pclk's 32 leaf buffers from one root buffer,
# past the fanout limit of 8. Any tree buffer that drives more than 8 pins gets a level of
# buffers below it, one for each group of up to 8 loads, grouped by place.
set block [ord::get_db_block]
set split_nets 0
foreach net [$block getNets] {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {$driver eq "" || [llength $loads] <= 8 || ![string match clkbuf_* [$driver getName]]} {
    continue
  }
  set groups [expr {([llength $loads] + 7) / 8}]
  set columns [expr {int(ceil(sqrt($groups)))}]
  set per_column [expr {([llength $loads] + $columns - 1) / $columns}]
  set loads [lsort -integer -index 0 $loads]
  set group 0
  for {set first 0} {$first < [llength $loads]} {incr first $per_column} {
    set column [lsort -integer -index 1 [lrange $loads $first [expr {$first + $per_column - 1}]]]
    for {set start 0} {$start < [llength $column]} {incr start 8} {
      set members [lrange $column $start [expr {$start + 7}]]
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach member $members {
        lassign $member x y iterm
        incr sum_x $x
        incr sum_y $y
        lappend pins [get_pins "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
      }
      set count [llength $members]
      set name "[$driver getName]_split_$group"
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -buffer_name $name -net_name clknet_$name \
        -location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]]
      incr group
    }
  }
  puts "clock net [$net getName]: [llength $loads] loads split over $group buffers"
  incr split_nets
}
puts "wide clock nets split: $split_nets"

set ::clock_tree_built 1
read_sdc $::env(FRD_ROOT)/constraints/frd.sdc
estimate_parasitics -placement

# MACRO CLOCK BRANCHES
# Each macro clock pin is fed by a buffer at the pin. That buffer's input is tapped from the
# tree net of the macro's own clock (the port net or the lane's gated net). The target is
# the mean arrival at the registers of that clock less the lead; a tap's arrival at the pin
# is predicted as its own arrival plus 0.12 ns for the pin buffer and for each repeater,
# one every 250 um. Among taps within 0.1 ns of the target, the nearest one is taken, and
# failing that the one nearest in time.
set macro_lead 0.7
set branch_repeat [expr {250.0 * $dbu}]
set branch_delay_per_buffer 0.12
puts "macro clock lead: $macro_lead ns"

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc pin_name {iterm} {
  return "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

# The tree below a root net, through buffers only: the candidate taps and the register clock
# pins.
proc clock_tree {root} {
  set taps {}
  set sinks {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        # The builder's dummy loads are buffers without an output net.
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend taps [$inst findITerm X]
          lappend queue $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      }
    }
  }
  return [list $taps $sinks]
}

proc new_buffer {block master name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

set trees {}
set branch 0
set repeaters 0
foreach entry $macro_pins {
  lassign $entry macro pin root_name
  if {![dict exists $trees $root_name]} {
    lassign [clock_tree [$block findNet $root_name]] taps sinks
    set total 0.0
    foreach sink $sinks {
      set total [expr {$total + [pin_arrival $sink]}]
    }
    set tap_arrivals {}
    foreach tap $taps {
      lappend tap_arrivals [list $tap [pin_arrival $tap]]
    }
    dict set trees $root_name [list [expr {$total / [llength $sinks]}] $tap_arrivals]
    set times [lsort -real [lmap entry $tap_arrivals {lindex $entry 1}]]
    puts [format "clock tree %s: %d registers at %.3f ns on average, %d taps from %.3f to %.3f ns" \
      $root_name [llength $sinks] [expr {$total / [llength $sinks]}] [llength $taps] [lindex $times 0] [lindex $times end]]
  }
  lassign [dict get $trees $root_name] register_arrival tap_arrivals

  lassign [[$macro findITerm $pin] getAvgXY] found pin_x pin_y
  set target [expr {$register_arrival - $macro_lead}]
  set best ""
  set best_distance 1e30
  set closest ""
  set closest_error 1e30
  foreach candidate $tap_arrivals {
    lassign $candidate tap arrival
    if {[input_loads [$tap getNet]] > 6} {
      continue
    }
    lassign [$tap getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set predicted [expr {$arrival + (int($distance / $branch_repeat) + 1) * $branch_delay_per_buffer}]
    set error [expr {abs($predicted - $target)}]
    if {$error <= 0.1 && $distance < $best_distance} {
      set best_distance $distance
      set best [list $tap $x $y $arrival]
    }
    if {$error < $closest_error} {
      set closest_error $error
      set closest [list $tap $x $y $arrival]
    }
  }
  if {$best eq ""} {
    puts [format "macro clock %s: no tap within 0.1 ns of %.3f ns, nearest in time %.3f ns off" \
      [pin_name [$macro findITerm $pin]] $target $closest_error]
    set best $closest
  }
  lassign $best tap tap_x tap_y tap_arrival
  set best_score [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]

  # Repeaters evenly along the way, and the buffer at the pin.
  set net [$tap getNet]
  set steps [expr {int($best_score / $branch_repeat)}]
  for {set step 1} {$step <= $steps} {incr step} {
    set fraction [expr {double($step) / ($steps + 1)}]
    set x [expr {$tap_x + ($pin_x - $tap_x) * $fraction}]
    set y [expr {$tap_y + ($pin_y - $tap_y) * $fraction}]
    set buffer [new_buffer $block sg13g2_buf_16 clkbuf_macro_${branch}_$step $x $y]
    [$buffer findITerm A] connect $net
    set net [new_clock_net $block clknet_macro_${branch}_$step]
    [$buffer findITerm X] connect $net
    incr repeaters
  }
  set buffer [new_buffer $block sg13g2_buf_8 clkbuf_macro_$branch $pin_x $pin_y]
  [$buffer findITerm A] connect $net
  set net [new_clock_net $block clknet_macro_$branch]
  [$buffer findITerm X] connect $net
  [$macro findITerm $pin] connect $net
  puts [format "macro clock %s: tap %s at %.3f ns, %d repeaters, %.0f um, registers at %.3f ns" \
    [pin_name [$macro findITerm $pin]] [pin_name $tap] $tap_arrival $steps \
    [expr {$best_score / $dbu}] $register_arrival]
  incr branch
}
puts "macro clock branches: $branch, repeaters: $repeaters"
detailed_placement

# Arrivals at the macro clock pins against their registers, for the record.
estimate_parasitics -placement
foreach entry $macro_pins {
  lassign $entry macro pin root_name
  set arrival [pin_arrival [$macro findITerm $pin]]
  puts [format "macro clock arrival %s: %.3f ns, registers of %s at %.3f ns" \
    [pin_name [$macro findITerm $pin]] $arrival $root_name [lindex [dict get $trees $root_name] 0]]
}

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
