source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)

proc run_hook {name} {
    if {[info exists ::env(HOOK_DIR)] && [file exists $::env(HOOK_DIR)/$name.tcl]} {
        uplevel #0 [list source $::env(HOOK_DIR)/$name.tcl]
    }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
# later stages time the slow and fast corners together
if {[info exists corners]} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [set ${corner}_libs] { read_liberty -corner $corner $lib }
    }
} else {
    foreach lib $slow_libs { read_liberty $lib }
}

proc load_netlist {netlist} {
    read_verilog $netlist
    link_design $::design_top
    set_dont_use $::dont_use_cells
}

proc load_stage {odb} {
    read_db $odb
    set_dont_use $::dont_use_cells
}

# constraints, counting every query that matches nothing
proc read_constraints {sdc} {
    set ::unmatched_constraints {}
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::flow_$query
        proc ::$query args [format {
            set found [uplevel 1 [list ::flow_%1$s {*}$args]]
            if {[llength $found] == 0 && "-quiet" ni $args} { lappend ::unmatched_constraints [list %1$s {*}$args] }
            return $found
        } $query]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::flow_$query ::$query
    }
    if {$failed} { error "reading $sdc: $message" }
    foreach query $::unmatched_constraints { puts "unmatched constraint: $query" }
}

proc set_layer_values {} {
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
    # M8 and M9 have no resistance in the platform's values, which stops drop analysis
    set_layer_rc -layer M8 -resistance $::m8_resistance
    set_layer_rc -layer M9 -resistance $::m9_resistance
}

proc save_stage {directory} {
    file mkdir $directory
    write_db $directory/$::design_top.odb
    write_def $directory/$::design_top.def
}
