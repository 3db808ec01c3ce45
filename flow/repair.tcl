# Hold repair goes by each sign-off mode's own constraints in turn, functional first, so that it times
# only paths that the modes have. Setup is repaired in the functional mode alone, because a repair
# under the shift clock's slack swaps the functional paths' cells to slower ones.
source $::env(FLOW_DIR)/ports.tcl
set modes [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)]

proc read_mode {sdc} {
    read_constraints $sdc
    set_propagated_clock [all_clocks]
}

proc hold_repair {margin} {
    repair_timing -hold -hold_margin $margin
}

proc hold_buffer_count {before} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]] && [string match hold* [$inst getName]]} { incr count }
    }
    return $count
}

# Slew and load repair holds in every mode, so the scan controls are freed for it. Under case
# analysis their nets are constant, and the scan enable tree would keep its slews.
proc repair_modes {label setup_margin hold_margin} {
    read_mode [dict get $::modes func]
    unset_case_analysis [get_ports $::scan_control_ports]
    repair_design
    read_mode [dict get $::modes func]
    repair_timing -setup -setup_margin $setup_margin
    foreach {mode sdc} $::modes {
        read_mode $sdc
        set before [instance_names]
        hold_repair $hold_margin
        puts "hold buffers at $label, $mode: [hold_buffer_count $before], [count_macro_input_buffers $before] on macro inputs"
    }
    check_port_buffers
    foreach {mode sdc} $::modes {
        read_mode $sdc
        report_corner_slack "$label, repaired, $mode"
    }
    read_mode [dict get $::modes func]
}
