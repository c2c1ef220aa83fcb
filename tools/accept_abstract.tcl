# usage: ACCEPT_LEF=frd.lef ACCEPT_OUTLINE=frd.outline openroad -exit -no_init accept_abstract.tcl
set failures 0
proc check {name ok detail} {
  puts [format "%-4s %-16s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc box {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

foreach name {ACCEPT_LEF ACCEPT_OUTLINE} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "FAIL missing input: set $name to an existing file"
    exit 1
  }
}

# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $::env(ACCEPT_LEF)
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster frd]
if {$master eq "NULL"} {
  puts "FAIL $::env(ACCEPT_LEF) defines no frd"
  exit 1
}
check class [expr {[$master getType] eq "BLOCK"}] "CLASS [$master getType]"

# NOTCH
# The notch comes from the block's database, through the views build.
set notch {}
foreach line [split [string trim [read [open $::env(ACCEPT_OUTLINE)]]] "\n"] {
  if {[lindex $line 0] eq "notch"} {
    set notch [lmap value [lrange $line 1 4] {expr {round($value * $dbu)}}]
  }
}
if {[llength $notch] != 4} {
  puts "FAIL $::env(ACCEPT_OUTLINE) gives no notch"
  exit 1
}
set width [$master getWidth]
set height [$master getHeight]
lassign $notch notch_x1 notch_y1 notch_x2 notch_y2
check size [expr {$notch_x2 == $width && $notch_y2 == $height}] \
  [format "%.2f x %.2f um, notch from (%.2f, %.2f) to the northeast corner" \
    [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] \
    [expr {$notch_x1 / double($dbu)}] [expr {$notch_y1 / double($dbu)}]]

# TOP WITH ONE INSTANCE
# The block stands at an offset in a larger outline, with a hard placement blockage over its
# notch.
set chip [odb::dbChip_create $db $tech]
set top [odb::dbBlock_create $chip top]
set margin [expr {100 * $dbu}]
$top setDieArea [odb::new_Rect 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set inst [odb::dbInst_create $top $master u_frd]
$inst setOrient R0
$inst setLocation $margin $margin
$inst setPlacementStatus FIRM

proc placed {rect} {
  return [lmap value $rect {expr {$value + $::margin}}]
}

set notch_placed [placed $notch]
odb::dbBlockage_create $top {*}$notch_placed
set die [box [$top getDieArea]]
lassign [box [$inst getBBox]] inst_x1 inst_y1 inst_x2 inst_y2
lassign $die die_x1 die_y1 die_x2 die_y2
check inside [expr {$inst_x1 >= $die_x1 && $inst_y1 >= $die_y1 && $inst_x2 <= $die_x2 && $inst_y2 <= $die_y2}] \
  "instance box ([lmap value [box [$inst getBBox]] {expr {$value / double($dbu)}}]) um in the top outline"

# OBSTRUCTIONS
set in_notch {}
set overlap_area 0
set layers {}
foreach obstruction [$master getObstructions] {
  set layer [[$obstruction getTechLayer] getName]
  if {[overlaps [placed [box $obstruction]] $notch_placed]} {
    lappend in_notch $layer
  }
  if {$layer eq "OVERLAP"} {
    set overlap_area [expr {$overlap_area + double([$obstruction getDX]) * [$obstruction getDY]}]
  } elseif {$layer ni $layers} {
    lappend layers $layer
  }
}
check notch_clear [expr {![llength $in_notch]}] "obstructions in the notch: [llength $in_notch] [lsort -unique $in_notch]"
set l_area [expr {double($width) * $height - double($notch_x2 - $notch_x1) * ($notch_y2 - $notch_y1)}]
check overlap [expr {$overlap_area > 0 && abs($overlap_area - $l_area) < 1.0}] \
  [format "OVERLAP %.0f um2, the L %.0f um2" [expr {$overlap_area / $dbu / $dbu}] [expr {$l_area / $dbu / $dbu}]]
check layers [expr {"TopMetal2" ni $layers && [llength $layers] > 0}] "obstructed layers: $layers"

# PINS
# A signal pin must touch the L's boundary, a tone pin its own notch edge, and no obstruction
# of its layer may cover it.
proc on_boundary {pin} {
  lassign $pin x1 y1 x2 y2
  lassign $::notch nx1 ny1
  if {$x1 == 0 || $y1 == 0} {
    return 1
  }
  if {$x2 == $::width && $y2 <= $ny1} {
    return 1
  }
  if {$y2 == $::height && $x1 <= $nx1} {
    return 1
  }
  return [expr {[notch_edge $pin] ne ""}]
}

proc notch_edge {pin} {
  lassign $pin x1 y1 x2 y2
  lassign $::notch nx1 ny1
  if {$x2 == $nx1 && $y1 >= $ny1} {
    return west
  }
  if {$y2 == $ny1 && $x1 >= $nx1} {
    return south
  }
  return ""
}

set signal_pins 0
set off_boundary {}
set covered {}
set notch_pins {west 0 south 0}
set misplaced {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set pin [box $shape]
      set layer [$shape getTechLayer]
      if {$type in {POWER GROUND}} {
        dict lappend supplies $name [$layer getName]
        continue
      }
      incr signal_pins
      if {![on_boundary $pin]} {
        lappend off_boundary $name
      }
      foreach obstruction [$master getObstructions] {
        if {[$obstruction getTechLayer] eq $layer && [overlaps [box $obstruction] $pin]} {
          lappend covered $name
        }
      }
      set expected [expr {[string match tone0_* $name] ? "west" : [string match tone1_* $name] ? "south" : ""}]
      set edge [notch_edge $pin]
      if {$expected ne "" && $edge ne $expected} {
        lappend misplaced $name
      }
      if {$edge ne ""} {
        dict incr notch_pins $edge
      }
    }
  }
}
check pins [expr {$signal_pins > 0 && ![llength $off_boundary]}] \
  "$signal_pins signal pin shapes, off the boundary: [llength $off_boundary] [lrange $off_boundary 0 4]"
check pins_open [expr {![llength $covered]}] "pins under an obstruction: [llength $covered] [lrange $covered 0 4]"
check notch_pins [expr {![llength $misplaced] && [dict get $notch_pins west] > 0 && [dict get $notch_pins south] > 0}] \
  "on the notch's west edge [dict get $notch_pins west], on its south edge [dict get $notch_pins south], tone pins elsewhere: [llength $misplaced] [lrange $misplaced 0 4]"
set supply_ok [expr {[dict exists $supplies VDD] && [dict exists $supplies VSS]}]
foreach {net layers_of_net} $supplies {
  if {[lsort -unique $layers_of_net] ne "TopMetal1"} {
    set supply_ok 0
  }
}
check supplies $supply_ok [join [lmap {net layers_of_net} $supplies {format "%s %d shapes on %s" $net [llength $layers_of_net] [lsort -unique $layers_of_net]}] ", "]

if {$failures} {
  puts "ACCEPT FAIL abstract: $failures checks failed"
  exit 1
}
puts "ACCEPT PASS abstract"
