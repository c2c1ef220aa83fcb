source $::env(FRD_ROOT)/flow/setup.tcl

read_db $::env(FLOW_DIR)/place.odb
read_sdc $::env(FRD_ROOT)/constraints/frd.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAIN OF EACH FLOP
# The clock pin is traced back through buffers and the lane clock gates to a port.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port $inst]
  if {![dict exists $domains $port]} {
    error "scan flop [$inst getName] is clocked from '$port'"
  }
  dict lappend domains $port $inst
}
puts "scan flops: [llength [dict get $domains clk]] on clk, [llength [dict get $domains pclk]] on pclk"

# ORDER BY LOCATION
# Flops are taken in horizontal strips of 40 um, west to east and east to west in turn, so
# that each chain is one connected stretch of the die and its wires stay short.
set strip [expr {40 * $dbu}]
proc snake_order {insts strip} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $strip}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# Chains 0 to 6 share the clk flops evenly. Chain 7 holds the pclk flops.
set core_flops [snake_order [dict get $domains clk] $strip]
set core_chains 7
set total [llength $core_flops]
set chains {}
for {set index 0} {$index < $core_chains} {incr index} {
  set first [expr {$index * $total / $core_chains}]
  set last [expr {($index + 1) * $total / $core_chains - 1}]
  lappend chains [lrange $core_flops $first $last]
}
lappend chains [snake_order [dict get $domains pclk] $strip]

# A chain must not end on a synchronizer stage, because the crossing check would then see
# scan_out sampling a metastable flop. Such a flop is swapped with the one before it.
proc synchronizer_stage {inst} {
  set name [string map {\\ ""} [$inst getName]]
  return [expr {[string match *stage* $name] || [string match *caught* $name]}]
}

for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  set end [expr {[llength $chain] - 1}]
  set position $end
  while {$position > 0 && [synchronizer_stage [lindex $chain $position]]} {
    incr position -1
  }
  if {$position != $end} {
    set keep [lindex $chain $position]
    set chain [lreplace $chain $position $position]
    lappend chain $keep
    lset chains $index $chain
  }
}

# STITCHING
# Kept nets refuse new connections while they are dont_touch, so each one is released
# only for the connection that it needs.
proc connect_pin {iterm net} {
  set kept [$net isDoNotTouch]
  if {$kept} {
    $net setDoNotTouch 0
  }
  $iterm connect $net
  if {$kept} {
    $net setDoNotTouch 1
  }
}

proc output_net {inst block} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

set enable [[$block findBTerm scan_en] getNet]
set test_mode [[$block findBTerm test_mode] getNet]
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    connect_pin [$inst findITerm SCD] $net
    connect_pin [$inst findITerm SCE] $enable
    set net [output_net $inst $block]
  }

  # The RTL ties scan_out low, and the tie cell goes once the port moves to the chain. The
  # last Q reaches the port through an AND gate with test_mode, so that scan_out stays low
  # in functional mode: the last flop of a chain may hold a register without a reset, and
  # the port would otherwise be unknown after reset and toggle with the function.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  if {[llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
  lassign [[lindex $chain end] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  connect_pin [$gate findITerm A] $net
  connect_pin [$gate findITerm B] $test_mode
  set net [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm X] connect $net
  $port connect $net
  puts [format "chain %d: %d flops, last %s" $index [llength $chain] [[lindex $chain end] getName]]
}

# PORT BUFFERS
# Every switching port gets its own buffer next to the pin, so that a port never drives or
# loads a flop pin directly.
buffer_ports -inputs -outputs
detailed_placement
check_placement -verbose

set stage_name scan
source $::env(FRD_ROOT)/flow/check_constraints.tcl

estimate_parasitics -placement
write_db $::env(FLOW_DIR)/scan.odb
