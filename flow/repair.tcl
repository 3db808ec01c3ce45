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
    # A slower cell drives its net more weakly: one whose loads would then see more than the slew
    # limit at the slowest corner loaded takes its flavour back (in a trial an INVx1 over 34 loads,
    # made RVT here, reached 342.5 ps at SS against the cells' 320 ps).
    set slow_edges 0
    dict for {name cell} $swapped {
        set inst [$block findInst $name]
        if {[output_load_slew $inst] > $::swap_slew_limit} {
            $inst swapMaster [$db findMaster $cell]
            dict unset swapped $name
            incr slow_edges
        }
    }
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
    puts [format "flavour %s to %s: %d cells over %.0f ps of slack, %d back for slew, %d kept, setup slack %.1f to %.1f ps" \
        $from $to $first $least $slow_edges [dict size $swapped] $before [sta::worst_slack -max]]
}

# the largest slew (ps) at the input pins that an instance's outputs drive, over the corners loaded
proc output_load_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set slew [get_property [sta_pin $load] slew_max]
            if {[string is double -strict $slew] && abs($slew) < 1e20 && $slew > $worst} { set worst $slew }
        }
    }
    return $worst
}

# Cells on the paths under the setup target move to the next faster flavour, a round at a time,
# until no such path is left or no cell on them has a faster flavour. Flops, clock cells and hold
# cells keep theirs: a faster hold cell gives back the hold that it was laid for, and the delay
# cells' faster flavours are barred.
proc speed_paths {target rounds} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set faster {R L L SL}
    set before [sta::worst_slack -max]
    set count 0
    for {set round 0} {$round < $rounds} {incr round} {
        set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $target]
        if {![llength $paths]} break
        set changed 0
        foreach path $paths {
            # a clock gate that ends the path takes a faster flavour too: its enable's setup time
            # falls with it (by 13 ps at SS from LVT to SLVT on a stream slot's gate in a trial)
            set end [$block findInst [get_full_name [get_property [get_property $path endpoint] instance]]]
            if {$end ne "NULL" && [regexp {^(ICG.*_ASAP7_75t_)(R|L)$} [[$end getMaster] getName] -> stem flavour]} {
                set quicker [$db findMaster $stem[dict get $faster $flavour]]
                if {$quicker ne "NULL"} {
                    $end swapMaster $quicker
                    incr changed
                }
            }
            foreach point [get_property $path points] {
                set inst [$block findInst [get_full_name [get_property [get_property $point pin] instance]]]
                if {$inst eq "NULL"} continue
                set master [$inst getMaster]
                if {[$master isSequential] || [$master isBlock]} continue
                set cell [$master getName]
                if {[regexp {^(ICG|TAP|FILL|DECAP|HB)} $cell] || [regexp {^(clkbuf|macro_clock|register_clock|spare_|hold)} [$inst getName]]} continue
                if {![regexp {_ASAP7_75t_(R|L)$} $cell -> flavour]} continue
                set quicker [$db findMaster [regsub "_$flavour\$" $cell _[dict get $faster $flavour]]]
                if {$quicker eq "NULL"} continue
                $inst swapMaster $quicker
                incr changed
            }
        }
        incr count $changed
        if {!$changed} break
    }
    puts [format "flavour speed-up: %d swaps on paths under %.0f ps, setup slack %.1f to %.1f ps" \
        $count $target $before [sta::worst_slack -max]]
}

# Hold buffers that the flavour recovery left with room to spare: for each, the least hold slack
# that its paths would keep without it, over both sign-off modes and both corners, its own delay on
# its worst path taken off. A buffer on no timed path keeps no entry.
proc hold_buffer_room {corners} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {[regexp {^hold\d+$} [$inst getName]]} { lappend names [$inst getName] }
    }
    set room [dict create]
    foreach {mode sdc} $::modes {
        read_mode $sdc
        foreach corner $corners {
            foreach name $names {
                set paths [find_timing_paths -through [get_pins $name/A] -path_delay min -corner $corner \
                    -group_path_count 1 -endpoint_path_count 1]
                if {![llength $paths]} continue
                set path [lindex $paths 0]
                set in {}
                set out {}
                foreach point [get_property $path points] {
                    set pin [get_full_name [get_property $point pin]]
                    if {$pin eq "$name/A"} { set in [get_property $point arrival] }
                    if {$pin eq "$name/Y"} { set out [get_property $point arrival] }
                }
                if {$in eq {} || $out eq {}} continue
                set left [expr {[get_property $path slack] - ($out - $in)}]
                if {![dict exists $room $name] || $left < [dict get $room $name]} { dict set room $name $left }
            }
        }
    }
    read_mode [dict get $::modes func]
    return $room
}

# Hold buffers whose paths keep the given hold slack without them are taken out, the roomiest
# first and never two that drive one another in one round, since each was judged with the other in
# place. The hold repair that follows mends any end that the removals take under its margin.
proc remove_spare_hold_buffers {corners least rounds} {
    set block [ord::get_db_block]
    set total 0
    for {set round 0} {$round < $rounds} {incr round} {
        set room [hold_buffer_room $corners]
        set chosen [dict create]
        foreach {name left} [lsort -stride 2 -index 1 -real -decreasing $room] {
            if {$left < $least} break
            set inst [$block findInst $name]
            set near {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                foreach other [$net getITerms] { lappend near [[$other getInst] getName] }
            }
            if {[llength [lmap other $near { if {[dict exists $chosen $other]} { set other } else continue }]]} continue
            dict set chosen $name $left
        }
        if {![dict size $chosen]} break
        remove_buffers {*}[dict keys $chosen]
        incr total [dict size $chosen]
        puts [format "hold buffers taken out, round %d: %d with at least %.0f ps of hold to spare" \
            [expr {$round + 1}] [dict size $chosen] $least]
    }
    return $total
}
