# LIBRARIES
# One corner a session: with several loaded, write_timing_model gives every view the slow
# corner's clock-to-output.
set corner $::env(VIEWS_CORNER)
set flow_dir $::env(VIEWS_FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_name RM_IHPSG13_2P_256x32_c2_bm_bist

switch $corner {
  slow {
    set cell_lib sg13g2_stdcell_slow_1p08V_125C
    set sram_lib ${sram_name}_slow_1p08V_125C
    set spef final.slow.spef
  }
  typ {
    set cell_lib sg13g2_stdcell_typ_1p20V_25C
    set sram_lib ${sram_name}_typ_1p20V_25C
    set spef final.spef
  }
  fast {
    set cell_lib sg13g2_stdcell_fast_1p32V_m40C
    set sram_lib ${sram_name}_fast_1p32V_m55C
    set spef final.fast.spef
  }
  default {
    error "views_liberty.tcl: unknown corner $corner"
  }
}

define_corners $corner
read_liberty $platform_dir/lib/$cell_lib.lib
read_liberty $sram_dir/lib/$sram_lib.lib

# DESIGN
# The SPEF is read after the constraints, because OpenSTA times a later set_load wrongly
# until the parasitics are read again.
read_db $flow_dir/final.odb
set ::clock_tree_built 1
set ::FRD_MODE func
read_sdc $::env(FRD_ROOT)/flow/views.sdc
read_spef $flow_dir/$spef

# CHECKS WITH THE BLOCK'S VARIATION
# write_timing_model ignores set_timing_derate, and the top derates only the model's delay
# arcs. Each setup and hold value is therefore taken again from the flat paths with the
# block's 5% derates and without uncertainty. It counts from the end of the input delay, so
# it holds the budget's driving cell into the port's net, which views_liberty.py takes out
# again as the top will see it. Paths under set_max_delay keep the model's value.
set_clock_uncertainty 0 [all_clocks]

proc worst_end {ends} {
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

set checks [open $views_dir/frd_$corner.checks w]
foreach port [all_inputs -no_clocks] {
  foreach clock [all_clocks] {
    set period [get_property $clock period]
    foreach rf {rise fall} {
      foreach {delay role} {max setup min hold} {
        set end [worst_end [find_timing_paths -${rf}_from $port -to $clock -path_delay $delay -group_path_count 1]]
        if {$end eq "" || ![$end is_check] || [get_property $end startpoint_clock] ne $clock} {
          continue
        }
        set start [get_property [lindex [get_property $end points] 0] arrival]
        set slack [get_property $end slack]
        if {$role eq "setup"} {
          set value [expr {$period - $start - $slack}]
        } else {
          set value [expr {$start - $slack}]
        }
        puts $checks [list [get_full_name $port] [get_full_name $clock] $role $rf [format %.5f $value]]
      }
    }
  }
}
close $checks

# TIMING MODEL
# Written after the checks, because write_timing_model leaves the ports' drive changed. It
# varies the output loads, which OpenSTA times correctly only on parasitics read afresh.
read_spef $flow_dir/$spef
write_timing_model -library_name frd_$corner -cell_name frd $views_dir/frd_$corner.model.lib
