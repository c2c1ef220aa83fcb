#!/usr/bin/env tclsh
# usage: check_eco_provisions.tcl NETLIST HARMONICS

if {[llength $argv] != 2} {
    puts stderr "usage: check_eco_provisions.tcl NETLIST HARMONICS"
    exit 2
}
lassign $argv netlist harmonics
if {![file readable $netlist]} {
    puts "FAIL eco provisions: cannot read $netlist"
    exit 1
}
set handle [open $netlist]
set text [read $handle]
close $handle

set failures {}
set lanes {u_lane0 u_lane1}

# KEPT ADDER MODULE
set adder_modules [regexp -all -inline -line {^\s*module\s+(\S*frd_coef_add\S*)\s*\(} $text]
if {[llength $adder_modules] == 0} {
    lappend failures "no frd_coef_add module: the adder was flattened"
}

# ADDER INSTANCES AND THEIR CARRY-IN TIES
# A yosys netlist writes each instance as one statement ending in ");".
set statements [regexp -all -inline {\n\s*(\S+)\s+(\S+)\s*\(([^;]*)\);} $text]
set tie_nets {}
set adders {}
foreach {all master instance body} $statements {
    if {$master eq "sg13g2_tielo" && [string match *round_tie* $instance]} {
        if {[regexp {\.L_LO\s*\(\s*([^)]+?)\s*\)} $body -> net]} {
            dict set tie_nets [string trim $net] $instance
        }
    }
    if {[string match *frd_coef_add* $master]} {
        regexp {\.cin\s*\(\s*([^)]+?)\s*\)} $body -> cin
        lappend adders $instance [string trim $cin]
    }
}
set expected_adders [expr {2 * (1 + 2 * $harmonics)}]
if {[llength $adders] / 2 != $expected_adders} {
    lappend failures "[expr {[llength $adders] / 2}] coefficient adders, expected $expected_adders"
}
foreach {instance cin} $adders {
    if {![dict exists $tie_nets $cin]} {
        lappend failures "$instance: carry-in $cin is not driven by a kept round_tie cell"
    }
}

# FULL-WIDTH UPDATE PRODUCTS
# Every bit of each kept product must reach a pin, so the rounding change can read the
# bits that the update discards.
set pin_lead {[(\{,]\s*\\}
proc bits_of {text lane name} {
    set found {}
    foreach {all bit} [regexp -all -inline "${::pin_lead}${lane}\\.\[^ \]*${name}\\\[(\\d+)\\\]" $text] {
        dict set found $bit 1
    }
    return [dict size $found]
}
foreach lane $lanes {
    if {[bits_of $text $lane offset_update_low] != 4} {
        lappend failures "$lane: offset_update_low has [bits_of $text $lane offset_update_low] of 4 bits"
    }
}
foreach lane $lanes {
    foreach name {update_sin_product update_cos_product} {
        set count 0
        foreach {all harmonic bit} [regexp -all -inline "${::pin_lead}${lane}\\.\[^ \]*\\\[(\\d+)\\\]\[^ \]*\\.${name}\\\[(\\d+)\\\]" $text] {
            dict set seen($lane,$name) $harmonic,$bit 1
        }
        if {[info exists seen($lane,$name)]} {
            set count [dict size $seen($lane,$name)]
        }
        if {$count != 40 * $harmonics} {
            lappend failures "$lane: $name has $count of [expr {40 * $harmonics}] bits"
        }
    }
}

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "FAIL eco provisions: $failure"
    }
    exit 1
}
puts "PASS eco provisions: [expr {[llength $adder_modules] / 2}] kept adder module(s), $expected_adders adders on tie cells, product nets whole"
