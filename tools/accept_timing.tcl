# usage: ACCEPT_LIBERTY="LIB ..." ACCEPT_NETLIST=V ACCEPT_TOP=TOP ACCEPT_SDC=SDC ACCEPT_TABLE=OUT
#        [ACCEPT_SPEF=SPEF] [FRD_MODE=func] sta -no_init -exit accept_timing.tcl
foreach name {ACCEPT_LIBERTY ACCEPT_NETLIST ACCEPT_TOP ACCEPT_SDC ACCEPT_TABLE} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set inputs [concat $::env(ACCEPT_LIBERTY) $::env(ACCEPT_NETLIST) $::env(ACCEPT_SDC)]
if {[info exists ::env(ACCEPT_SPEF)]} {
  lappend inputs $::env(ACCEPT_SPEF)
}
foreach file $inputs {
  if {![file isfile $file]} {
    puts "FAIL missing input $file"
    exit 1
  }
}

# DESIGN
foreach liberty $::env(ACCEPT_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(ACCEPT_NETLIST)
link_design $::env(ACCEPT_TOP)
set ::clock_tree_built 1
read_sdc $::env(ACCEPT_SDC)
# The SPEF comes after the constraints, because OpenSTA times a later set_load wrongly until
# the parasitics are read again.
if {[info exists ::env(ACCEPT_SPEF)]} {
  read_spef $::env(ACCEPT_SPEF)
}

# PORT TIMES
# Each port is timed for a rising and a falling transition. Every time counts from the clock edge at the clock port. An input's required time is the
# latest (setup) or earliest (hold) time at which its external delay may end, so it holds the
# driving cell, the path to the register and the clock's latency. An output's time is its
# latest or earliest arrival.
proc worst_end {ends} {
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

set table [open $::env(ACCEPT_TABLE) w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  foreach rf {rise fall} {
    foreach {delay check} {max setup min hold} {
      if {$direction eq "input"} {
        set end [worst_end [find_timing_paths -${rf}_from $port -path_delay $delay -group_path_count 1]]
      } else {
        set end [worst_end [find_timing_paths -${rf}_to $port -path_delay $delay -group_path_count 1]]
      }
      if {$end eq ""} {
        puts $table [list $name $check $rf none]
        continue
      }
      set slack [get_property $end slack]
      set points [get_property $end points]
      if {$direction eq "input"} {
        set start [get_property [lindex $points 0] arrival]
        set time [expr {$delay eq "max" ? $start + $slack : $start - $slack}]
      } else {
        set time [get_property [lindex $points end] arrival]
      }
      puts $table [list $name $check $rf [format %.4f $time] [format %.4f $slack] [get_full_name [get_property $end endpoint_clock]]]
    }
  }
}
close $table
puts "wrote $::env(ACCEPT_TABLE)"
