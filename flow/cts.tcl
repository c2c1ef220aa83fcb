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
# Release 1.0 built every tree cell as an sg13g2_buf_16, leaves of at most 6 sinks and dummy
# loads for balance: 1,271 buf_16 took 29 mW of the 104 (run record Power recovery). The tree
# is now built of sg13g2_buf_8 above the leaves and sg13g2_buf_4 at the leaves, with no dummy
# loads. Leaves take up to 8 sinks, Liberty's fanout limit, which binds clock nets too; the
# ECO provisions below keep two of them free where the ECOs land. Buffers stand up to 350 um
# apart, which a buf_8 drives well within the slew target, and which took the mean arrival
# from 1.71 to 1.58 ns (typical, estimated at placement) against 200 um.
clock_tree_synthesis \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_8 \
  -tree_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_4 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 350 \
  -dont_use_dummy_load \
  -repair_clock_nets

# WIDE CLOCK NETS
# The builder can drive a net's leaf buffers from one buffer past the fanout limit of 8 (it
# did so on pclk). Any tree buffer that drives more than 8 pins gets a level of buffers
# below it, one for each group of up to 8 loads, grouped by place; the slew pass below sizes
# them to their loads. A group's buffer stands at the middle of its loads, kept inside the
# core: the builder can leave its own buffers outside it (four pclk buffers up to 18 um
# below the die, beside the south pins), and a buffer placed at their middle stopped the
# insertion with RSZ-0086.
set block [ord::get_db_block]
set core_box [$block getCoreArea]
proc inside_core {value low high} {
  return [expr {min(max($value, $low), $high)}]
}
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
      set x [inside_core [expr {double($sum_x) / $count}] [$core_box xMin] [$core_box xMax]]
      set y [inside_core [expr {double($sum_y) / $count}] [$core_box yMin] [$core_box yMax]]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -buffer_name $name -net_name clknet_$name \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
      incr group
    }
  }
  puts "clock net [$net getName]: [llength $loads] loads split over $group buffers"
  incr split_nets
}
puts "wide clock nets split: $split_nets"

proc pin_name {iterm} {
  return "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# ECO PROVISIONS
# ECO 1 adds guard and sticky flops beside the E5 product registers, and ECO 2 adds flops on
# both sides of the status synchronizer, beside the status flags, mask and word in clk and
# the status shadow and mask in pclk. A leaf that holds any of these registers keeps at most
# 6 sinks, so that it has two free for an ECO; its other leaves take up to 8. The surplus
# sinks of such a leaf, those farthest from its buffer and not themselves provision
# registers where possible, move to the nearest leaf of the same clock that is not a
# provision leaf and has fewer than 8 sinks.
set provision_patterns {
  *.e5_sin_delta* *.e5_cos_delta* *.e5_offset_delta*
  u_core_regs.u_st_req_sync.* u_core_regs.flags* u_core_regs.mask* u_core_regs.st_word*
  u_apb.u_st_ack_sync.* u_apb.shadow* u_apb.st_mask*
}
proc is_provision_register {inst} {
  set name [string map {\\ ""} [$inst getName]]
  foreach pattern $::provision_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The root of a leaf: up through the tree's buffers to the first net not driven by one.
proc clock_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaves {}
foreach net [$block getNets] {
  set sinks [leaf_sinks $net]
  if {[llength $sinks] == 0} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
    continue
  }
  set provision 0
  foreach sink $sinks {
    if {[is_provision_register [$sink getInst]]} {
      set provision 1
    }
  }
  lassign [$driver getLocation] x y
  dict set leaves [$net getName] [list $net [clock_root $net] $provision $x $y]
}
set provision_leaves 0
set moved_sinks 0
set full_provision_leaves 0
dict for {name entry} $leaves {
  lassign $entry net root provision x y
  if {!$provision} {
    continue
  }
  incr provision_leaves
  set surplus [expr {[input_count $net] - 6}]
  if {$surplus <= 0} {
    continue
  }
  # Other registers first, then the farthest.
  set ranked {}
  foreach sink [leaf_sinks $net] {
    lassign [$sink getAvgXY] found sx sy
    lappend ranked [list [is_provision_register [$sink getInst]] [expr {-(abs($sx - $x) + abs($sy - $y))}] $sink $sx $sy]
  }
  set ranked [lsort -integer -index 1 $ranked]
  set ranked [lsort -integer -index 0 $ranked]
  foreach candidate [lrange $ranked 0 [expr {$surplus - 1}]] {
    lassign $candidate own distance sink sx sy
    set best ""
    set best_distance 1e30
    dict for {other other_entry} $leaves {
      lassign $other_entry other_net other_root other_provision ox oy
      if {$other_provision || $other_root ne $root || [input_count $other_net] >= 8} {
        continue
      }
      set d [expr {abs($sx - $ox) + abs($sy - $oy)}]
      if {$d < $best_distance} {
        set best_distance $d
        set best $other_net
      }
    }
    if {$best eq ""} {
      continue
    }
    $sink disconnect
    $sink connect $best
    incr moved_sinks
  }
  if {[input_count $net] > 6} {
    incr full_provision_leaves
    puts "ECO provision: leaf $name keeps [input_count $net] sinks"
  }
}
puts "ECO provisions: $provision_leaves leaves, $moved_sinks sinks moved to other leaves, $full_provision_leaves leaves over 6 sinks"

# FAR SINKS
# The clustering leaves a few registers as single sinks on nets of the tree's upper levels,
# far from the buffer that drives them: lane 0's e1_zero_gain stands 620 um from it, beside
# lane 1, and its clock pin saw 173 ps of slew at the typical corner against the limit of
# 150. A register more than 200 um from its clock driver gets an sg13g2_buf_4 beside it that
# drives its clock pin alone.
set far_sinks 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set net [$clock_pin getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$clock_pin getAvgXY] found x y
  lassign [$driver getAvgXY] found dx dy
  if {abs($x - $dx) + abs($y - $dy) <= 200 * $dbu} {
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [pin_name $clock_pin]] \
    -buffer_name clkbuf_far_$far_sinks -net_name clknet_far_$far_sinks \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr far_sinks
}
puts "far registers given a clock buffer beside them: $far_sinks"

set ::clock_tree_built 1
read_sdc $::env(FRD_ROOT)/constraints/frd.sdc
estimate_parasitics -placement

# FREE-RUNNING TREE BALANCED WITH THE LANE TREES
# The lane trees start behind their clock gates, and the builder's own balancing left the
# free-running tree's registers 0.24 and 0.19 ns ahead of lane 0's and lane 1's at the slow
# corner in release 1.0 (0.12 and 0.09 ns at the fast one), so the hold margin of the
# reference broadcast and of the chain neighbours rested on that skew. Buffers are put at
# the root of the free-running register tree (after clkbuf_regs_0_clk, which the builder
# made for its registers) until its mean register arrival is within 0.04 ns of the mean of
# the two lane trees, at the slow corner on placement estimates, at most four of them.
proc mean_register_arrival {root_net} {
  set total 0.0
  set count 0
  set queue [list $root_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        set total [expr {$total + [get_property [get_pins "[string map {\\ ""} [$inst getName]]/CLK"] arrival_max_rise]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "no register below [$root_net getName]"
  }
  return [expr {$total / $count}]
}
proc free_root {block} {
  return [[[$block findInst clkbuf_regs_0_clk] findITerm X] getNet]
}
# The net below the last balance buffer, which drives the tree itself.
proc free_tree_net {block} {
  set net [free_root $block]
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clkbuf_balance_* [[$iterm getInst] getName]]} {
        set next [[[$iterm getInst] findITerm X] getNet]
      }
    }
    if {$next eq ""} {
      return $net
    }
    set net $next
  }
}
# Each lane has two gates on clk: the lane gate and the gate of its bypass words. The lane
# trees are those of the lane gates, found by instance name.
proc lane_gate_root {block lane kind} {
  set inst [$block findInst "u_lane$lane.${kind}_gate.gate"]
  if {$inst eq "NULL" || ![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    error "no clock gate u_lane$lane.${kind}_gate.gate"
  }
  return [[$inst findITerm GCLK] getNet]
}
set lane_roots [list [lane_gate_root $block 0 lane] [lane_gate_root $block 1 lane]]
set gate_count 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    incr gate_count
  }
}
if {$gate_count != 4} {
  error "expected four clock gates (lane and bypass gate of each lane), found $gate_count"
}
for {set step 0} {$step <= 4} {incr step} {
  set free_arrival [mean_register_arrival [free_root $block]]
  set lane_arrival [expr {([mean_register_arrival [lindex $lane_roots 0]] + [mean_register_arrival [lindex $lane_roots 1]]) / 2}]
  puts [format "tree balance %d: free-running registers at %.3f ns, lane registers at %.3f ns" $step $free_arrival $lane_arrival]
  if {$lane_arrival - $free_arrival <= 0.04 || $step == 4} {
    break
  }
  lassign [[[$block findInst clkbuf_regs_0_clk] findITerm X] getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [[free_tree_net $block] getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_balance_$step -net_name clknet_balance_$step
  estimate_parasitics -placement
}

# BYPASS TREES BALANCED WITH THEIR LANE TREES
# A lane's bypass words load from its write-back registers and feed its E3 registers, both on
# the lane tree, so their tree should not run ahead of the lane tree: an early bypass clock
# takes hold margin from the write-back paths into it. While a bypass tree's mean register
# arrival is more than 0.04 ns ahead of its lane tree's, at the slow corner on placement
# estimates, a buffer goes at the bypass tree's root, after its gate, at most four of them.
# A bypass tree that arrives later than its lane tree is left: its words are read only in
# the cycle after they load, and their paths into E3 are short.
foreach lane {0 1} {
  set lane_root [lindex $lane_roots $lane]
  # The tree below the last buffer put in is found from one of its loads, whose pin the
  # buffer takes over: insert_buffer may give the buffer another name than the one asked
  # for, and looking it up by that name stopped the tree stage ("invalid command name NULL")
  # the first time a bypass tree needed a second step.
  set bypass_net [lane_gate_root $block $lane bypass]
  for {set step 0} {$step <= 4} {incr step} {
    set bypass_arrival [mean_register_arrival $bypass_net]
    set lane_arrival [mean_register_arrival $lane_root]
    puts [format "bypass tree balance u_lane%d %d: bypass registers at %.3f ns, lane registers at %.3f ns" \
      $lane $step $bypass_arrival $lane_arrival]
    if {$lane_arrival - $bypass_arrival <= 0.04 || $step == 4} {
      break
    }
    set gate [$block findInst "u_lane$lane.bypass_gate.gate"]
    lassign [[$gate findITerm GCLK] getAvgXY] found x y
    set load ""
    foreach iterm [$bypass_net getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
        break
      }
    }
    if {$load eq ""} {
      error "bypass tree of u_lane$lane has no load on [$bypass_net getName]"
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$bypass_net getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbuf_bypass_balance_${lane}_$step -net_name clknet_bypass_balance_${lane}_$step
    set bypass_net [$load getNet]
    estimate_parasitics -placement
  }
}

# MACRO CLOCK BRANCHES
# Each macro clock pin is fed by a buffer at the pin. That buffer's input is tapped from the
# tree net of the macro's own clock (the port net or the lane's gated net), from a net that
# drives tree buffers only, so that no register hangs on a branch built early for a macro.
# The target is the mean arrival at the registers of that clock less the lead; a tap's
# arrival at the pin is predicted as its own arrival plus 0.12 ns for the pin buffer and for
# each repeater, one every 250 um. A tap that would arrive early is padded at the pin by
# buffers of 0.08 ns each. Among taps that come within 0.1 ns of the target, the one with the
# shortest branch (250 um for each padding buffer) is taken, and failing that the one
# nearest in time.
set macro_lead 0.7
set branch_repeat [expr {250.0 * $dbu}]
set branch_delay_per_buffer 0.12
set pad_delay 0.08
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

proc register_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr loads
    }
  }
  return $loads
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
  set best_score 1e30
  set closest ""
  set closest_error 1e30
  foreach candidate $tap_arrivals {
    lassign $candidate tap arrival
    set tap_net [$tap getNet]
    if {[input_loads $tap_net] >= 8 || [register_loads $tap_net] > 0} {
      continue
    }
    lassign [$tap getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set predicted [expr {$arrival + (int($distance / $branch_repeat) + 1) * $branch_delay_per_buffer}]
    set pads [expr {max(0, int(round(($target - $predicted) / $pad_delay)))}]
    set error [expr {abs($predicted + $pads * $pad_delay - $target)}]
    set score [expr {$distance + $pads * $branch_repeat}]
    if {$error <= 0.1 && $score < $best_score} {
      set best_score $score
      set best [list $tap $x $y $arrival $pads]
    }
    if {$error < $closest_error} {
      set closest_error $error
      set closest [list $tap $x $y $arrival $pads]
    }
  }
  if {$best eq ""} {
    puts [format "macro clock %s: no tap within 0.1 ns of %.3f ns, nearest in time %.3f ns off" \
      [pin_name [$macro findITerm $pin]] $target $closest_error]
    set best $closest
  }
  lassign $best tap tap_x tap_y tap_arrival pads
  set best_score [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]

  # Repeaters evenly along the way, and the buffer at the pin.
  set net [$tap getNet]
  set steps [expr {int($best_score / $branch_repeat)}]
  for {set step 1} {$step <= $steps} {incr step} {
    set fraction [expr {double($step) / ($steps + 1)}]
    set x [expr {$tap_x + ($pin_x - $tap_x) * $fraction}]
    set y [expr {$tap_y + ($pin_y - $tap_y) * $fraction}]
    set buffer [new_buffer $block sg13g2_buf_8 clkbuf_macro_${branch}_$step $x $y]
    [$buffer findITerm A] connect $net
    set net [new_clock_net $block clknet_macro_${branch}_$step]
    [$buffer findITerm X] connect $net
    incr repeaters
  }
  for {set pad 0} {$pad < $pads} {incr pad} {
    set buffer [new_buffer $block sg13g2_buf_2 clkbuf_macro_${branch}_pad_$pad $pin_x $pin_y]
    [$buffer findITerm A] connect $net
    set net [new_clock_net $block clknet_macro_${branch}_pad_$pad]
    [$buffer findITerm X] connect $net
  }
  set buffer [new_buffer $block sg13g2_buf_4 clkbuf_macro_$branch $pin_x $pin_y]
  [$buffer findITerm A] connect $net
  set net [new_clock_net $block clknet_macro_$branch]
  [$buffer findITerm X] connect $net
  [$macro findITerm $pin] connect $net
  puts [format "macro clock %s: tap %s at %.3f ns, %d repeaters, %d pads, %.0f um, registers at %.3f ns" \
    [pin_name [$macro findITerm $pin]] [pin_name $tap] $tap_arrival $steps $pads \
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

if {[info exists ::env(FRD_GRADE)] && $::env(FRD_GRADE) eq "150"} {
  source $::env(FRD_ROOT)/flow/skew.tcl
} else {
  source $::env(FRD_ROOT)/flow/skew_e5.tcl
}

# PROPAGATED CLOCKS
# The port budgets count from the mean clock arrival, which needs the built tree, so the
# SDC is read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(FRD_ROOT)/constraints/frd.sdc
set stage_name cts
source $::env(FRD_ROOT)/flow/check_constraints.tcl
estimate_parasitics -placement

# CLOCK CELLS SIZED TO THEIR LOADS
# Each tree cell keeps the builder's size unless the slew at any of its loads exceeds
# 0.16 ns at the slow corner, about 0.11 ns at the typical one, where the limit is 0.15 ns
# and the routed wires and an ECO's added loads still come on top. Such a cell goes up one
# size at a time, from the leaves up, until the slew is met or it is an sg13g2_buf_16.
set clock_slew_target 0.16
set size_ladder {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [get_property [get_pins [pin_name $iterm]] slew_max]
      if {$slew ne "" && $slew ne "INF"} {
        set worst [expr {max($worst, $slew)}]
      }
    }
  }
  return $worst
}
set resized 0
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set rung [lsearch -exact $size_ladder $master]
    if {$rung < 0 || $rung == [llength $size_ladder] - 1} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [load_slew $output] <= $clock_slew_target} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $size_ladder [expr {$rung + 1}]]]
    incr changed
  }
  puts "clock cell sizing round $round: $changed cells one size up"
  incr resized $changed
  if {$changed == 0} {
    break
  }
  estimate_parasitics -placement
}
set sizes {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] || [string match delaybuf_* [$inst getName]]} {
    dict incr sizes [[$inst getMaster] getName]
  }
}
puts "clock cells: $sizes"
set worst 0.0
set register_pins 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    set worst [expr {max($worst, [get_property [get_pins [pin_name $clock_pin]] slew_max])}]
    incr register_pins
  }
}
puts [format "clock slew at %d register pins after sizing: %.3f ns at most (slow, placement estimate)" $register_pins $worst]
detailed_placement
estimate_parasitics -placement
# The SDC is read once more on these wires: the ECO 1 reserve's bound in the flow's mode
# counts from the E5 registers' clock arrival, which the tree's wires set (on the wires of
# the placement estimate they arrive about 1 ns later than without them), and so do the
# port budgets.
read_sdc $::env(FRD_ROOT)/constraints/frd.sdc

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at slow and hold at slow and fast. Hold
# keeps 50 ps over the uncertainty, because the routed parasitics still move it.
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 0.05
set rebuffers [get_cells -quiet $rebuffer_pattern]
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
source $::env(FRD_ROOT)/flow/eco_reserve_gate.tcl
eco_reserve_gate $table_file
