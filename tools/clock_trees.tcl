# CLOCK TREES OF A ROUTED LAYOUT, BY TREE AND CORNER
# usage: FRD_ROOT=. FLOW_DIR=FOLDER CORNER=slow|fast openroad -exit -no_init tools/clock_trees.tcl
# Reads FOLDER/final.odb with the libraries of one corner and its parasitics
# (FOLDER/final.CORNER.spef, as the flow writes it), in a session of its own so that no
# other corner's delays mix in, and the functional constraints with propagated
# clocks. Each register is put in the tree of the net at the top of its clock path: the
# free-running clk tree, a lane's gated tree (the clock gate's output net) or pclk. For each
# tree and corner it prints the number of registers and their mean, earliest and latest
# clock arrival; then the number of hold endpoints under 0.1 ns of slack at each corner, and
# the worst clock-pin slew at the slow corner. Fails on a register it cannot place in a tree.
set corner $::env(CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set libs [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]]
foreach lib [dict get $libs $corner] {
  read_liberty $lib
}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_db $::env(FLOW_DIR)/final.odb
set ::clock_tree_built 1
set ::env(FRD_MODE) func
read_sdc $::env(FRD_ROOT)/constraints/frd.sdc
read_spef $::env(FLOW_DIR)/final.$corner.spef

set block [ord::get_db_block]
proc tree_of {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      # A port: clk or pclk.
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      return "[string map {\\ ""} [$driver getName]] (gated)"
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

set trees {}
set cache {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set net [$clock_pin getNet]
  if {![dict exists $cache [$net getName]]} {
    dict set cache [$net getName] [tree_of $net]
  }
  set tree [dict get $cache [$net getName]]
  if {$tree eq ""} {
    error "no clock tree found for [$inst getName]"
  }
  dict lappend trees $tree "[string map {\\ ""} [$inst getName]]/CLK"
}

foreach tree [lsort [dict keys $trees]] {
    set arrivals {}
    foreach name [dict get $trees $tree] {
      lappend arrivals [get_property [get_pins $name] arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    set sum 0.0
    foreach value $arrivals {
      set sum [expr {$sum + $value}]
    }
    puts [format "tree %-32s %-4s %5d registers, arrival mean %.3f ns, earliest %.3f, latest %.3f" \
      $tree $corner [llength $arrivals] [expr {$sum / [llength $arrivals]}] [lindex $arrivals 0] [lindex $arrivals end]]
}
set close [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.1]]
puts "hold endpoints under 0.1 ns at $corner: $close"
set worst 0.0
foreach tree [dict keys $trees] {
  foreach name [dict get $trees $tree] {
    set worst [expr {max($worst, [get_property [get_pins $name] slew_max])}]
  }
}
puts [format "worst register clock-pin slew at %s: %.1f ps" $corner [expr {$worst * 1000}]]

# MACRO BRANCHES
# Each macro clock pin is traced up through its branch (clkbuf_macro_* cells) to the net it
# is tapped from; a register clock pin on that net would hang on a branch built early for
# a macro.
set on_taps 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set net [[$inst findITerm $pin] getNet]
    while 1 {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match clkbuf_macro_* [$driver getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    incr on_taps $registers
    puts [format "macro branch %s/%s tapped from %s, %d register clock pins there" \
      [string map {\\ ""} [$inst getName]] $pin [$net getName] $registers]
  }
}
puts "register clock pins on macro branch taps: $on_taps"

# REGISTERS ON TREE NETS
# A register clock pin on a net that also drives a tree buffer gets the clock a level early.
# The buffers that the flow puts below a leaf for its far registers (clkbuf_far_*) or for a
# slow leaf (clkbuf_eco_leaf_*) drive registers only, so a register beside one of them
# stays at its leaf's level and is not counted.
set early 0
foreach net [$block getNets] {
  set registers 0
  set tree_buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      if {![string match clkbuf_far_* [$inst getName]] && ![string match clkbuf_eco_leaf_* [$inst getName]]} {
        incr tree_buffers
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match sg13g2_slgcp* $master] && ![[$inst getMaster] isBlock]} {
      incr registers
    }
  }
  if {$tree_buffers > 0 && $registers > 0} {
    incr early $registers
    puts "registers on tree net [$net getName]: $registers"
  }
}
puts "register clock pins on nets that drive tree buffers: $early"
