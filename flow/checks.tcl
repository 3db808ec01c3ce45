# macros placed, inside the core, apart from each other and portrait
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        set orient [$inst getOrient]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed ([$inst getPlacementStatus])" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        set north [expr {([$box yMin] + [$box yMax]) / 2 > $mid_y}]
        set allowed [expr {$north ? {R0 MY} : {MX R180}}]
        if {$orient ni $allowed} { lappend faults "$name is $orient, which is not [join $allowed { or }] in the [expr {$north ? {north} : {south}}] half" }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach fault $faults { puts "macro fault: $fault" }
    if {[llength $faults]} { error "[llength $faults] macro placement faults" }
    puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

# every supply pin on a net, and every grid joined
# Before legalization cells stand off their rows, so only the grid's own shapes are checked then.
proc check_supplies {{stage legal}} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                if {$open < 20} { puts "open supply pin: [$inst getName]/[[$iterm getMTerm] getName]" }
                incr open
            }
        }
    }
    if {$open} { error "$open supply pins are unconnected" }
    foreach net {VDD VSS} {
        if {$stage ne "legal"} {
            check_power_grid -net $net -floorplanning
        } else {
            check_power_grid -net $net
        }
    }
    puts "supplies: every pin connected, grids joined"
}

# constraints that match nothing, and endpoints that nothing times
proc check_constraints {} {
    if {[llength $::unmatched_constraints]} {
        error "[llength $::unmatched_constraints] constraint queries match nothing"
    }
    with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -no_input_delay -no_output_delay }
    # inputs without a delay are allowed only where the design takes them as asynchronous
    set found [dict create]
    set heading ""
    foreach line [split $report \n] {
        if {[string trim $line] eq ""} continue
        if {![string match " *" $line]} {
            set heading $line
            dict set found $heading {}
        } else {
            dict lappend found $heading [string trim $line]
        }
    }
    set faults {}
    dict for {heading names} $found {
        if {![llength $names]} { lappend faults $heading }
        foreach name $names {
            if {[string match "*missing set_input_delay*" $heading] && $name in $::asynchronous_inputs} continue
            if {[string match "*unconstrained endpoints*" $heading] && $name in $::unread_inputs} continue
            # Spare flops keep their clock pins tied until an ECO takes them into use, so their scan
            # input and enable, which sit on live nets, are checked against no clock.
            if {[string match "*unclocked*" $heading] && [string match ${::spare_prefix}_* $name]} continue
            if {[string match "*unconstrained endpoints*" $heading] && [regexp "^${::spare_prefix}_\\S+/S\[EI\]\$" $name]} continue
            lappend faults "$heading $name"
        }
    }
    if {[llength $faults]} {
        puts $report
        error "the constraints leave [llength $faults] parts of the design untimed"
    }
    puts "constraints: every query matched, every endpoint timed"
}

# functional cells apart from taps, end caps, fill and decap
proc report_cells {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts [dict create logic 0 physical 0 macro 0]
    set areas [dict create logic 0.0 physical 0.0 macro 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        if {[$master isBlock]} {
            set kind macro
        } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            set kind physical
        } else {
            set kind logic
        }
        dict incr counts $kind
        dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
    set used [expr {([dict get $areas logic] + [dict get $areas macro]) / $core_area}]
    puts [format "cells: %d functional (%.0f um2), %d macros (%.0f um2), %d physical (%.0f um2) apart; utilization %.3f of %.0f um2" \
        [dict get $counts logic] [dict get $areas logic] [dict get $counts macro] [dict get $areas macro] \
        [dict get $counts physical] [dict get $areas physical] $used $core_area]
}

proc write_reports {directory} {
    file mkdir $directory
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_cells
    report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack \
        -fields {fanout capacitance slew} -digits 1 > $directory/setup_paths.txt
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 > $directory/hold_paths.txt
    report_cell_usage -verbose > $directory/cells.txt
    set file [open $directory/macro_paths.txt w]
    puts $file [macro_paths]
    close $file
}

# worst read, crossbar and input paths of every macro
proc macro_paths {} {
    set crossbar [get_cells -quiet u_lookup.*]
    set lines [list [format "%-36s %9s %9s %9s %9s  %s" macro read crossbar input hold "read end"]]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
        if {![[$inst getMaster] isBlock]} continue
        set cell [get_cells [string map {\\ {}} [$inst getName]]]
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        set read [lindex [find_timing_paths -from $outputs -path_delay max -group_path_count 1] 0]
        set to_crossbar [lindex [find_timing_paths -from $outputs -to $crossbar -path_delay max -group_path_count 1] 0]
        set setup [lindex [find_timing_paths -to $inputs -path_delay max -group_path_count 1] 0]
        set hold [lindex [find_timing_paths -to $inputs -path_delay min -group_path_count 1] 0]
        set values {}
        foreach path [list $read $to_crossbar $setup $hold] {
            lappend values [expr {$path eq "" ? "-" : [format %.1f [get_property $path slack]]}]
        }
        set end [expr {$read eq "" ? "-" : [get_full_name [get_property $read endpoint]]}]
        lappend lines [format "%-36s %9s %9s %9s %9s  %s" [get_full_name $cell] {*}$values $end]
    }
    join $lines \n
}

# setup and hold at each corner, in ps
proc report_corner_slack {label} {
    foreach corner $::corners {
        puts [format "slack at %s, %s: setup %.1f, hold %.1f" $label $corner \
            [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
    }
    puts [format "slack at %s: setup TNS %.1f" $label [total_negative_slack -max]]
}
