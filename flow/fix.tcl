source $::env(FRD_ROOT)/flow/setup.tcl

# LAST ELECTRICAL VIOLATIONS, AS AN ECO ON THE ROUTED DATABASE
# The second repair round decides on the extraction of the first round's wires, and the
# nets that its own buffers make have no extracted wires while it decides (EST-0027). In
# the rebuilt A of release 1.1 that left, on the extraction of its result, two long-wire
# buffers driving 335 and 320 fF against the limit of 300 fF and one SRAM data pin at
# 0.605 ns of slew against 0.595 ns. This stage reads the second round's database with the
# extraction of that very database (repair2.spef) and mends each net that still misses, as
# set out below. Only the new and resized cells are placed, and only the nets on their pins
# are routed again. The final stage checks the limits again on its own extraction and fails
# on any miss that is left.
#
# SETUP BY SIZING (FIX_SETUP=1, the default from release 1.2)
# The second round repairs setup to 0.1 ns on the first round's extraction, and the ECO
# routing of its own changes took A's worst path of release 1.1 back to 0.049 ns. With
# FIX_SETUP=1 this stage reads the functional mode's constraints and sizes up cells on paths
# under 0.1 ns of setup slack, on the extraction of the second round's result. Sizing alone
# keeps every net's extracted wires: a pin swap reconnects nets that then have none
# (EST-0027), and the repair's figure is too good on them (0.105 ns after a swap, 0.032 ns at
# sign-off, in the trial; run record Setup sizing in the fix stage, a trial). FIX_SETUP=0
# leaves the stage as release 1.1 had it.
#
# SECOND PASS (FIX_IN=fix, FIX_OUT=fix2)
# Every build ends with a second pass, which reads the first pass's database with its own
# extraction, mends the electrical misses left and sizes again. The 150 MHz grade's first
# pass left 3 setup endpoints of E4 at -0.138 ns and one SRAM data input at -0.011 ns of hold,
# at sign-off, so its second pass also clocks each register still under 0.1 ns of setup
# slack late by an sg13g2_buf_4 at a time while the paths out of it keep 0.3 ns, splits clock
# wires that are too long, and repairs hold.
set fix_setup [expr {[info exists ::env(FIX_SETUP)] && $::env(FIX_SETUP) eq "1"}]
if {$fix_setup} {
  set ::FRD_MODE func
}
set fix_in [expr {[info exists ::env(FIX_IN)] ? $::env(FIX_IN) : "repair2"}]
set fix_out [expr {[info exists ::env(FIX_OUT)] ? $::env(FIX_OUT) : "fix"}]
set second_pass [expr {$frd_grade eq "150" && $fix_out eq "fix2"}]
read_db $::env(FLOW_DIR)/$fix_in.odb
set ::clock_tree_built 1
read_sdc $::env(FRD_ROOT)/constraints/frd.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set stage_name $fix_out
source $::env(FRD_ROOT)/flow/check_constraints.tcl
source $::env(FRD_ROOT)/flow/corner_spef.tcl
# The corner parasitics of flow/corner_spef.tcl with every capacitance a further fraction
# higher, since this stage mends the electrical limits with a margin: sign-off extracts the
# final layout again, and its loads came out up to 0.3% above the flow's (a placement buffer
# at 300.9 fF against 300 in release 1.2's first build of A). The copies are written beside
# the SPEF.
proc read_corner_spefs_margin {spef margin} {
  set in [open $spef]
  set text [read $in]
  close $in
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scale [format %.4f [expr {$scale * (1.0 + $margin)}]]
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
      error "$spef has no capacitance unit line to scale"
    }
    set name [file rootname $spef].$corner.margin.spef
    set out [open $name w]
    puts -nonewline $out $scaled
    close $out
    read_spef -corner $corner $name
  }
}

# With 2% more capacitance than the extraction gives, so that sign-off's own extraction of
# the result still meets the limits.
read_corner_spefs_margin $::env(FLOW_DIR)/$fix_in.spef 0.02
read_constraints_on_parasitics
# The input's timing table on that extraction, for the record. It is not held to ECO 1's
# reserve (flow/eco_reserve_gate.tcl): this stage exists to mend what the round before left,
# and the table's reserve counts from the worst E5 register, whichever it is. In the first
# build with the late product clocks, a net that the second repair round routed again left
# a buffer of 0.47 pF at 2.9 ns of slew, E5 at -1.22 ns at e5_offset[30], and so the reserve
# read 0.647 ns on the second round's result while the low bits came no later than on the
# first round's (8.103 ns against 8.082 ns).
set stage_name ${fix_in}_extracted
source $::env(FRD_ROOT)/flow/report_timing.tcl
set stage_name $fix_out
source $::env(FRD_ROOT)/flow/electrical.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental

# The functional mode's case analysis holds scan_en and test_mode at 0, and the timer then
# leaves the slew and capacitance of their nets unchecked. Those nets still switch in the
# shift mode, which sign-off checks too: the bypass gates' test enables take test_mode's tree
# out to the lanes, and a buffer of it drove 340 fF against 300 in A's first build with
# them, unseen by this stage. The violators are therefore judged with that case analysis
# lifted, and it is set again for the setup sizing.
if {$fix_setup} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
}
set violators [electrical_violators $::env(FLOW_DIR)/reports/$fix_out.electrical.txt]
puts "fix: [llength $violators] pins miss a slew or capacitance limit on the extracted layout"
# The violations are taken net by net. A net whose driver misses a limit is mended at the
# driver, since buffers beside its loads would leave the driver's own miss and every other
# load's: a buffer of at most sg13g2_buf_2 goes to sg13g2_buf_4 in its place (the scan
# enable's tree of release 1.2's first build had an sg13g2_buf_1 driving 0.49 pF at 2.9 ns),
# and any other driver keeps its nearer loads while an sg13g2_buf_8 drives the farther half.
# A net whose driver meets the limits gets a buffer beside each load pin that misses.
set by_net [dict create]
foreach name $violators {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set net_name [get_full_name $net]
  dict lappend by_net $net_name $name
}
set count 0
dict for {net_name names} $by_net {
  set net [get_nets $net_name]
  set driver [driver_pin_of $net]
  if {$driver eq ""} {
    error "fix: [lindex $names 0] is on a net without a driver"
  }
  set driver_cell [get_cells -of_objects $driver]
  if {[string match clkbuf_* [get_full_name $driver_cell]]} {
    error "fix: [lindex $names 0] is on a clock net, which this stage leaves to the tree"
  }
  set driver_misses [expr {[lsearch -exact $names [get_full_name $driver]] >= 0}]
  if {!$driver_misses} {
    foreach name $names {
      set pin [get_pins $name]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [pin_location $pin] \
        -buffer_name fix_load_$count -net_name fix_load_net_$count
      puts "fix: $name gets a buffer beside it"
      incr count
    }
    continue
  }
  set driver_master [get_property [get_lib_cells -of_objects $driver_cell] name]
  if {[regexp {^sg13g2_buf_([12])$} $driver_master]} {
    replace_cell $driver_cell sg13g2_buf_4
    puts "fix: [get_full_name $driver_cell] goes from $driver_master to sg13g2_buf_4"
    incr count
    continue
  }
  lassign [pin_location $driver] driver_x driver_y
  set loads {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    lassign [pin_location $load] x y
    lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $load]
  }
  set loads [lsort -real -index 0 $loads]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  set sum_x 0.0
  set sum_y 0.0
  set pins {}
  foreach load $far {
    lassign $load distance x y load_pin
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend pins $load_pin
  }
  # Halfway between the driver and the middle of the farther loads, so that each of the
  # two drivers takes about half of the wire.
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
    -location [list [expr {($driver_x + $sum_x / [llength $far]) / 2}] [expr {($driver_y + $sum_y / [llength $far]) / 2}]] \
    -buffer_name fix_split_$count -net_name fix_split_net_$count
  puts "fix: $net_name keeps [expr {[llength $loads] - [llength $far]}] loads, a buffer drives the other [llength $far]"
  incr count
}
puts "fix: $count repairs on [dict size $by_net] nets"
if {$fix_setup} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  # The sizing move also swaps pins in its last phase. A swapped net has no extracted wires
  # here (EST-0027), so the figure after a swap is optimistic: the grade's second pass in
  # release 1.4's first build read -0.024 ns where sign-off found -0.062 ns. The swaps still
  # gain: the same pass without them left -0.114 ns on its extraction (run record Release 1.4
  # run). They are kept.
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -sequence sizeup
}

if {$second_pass} {
  source $::env(FRD_ROOT)/flow/fix_late.tcl
}

# Diodes at the macros where the repairs left a pin without one (flow/macro_diodes.tcl).
source $::env(FRD_ROOT)/flow/macro_diodes.tcl
macro_diodes $block $fix_out 1

# Unchanged cells are locked while the new and resized ones are legalized.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set wire_net [$iterm getNet]
    if {$wire_net ne "NULL" && ![$wire_net isSpecial] && [$wire_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$wire_net getWire]
    }
  }
}
global_route -end_incremental
check_placement -verbose

set_thread_count $::env(THREADS)
source $::env(FRD_ROOT)/flow/detail_route.tcl
detail_route_changed $::env(FLOW_DIR)/reports/$fix_out.drc.rpt
source $::env(FRD_ROOT)/flow/antennas.tcl

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $::env(FLOW_DIR)/$fix_out.odb
