# ANTENNAS AFTER DETAILED ROUTING
# The diodes from global routing do not see the detailed wires: the first routed layout had
# 11 nets over the ratio of 200, most on Metal4 into the SRAM address pins. Diodes are put
# on the routed nets with 20% margin and the router runs again, up to three rounds. Nets
# that still break the rule are left to sign-off, which counts the same rule and fails them.
# The router is the one of flow/detail_route.tcl.
source $::env(FRD_ROOT)/flow/detail_route.tcl
set antenna_report $::env(FLOW_DIR)/reports/$stage_name.antenna.rpt
set round 0
while {[set violations [check_antennas -report_file $antenna_report]] > 0 && $round < 3} {
  incr round
  puts "antenna round $round: $violations nets"
  repair_antennas -iterations 1 -ratio_margin 20
  detail_route_changed $::env(FLOW_DIR)/reports/$stage_name.drc.rpt
}
puts "antennas: $violations nets over the ratio after $round rounds of diodes"
