read_db $::env(VIEWS_FLOW_DIR)/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set views_dir $::env(VIEWS_DIR)

# ABSTRACT
# Every layer that the block uses is blocked over the whole box. The post-processing cuts the
# obstructions to the L and clears them around the pins.
write_abstract_lef -bloat_occupied_layers $views_dir/frd.abstract.lef

# NOTCH
set property [odb::dbStringProperty_find $block frd_notch]
if {$property eq "NULL"} {
  error "views_abstract.tcl: the database has no frd_notch property"
}
set outline [open $views_dir/frd.outline w]
puts $outline "notch [lmap value [$property getValue] {format %.3f $value}]"

# CHIP LAYER
# TopMetal2 is the chip's. The notch's own obstruction covers it in the database, so the
# abstract leaves it out only when no supply shape of the block uses it.
set chip_layers {TopVia2 TopMetal2}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        set layer [$shape getTechLayer]
      } elseif {[$shape getTechVia] ne "NULL"} {
        set layer [[$shape getTechVia] getTopLayer]
      } else {
        set layer [[$shape getBlockVia] getTopLayer]
      }
      if {[$layer getName] in $chip_layers} {
        error "views_abstract.tcl: net [$net getName] has a shape on [$layer getName]"
      }
    }
  }
}
puts $outline "free TopMetal2"

# SPACINGS
set dbu [$block getDbUnitsPerMicron]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $outline "spacing [$layer getName] [format %.3f [expr {double([$layer getSpacing]) / $dbu}]]"
  }
}
close $outline
