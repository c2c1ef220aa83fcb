# Writes a copy of a placed database with two faults in its spare cells, each of which the
# floorplan check's spare_cells item must find: one spare inverter of the core registers'
# first group is gone, and one input of a spare NAND2 in the APB read path is left floating.
# usage: DAMAGE_IN=place.odb DAMAGE_OUT=damaged.odb openroad -exit -no_init damage_spares.tcl
read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]
set gone [$block findInst spare_core_regs_0_inv_0]
set floating [$block findInst spare_apb_read_0_nand2_0]
if {$gone eq "NULL" || $floating eq "NULL"} {
  error "damage_spares: the spare cells to damage are not in $::env(DAMAGE_IN)"
}
$gone setDoNotTouch 0
foreach iterm [$gone getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
}
odb::dbInst_destroy $gone
$floating setDoNotTouch 0
set pin [$floating findITerm B]
[$pin getNet] setDoNotTouch 0
$pin disconnect
write_db $::env(DAMAGE_OUT)
