# Writes a copy of a placed database with one diode at the macros gone: the one on the net of
# the first macro's A_ADDR[0] pin, so that the floorplan check's macro_diodes item must fail.
# usage: DAMAGE_IN=place.odb DAMAGE_OUT=damaged.odb openroad -exit -no_init damage_diodes.tcl
read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]
set gone ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm {A_ADDR[0]}] getNet]
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      set gone [$iterm getInst]
      break
    }
  }
  break
}
if {$gone eq ""} {
  error "damage_diodes: no diode on the first macro's A_ADDR\[0\] net in $::env(DAMAGE_IN)"
}
puts "damage_diodes: [$gone getName] removed"
odb::dbInst_destroy $gone
write_db $::env(DAMAGE_OUT)
