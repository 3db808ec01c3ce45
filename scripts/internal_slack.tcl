set corners $::env(VIEWS_CORNER)
source $::env(FLOW_DIR)/load.tcl

# the shipped netlist, parasitics and standalone constraints, without the layout's database
load_netlist $::env(HANDOFF_NETLIST)
read_spef -corner $corners $::env(HANDOFF_SPEF)
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set handle [open $::env(SUMMARY_OUT).new w]
puts $handle "grade $::env(CORE_PERIOD)"
foreach clock [all_clocks] { puts $handle [format "clock %s %.4f" [get_name $clock] [get_property $clock period]] }
foreach query $::unmatched_constraints { puts $handle "unmatched [join $query]" }

# A driver without parasitics is timed as if its wire were ideal. Spare cells and unconnected
# outputs have none and drive nothing, so only drivers with a load are listed.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
foreach line [split $report \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net in {"" NULL}} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] || [llength [get_ports -quiet -of_objects $net]]} {
        puts $handle "unannotated $name [get_full_name $net]"
    }
}

set sequentials [all_registers -cells]
set macros [lmap cell $sequentials { if {[get_property $cell ref_name] ni $macro_cells} continue; set cell }]
puts $handle "sequentials registers [expr {[llength $sequentials] - [llength $macros]}] macros [llength $macros]"

# Paths inside the block: from a register or macro to a register or macro, on either clock. The
# worst such path of an endpoint can hide behind a port path to the same endpoint, so the registers
# and macros are named as start and end. Any other path with no port at either end is added.
foreach side {max min} check {setup hold} {
    set worst {}
    set paths [find_timing_paths -from $sequentials -to $sequentials -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        if {[get_property [get_property $path startpoint] is_port] || [get_property [get_property $path endpoint] is_port]} continue
        lappend paths $path
    }
    foreach path $paths {
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
            dict set worst $end [list $slack [get_full_name [get_property $path startpoint]]]
        }
    }
    set negative 0
    set least ""
    dict for {end entry} $worst {
        lassign $entry slack start
        if {$slack < 0} {
            puts $handle [format "path %s %.4f %s %s" $check $slack $start $end]
            incr negative
        }
        if {$least eq "" || $slack < [lindex $least 0]} { set least [list $slack $start $end] }
    }
    if {$least eq ""} {
        puts $handle "check $check endpoints 0"
    } else {
        puts $handle [format "check %s endpoints %d negative %d worst %.4f %s %s" $check [dict size $worst] $negative {*}$least]
    }
}
puts $handle "end"
close $handle
file rename -force $::env(SUMMARY_OUT).new $::env(SUMMARY_OUT)
puts "internal paths: $::env(SUMMARY_OUT)"
