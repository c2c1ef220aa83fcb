# DRIVING CELLS AT THE TOP
# The delay of each input's budget driver into the model's pin, as the top's timing will count
# it: lumped, with the top's derates. Read from the wrapper that accept_wrapper.py writes.
read_liberty $::env(VIEWS_CELL_LIB)
read_liberty $::env(VIEWS_MODEL_LIB)
read_verilog $::env(VIEWS_WRAPPER).v
link_design frd_top
read_sdc $::env(VIEWS_WRAPPER).sdc
set data_inputs [all_inputs -no_clocks]
set_input_delay 0 -clock [lindex [all_clocks] 0] $data_inputs

set drives [open $::env(VIEWS_DRIVES) w]
foreach port $data_inputs {
  foreach rf {rise fall} {
    foreach delay {max min} {
      set end [lindex [find_timing_paths -${rf}_from $port -path_delay $delay] 0]
      if {$end eq ""} {
        continue
      }
      set arrival [get_property [lindex [get_property $end points] 1] arrival]
      puts $drives [list [get_full_name $port] $rf $delay [format %.5f $arrival]]
    }
  }
}
close $drives
