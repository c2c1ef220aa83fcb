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
