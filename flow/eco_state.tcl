# The state of every instance before an ECO round: master and place, and the net on each pin.
# The ECO routing compares the database with it to find the wires that must go.
proc eco_pin_nets {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}

proc eco_snapshot {block} {
  global before before_pins
  set before [dict create]
  set before_pins [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    dict set before_pins [$inst getName] [eco_pin_nets $inst]
  }
}
