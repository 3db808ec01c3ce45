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
        unset_dont_use $::hold_delay_cells
        hold_repair $hold_margin
        set_dont_use $::hold_delay_cells
        puts "hold buffers at $label, $mode: [hold_buffer_count $before], [count_macro_input_buffers $before] on macro inputs"
    }
    check_port_buffers
    foreach {mode sdc} $::modes {
        read_mode $sdc
        report_corner_slack "$label, repaired, $mode"
    }
    read_mode [dict get $::modes func]
}

# Cells of one flavour become the next slower one where their outputs keep the given setup slack,
# one cell at a time, so that each choice sees the slack that the earlier ones left. The setup slack
# of the whole block keeps its floor, or its value before if that is lower: the cells of paths that
# fall under it take their flavour back.
proc swap_flavour {from to least floor} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set before [sta::worst_slack -max]
    set floor [expr {min($before, $floor)}]
    set swapped [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set cell [$master getName]
        if {![string match *_ASAP7_75t_$from $cell] || [$master isSequential]} continue
        if {[regexp {^(FILL|DECAP|TAP|ICG)} $cell]} continue
        set name [$inst getName]
        if {[regexp {^(clkbuf|input|output|macro_clock|register_clock|spare_)} $name]} continue
        set worst 1e9
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
                set worst -1e9
                break
            }
            set slack [get_property [sta_pin $iterm] slack_max]
            if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
        }
        if {$worst <= $least} continue
        set slower [$db findMaster [regsub "_$from\$" $cell _$to]]
        if {$slower eq "NULL"} continue
        $inst swapMaster $slower
        dict set swapped $name $cell
    }
    set first [dict size $swapped]
    for {set round 0} {$round < 20 && [sta::worst_slack -max] < $floor - 0.05} {incr round} {
        foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $floor] {
            foreach point [get_property $path points] {
                set name [get_full_name [get_property [get_property $point pin] instance]]
                if {![dict exists $swapped $name]} continue
                [$block findInst $name] swapMaster [$db findMaster [dict get $swapped $name]]
                dict unset swapped $name
            }
        }
    }
    puts [format "flavour %s to %s: %d cells over %.0f ps of slack, %d kept, setup slack %.1f to %.1f ps" \
        $from $to $first $least [dict size $swapped] $before [sta::worst_slack -max]]
}
