set corners {slow}
source $::env(FLOW_DIR)/load.tcl

load_stage $::env(STAGE_ODB)
if {![file exists $::env(SPEF_FILE)]} { error "extraction paths: no parasitics $::env(SPEF_FILE)" }
read_spef -corner slow $::env(SPEF_FILE)
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The worst setup path at each changed end, over every path group, and named register-to-register
# paths that the patch drives, each as {end start}. Each is reported with the same startpoint, so
# that the reports of two parasitics files time the same stages.
set queries [concat $::env(PATH_QUERIES) $::env(PATH_PAIRS)]
if {![llength $queries]} { error "extraction paths: no paths named" }
set file [open $::env(OUT_FILE) w]
puts $file "parasitics $::env(SPEF_FILE)"
foreach {end start} $queries {
    set end_pin [get_pins -quiet $end]
    if {[llength $end_pin] != 1} { error "extraction paths: no pin $end" }
    if {$start eq ""} {
        set paths [find_timing_paths -to $end_pin -path_delay max -scene slow -sort_by_slack]
    } else {
        set start_cell [get_cells -quiet $start]
        if {[llength $start_cell] != 1} { error "extraction paths: no cell $start" }
        set paths [find_timing_paths -from $start_cell -to $end_pin -path_delay max -scene slow -sort_by_slack]
    }
    set worst [lindex $paths 0]
    if {$worst eq ""} { error "extraction paths: no setup path to $end" }
    set start_pin [get_property $worst startpoint]
    puts $file [format "path %s from %s slack %.2f" $end [get_full_name $start_pin] [get_property $worst slack]]

    # the stages of the same path, with the transition that it takes at each pin
    with_output_to_variable report {
        report_checks -from $start_pin -to $end_pin -path_delay max -group_path_count 1 -sort_by_slack \
            -format full -fields {input_pins slew cap fanout} -digits 2
    }
    puts $file "report begin"
    puts $file [string trimright $report]
    puts $file "report end"
}
close $file
puts "extraction paths: $::env(OUT_FILE)"
