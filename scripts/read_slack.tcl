set corners {slow fast}
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl

load_stage $::env(ROUTE_DIR)/$design_top.odb
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $corners { read_spef -corner $corner $::env(ROUTE_DIR)/$design_top.spef }

# macros of each pair, by the name of the instance above them
set pairs [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(gen_bank\[\d+\])\.} $name -> bank]} {
        dict lappend pairs $bank $name
    } elseif {[regexp {^u_learn\.u_(pair\d)_} $name -> pair]} {
        dict lappend pairs u_learn.$pair $name
    }
}

# worst read data path of each pair at the slow corner; the banks end at the stage 6 registers
set stage6 [get_pins -quiet -of_objects [get_cells u_lookup.stage6_*] -filter "direction == input"]
if {![llength $stage6]} { error "no stage 6 register pins found" }
set file [open $::env(OUT_FILE) w]
puts $file [format "%-18s %10s %10s  %s" pair "slack ps" "to stage 6" endpoint]
dict for {pair names} $pairs {
    if {[llength $names] != 2} { error "$pair has [llength $names] macros" }
    set outputs [get_pins -of_objects [get_cells $names] -filter "direction == output"]
    set worst [lindex [find_timing_paths -from $outputs -path_delay max -group_path_count 1 -corner slow] 0]
    set to_stage6 ""
    if {[string match gen_bank* $pair]} {
        set to_stage6 [lindex [find_timing_paths -from $outputs -to $stage6 -path_delay max -group_path_count 1 -corner slow] 0]
        if {$to_stage6 eq ""} { error "$pair has no path to the stage 6 registers" }
    }
    if {$worst eq ""} { error "$pair has no read path" }
    puts $file [format "%-18s %10.1f %10s  %s" $pair [get_property $worst slack] \
        [expr {$to_stage6 eq "" ? "-" : [format %.1f [get_property $to_stage6 slack]]}] \
        [get_full_name [get_property $worst endpoint]]]
}
close $file
puts "read slack: $::env(OUT_FILE)"
