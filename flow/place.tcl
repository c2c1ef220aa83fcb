source $::env(FRD_ROOT)/flow/setup.tcl

read_db $::env(FLOW_DIR)/floorplan.odb
read_sdc $::env(FRD_ROOT)/constraints/frd.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set stage_name place
source $::env(FRD_ROOT)/flow/check_constraints.tcl

# SRAM READ REGISTERS
# Each SRAM's read data goes straight into a register, and the read is the longest path of
# the block: 5.6 ns from clock to data of the 7.27 ns period at the slow corner. Left to the
# placer, such a register drifted up to 1 mm away from its pin, towards the logic it feeds.
# Before global placement, every flop whose D pin a macro's DOUT pin drives is put beside
# that pin, just outside the macro's halo, and held there while the placer builds the rest
# around it. It is released for legalization afterwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set anchored {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$macro getITerms] {
    if {![string match *DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [[$load getMTerm] getName] ne "D" || [$inst findITerm CLK] eq "NULL"} {
        continue
      }
      # Two rows of registers alternate along the pin edge, since the pins stand closer
      # together than a register is wide.
      set step [expr {round((23.0 + 8.0 * ([llength $anchored] % 2)) * $dbu)}]
      set y [expr {$pin_y < $middle_y ? [$box yMin] - $step : [$box yMax] + $step}]
      set x [expr {$pin_x - [[$inst getMaster] getWidth] / 2}]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend anchored $inst
    }
  }
}
puts "SRAM read registers placed beside their pins: [llength $anchored]"
if {[llength $anchored] == 0} {
  error "no SRAM read register found"
}

# GLOBAL PLACEMENT
# The target density of 0.6 is well above the 0.33 of the free core, so each multiplier
# stays compact and the rest of each band is left to the wires.
global_placement -density 0.60 -timing_driven -routability_driven
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}

# SPARE CELLS
# Created beside their anchor registers once these have their places (plan, section Spare
# cells), before timing repair, so that repair and legalization see them.
source $::env(FRD_ROOT)/flow/spares.tcl

# E7 REGISTERS BESIDE THEIR MULTIPLIERS
# Each E7 term register holds the product of one prediction multiplier, and the E8 tree
# adds all of a lane's terms. The placer drew the registers towards that tree, up to 600 um
# east of their multiplier, so the E7 path ended in a long wire behind a small driver (worst
# setup path 3 of release 1.0 ends through 132 fF driven by an sg13g2_buf_2) while E8 kept
# about 0.5 ns to spare. Each E7 term register is moved onto the cell that drives its D pin,
# so that the long wire lies on the E7 to E8 path; legalization places it beside that cell.
set moved_e7 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![string match {u_lane*.e7_sin_term*} $name] && ![string match {u_lane*.e7_cos_term*} $name]} {
    continue
  }
  set d [$inst findITerm D]
  if {$d eq "NULL" || [$d getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$d getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      $inst setLocation $x $y
      incr moved_e7
    }
  }
}
puts "E7 term registers moved onto their drivers: $moved_e7"
if {$moved_e7 == 0} {
  error "no E7 term register found"
}
estimate_parasitics -placement

# TIMING REPAIR
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 0.05

# Rebuffering strings chains of small buffers onto side paths of critical nets, and the
# chains then lie on the worst paths themselves (17 in a row on E7 in the first placement).
# They are removed and the repair runs again without the buffering move. An empty list
# would make remove_buffers strip every buffer, so it is guarded.
set rebuffers [get_cells -quiet $rebuffer_pattern]
if {[llength $rebuffers]} {
  remove_buffers {*}$rebuffers
  repair_timing -setup -repair_tns 100 -setup_margin 0.05 -sequence unbuffer,sizeup,swap,clone,split
}

# DIODES AT THE MACROS
# Before legalization, beside every macro input and every gate that a macro output drives
# (flow/macro_diodes.tcl). The clock pins get theirs after the clock tree.
source $::env(FRD_ROOT)/flow/macro_diodes.tcl
macro_diodes $block place 0

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
write_db $::env(FLOW_DIR)/place.odb

# REPORTS
source $::env(FRD_ROOT)/flow/report_timing.tcl
source $::env(FRD_ROOT)/flow/eco_reserve_gate.tcl
eco_reserve_gate $table_file
