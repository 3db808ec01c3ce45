set corner $::env(CORNER)
set corners [list $corner]
source $::env(FLOW_DIR)/load.tcl

load_stage $::env(STAGE_DIR)/$design_top.odb
read_spef -corner $corner $::env(STAGE_DIR)/$design_top.spef
# the port delays count from the routed clock's mean arrival, so they are read after the parasitics
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set mode $::env(MODE)
set port [get_ports $::env(RESET_PORT)]
set faults {}
if {[llength $::unmatched_constraints]} { lappend faults "$mode, $corner: [llength $::unmatched_constraints] constraint queries match nothing" }

# the clear pins of the synchronizer's flops
set pins {}
foreach cell [get_cells $::env(RESET_FLOPS)] {
    set pin [get_pins -quiet [get_full_name $cell]/$::env(CLEAR_PIN)]
    if {[llength $pin]} { lappend pins $pin }
}
if {![llength $pins]} { lappend faults "$mode, $corner: no $::env(CLEAR_PIN) pin on $::env(RESET_FLOPS)" }

# The internal delay runs from the port, after the driving cell, to the clear pin.
set rows {}
foreach pin $pins {
    set name [get_full_name $pin]
    foreach side {max min} check {recovery removal} {
        with_output_to_variable text {
            report_checks -from $port -to $pin -path_delay $side -corner $corner -format full -digits 2
        }
        if {![regexp "\\(($check) check against" $text]} {
            lappend faults "$mode, $corner: $name has no $check check from [get_full_name $port]"
            continue
        }
        set start ""
        set end ""
        foreach line [split $text \n] {
            if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+[v^]\s+(\S+)} $line -> time point]} {
                if {$point eq [get_full_name $port]} { set start $time }
                if {$point eq $name} { set end $time }
            }
        }
        if {![regexp {([-0-9.]+)\s+slack} $text -> slack] || $start eq "" || $end eq ""} {
            lappend faults "$mode, $corner: cannot read the $check path to $name"
            continue
        }
        if {$slack < 0} { lappend faults "$mode, $corner: $check slack $slack ps at $name" }
        lappend rows [format "%-6s %-8s %-9s %9.1f %9.1f  %s" $mode $corner $check $slack [expr {$end - $start}] $name]
    }
}

set table [join [concat [list [format "%-6s %-8s %-9s %9s %9s  %s" mode corner check "slack ps" "delay ps" "clear pin"]] $rows] \n]
set handle [open $::env(OUT_FILE) w]
puts $handle $table
foreach fault $faults { puts $handle "ERROR $fault" }
close $handle
puts $table
foreach fault $faults { puts "ERROR $fault" }
if {[llength $faults]} { error "reset slack: [llength $faults] faults" }
puts "reset slack: $::env(OUT_FILE)"
