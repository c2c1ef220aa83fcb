# CLOCK PORTS UNDRIVEN
# The views are written from the sign-off constraints with one change: the clock ports get no
# driving cell, because write_timing_model counts its delay into every arc. OpenSTA can't
# remove a driving cell once it is set, so the command skips the clock ports while frd.sdc
# is read.
set views_clock_ports {clk pclk}
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
  set ports [lmap port [lindex $args end] {
    if {[get_full_name $port] in $::views_clock_ports} {
      continue
    }
    set port
  }]
  views_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
source [file join [file dirname [file normalize [info script]]] .. constraints frd.sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
