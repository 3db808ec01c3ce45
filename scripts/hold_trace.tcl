# One corner per session: with the fast corner loaded beside the slow one, the fast figures come out wrong.
set corner $::env(CORNER)
set corners [list $corner]
source $::env(FLOW_DIR)/load.tcl

load_stage $::env(STAGE_DIR)/$design_top.odb
read_spef -corner $corner $::env(STAGE_DIR)/$design_top.spef
# the port delays count from the routed clock's mean arrival, so they are read after the parasitics
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# the shortest path through each hold buffer, by its start and end
set out [open $::env(OUT_DIR)/hold_paths_$corner.tsv w]
puts $out [join {buffer master start end slack_ps} \t]
set untimed 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^hold\d+$} $name]} continue
    set paths [find_timing_paths -through [get_pins $name/A] -path_delay min -corner $corner \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        puts $out [join [list $name [[$inst getMaster] getName] - - -] \t]
        incr untimed
        continue
    }
    set path [lindex $paths 0]
    puts $out [join [list $name [[$inst getMaster] getName] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [format %.2f [get_property $path slack]]] \t]
}
close $out
puts "hold trace: $untimed hold buffers on no timed path"

# one full path of each kind, with the clock paths expanded
set reports [open $::env(OUT_DIR)/hold_examples_$corner.txt w]
close $reports
foreach name [split $::env(EXAMPLES)] {
    report_checks -through [get_pins $name/A] -path_delay min -corner $corner -format full_clock_expanded \
        -fields {input_pin slew cap} -digits 2 >> $::env(OUT_DIR)/hold_examples_$corner.txt
}
