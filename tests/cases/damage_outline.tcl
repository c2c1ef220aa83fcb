# Writes a copy of a floorplan whose die box is one site narrower than the fixed outline,
# so that the floorplan check's outline_fixed item must fail on it.
# usage: DAMAGE_IN=floorplan.odb DAMAGE_OUT=damaged.odb openroad -exit -no_init damage_outline.tcl
read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set x1 [expr {int([$die xMin])}]
set y1 [expr {int([$die yMin])}]
set x2 [expr {int([$die xMax]) - 480}]
set y2 [expr {int([$die yMax])}]
$block setDieArea [odb::new_Rect $x1 $y1 $x2 $y2]
write_db $::env(DAMAGE_OUT)
