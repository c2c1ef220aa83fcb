source $::env(FRD_ROOT)/flow/setup.tcl

# ECO 3, REVISION D: ADAPTATION HOLD AND STEPPING IDENTIFIER, IN THE METAL ALONE
# Revision C's routed database is the start (ECO_IN). Revision D's logic change (the
# specification's section Revision D) is made from the spare cells of the base (plan, section
# Spare cells): no cell is added, removed, resized or moved, and only the nets whose pins
# change are routed again, on Metal1 to Metal5. The change, gate by gate:
#
#  1. HOLD0 and HOLD1: two spare flops among the core registers. Each is loaded like the lane
#     enable beside it, from the same write enable and reset, with bit 2 or 3 of the write
#     data: D = AOI21(NOT wdata, enable, OAI21(Q, enable, not_reset)), the form that
#     synthesis gave u_core_regs.lane_en.
#  2. CTRL read-back: the bridge read data register of bit 2 and 3 also loads HOLDn when CTRL
#     is read: D = NOT AOI21(ctrl_read, HOLDn, D_before). Bits 2 and 3 of a CTRL read were 0,
#     so the OR leaves every other read as it was.
#  3. ID: the identifier term leaves bit 0 (its input on the read data gate is held high by a
#     spare tie-high cell) and joins bit 1: D = NAND2(NOT D_before, NOT id).
#  4. Each lane's zero-gain register E1 also loads 1 while its hold is set, by an OR where the
#     zero-gain term is formed:
#     D = NOT NOR2(D_before, HOLDn), with spare sg13g2_buf_4 repeaters on the way from the
#     core registers where the connection is longer than 500 um.
#
# The nets of the change are found by query from the registers' names and the gates that
# drive them. The script stops if a gate is not of the form that it expects, if a spare of a
# kind runs out, or if a net would pass the fanout limit of 8.

set eco_name eco3
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(FRD_ROOT)/constraints/frd.sdc
source $platform_dir/setRC.tcl
set stage_name eco3
source $::env(FRD_ROOT)/flow/check_constraints.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FRD_ROOT)/flow/eco_state.tcl
eco_snapshot $block
set cells_before [llength [$block getInsts]]
global_route -start_incremental

# LOOKUP
# Instances by their names without escapes.
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ ""} [$inst getName]] $inst
}

# The one register whose name, without escapes, starts with a prefix.
proc find_register {prefix} {
  set found {}
  dict for {name inst} $::by_name {
    if {[string first $prefix $name] == 0 && [$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco3: [llength $found] registers start with $prefix"
  }
  return [lindex $found 0]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# The net that a buffer tree repeats: up through buffers and delay cells to the first net that
# a logic gate or a register drives.
proc root_net {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "eco3: buffer tree above [$net getName] deeper than 16"
}

# The logic gate that drives a net, through buffers and delay cells.
proc logic_driver {net} {
  set driver [driver_of [root_net $net]]
  if {$driver eq ""} {
    error "eco3: net [$net getName] has no driver"
  }
  return [$driver getInst]
}

# Every copy of a net in its buffer tree, the root included.
proc net_copies {root} {
  set copies [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend copies $out
          lappend queue $out
        }
      }
    }
  }
  return $copies
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The copy of a signal nearest a point whose driver can take another load. When every copy
# drives 8 pins already, a spare sg13g2_buf_4 beside the point makes a new copy: it takes over
# the nearest copy's load nearest to it, so that copy keeps 8 pins.
proc nearest_copy {root point} {
  set best ""
  set best_distance 0
  set full ""
  set full_distance 0
  foreach net [net_copies $root] {
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set d [distance [location [$driver getInst]] $point]
    if {[load_count $net] >= 8} {
      if {$full eq "" || $d < $full_distance} {
        set full $net
        set full_distance $d
      }
      continue
    }
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best ne ""} {
    return $best
  }
  if {$full eq ""} {
    error "eco3: [$root getName] has no driven copy"
  }
  set repeater [take_spare sg13g2_buf_4 $point "copy of [$root getName]"]
  set moved ""
  set moved_distance 0
  foreach iterm [$full getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set d [distance [location [$iterm getInst]] [location $repeater]]
    if {$moved eq "" || $d < $moved_distance} {
      set moved $iterm
      set moved_distance $d
    }
  }
  set copy [output_net $repeater X]
  connect [$moved getInst] [[$moved getMTerm] getName] $copy
  connect $repeater A $full
  return $copy
}

# SPARES
# A spare is free while each of its inputs is on a tie net of its group and its output
# drives nothing. A spare flop is free while its D pin is tied.
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {[$inst findITerm CLK] eq "NULL" && $net ne "NULL" && [load_count $net] > 0} {
        return 0
      }
      continue
    }
    if {$pin in {CLK SCD SCE RESET_B} || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

# The nearest free spare of a master, from the groups of the named regions while they have
# one, so that a change spends its own region's reserve first.
set used_spares {}
proc take_spare {master point purpose {regions {}}} {
  foreach region $regions {
    set found [nearest_spare $master $point "spare_${region}_*"]
    if {$found ne ""} {
      return [use_spare $found $master $point $purpose]
    }
  }
  set found [nearest_spare $master $point spare_*]
  if {$found eq ""} {
    error "eco3: no free spare $master for $purpose"
  }
  return [use_spare $found $master $point $purpose]
}

proc nearest_spare {master point pattern} {
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]] || ![string match $master [[$inst getMaster] getName]]} {
      continue
    }
    if {[lsearch -exact $::used_spares $inst] >= 0 || ![spare_is_free $inst]} {
      continue
    }
    set d [distance [location $inst] $point]
    if {$best eq "" || $d < $best_distance || ($d == $best_distance && [$inst getId] < [$best getId])} {
      set best $inst
      set best_distance $d
    }
  }
  return $best
}

proc use_spare {best master point purpose} {
  set best_distance [distance [location $best] $point]
  lappend ::used_spares $best
  $best setDoNotTouch 0
  # Released from its ties; the pins are connected by the change.
  foreach iterm [$best getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_low_* [$net getName]]} {
      lappend ::eco_touched $net
      released $net {$iterm disconnect}
    }
  }
  puts [format "eco3: %-36s %s (%s) %.0f um away" $purpose [$best getName] $master [expr {double($best_distance) / $::dbu}]]
  return $best
}

# A tie-high net of a spare group near a point, for an input that must be held high.
proc nearest_high {point} {
  set best ""
  set best_distance 0
  foreach net [$::block getNets] {
    if {![string match spare_*_high [$net getName]] || [load_count $net] >= 7} {
      continue
    }
    set d [distance [location [[driver_of $net] getInst]] $point]
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "eco3: no spare tie-high net"
  }
  return $best
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco3: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::eco_touched $old
    released $old {$iterm disconnect}
  }
  if {[$iterm isInputSignal] && [load_count $net] >= 8} {
    error "eco3: net [$net getName] already drives 8 pins, for [$inst getName]/$pin"
  }
  released $net {$iterm connect $net}
  lappend ::eco_touched $net
}

# Kept nets refuse a change of their pins while they are dont_touch, so a kept net is released
# for the one change that it needs.
proc released {net script} {
  set kept [$net isDoNotTouch]
  if {$kept} {
    $net setDoNotTouch 0
  }
  uplevel 1 $script
  if {$kept} {
    $net setDoNotTouch 1
  }
}

set net_count 0
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    incr ::net_count
    set net [odb::dbNet_create $::block "eco3_net_$::net_count"]
    $iterm connect $net
  }
  lappend ::eco_touched $net
  return $net
}

# The net on a pin of a gate, and the gate's pin on which a net's root arrives.
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco3: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc pin_of_root {inst root} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [root_net [$iterm getNet]] eq $root} {
      return [[$iterm getMTerm] getName]
    }
  }
  return ""
}

proc expect_master {inst pattern what} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "eco3: $what is [$inst getName] ($master), not $pattern"
  }
}

set eco_touched {}

# 1. HOLD FLOPS
set hold_nets {}
foreach n {0 1} {
  set enable_reg [find_register "u_core_regs.lane_en\[$n\]"]
  set here [location $enable_reg]
  set gate [logic_driver [pin_net $enable_reg D]]
  expect_master $gate sg13g2_a21oi_* "the gate before u_core_regs.lane_en\[$n\]"
  set inner [logic_driver [pin_net $gate B1]]
  expect_master $inner sg13g2_o21ai_* "the gate before [$gate getName]/B1"
  set enable [root_net [pin_net $gate A2]]
  if {[root_net [pin_net $inner A2]] ne $enable && [root_net [pin_net $inner A1]] ne $enable} {
    error "eco3: [$gate getName] and [$inner getName] share no write enable"
  }
  set own [root_net [[$enable_reg findITerm Q] getNet]]
  set not_reset ""
  foreach pin {A1 A2 B1} {
    set root [root_net [pin_net $inner $pin]]
    if {$root ne $enable && $root ne $own} {
      set not_reset $root
    }
  }
  if {$not_reset eq ""} {
    error "eco3: no reset term on [$inner getName]"
  }
  set data_reg [find_register "u_core_regs.cal_wdata\[[expr {$n + 2}]\]"]
  set data [root_net [[$data_reg findITerm Q] getNet]]
  puts "eco3: HOLD$n loads like [$enable_reg getName]: enable [$enable getName], not reset [$not_reset getName], data [$data getName]"

  set flop [take_spare sg13g2_sdfrbpq_* $here "HOLD$n register" core_regs]
  set hold [output_net $flop Q]
  set here [location $flop]
  set invert [take_spare sg13g2_inv_1 $here "HOLD$n data inverter" core_regs]
  set aoi [take_spare sg13g2_a21oi_1 $here "HOLD$n load gate" core_regs]
  set oai [take_spare sg13g2_o21ai_1 $here "HOLD$n keep gate" core_regs]
  connect $invert A [nearest_copy $data [location $invert]]
  connect $oai A1 $hold
  connect $oai A2 [nearest_copy $enable [location $oai]]
  connect $oai B1 [nearest_copy $not_reset [location $oai]]
  connect $aoi A1 [output_net $invert Y]
  connect $aoi A2 [nearest_copy $enable [location $aoi]]
  connect $aoi B1 [output_net $oai Y]
  connect $flop D [output_net $aoi Y]
  lappend hold_nets $hold
}

# 2. CTRL READ-BACK
# The CTRL read term is the partner, on one gate, of the lane enable in the read data of bit
# 0 or 1. Synthesis may take the enable in through an inverter instead, as C of release 1.4
# has it: there the gate ORs the inverted enable with the inverted read term, so the read
# term is the input of the inverter that drives the partner pin. A gate without the partner
# pin is passed through, not taken.
proc read_term {bit} {
  set data_reg [find_register "u_core_regs.br_rdata\[$bit\]"]
  set own [root_net [[[find_register "u_core_regs.lane_en\[$bit\]"] findITerm Q] getNet]]
  set own_inverted {}
  foreach copy [net_copies $own] {
    foreach iterm [$copy getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        lappend own_inverted [root_net [[$inst findITerm Y] getNet]]
      }
    }
  }
  set partners {A1 A2 A2 A1 B1 B2 B2 B1 A B B A}
  set queue [list [logic_driver [pin_net $data_reg D]]]
  for {set depth 0} {$depth < 4 && [llength $queue]} {incr depth} {
    set next {}
    foreach gate $queue {
      set pin [pin_of_root $gate $own]
      if {$pin ne "" && [dict exists $partners $pin] && [$gate findITerm [dict get $partners $pin]] ne "NULL"} {
        return [root_net [pin_net $gate [dict get $partners $pin]]]
      }
      foreach inverted $own_inverted {
        set pin [pin_of_root $gate $inverted]
        if {$pin ne "" && [dict exists $partners $pin] && [$gate findITerm [dict get $partners $pin]] ne "NULL"} {
          set partner [logic_driver [pin_net $gate [dict get $partners $pin]]]
          expect_master $partner sg13g2_inv_* "the driver of the inverted CTRL read term"
          return [root_net [pin_net $partner A]]
        }
      }
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [driver_of [root_net [$iterm getNet]]] ne ""} {
          set inst [logic_driver [$iterm getNet]]
          if {[$inst findITerm CLK] eq "NULL"} {
            lappend next $inst
          }
        }
      }
    }
    set queue $next
  }
  error "eco3: no gate pairs u_core_regs.lane_en\[$bit\] with a read term in br_rdata\[$bit\]"
}
set ctrl_read [read_term 0]
if {[read_term 1] ne $ctrl_read} {
  error "eco3: bits 0 and 1 of the bridge read data have different CTRL read terms"
}
puts "eco3: CTRL read term [$ctrl_read getName]"
foreach n {0 1} {
  set bit [expr {$n + 2}]
  set data_reg [find_register "u_core_regs.br_rdata\[$bit\]"]
  set here [location $data_reg]
  set old_input [pin_net $data_reg D]
  set aoi [take_spare sg13g2_a21oi_1 $here "CTRL bit $bit read gate" core_regs]
  set invert [take_spare sg13g2_inv_1 $here "CTRL bit $bit read inverter" core_regs]
  connect $aoi A1 [nearest_copy $ctrl_read [location $aoi]]
  connect $aoi A2 [lindex $hold_nets $n]
  connect $aoi B1 $old_input
  connect $invert A [output_net $aoi Y]
  connect $data_reg D [output_net $invert Y]
}

# 3. IDENTIFIER
# The identifier term is the one input that the read value gates of every 1 bit of
# 0x46524431 share and no gate of a 0 bit has. It is low while ID is read.
set id_old 0x46524431
proc read_value_gate {bit} {
  return [logic_driver [pin_net [find_register "u_apb.apb_rdata\[$bit\]"] D]]
}
# Counted over the 1 bits, since ECO 2 rebuilt the gates of bits 5 and 6.
set counts [dict create]
set others {}
for {set bit 0} {$bit < 32} {incr bit} {
  set roots {}
  foreach iterm [[read_value_gate $bit] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend roots [root_net [$iterm getNet]]
    }
  }
  foreach net [lsort -unique $roots] {
    if {($id_old >> $bit) & 1} {
      dict incr counts $net
    } else {
      lappend others $net
    }
  }
}
set id_terms {}
dict for {net count} $counts {
  if {$count >= 8 && [lsearch -exact $others $net] < 0} {
    lappend id_terms $net
  }
}
if {[llength $id_terms] != 1} {
  error "eco3: [llength $id_terms] candidate identifier terms: [lmap n $id_terms {$n getName}]"
}
set id_term [lindex $id_terms 0]
set bit0_gate [read_value_gate 0]
expect_master $bit0_gate sg13g2_nand* "the read value gate of ID bit 0"
puts "eco3: identifier term [$id_term getName], active low on [$bit0_gate getName]"
set pin [pin_of_root $bit0_gate $id_term]
connect $bit0_gate $pin [nearest_high [location $bit0_gate]]

set bit1_reg [find_register "u_apb.apb_rdata\[1\]"]
set here [location $bit1_reg]
set old_input [pin_net $bit1_reg D]
set invert [take_spare sg13g2_inv_1 $here "ID bit 1 inverter" apb_read]
set nand [take_spare sg13g2_nand2_1 $here "ID bit 1 gate" apb_read]
connect $invert A $old_input
connect $nand A [output_net $invert Y]
connect $nand B [nearest_copy $id_term [location $nand]]
connect $bit1_reg D [output_net $nand Y]

# 4. ZERO GAIN OF EACH LANE
# Repeaters: beyond 500 um the hold flop's output drives a spare sg13g2_buf_4 of a group
# beside it, and each further 1,200 um of the way gets another one, from the spares nearest
# the points that cut the way evenly, so that no flop output drives a long wire.
set repeater_start [expr {500 * $dbu}]
set repeater_reach [expr {1200 * $dbu}]
foreach n {0 1} {
  # The OR goes where the zero-gain term is formed: on the first pin of the way from its gate
  # to E1, ahead of any buffer or delay cell of the hold repair, which then stays after it.
  set zero_reg [find_register "u_lane$n.e1_zero_gain"]
  set way_pin [$zero_reg findITerm D]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of [$way_pin getNet]]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      break
    }
    set way_pin [[$driver getInst] findITerm A]
  }
  set way_inst [$way_pin getInst]
  set way_name [[$way_pin getMTerm] getName]
  set old_input [$way_pin getNet]
  set here [location [logic_driver $old_input]]
  set nor [take_spare sg13g2_nor2_1 $here "lane $n zero-gain gate" [list lane${n}_restart]]
  set invert [take_spare sg13g2_inv_1 [location $nor] "lane $n zero-gain inverter" [list lane${n}_restart]]
  puts "eco3: lane $n zero gain ORed with HOLD$n at [$way_inst getName]/$way_name"
  set hold [lindex $hold_nets $n]
  set source [location [[driver_of $hold] getInst]]
  set target [location $nor]
  set way [distance $source $target]
  set repeaters [expr {$way > $repeater_start ? int(ceil(double($way) / $repeater_reach)) : 0}]
  puts [format "eco3: HOLD%d reaches lane %d's zero-gain gate over %.0f um, with %d repeaters" $n $n \
    [expr {double($way) / $dbu}] $repeaters]
  for {set index 0} {$index < $repeaters} {incr index} {
    set point [list \
      [expr {[lindex $source 0] + ([lindex $target 0] - [lindex $source 0]) * $index / $repeaters}] \
      [expr {[lindex $source 1] + ([lindex $target 1] - [lindex $source 1]) * $index / $repeaters}]]
    set repeater [take_spare sg13g2_buf_4 $point "HOLD$n repeater $index"]
    connect $repeater A $hold
    set hold [output_net $repeater X]
  }
  connect $nor A $old_input
  connect $nor B $hold
  connect $invert A [output_net $nor Y]
  connect $way_inst $way_name [output_net $invert Y]
}

# METAL ONLY
# The change adds, removes, resizes and moves nothing.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    puts "eco3: [$inst getName] is new, resized or moved"
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != $cells_before} {
  error "eco3: the change is not metal-only"
}
foreach inst $used_spares {
  puts "eco3: spare used: [$inst getName]"
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "eco3: [llength $used_spares] spares used"
odb::dbStringProperty_create $block frd_eco3_spares [join [lmap inst $used_spares {$inst getName}] " "]

# ROUTING
# The wires of every net whose pins changed go, and the router draws them again. The tie nets
# that gave up a spare input are among them.
set destroyed 0
set touched_by_id [lsort -integer -index 0 -unique [lmap net $eco_touched {list [$net getId] $net}]]
foreach net [lmap entry $touched_by_id {lindex $entry 1}] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco3: wires of $destroyed nets routed again, [llength $touched_by_id] nets touched"
global_route -end_incremental
check_placement -verbose

set_thread_count $::env(THREADS)
source $::env(FRD_ROOT)/flow/detail_route.tcl
detail_route_changed $::env(FLOW_DIR)/reports/eco3.drc.rpt
# No diode can be added, so an antenna violation on a rerouted net stops the stage.
utl::redirectStringBegin
check_antennas -report_file $::env(FLOW_DIR)/reports/eco3.antenna.rpt
set antenna_text [utl::redirectStringEnd]
puts -nonewline $antenna_text
if {![regexp {Found 0 net violations} $antenna_text]} {
  error "eco3: antenna violations after routing (reports/eco3.antenna.rpt)"
}
# Nor can a diode be added at the macros, so a macro pin that the change left without one
# stops the stage too (flow/macro_diodes.tcl).
source $::env(FRD_ROOT)/flow/macro_diodes.tcl
set bare [macro_diode_missing [ord::get_db_block] 1]
if {[llength $bare]} {
  error "eco3: [llength $bare] macro pins without a diode, the first [[[lindex $bare 0 0] getInst] getName]/[[[lindex $bare 0 0] getMTerm] getName]"
}
global_connect
write_db $::env(FLOW_DIR)/eco3.odb
