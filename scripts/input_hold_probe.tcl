# Input hold at the fast corner with a given parasitics file and given reference registers, to take
# apart what the flow's timer and sign-off read differently. REFERENCE_CORE and REFERENCE_REG name
# the reference registers' clock pins, or are empty to let the constraints choose them.
set corners fast
source $::env(FLOW_DIR)/load.tcl

load_stage $::env(STAGE_DIR)/$design_top.odb
read_spef -corner fast $::env(SPEF)
set ::clock_tree_built 1

# the constraints with the reference registers held, where given
set sdc $::env(SDC)
if {$::env(REFERENCE_CORE) ne ""} {
    set text [read [set file [open $::env(SDC)]]]
    close $file
    set held [string map [list source\ /opt/signoff/sdc.tcl [join [list source\ /opt/signoff/sdc.tcl \
        [list proc at_mean_arrival {clock} {
            set pin [expr {$clock eq "core_clk" ? $::env(REFERENCE_CORE) : $::env(REFERENCE_REG)}]
            return [list -clock $clock -reference_pin [get_pins $pin]]
        }]] \n]] $text]
    set sdc $::env(OUT_DIR)/held_reference.sdc
    set file [open $sdc w]
    puts $file $held
    close $file
}
read_constraints $sdc
set_propagated_clock [all_clocks]

set out [open $::env(OUT_DIR)/input_hold.txt w]
foreach group {lookup_* learn_* stream_in* scan_in* reg_*} {
    set ports [get_ports -filter "direction == input" $group]
    set paths [find_timing_paths -from $ports -path_delay min -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "no hold path from $group" }
    set path [lindex $paths 0]
    puts $out [format "%-12s %8.2f  %s" $group [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
close $out
