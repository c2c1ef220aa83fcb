# DIODES AT THE MACROS
# The antenna rule counts the metal of a net against the gates on it, layer by layer, and a
# driver or diode protects the gates only from the first metal that joins it. Two kinds of
# gate are exposed beyond what check_antennas sees on this layout:
#  - the gates inside an SRAM behind each of its inputs: the macro's own wires take up to
#    41% of the limit, while its LEF gives a partial area on Metal2 alone, so
#    check_antennas and repair_antennas see the rest of the net only, and pass nets that
#    break the limit in the GDS, where the macro's own metal and gates count;
#  - the gates that an SRAM output drives, whose driver lies inside the macro and joins the
#    net only through the macro's pin.
# Each macro input and each gate input on a net that a macro output drives therefore gets a
# diode of its own beside it, placed first at the pin and then legalized: for a macro input
# just outside the macro's halo, facing the pin. A macro input whose net a tie cell drives
# needs none, since the tie's own diffusion lies beside the pin on a net of no other gate.
# Timing repair and ECOs can move a pin onto a new net, so every stage that changes a
# routed layout calls macro_diodes again, which adds a diode where one is missing and
# leaves the others as they are. The floorplan check (tools/check_floorplan.tcl, item
# macro_diodes) checks the result on its own.

# A diode counts for a pin when it is on the pin's net and its pin lies within this many
# microns of the pin, Manhattan distance between the pins' centres.
set macro_diode_reach 60.0
set macro_diode_master sg13g2_antennanp

proc macro_diode_is_diode {inst} {
  return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

proc macro_diode_is_tie {inst} {
  return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

proc macro_diode_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The pins that need a diode, in database order: {iterm kind}, kind input or load. With
# clocks 0 the macros' clock pins are left out, for the placement stage, before the clock
# tree gives them their nets.
proc macro_diode_targets {block clocks} {
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        if {!$clocks && [string match *_CLK [[$iterm getMTerm] getName]]} {
          continue
        }
        lappend targets [list $iterm input]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {[$load isInputSignal] && ![macro_diode_is_diode $load_inst] && ![[$load_inst getMaster] isBlock]} {
            lappend targets [list $load load]
          }
        }
      }
    }
  }
  return $targets
}

# Matches each target pin to a diode of its own on its net within the reach, nearest first
# in target order. Returns the targets left without one: {iterm kind}.
proc macro_diode_missing {block clocks} {
  global macro_diode_reach
  set reach [expr {round($macro_diode_reach * [$block getDbUnitsPerMicron])}]
  set used [dict create]
  set missing {}
  foreach target [macro_diode_targets $block $clocks] {
    lassign $target iterm kind
    lassign [macro_diode_center $iterm] x y
    set net [$iterm getNet]
    set best ""
    set best_distance $reach
    set tie_near 0
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      lassign [macro_diode_center $other] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$kind eq "input" && [macro_diode_is_tie $other_inst] && [$other isOutputSignal] && $distance <= $reach} {
        set tie_near 1
      }
      if {![macro_diode_is_diode $other_inst] || [dict exists $used [$other_inst getId]]} {
        continue
      }
      if {$distance <= $best_distance} {
        set best $other_inst
        set best_distance $distance
      }
    }
    if {$tie_near} {
      continue
    }
    if {$best ne ""} {
      dict set used [$best getId] 1
    } else {
      lappend missing $target
    }
  }
  return $missing
}

# Adds a diode beside every target pin that has none, placed at the pin (a macro input's
# just outside the halo), for the stage's legalization to settle. The names carry the stage,
# so that every stage's new diodes are unique. Returns the number added.
proc macro_diodes {block stage clocks} {
  global macro_diode_master
  set master [[ord::get_db] findMaster $macro_diode_master]
  if {$master eq "NULL"} {
    error "macro_diodes: no master $macro_diode_master"
  }
  set dbu [$block getDbUnitsPerMicron]
  set halo [odb::dbDoubleProperty_find $block frd_halo]
  if {$halo eq "NULL"} {
    error "macro_diodes: the database has no frd_halo property"
  }
  set offset [expr {round(([$halo getValue] + 1.0) * $dbu)}]
  set width [$master getWidth]
  set height [$master getHeight]
  set index 0
  set count 0
  foreach target [macro_diode_missing $block $clocks] {
    lassign $target iterm kind
    lassign [macro_diode_center $iterm] x y
    if {$kind eq "input"} {
      set box [[$iterm getInst] getBBox]
      set sides [list \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $offset - $height}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $offset}]] \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $offset - $width}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $offset}] $y]]
      lassign [lindex [lsort -integer -index 0 $sides] 0] -> x y
    }
    while {[$block findInst [set name macro_diode_${stage}_$index]] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    incr index
    incr count
  }
  puts "macro_diodes: $count diodes added at the macros in $stage"
  return $count
}
