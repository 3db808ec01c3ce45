# One corner per session, as in the clock figures: the fast figures come out wrong beside the slow ones.
set corner $::env(CORNER)
set corners [list $corner]
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock.tcl

load_stage $::env(STAGE_DIR)/$design_top.odb
read_spef -corner $corner $::env(STAGE_DIR)/$design_top.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set faults {}
set rows {}

proc add_row {item value where} {
    lappend ::rows [format "%-7s %-34s %10s  %s" $::corner $item $value $where]
}

proc spread {values} {
    set values [lsort -real $values]
    list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values 0] [lindex $values end]
}

# flops of the register tree, without macros and clock gates
set tree {}
foreach pin [register_clock_pins core_clk] {
    set arrival [clock_arrival $pin $corner]
    if {$arrival ne ""} { dict set tree [get_full_name $pin] $arrival }
}
if {![dict size $tree]} { error "flop clock: no flop of core_clk has an arrival" }

foreach name $::env(SPARES) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend faults "$name: no such instance"
        continue
    }
    set clock_iterm ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock_iterm $iterm }
    }
    set leaf [expr {$clock_iterm eq "" ? "NULL" : [$clock_iterm getNet]}]
    if {$leaf eq "NULL" || [$leaf getSigType] ne "CLOCK"} {
        lappend faults "$name: clock pin on [expr {$leaf eq "NULL" ? "no net" : [$leaf getName]}], not on a clock net"
        continue
    }
    set sink_pin [sta_pin $clock_iterm]
    set sink [get_full_name $sink_pin]
    set arrival [clock_arrival $sink_pin $corner]
    if {$arrival eq "" || ![dict exists $tree $sink]} {
        lappend faults "$name: $sink is not a timed flop clock pin of core_clk"
        continue
    }

    # the other sinks of the leaf, and its slew at every sink
    set others {}
    set slews {}
    foreach iterm [$leaf getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin_object [sta_pin $iterm]
        if {[llength $pin_object] != 1} {
            lappend faults "$name: no timing pin for [[$iterm getInst] getName]"
            continue
        }
        set pin [get_full_name $pin_object]
        set slew [get_property $pin_object slew_max]
        if {![string is double -strict $slew] || abs($slew) > 1e20} {
            lappend faults "$name: no slew at $pin"
            continue
        }
        lappend slews [list $slew $pin]
        if {$pin ne $sink && [dict exists $tree $pin]} { lappend others [dict get $tree $pin] }
    }
    if {![llength $others]} {
        lappend faults "$name: leaf [$leaf getName] has no other timed flop"
        continue
    }
    set worst [lindex [lsort -real -index 0 $slews] end]
    set own_slew [get_property $sink_pin slew_max]
    lassign [spread $others] leaf_mean leaf_min leaf_max
    set rest [lmap {pin value} $tree { expr {$pin eq $sink ? [continue] : $value} }]
    lassign [spread $rest] tree_mean tree_min tree_max
    lassign [spread [dict values $tree]] all_mean all_min all_max

    add_row "leaf sinks" [llength $slews] [$leaf getName]
    add_row "leaf slew worst" [format %.1f [lindex $worst 0]] [lindex $worst 1]
    add_row "new sink slew" [format %.1f $own_slew] $sink
    add_row "new sink arrival" [format %.1f $arrival] $sink
    add_row "leaf others arrival mean" [format %.1f $leaf_mean] "[llength $others] flops"
    add_row "leaf others arrival min, max" [format "%.1f %.1f" $leaf_min $leaf_max] -
    add_row "new sink against leaf mean" [format %+.1f [expr {$arrival - $leaf_mean}]] -
    add_row "tree arrival mean" [format %.1f $tree_mean] "[llength $rest] flops"
    add_row "tree arrival min, max" [format "%.1f %.1f" $tree_min $tree_max] -
    add_row "new sink against tree mean" [format %+.1f [expr {$arrival - $tree_mean}]] -
    add_row "tree skew without, with" [format "%.1f %.1f" [expr {$tree_max - $tree_min}] [expr {$all_max - $all_min}]] -
}

set file [open $::env(OUT_FILE) w]
puts $file [format "%-7s %-34s %10s  %s" corner item "value ps" where]
foreach row $rows { puts $file $row }
foreach fault $faults { puts $file "ERROR $fault" }
close $file
puts [join $rows \n]
foreach fault $faults { puts "ERROR $fault" }
if {[llength $faults]} { error "flop clock: [llength $faults] faults" }
