# Failing setup paths of a stage's database at the slow corner, one endpoint each, for
# scripts/path_classes.py: slack, stages, start and end clocks, startpoint, endpoint.
# env: STAGE_ODB, SDC_FILE, OUT_FILE; GLOBAL_ROUTE=1 routes globally first and times on its wires,
# SPEF_FILE times a routed stage on its parasitics, otherwise the placement's estimates; CLOCK_TREE=1 where the tree is built; PATH_LIMIT (default 5000);
# SLACK_MAX lists endpoints up to that slack in ps instead of the failing ones (default 0).
set corners {slow fast}
source $::env(FLOW_DIR)/load.tcl

load_stage $::env(STAGE_ODB)
set_layer_values
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)} { set ::clock_tree_built 1 }
read_constraints $::env(SDC_FILE)
if {[info exists ::clock_tree_built]} { set_propagated_clock [all_clocks] }
if {[info exists ::env(SPEF_FILE)]} {
    foreach corner $corners { read_spef -corner $corner $::env(SPEF_FILE) }
    set source "routed, extracted"
} elseif {[info exists ::env(GLOBAL_ROUTE)] && $::env(GLOBAL_ROUTE)} {
    global_route
    estimate_parasitics -global_routing
    set source "global route"
} else {
    estimate_parasitics -placement
    set source placement
}
# the port delays count from the mean clock arrival on these wires
read_constraints $::env(SDC_FILE)
if {[info exists ::clock_tree_built]} { set_propagated_clock [all_clocks] }

set limit [expr {[info exists ::env(PATH_LIMIT)] ? $::env(PATH_LIMIT) : 5000}]
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}]
set ends [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max $slack_max -scene slow]
set file [open $::env(OUT_FILE) w]
puts $file "# setup endpoints at the slow corner with slack up to $slack_max ps, $source, [file tail [file dirname $::env(STAGE_ODB)]]"
puts $file "# worst slack [format %.1f [worst_slack -max -scene slow]] ps, TNS [format %.1f [total_negative_slack -max]] ps"
puts $file [join {slack stages start_clock end_clock startpoint endpoint} \t]
foreach end $ends {
    set stages 0
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} { incr stages }
    }
    set start_clock [get_property $end startpoint_clock]
    set end_clock [get_property $end endpoint_clock]
    puts $file [join [list [format %.1f [get_property $end slack]] $stages \
        [expr {$start_clock eq "" ? "-" : [get_property $start_clock full_name]}] \
        [expr {$end_clock eq "" ? "-" : [get_property $end_clock full_name]}] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
}
close $file
puts "path classes: [llength $ends] endpoints written to $::env(OUT_FILE)"
