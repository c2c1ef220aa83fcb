read_db $::env(IMAGE_ODB)

set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# PLACEMENT
save_image -area $area -width 640 $::env(IMAGE_FILE)

# CONGESTION
# The heat map needs the router's own grid, so the first global route is run again here.
if {[info exists ::env(CONGESTION_FILE)]} {
  source $::env(FRD_ROOT)/flow/layer_capacity.tcl
  global_route -allow_congestion
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing rebuild
  gui::set_heatmap Routing ShowLegend 1
  save_image -area $area -width 640 $::env(CONGESTION_FILE)
  gui::dump_heatmap Routing [file rootname $::env(CONGESTION_FILE)].csv
}

# SPARE CELLS
# The cells alone, with every spare cell and its ties highlighted, so that each group shows as
# one mark (plan, section Spare cells).
if {[info exists ::env(SPARES_FILE)]} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name spare_* -highlight 0
  save_image -area $area -width 640 $::env(SPARES_FILE)
}
