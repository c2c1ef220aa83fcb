# CLOCK TREE ESTIMATE AT THE TYPICAL CORNER
# usage: ODB=DATABASE [SPEF=FILE] FRD_ROOT=. openroad -exit -no_init tools/clock_estimate.tcl
# Reads a database after the clock tree stage, with the typical libraries, the functional
# constraints and propagated clocks, and prints: the clock cells by master, the mean and
# range of the register clock arrivals, report_power (default activity: the clock group
# toggles with its clock, other nets at the tool's default, so only the clock row is a
# figure to compare), the clock skew, the slew at register clock pins and the histogram of
# leaf sizes. Without SPEF the wires are estimated from placement.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_db $::env(ODB)
set ::clock_tree_built 1
set ::env(FRD_MODE) func
read_sdc $::env(FRD_ROOT)/constraints/frd.sdc
source $platform_dir/setRC.tcl
foreach c [all_clocks] { set_propagated_clock $c }
if {[info exists ::env(SPEF)]} { read_spef $::env(SPEF) } else { estimate_parasitics -placement }
set block [ord::get_db_block]
set masters {}
set clock_cells 0
foreach inst [$block getInsts] {
  set m [[$inst getMaster] getName]
  set n [$inst getName]
  if {[string match clk* $n] && ([string match sg13g2_buf* $m] || [string match sg13g2_inv* $m])} {
    dict incr masters $m
    incr clock_cells
  }
}
puts "clock cells $clock_cells: $masters"
set arr {}
foreach pin [get_pins -hierarchical */CLK] {
  set a [get_property $pin arrival_max_rise]
  if {$a eq "" || $a eq "INF"} continue
  lappend arr $a
}
set arr [lsort -real $arr]
set sum 0; foreach a $arr {set sum [expr {$sum+$a}]}
puts [format "register clock arrival typ: %d pins, mean %.3f min %.3f max %.3f" [llength $arr] [expr {$sum/[llength $arr]}] [lindex $arr 0] [lindex $arr end]]
report_power
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
set worst 0; set wpin ""
set slews {}
foreach pin [get_pins -hierarchical */CLK] {
  set s [get_property $pin slew_max]
  if {$s eq "" || $s eq "INF"} continue
  lappend slews $s
  if {$s > $worst} { set worst $s; set wpin [get_full_name $pin] }
}
set slews [lsort -real $slews]
puts [format "register clock slew typ: max %.1f ps at %s, 99th %.1f ps, median %.1f ps" [expr {$worst*1000}] $wpin [expr {[lindex $slews [expr {int(0.99*[llength $slews])}]]*1000}] [expr {[lindex $slews [expr {[llength $slews]/2}]]*1000}]]
# leaves
set leaves {}
foreach inst [$block getInsts] {
  set it [$inst findITerm CLK]
  if {$it ne "NULL" && [$it getNet] ne "NULL"} { dict incr leaves [[$it getNet] getName] }
}
set h {}
dict for {n c} $leaves { dict incr h $c }
puts "leaf histogram: [lsort -stride 2 -integer $h]"
