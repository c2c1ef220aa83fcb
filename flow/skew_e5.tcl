# E5 PRODUCT REGISTERS CLOCKED LATE, BASE
# ECO 1 keeps 1.0 ns of setup slack at the update products' discarded low bits, against an
# E5 register's required time (plan, ECO provisions). The low bits leave the same carry
# chain as the bits that E5 reads, a few gates earlier, so their reserve is at most what E5's
# own paths keep plus that head start, less the skew between the launching registers and the
# E5 registers. The tree builder clocked the launching registers (each harmonic's gain copy
# and Booth digit registers) up to 0.45 ns after the earliest E5 product register, and the
# repair could not win that back by sizing: release 1.5's A kept 0.837 ns, with its latest
# low bit launched 0.54 ns after the earliest E5 register's clock. Here each leaf's E5
# product registers (e5_sin_delta and e5_cos_delta, 96 registers) get a clock of their own
# behind three sg13g2_buf_4 in a row, beside them, about 0.4 ns at the slow corner on
# placement estimates. The paths out of them, into the E6 coefficient adders, had over 1.2 ns
# to spare on the tree database of release 1.5's scripts, and the paths into them come
# through the multipliers, except the scan input, whose hold the repair below mends. ECO 1's
# guard and sticky flops join the nearest leaf with a free sink, which is such a clock
# beside the product registers.
set e5_skew_patterns {u_lane*.harmonic*.e5_sin_delta* u_lane*.harmonic*.e5_cos_delta*}
set e5_skew_depth 3
proc e5_clock_arrivals {insts} {
  set arrivals {}
  foreach inst $insts {
    lappend arrivals [get_property [get_pins [pin_name [$inst findITerm CLK]]] arrival_max_rise]
  }
  return $arrivals
}
set e5_groups [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set hit 0
  foreach pattern $e5_skew_patterns {
    if {[string match $pattern $name]} {
      set hit 1
    }
  }
  if {!$hit} {
    continue
  }
  # Other cells carry a register's name too, such as the tie cell on its reset pin.
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    continue
  }
  if {[$clock_pin getNet] eq "NULL"} {
    error "E5 product register $name has no clock"
  }
  dict lappend e5_groups [[$clock_pin getNet] getName] $inst
}
set e5_registers [concat {*}[dict values $e5_groups]]
if {[llength $e5_registers] != 96} {
  error "expected 96 E5 product registers, found [llength $e5_registers]"
}
estimate_parasitics -placement
set before [e5_clock_arrivals $e5_registers]
set e5_skew_buffers 0
dict for {leaf insts} $e5_groups {
  set x 0
  set y 0
  set pins {}
  foreach inst $insts {
    set clock_pin [$inst findITerm CLK]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
    lappend pins [pin_name $clock_pin]
  }
  set location [list [expr {double($x) / [llength $insts] / $dbu}] [expr {double($y) / [llength $insts] / $dbu}]]
  for {set level 0} {$level < $e5_skew_depth} {incr level} {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pins] \
      -buffer_name clkbuf_e5_$e5_skew_buffers -net_name clknet_e5_$e5_skew_buffers -location $location
    incr e5_skew_buffers
  }
}
estimate_parasitics -placement
set after [e5_clock_arrivals $e5_registers]
set shifts [lmap a $after b $before {expr {$a - $b}}]
puts [format "E5 product registers clocked late: %d registers on %d leaves, %d buffers; earliest clock %.3f ns before, %.3f ns after; shift %.3f to %.3f ns" \
  [llength $e5_registers] [dict size $e5_groups] $e5_skew_buffers \
  [tcl::mathfunc::min {*}$before] [tcl::mathfunc::min {*}$after] [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
