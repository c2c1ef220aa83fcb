set setup_report $::env(FLOW_DIR)/reports/$stage_name.check_setup.txt
check_setup -verbose > $setup_report

# Every register must be clocked and every endpoint constrained. Until the chains are
# stitched, the scan data and enable pins of the flops have no net and are the only
# exception. OpenSTA only warns, so its report is read back and any other line fails.
set problems {}
set listing ""
set stream [open $setup_report]
while {[gets $stream line] >= 0} {
  if {[regexp {^Warning: There (?:are|is) [0-9]+ (.*)\.$} $line -> what]} {
    set listing $what
    if {![string match "unconstrained endpoint*" $what]} {
      lappend problems $line
    }
  } elseif {$listing ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    if {[string match "unconstrained endpoint*" $listing]} {
      set slash [string last / $name]
      set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
      if {$iterm eq "NULL" || [$iterm getNet] ne "NULL" || [[$iterm getMTerm] getName] ni {SCD SCE}} {
        lappend problems "unconstrained endpoint $name"
      }
    }
  } elseif {[string trim $line] ne ""} {
    lappend problems $line
  }
}
close $stream
if {[llength $problems]} {
  error "check_setup: [llength $problems] problems, first [lrange $problems 0 4]"
}
