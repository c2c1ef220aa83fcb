# CORNER PARASITICS
# Sign-off times the slow corner with maximum and the fast corner with minimum capacitance,
# 12% from the extracted value. A copy of the SPEF for each corner carries that scale in its
# unit line, so that the flow's own timing sees the same loads.
proc write_corner_spefs {spef} {
  set in [open $spef]
  set text [read $in]
  close $in
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
      error "$spef has no capacitance unit line to scale"
    }
    set out [open [file rootname $spef].$corner.spef w]
    puts -nonewline $out $scaled
    close $out
  }
}

proc read_corner_spefs {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $spef].$corner.spef
  }
}

# PORT BUDGETS ON THE WIRES
# The SDC's port budgets count from the register clock pin nearest the mean clock arrival
# (at_mean_arrival of the sign-off command's SDC helper), which is picked when the SDC is
# read. Read before the parasitics, it is picked on arrivals without wires: in A's first
# build with the bypass gates the pin so picked arrived 0.30 ns before the mean once the
# extracted wires were in, and the fix stage sized the input ports' paths against budgets
# 0.30 ns looser than sign-off's (iq0_valid to u_lane0.suppress_left_q[0]: +0.18 ns in the
# flow, -0.114 ns at sign-off). A stage that times on parasitics therefore reads them before
# the SDC, or, where it makes them itself, reads the SDC again once they are in.
proc read_constraints_on_parasitics {} {
  read_sdc $::env(FRD_ROOT)/constraints/frd.sdc
}
