source $::env(FRD_ROOT)/flow/setup.tcl

read_verilog $::env(FLOW_DIR)/results/1_synth.v
link_design frd
read_sdc $::env(FRD_ROOT)/constraints/frd.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# KEPT NETS AND CELLS
# Synthesis marks the ECO provisions with a keep attribute, which the netlist reader drops.
# They are found in the netlist text and their nets set dont_touch, so that tie and buffer
# repair leave the rounding ties and the low product bits as they are. The tie cells
# themselves stay free, because global_connect skips the supply pins of a dont_touch cell.
set netlist [open $::env(FLOW_DIR)/results/1_synth.v]
set text [read $netlist]
close $netlist
set kept_nets {}
set kept_cells {}
foreach {match kind name} [regexp -all -inline {\(\* keep = [^*]*\*\)\s*(?:\(\*[^*]*\*\)\s*)*(wire|sg13g2_\w+)\s+(?:\[[0-9:]+\]\s+)?\\?(\S+)} $text] {
  if {$kind eq "wire"} {
    lappend kept_nets $name
  } else {
    lappend kept_cells $name
  }
}
unset text
set kept {}
foreach name $kept_nets {
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    error "kept net $name is not in the design"
  }
  lappend kept $net
}
foreach name $kept_cells {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "kept cell $name is not in the design"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend kept [$iterm getNet]
    }
  }
}
foreach net $kept {
  $net setDoNotTouch 1
}
puts "kept: [llength $kept_nets] nets, [llength $kept_cells] cells"

# SYNTHESIS BUFFERS AND TIES
# Ties are split first, since one tie can drive several synthesis buffers.
set stdcell_library [get_name [get_property [lindex [get_lib_cells */sg13g2_tielo] 0] library]]
repair_tie_fanout -separation 0 $stdcell_library/sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 $stdcell_library/sg13g2_tiehi/L_HI
remove_buffers

# OUTLINE
# The chip reserves a fixed outline for the block: a box of 2,608.32 x 1,632.96 um with a
# notch of 912.96 x 653.94 um in the northeast, given here in sites and rows. Margins are
# whole tracks in x and whole rows in y. The figures were derived once, at RTL freeze, from
# the synthesized area at 46% utilization of the L core, a 1.6:1 box and a notch of 35% of
# its width and 40% of its height (doc/plan.rst, Floorplan). That derivation is still
# computed and printed here, beside the utilization that the fixed outline gives, but it no
# longer sizes anything.
set utilization 0.46
set aspect 1.6
set notch_width_share 0.35
set notch_height_share 0.40
set site_width 0.48
set row_height 3.78
set margin_x 10.08
set margin_y 11.34
set fixed_core_sites 5392
set fixed_core_rows 426
set fixed_notch_sites 1902
set fixed_notch_rows 173

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set target_area [expr {($cell_area + $macro_area) / $utilization}]

# The derivation, for the log only. Core L area as a function of box height H with
# W = aspect * H: (W - 2 mx)(H - 2 my) - notch_w * notch_h * W * H
set a [expr {$aspect - $notch_width_share * $notch_height_share * $aspect}]
set b [expr {-2.0 * ($margin_y * $aspect + $margin_x)}]
set c [expr {4.0 * $margin_x * $margin_y - $target_area}]
set box_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set box_width [expr {$aspect * $box_height}]
set derived_height [expr {2 * $margin_y + ceil(($box_height - 2 * $margin_y) / $row_height) * $row_height}]
set derived_width [expr {2 * $margin_x + ceil(($box_width - 2 * $margin_x) / $site_width) * $site_width}]
puts [format "derived at %.0f%% utilization: box %.2f x %.2f um (not used)" \
  [expr {100 * $utilization}] $derived_width $derived_height]

# The fixed outline.
set die_height [expr {2 * $margin_y + $fixed_core_rows * $row_height}]
set die_width [expr {2 * $margin_x + $fixed_core_sites * $site_width}]
set notch_height [expr {$fixed_notch_rows * $row_height}]
set notch_width [expr {$fixed_notch_sites * $site_width}]
set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]

set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$die_width - $margin_x}]
set core_top [expr {$die_height - $margin_y}]
set core_notch_x [expr {$notch_x - $margin_x}]
set core_notch_y [expr {$notch_y - $margin_y}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) - ($core_right - $core_notch_x) * ($core_top - $core_notch_y)}]

puts [format "standard cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "die %.2f x %.2f um (%.3f:1), notch %.2f x %.2f um" $die_width $die_height [expr {$die_width / $die_height}] $notch_width $notch_height]
puts [format "L core %.0f um2, utilization %.2f%%" $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# The floorplan check reads the sizing, the notch and the halo from the database.
odb::dbDoubleProperty_create $block frd_sized_cell_area $cell_area
odb::dbDoubleProperty_create $block frd_sized_macro_area $macro_area

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_bottom $core_right $core_notch_y \
                $core_notch_x $core_notch_y $core_notch_x $core_top $core_left $core_top]

# TRACKS
# Metal1 to Metal5 use the cell grid: 0.48 um across the sites and 0.42 um along the rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ROUTING LAYERS
# Signals stay on Metal2 to Metal5. Metal1 is left to pin access and the rails, and the
# TopMetal layers belong to the grid and the chip.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# NOTCH
# The tone synthesizer fills the notch, so it gets no cells and no metal of this block.
odb::dbBlockage_create $block [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
odb::dbStringProperty_create $block frd_notch [list $notch_x $notch_y $die_width $die_height]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

# MACROS
# Each lane's band lies between two rows of two macros. The outer rows stand at the north
# and south core edges and the inner rows back to back along the middle, all with their
# pin edge facing the band (R0 has its pins on the south edge, MX on the north edge). The
# snapshot macros face each other in the southeast with the CORDIC between them.
set macro_width 702.83
set macro_height 136.97
set macro_gap 40.32
set middle_gap 7.56
set halo 20.0
odb::dbDoubleProperty_create $block frd_halo $halo

set row_width [expr {2 * $macro_width + $macro_gap}]
set west_x $core_left
set east_x [expr {$core_left + $macro_width + $macro_gap}]
set middle_y [expr {round(($core_bottom + $core_top) / 2.0 / $row_height) * $row_height}]

set lane0_outer_y [expr {floor(($core_top - $macro_height) * 200) / 200}]
set lane0_inner_y [expr {$middle_y + $middle_gap / 2}]
set lane1_inner_y [expr {$middle_y - $middle_gap / 2 - $macro_height}]
set lane1_outer_y $core_bottom

# Free height of the southeast region split in three: south pins, CORDIC, notch edge
set southeast_free [expr {$core_notch_y - $core_bottom - 2 * $macro_height}]
set snapshot_x [expr {round(($notch_x + ($core_right - $notch_x - $macro_width) / 2) / $site_width) * $site_width}]
set snapshot1_y [expr {round(($core_bottom + $southeast_free / 3) / $row_height) * $row_height}]
set snapshot0_y [expr {round(($core_notch_y - $southeast_free / 3 - $macro_height) / $row_height) * $row_height}]

# Column and row of each macro role, and the height and orientation of each row
set slots [dict create \
  calibration  [list $west_x outer] \
  model0       [list $east_x outer] \
  harmonic0    [list $west_x inner] \
  harmonic1    [list $east_x inner]]
set row_y [dict create \
  0,outer [list $lane0_outer_y R0] 0,inner [list $lane0_inner_y MX] \
  1,outer [list $lane1_outer_y MX] 1,inner [list $lane1_inner_y R0]]

set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_name} {
    continue
  }
  set name [$inst getName]
  set plain [string map {\\ ""} $name]
  if {![regexp {^u_lane([01])\.(calibration|model0|harmonic\[([0-9])\]\.model|snapshot)_memory\.} $plain -> lane role harmonic]} {
    error "macro $plain has no slot in the floorplan"
  }
  if {$role eq "snapshot"} {
    if {$lane == 0} {
      set location [list $snapshot_x $snapshot0_y]
      set orientation R0
    } else {
      set location [list $snapshot_x $snapshot1_y]
      set orientation MX
    }
  } else {
    set slot [dict get $slots [expr {$harmonic eq "" ? $role : "harmonic$harmonic"}]]
    lassign [dict get $row_y $lane,[lindex $slot 1]] y orientation
    set location [list [lindex $slot 0] $y]
  }
  place_macro -macro_name $name -location $location -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend placed $name
}
if {[llength $placed] != 10} {
  error "expected ten macros, placed [llength $placed]"
}

# Keep-out around each macro, clipped to the core
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pad [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $pad, round($core_left * $dbu))}] \
    [expr {max([$box yMin] - $pad, round($core_bottom * $dbu))}] \
    [expr {min([$box xMax] + $pad, round($core_right * $dbu))}] \
    [expr {min([$box yMax] + $pad, round($core_top * $dbu))}]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# PINS
# Pins sit on the nearest track of their edge layer: Metal3 on west-facing edges, Metal2 on
# south-facing ones. Notch pins stand just outside the notch.
proc place_pin_row {ports layer edge start pitch} {
  global notch_x notch_y
  set position $start
  foreach port $ports {
    switch $edge {
      west { set location [list 0.36 $position] }
      notch_west { set location [list [expr {$notch_x - 0.36}] $position] }
      notch_south { set location [list $position [expr {$notch_y - 0.36}]] }
      south { set location [list $position 0.36] }
    }
    place_pin -pin_name $port -layer $layer -location $location -placed_status
    set position [expr {$position + $pitch}]
  }
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

set lane_pins {}
foreach lane {0 1} {
  dict set lane_pins $lane [concat [port_names iq${lane}_data*] iq${lane}_valid iq${lane}_chan_zero]
}
set band0_y [expr {($lane0_inner_y + $macro_height + $lane0_outer_y) / 2}]
set band1_y [expr {($lane1_outer_y + $macro_height + $lane1_inner_y) / 2}]
set west_pitch 3.78
foreach lane {0 1} band [list $band0_y $band1_y] {
  set ports [dict get $lane_pins $lane]
  set start [expr {round(($band - $west_pitch * ([llength $ports] - 1) / 2) / 0.42) * 0.42}]
  place_pin_row $ports Metal3 west $start $west_pitch
}

# Lane 0's tone word beside its band on the notch's west edge, lane 1's at the west end
# of the notch's south edge, nearest the corridor
set tone0 [concat [port_names tone0_freq*] tone0_valid]
set tone1 [concat [port_names tone1_freq*] tone1_valid]
set tone_low [expr {max($notch_y, $lane0_inner_y + $macro_height + $halo)}]
set tone_high [expr {$lane0_outer_y - $halo}]
set tone_pitch 3.78
set start [expr {round((($tone_low + $tone_high) / 2 - $tone_pitch * ([llength $tone0] - 1) / 2) / 0.42) * 0.42}]
place_pin_row $tone0 Metal3 notch_west $start $tone_pitch
set tone_pitch 3.84
place_pin_row $tone1 Metal2 notch_south [expr {$notch_x + 30.24}] $tone_pitch

# South edge, east of lane 1's rows, from the clock at the corridor to the APB clock
set south [concat clk rst_n test_mode scan_en \
  [lrange [port_names scan_in*] 0 6] [lrange [port_names scan_out*] 0 6] \
  ramp_strobe res_ready res_valid [port_names res_data*] \
  apb_sel apb_enable apb_write [port_names apb_addr*] [port_names apb_wdata*] \
  [port_names apb_rdata*] apb_ready apb_slverr \
  scan_in\[7\] scan_out\[7\] presetn pclk]
set south_start [expr {$core_left + $row_width + 2 * $halo}]
set south_end [expr {$core_right - 30.0}]
set south_pitch [expr {floor(($south_end - $south_start) / ([llength $south] - 1) / $site_width) * $site_width}]
place_pin_row $south Metal2 south [expr {ceil($south_start / $site_width) * $site_width}] $south_pitch

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}

# SCAN FLOPS
# Every flop becomes its scan twin here, ahead of the power grid, because scan_replace
# crashes on IHP once the grid exists. The chains are stitched after placement.
# scan_replace skips flops on a dont_touch net, so the kept nets are released around it.
set_dft_config -max_chains 8 -clock_mixing no_mix
foreach net $kept {
  $net setDoNotTouch 0
}
scan_replace
foreach net $kept {
  $net setDoNotTouch 1
}

# POWER GRID
# Metal1 rails under the cells feed up to TopMetal1 straps, which are also the block's
# supply pins. Metal5 straps cross each macro, with VDD straps on both its VDD! and its
# VDDARRAY! part, and reach up to TopMetal1.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

define_pdn_grid -name sram -macro -cells $sram_name -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# CONSTRAINTS
set stage_name floorplan
source $::env(FRD_ROOT)/flow/check_constraints.tcl

report_design_area
write_db $::env(FLOW_DIR)/floorplan.odb
