set failures 0
proc check {name ok detail} {
  puts [format "%-4s %-26s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc covers {outer inner} {
  lassign $outer ox1 oy1 ox2 oy2
  lassign $inner ix1 iy1 ix2 iy2
  return [expr {$ox1 <= $ix1 && $oy1 <= $iy1 && $ox2 >= $ix2 && $oy2 >= $iy2}]
}

proc box {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL no database: set CHECK_ODB to a placed .odb"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set sram_name RM_IHPSG13_2P_256x32_c2_bm_bist

# OUTLINE
set die [box [$block getDieArea]]
set core [box [$block getCoreArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
set die_width [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]
set aspect [expr {double($die_width) / $die_height}]
check outline [expr {$aspect >= 1.55 && $aspect <= 1.65}] \
  [format "box %.1f x %.1f um, %.3f:1 (1.55 to 1.65)" [microns $die_width] [microns $die_height] $aspect]
# The chip reserves a fixed outline: the die box from the origin and the core box inside it.
set fixed_die [list 0 0 [expr {round(2608.32 * $dbu)}] [expr {round(1632.96 * $dbu)}]]
set fixed_core [list [expr {round(10.08 * $dbu)}] [expr {round(11.34 * $dbu)}] \
  [expr {round(2598.24 * $dbu)}] [expr {round(1621.62 * $dbu)}]]
check outline_fixed [expr {$die eq $fixed_die && $core eq $fixed_core}] \
  [format "die (%s) um, core (%s) um; fixed die 2608.32 x 1632.96, core (10.08 11.34 2598.24 1621.62)" \
    [join [lmap v $die {microns $v}] " "] [join [lmap v $core {microns $v}] " "]]

# NOTCH
set property [odb::dbStringProperty_find $block frd_notch]
if {$property eq "NULL"} {
  check notch 0 "the database has no frd_notch property"
  exit 1
}
set notch {}
foreach value [$property getValue] {
  lappend notch [expr {round($value * $dbu)}]
}
lassign $notch notch_x1 notch_y1 notch_x2 notch_y2
check notch_fixed [expr {$notch_x2 - $notch_x1 == round(912.96 * $dbu) && $notch_y2 - $notch_y1 == round(653.94 * $dbu) && $notch_x2 == $die_x2 && $notch_y2 == $die_y2}] \
  [format "notch %.2f x %.2f um in the northeast corner (fixed 912.96 x 653.94)" \
    [microns [expr {$notch_x2 - $notch_x1}]] [microns [expr {$notch_y2 - $notch_y1}]]]
set width_share [expr {double($notch_x2 - $notch_x1) / $die_width}]
set height_share [expr {double($notch_y2 - $notch_y1) / $die_height}]
check notch_shape [expr {$notch_x2 == $die_x2 && $notch_y2 == $die_y2 && abs($width_share - 0.35) <= 0.005 && abs($height_share - 0.40) <= 0.005}] \
  [format "northeast, %.1f%% of the width and %.1f%% of the height" [expr {100 * $width_share}] [expr {100 * $height_share}]]

set rows_in_notch 0
foreach row [$block getRows] {
  if {[overlaps [box [$row getBBox]] $notch]} {
    incr rows_in_notch
  }
}
check notch_rows [expr {$rows_in_notch == 0}] "$rows_in_notch rows in the notch"

set hard_cover 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [box [$blockage getBBox]] $notch]} {
    set hard_cover 1
  }
}
check notch_blockage $hard_cover "hard placement blockage over the notch"

set covered_layers {}
foreach obstruction [$block getObstructions] {
  if {[covers [box [$obstruction getBBox]] $notch]} {
    lappend covered_layers [[$obstruction getBBox] getTechLayer]
  }
}
set open_layers {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  if {[lsearch -exact $covered_layers [$tech findLayer $layer]] < 0} {
    lappend open_layers $layer
  }
}
check notch_metal [expr {![llength $open_layers]}] "routing obstruction on every layer, open: [join $open_layers { }]"

set cells_in_notch 0
foreach inst [$block getInsts] {
  if {[overlaps [box [$inst getBBox]] $notch]} {
    incr cells_in_notch
  }
}
set straps_in_notch 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlaps [box $shape] $notch]} {
        incr straps_in_notch
      }
    }
  }
}
check notch_empty [expr {$cells_in_notch == 0 && $straps_in_notch == 0}] \
  "$cells_in_notch instances and $straps_in_notch supply shapes in the notch"

# UTILIZATION ON THE L CORE
# The L core is the core box less the part of it beside the notch.
lassign $core core_x1 core_y1 core_x2 core_y2
set core_notch [list [expr {$notch_x1 - ($die_x2 - $core_x2)}] [expr {$notch_y1 - ($die_y2 - $core_y2)}] $core_x2 $core_y2]
lassign $core_notch cn_x1 cn_y1 cn_x2 cn_y2
set l_area [expr {[microns [expr {$core_x2 - $core_x1}]] * [microns [expr {$core_y2 - $core_y1}]] - [microns [expr {$cn_x2 - $cn_x1}]] * [microns [expr {$cn_y2 - $cn_y1}]]}]
set sized_cells [odb::dbDoubleProperty_find $block frd_sized_cell_area]
set sized_macros [odb::dbDoubleProperty_find $block frd_sized_macro_area]
if {$sized_cells eq "NULL" || $sized_macros eq "NULL"} {
  check utilization 0 "the database has no sizing properties"
} else {
  # The outline was sized at 46% for the frozen RTL. The lanes' write-back forwarding,
  # added later in the same outline, takes the sizing to 47%.
  set sized [expr {([$sized_cells getValue] + [$sized_macros getValue]) / $l_area}]
  check utilization [expr {abs($sized - 0.47) <= 0.005}] \
    [format "%.2f%% of the %.0f um2 L core at sizing (47%%)" [expr {100 * $sized}] $l_area]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed [expr {($cell_area + $macro_area) / $l_area}]
check placed_utilization [expr {$placed <= 0.65}] [format "%.2f%% after scan and repair (at most 65%%)" [expr {100 * $placed}]]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set masters_ok 1
set status_ok 1
set grid_ok 1
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $sram_name} {
    set masters_ok 0
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    set status_ok 0
  }
  lassign [$inst getLocation] x y
  if {$x % 5 || $y % 5} {
    set grid_ok 0
  }
}
check macro_count [expr {[llength $macros] == 10 && $masters_ok}] "[llength $macros] macros, all $sram_name: $masters_ok"
check macro_status [expr {$status_ok && $grid_ok}] "fixed: $status_ok, on the 5 nm grid: $grid_ok"

set inside 1
set overlap 0
foreach inst $macros {
  set bbox [box [$inst getBBox]]
  if {![covers $core $bbox] || [overlaps $bbox $core_notch]} {
    set inside 0
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $bbox [box [$other getBBox]]]} {
      set overlap 1
    }
  }
}
check macro_legal [expr {$inside && !$overlap}] "inside the L core: $inside, overlapping: $overlap"

# Lane rows: the upper macro of each facing pair is R0 (pins south), the lower MX (pins
# north), so every pin edge faces the lane's band. Snapshots face each other likewise.
set layout_ok 1
set notes {}
foreach lane {0 1} {
  set rows {}
  foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match "u_lane$lane.*" $name] && ![string match "*snapshot_memory*" $name]} {
      lappend rows [list [[$inst getBBox] yMin] [$inst getOrient] $name]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  if {[llength $rows] != 4} {
    set layout_ok 0
    lappend notes "lane $lane has [llength $rows] row macros"
    continue
  }
  set orientations [lmap row $rows {lindex $row 1}]
  if {$orientations ne {MX MX R0 R0}} {
    set layout_ok 0
    lappend notes "lane $lane rows bottom to top: $orientations"
  }
  set lane_bottom($lane) [lindex $rows 0 0]
}
if {[info exists lane_bottom(0)] && [info exists lane_bottom(1)] && $lane_bottom(0) <= $lane_bottom(1)} {
  set layout_ok 0
  lappend notes "lane 0 is not north of lane 1"
}
set snapshots {}
foreach inst $macros {
  if {[string match "*snapshot_memory*" [$inst getName]]} {
    set name [string map {\\ ""} [$inst getName]]
    lappend snapshots [list [[$inst getBBox] yMin] [$inst getOrient] [string range $name 0 6] [box [$inst getBBox]]]
  }
}
set snapshots [lsort -integer -index 0 $snapshots]
if {[llength $snapshots] != 2 || [lmap s $snapshots {lindex $s 1}] ne {MX R0} || [lmap s $snapshots {lindex $s 2}] ne {u_lane1 u_lane0}} {
  set layout_ok 0
  lappend notes "snapshots bottom to top: [lmap s $snapshots {lrange $s 1 2}]"
} else {
  set clear_south [microns [expr {[lindex $snapshots 0 3 1] - $core_y1}]]
  set clear_notch [microns [expr {$cn_y1 - [lindex $snapshots 1 3 3]}]]
  set beside [expr {[lindex $snapshots 0 3 0] >= $cn_x1 && [lindex $snapshots 1 3 0] >= $cn_x1}]
  if {$clear_south < 100 || $clear_notch < 100 || !$beside} {
    set layout_ok 0
  }
  lappend notes [format "snapshots %.0f um above the south edge and %.0f um below the notch" $clear_south $clear_notch]
}
check macro_orientation $layout_ok [join $notes "; "]

# Corridor between the rows and the notch
set row_east 0
foreach inst $macros {
  if {![string match "*snapshot_memory*" [$inst getName]]} {
    set row_east [expr {max($row_east, [[$inst getBBox] xMax])}]
  }
}
set corridor [microns [expr {$cn_x1 - $row_east}]]
check corridor [expr {$corridor >= 100}] [format "%.0f um between the rows and the notch (at least 100)" $corridor]

# KEEP-OUTS
set halo_property [odb::dbDoubleProperty_find $block frd_halo]
set halo [expr {$halo_property eq "NULL" ? 0 : round([$halo_property getValue] * $dbu)}]
set keepouts {}
foreach inst $macros {
  lassign [box [$inst getBBox]] x1 y1 x2 y2
  lappend keepouts [list [expr {max($x1 - $halo, $core_x1)}] [expr {max($y1 - $halo, $core_y1)}] \
    [expr {min($x2 + $halo, $core_x2)}] [expr {min($y2 + $halo, $core_y2)}]]
}
set blocked 0
foreach keepout $keepouts {
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [box [$blockage getBBox]] $keepout]} {
      incr blocked
      break
    }
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set bbox [box [$inst getBBox]]
  foreach keepout $keepouts {
    if {[overlaps $bbox $keepout]} {
      incr intruders
      break
    }
  }
}
set rows_under 0
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if {[overlaps [box [$row getBBox]] $keepout]} {
      incr rows_under
      break
    }
  }
}
check keepouts [expr {$halo > 0 && $blocked == [llength $macros] && $intruders == 0 && $rows_under == 0}] \
  [format "%.0f um halo, %d of %d blocked, %d cells and %d rows inside" [microns $halo] $blocked [llength $macros] $intruders $rows_under]

# PIN SIDES
# Lane bands lie between each lane's two macro rows.
foreach lane {0 1} {
  set low 0
  set high $die_y2
  set rows {}
  foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match "u_lane$lane.*" $name] && ![string match "*snapshot_memory*" $name]} {
      lappend rows [box [$inst getBBox]]
    }
  }
  set tops [lsort -integer [lmap row $rows {lindex $row 3}]]
  set bottoms [lsort -integer [lmap row $rows {lindex $row 1}]]
  set band($lane) [list [lindex $tops 1] [lindex $bottoms end]]
}
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set side supply
  } elseif {[string match iq0_* $name]} {
    set side west0
  } elseif {[string match iq1_* $name]} {
    set side west1
  } elseif {[string match tone0_* $name]} {
    set side notch_west
  } elseif {[string match tone1_* $name]} {
    set side notch_south
  } else {
    set side south
  }
  if {![llength $pins]} {
    lappend wrong "$name has no pin"
    continue
  }
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      lassign [box $shape] x1 y1 x2 y2
      set layer [[$shape getTechLayer] getName]
      switch $side {
        supply { set ok [expr {$layer eq "TopMetal1"}] }
        west0 { set ok [expr {$x1 == $die_x1 && $y1 >= [lindex $band(0) 0] && $y2 <= [lindex $band(0) 1] && $layer eq "Metal3"}] }
        west1 { set ok [expr {$x1 == $die_x1 && $y1 >= [lindex $band(1) 0] && $y2 <= [lindex $band(1) 1] && $layer eq "Metal3"}] }
        notch_west { set ok [expr {$x2 == $notch_x1 && $y1 >= $notch_y1 && $y1 >= [lindex $band(0) 0] && $y2 <= [lindex $band(0) 1] && $layer eq "Metal3"}] }
        notch_south { set ok [expr {$y2 == $notch_y1 && $x1 >= $notch_x1 && $layer eq "Metal2"}] }
        south { set ok [expr {$y1 == $die_y1 && $x1 >= $row_east && $layer eq "Metal2"}] }
      }
      if {!$ok} {
        lappend wrong "$name ($side, $layer)"
      }
    }
  }
}
check pin_sides [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 5] ", "] : "iq west, tone on the notch, the rest south, supplies on TopMetal1"}]

# ROUTING LAYERS
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
set metal5 [[$tech findLayer Metal5] getRoutingLevel]
set high_shapes 0
set decoder [odb::dbWireDecoder]
set path_opcodes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $metal5} {
      incr high_shapes
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in $path_opcodes && [[$decoder getLayer] getRoutingLevel] > $metal5} {
        incr high_shapes
      }
    }
  }
}
set supply_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $supply_layers} {
          lappend supply_layers $layer
        }
      }
    }
  }
}
set supply_layers [lsort $supply_layers]
check routing_layers [expr {$min_layer >= 1 && $max_layer <= $metal5 && $high_shapes == 0 && $supply_layers eq {Metal1 Metal5 TopMetal1}}] \
  "signals on levels $min_layer to $max_layer, $high_shapes shapes above Metal5, grid on [join $supply_layers { }]"

# SCAN
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan
  } elseif {[string match sg13g2_df* $master]} {
    incr plain
  }
}
check scan_flops [expr {$plain == 0 && $scan > 0}] "$scan scan flops, $plain plain flops"

# A chain runs from scan_in[i] through SCD to Q of each flop, with buffers allowed between
# flops, to scan_out[i]. The clock domain of a flop is found by tracing its clock pin
# back through buffers and clock gates to a port.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set input [expr {[$cell findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$cell findITerm $input] getNet]
  }
  return ""
}

proc driver_of_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The next stop of a chain on a net: a flop's scan input or a scan_out port, reached
# directly or through a tree of buffers, which repair can put on a flop output that also
# drives logic, or through the data input of the AND gate with test_mode that closes each
# chain. Repair may swap the gate's two inputs, so the data comes in on A or B.
proc chain_step {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          return $iterm
        }
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ([regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
            || ([string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] in {A B}))} {
          set output [[$iterm getInst] findITerm X]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

set stitched 0
set scan_in {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    dict set scan_in $index $bterm
    set net [$bterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]]} {
      set stitched 1
    }
  }
}
set want_chains [expr {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS)}]
if {!$stitched} {
  check scan_chains [expr {!$want_chains}] "not stitched yet: the scan inputs drive nothing"
} else {
  set problems {}
  set on_chain {}
  foreach index [lsort -integer [dict keys $scan_in]] {
    set net [[dict get $scan_in $index] getNet]
    set domain ""
    set length 0
    set last ""
    set end ""
    set problem ""
    while {$problem eq "" && $end eq ""} {
      set step [chain_step $net]
      if {$step eq ""} {
        set problem "chain $index stops at net [$net getName]"
        break
      }
      if {[string match scan_out* $step]} {
        set end $step
        break
      }
      set inst [$step getInst]
      if {[dict exists $on_chain [$inst getName]]} {
        set problem "chain $index meets [$inst getName] a second time"
        break
      }
      dict set on_chain [$inst getName] $index
      incr length
      set last [string map {\\ ""} [$inst getName]]
      set port [clock_port $inst]
      if {$domain eq ""} {
        set domain $port
      } elseif {$port ne $domain} {
        set problem "chain $index mixes $domain and $port at $last"
        break
      }
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        set problem "chain $index stops at $last"
      }
    }
    if {$problem ne ""} {
      lappend problems $problem
      continue
    }
    if {$end ne "scan_out\[$index\]"} {
      lappend problems "chain $index ends at $end"
    }
    set expected [expr {$index == 7 ? "pclk" : "clk"}]
    if {$domain ne $expected} {
      lappend problems "chain $index is on '$domain', not $expected"
    }
    if {[string match *stage1* $last] || [string match *caught* $last]} {
      lappend problems "chain $index ends on synchronizer stage $last"
    }
    puts [format "     chain %d: %d flops on %s, last %s" $index $length $domain $last]
  }
  if {[dict size $on_chain] != $scan} {
    lappend problems "[dict size $on_chain] of $scan scan flops are on a chain"
  }
  check scan_chains [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "every flop on one chain of a single clock"}]
}

# SPARE CELLS
# The plan's groups by region (plan, section Spare cells): each group holds two inverters,
# two NAND2, two NOR2, two AOI21, two OAI21, a mux, a buffer and a scan flop, four tie-low
# cells and one tie-high cell. A spare gate is free while its output drives nothing, and then
# each of its inputs must be on a tie-low cell of its own group; a spare flop is free while
# its D pin is, and then its reset must be on the group's tie-high cell. Every spare flop is
# clocked from a clock port. The spares in use must be those that the database lists as
# ECO 3's (property frd_eco3_spares), or none.
set spare_plan {
  lane0_coef_c0 1 lane0_coef_a1 1 lane0_coef_b1 1 lane0_coef_a2 1 lane0_coef_b2 1
  lane1_coef_c0 1 lane1_coef_a1 1 lane1_coef_b1 1 lane1_coef_a2 1 lane1_coef_b2 1
  lane0_restart 1 lane0_gain 1 lane1_restart 1 lane1_gain 1
  core_regs 4 status_core 2 status_apb 2 apb_read 3 lane0_tone 2 lane1_tone 2 frame 3
}
set spare_kinds {inv 2 nand2 2 nor2 2 a21oi 2 o21ai 2 mux2 1 buf 1 flop 1 tielo 4 tiehi 1}
set spare_masters {inv sg13g2_inv_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 a21oi sg13g2_a21oi_1
  o21ai sg13g2_o21ai_1 mux2 sg13g2_mux2_1 buf sg13g2_buf_4 flop sg13g2_sdfrbpq_* tielo sg13g2_tielo
  tiehi sg13g2_tiehi}

proc spare_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

# The tie cell that drives a net, if it is of the given group and kind.
proc spare_tie {net group kind} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return 0
  }
  set name [[$driver getInst] getName]
  return [string match "${group}_${kind}*" $name]
}

set spare_found [dict create]
set spare_problems {}
set spare_used {}
set spare_total 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(.+)_([0-9]+)_([a-z0-9]+)(_[0-9]+)?$} $name -> region group kind index]} {
    continue
  }
  incr spare_total
  set group_name "spare_${region}_${group}"
  dict incr spare_found "$group_name $kind"
  if {![dict exists $spare_masters $kind] || ![string match [dict get $spare_masters $kind] [[$inst getMaster] getName]]} {
    lappend spare_problems "$name is [[$inst getMaster] getName]"
    continue
  }
  if {$kind in {tielo tiehi}} {
    continue
  }
  if {$kind eq "flop"} {
    set d [[$inst findITerm D] getNet]
    if {[spare_tie $d $group_name tielo]} {
      if {![spare_tie [[$inst findITerm RESET_B] getNet] $group_name tiehi]} {
        lappend spare_problems "$name: reset not on its group's tie-high cell"
      }
    } else {
      lappend spare_used $name
    }
    if {![string match {clk} [clock_port $inst]] && ![string match {pclk} [clock_port $inst]]} {
      lappend spare_problems "$name: clock pin reaches no clock port"
    }
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output ne "NULL" && $output ne "" && [spare_loads $output] > 0} {
    lappend spare_used $name
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![spare_tie [$iterm getNet] $group_name tielo]} {
      lappend spare_problems "$name: free, but [[$iterm getMTerm] getName] is not tied low in its group"
    }
  }
}
set spare_groups 0
set by_region {}
dict for {region groups} $spare_plan {
  set free 0
  set used 0
  for {set group 0} {$group < $groups} {incr group} {
    incr spare_groups
    dict for {kind count} $spare_kinds {
      set key "spare_${region}_${group} $kind"
      set have [expr {[dict exists $spare_found $key] ? [dict get $spare_found $key] : 0}]
      if {$have != $count} {
        lappend spare_problems "spare_${region}_${group} has $have $kind, not $count"
      }
    }
  }
  foreach name $spare_used {
    if {[string match "spare_${region}_*" $name] && [regexp "^spare_${region}_\[0-9\]+_" $name]} {
      incr used
    }
  }
  lappend by_region "$region $used/[expr {$groups * 13}]"
}
set expected_total [expr {$spare_groups * 18}]
if {$spare_total != $expected_total} {
  lappend spare_problems "$spare_total spare and tie cells, not $expected_total"
}
set listed [odb::dbStringProperty_find $block frd_eco3_spares]
set listed [expr {$listed eq "NULL" ? {} : [$listed getValue]}]
if {[lsort $listed] ne [lsort [lmap name $spare_used {string map {\\ ""} $name}]]} {
  lappend spare_problems "spares in use [llength $spare_used], listed as ECO 3's [llength $listed]"
}
check spare_cells [expr {![llength $spare_problems]}] [expr {[llength $spare_problems] ? [join [lrange $spare_problems 0 7] "; "] \
  : "$spare_groups groups, [expr {$spare_groups * 13}] spares and [expr {$spare_groups * 5}] ties, [llength $spare_used] in use"}]
puts "     spares in use by region: [join $by_region ", "]"

# DIODES AT THE MACROS
# Every macro input, and every gate input on a net that a macro output drives, has a diode of
# its own on its net with its pin within 60 um of the pin (centres, Manhattan), matched
# nearest first; a macro input whose net a tie cell drives from within 60 um needs none
# (flow/macro_diodes.tcl says why). The macros' clock pins count on a database with its
# chains, that is after the clock tree, and are left out before it.
set diode_reach [expr {60.0 * $dbu}]
set diode_used [dict create]
set diode_bare {}
set diode_pins 0
set diode_tied 0
set diode_far 0.0
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set diode_targets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_name} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set mterm [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      if {$want_chains || ![string match *_CLK $mterm]} {
        lappend diode_targets [list $iterm input]
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && ![string match sg13g2_antenna* [$master getName]] && ![$master isBlock]} {
          lappend diode_targets [list $load load]
        }
      }
    }
  }
}
foreach target $diode_targets {
  lassign $target iterm kind
  incr diode_pins
  lassign [pin_center $iterm] x y
  set best ""
  set best_distance $diode_reach
  set tied 0
  foreach other [[$iterm getNet] getITerms] {
    set master [[[$other getInst] getMaster] getName]
    lassign [pin_center $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$kind eq "input" && [string match sg13g2_tie* $master] && [$other isOutputSignal] && $distance <= $diode_reach} {
      set tied 1
    }
    if {[string match sg13g2_antenna* $master] && ![dict exists $diode_used [[$other getInst] getId]] && $distance <= $best_distance} {
      set best [$other getInst]
      set best_distance $distance
    }
  }
  if {$tied} {
    incr diode_tied
  } elseif {$best ne ""} {
    dict set diode_used [$best getId] 1
    set diode_far [expr {max($diode_far, $best_distance / $dbu)}]
  } else {
    lappend diode_bare "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
check macro_diodes [expr {$diode_pins > 0 && ![llength $diode_bare]}] [expr {[llength $diode_bare] \
  ? "[llength $diode_bare] of $diode_pins pins without a diode within 60 um: [join [lrange $diode_bare 0 3] {, }]" \
  : "$diode_pins pins: [dict size $diode_used] with a diode, farthest [format %.1f $diode_far] um, $diode_tied on a tie cell"}]

puts "$failures checks failed"
exit [expr {$failures ? 1 : 0}]
