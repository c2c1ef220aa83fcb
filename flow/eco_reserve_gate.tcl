# ECO 1 RESERVE AT EACH STAGE, BASE
# The plan (ECO provisions) keeps 1.0 ns of setup slack at the update products' discarded
# low bits. Revision A's sign-off target checks it on the final stage's timing table
# (tools/check_eco_reserve.py), and the stages of A that repair timing for it stop here when
# their own result misses it, so that a miss is seen at the stage that makes it: the
# placement and the tree stage on their own tables, and the first repair round on the
# extraction of its result, which the second round reads first. The second round's and the
# fix passes' results are only reported (flow/fix.tcl). The 150 MHz grade keeps no reserve.
proc eco_reserve_gate {table_file {reserve 1.0}} {
  if {[info exists ::env(FRD_GRADE)]} {
    return
  }
  set handle [open $table_file]
  set rows [split [read $handle] "\n"]
  close $handle
  set found [lsearch -all -inline -glob $rows "E5_low_bits,*"]
  if {[llength $found] != 1} {
    error "ECO 1 reserve: $table_file has [llength $found] rows E5_low_bits, expected one"
  }
  set slack [lindex [split [lindex $found 0] ,] 1]
  if {![string is double -strict $slack]} {
    error "ECO 1 reserve: cannot read the slack of [lindex $found 0]"
  }
  if {$slack < $reserve} {
    error [format "ECO 1 reserve: %s keeps %.3f ns at the E5 low bits, below %.3f ns" [file tail $table_file] $slack $reserve]
  }
  puts [format "ECO 1 reserve: %s keeps %.3f ns at the E5 low bits, at least %.3f ns" [file tail $table_file] $slack $reserve]
}
