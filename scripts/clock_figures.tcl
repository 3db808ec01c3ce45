# One corner per session: with the fast corner loaded beside the slow one, the fast figures come out wrong.
set corner $::env(CORNER)
set corners [list $corner]
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock.tcl

load_stage $::env(STAGE_DIR)/$design_top.odb
read_spef -corner $corner $::env(STAGE_DIR)/$design_top.spef
# the port delays count from the routed clock's mean arrival, so they are read after the parasitics
set ::clock_tree_built 1

# classes each clock must have; reg_clk has neither clock gates nor macros
set clock_classes {
    core_clk {buffer gate flop macro}
    reg_clk  {buffer flop}
}
set class_names {buffer "buffer" gate "clock gate" flop "flop" macro "macro"}
set modes {}
foreach mode [split $::env(MODES)] {
    lappend modes $mode $::env([string toupper $mode]_SDC)
}
set faults {}
set rows {}
set ::net_rows {}
set block [ord::get_db_block]

proc pin_name {iterm} {
    return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# the timing pin of a database pin, or nothing when the name finds no single pin
proc timing_pin {iterm} {
    set found [get_pins -quiet [pin_name $iterm]]
    if {[llength $found] != 1} { return "" }
    return $found
}

proc time_text {value} { format %.1f $value }

# one fault for a list of pins, naming the first
proc pin_fault {text names} {
    if {![llength $names]} return
    lappend ::faults "$::mode, $::corner: $text: [llength $names], first [lindex $names 0]"
}

proc add_row {clock item value where} {
    lappend ::rows [format "%-7s %-5s %-8s %-20s %10s  %s" $::corner $::mode $clock $item $value $where]
}

# drivers that the parasitics leave without a network, wholly or in part
proc unannotated_drivers {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set drivers [dict create]
    foreach line [split $text \n] {
        if {[regexp {^\s+(\S+)\s*$} $line -> name]} { dict set drivers $name 1 }
    }
    return $drivers
}

# Pins of a clock's network, by class, found by walking the nets from the clock port. Buffers,
# inverters and clock gates pass the walk on through their outputs, and any other load ends up
# in the class other, which fails the report because it belongs to no measured class.
proc clock_network {root_net flop_names} {
    set network {buffer {} gate {} flop {} macro {} other {} drivers {}}
    set seen [dict create]
    set nets [list $root_net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [timing_pin $iterm]
                set cell [expr {$pin eq "" ? "" : [get_property [get_property $pin instance] liberty_cell]}]
                if {[$master isBlock]} {
                    set class macro
                } elseif {$pin ne "" && [dict exists $flop_names [get_full_name $pin]]} {
                    set class flop
                } elseif {[string match ICG* [$master getName]]} {
                    set class gate
                } elseif {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
                    set class buffer
                } else {
                    set class other
                }
                dict lappend network $class $iterm
                if {$class ni {buffer gate}} continue
                foreach output [$inst getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                    dict lappend network $class $output
                    dict lappend network drivers $output
                    lappend next [$output getNet]
                }
            }
        }
        set nets $next
    }
    return $network
}

# An AND gate put between a clock net and its first flop, for the failing run of this report.
# The walk must stop at the gate and miss the flop behind it.
if {[info exists ::env(CLOCK_FAULT)] && $::env(CLOCK_FAULT) eq "logic_in_tree"} {
    set iterm ""
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {[string match *DFF* [[$inst getMaster] getName]] && $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
            set iterm $clock_pin
            break
        }
    }
    if {$iterm eq ""} { error "clock fault: no flop clock pin found" }
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] clock_fault_gate]
    set net [odb::dbNet_create $block clock_fault_net]
    set source_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$gate findITerm A] connect $source_net
    [$gate findITerm Y] connect $net
}

# The leaf buffer of the register tree with the most loads swapped for a weak one, for the failing
# run of the net slew limit.
if {[info exists ::env(CLOCK_FAULT)] && $::env(CLOCK_FAULT) eq "slow_clock_net"} {
    set leaf ""
    set most 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_*_core_clk [$inst getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set loads [llength [[$output getNet] getITerms]]
        if {$loads > $most} {
            set most $loads
            set leaf $inst
        }
    }
    if {$leaf eq ""} { error "clock fault: no leaf buffer of core_clk found" }
    $leaf swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
}

set unannotated [unannotated_drivers]

foreach {mode sdc} $modes {
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    if {[llength $::unmatched_constraints]} { lappend faults "$mode: [llength $::unmatched_constraints] constraint queries match nothing" }

    dict for {clock required} $clock_classes {
        if {![llength [get_clocks -quiet $clock]]} {
            lappend faults "$mode, $corner: clock $clock is not defined"
            continue
        }

        # flops by the flow's own definition, without macros and clock gates
        set flop_pins [register_clock_pins $clock]
        set flop_names [dict create]
        foreach pin $flop_pins { dict set flop_names [get_full_name $pin] 1 }

        set network {buffer {} gate {} flop {} macro {} other {} drivers {}}
        set ports [get_property [get_clocks $clock] sources]
        if {![llength $ports]} { lappend faults "$mode, $corner: clock $clock has no source port" }
        foreach port $ports {
            set bterm [$block findBTerm [get_full_name $port]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                lappend faults "$mode, $corner: clock $clock source [get_full_name $port] has no net"
                continue
            }
            if {[dict exists $unannotated [get_full_name $port]]} {
                lappend faults "$mode, $corner: clock $clock port net has no parasitics"
            }
            set found [clock_network [$bterm getNet] $flop_names]
            dict for {class pins} $found { dict lappend network $class {*}$pins }
        }

        pin_fault "$clock pins outside every class" [lmap iterm [dict get $network other] {
            format "%s (%s)" [pin_name $iterm] [[[$iterm getInst] getMaster] getName]
        }]
        set bare 0
        foreach driver [dict get $network drivers] {
            if {[dict exists $unannotated [pin_name $driver]]} { incr bare }
        }
        if {$bare} { lappend faults "$mode, $corner: $bare nets of the $clock network have no parasitics" }
        set walked [llength [dict get $network flop]]
        if {$walked != [llength $flop_pins]} {
            lappend faults "$mode, $corner: $clock reaches $walked of its [llength $flop_pins] flops through its network"
        }
        if {$clock eq "core_clk" && [llength [dict get $network macro]] != [llength [macro_instances]]} {
            lappend faults "$mode, $corner: $clock reaches [llength [dict get $network macro]] of [llength [macro_instances]] macro clock pins"
        }

        # slew of every pin of the network, by class
        set worst ""
        foreach {class label} $class_names {
            set pins [dict get $network $class]
            set count 0
            set class_worst ""
            set missing {}
            foreach iterm $pins {
                set pin [timing_pin $iterm]
                set slew [expr {$pin eq "" ? "" : [get_property $pin slew_max]}]
                if {![string is double -strict $slew] || abs($slew) > 1e20} {
                    lappend missing [pin_name $iterm]
                    continue
                }
                incr count
                if {$class_worst eq "" || $slew > [lindex $class_worst 0]} { set class_worst [list $slew [pin_name $iterm]] }
            }
            pin_fault "$clock $label pins without a slew" $missing
            if {$class in $required && !$count} { lappend faults "$mode, $corner: no $label pin of $clock measured" }
            add_row $clock "pins $label" $count -
            if {$class_worst eq ""} continue
            add_row $clock "slew $label" [time_text [lindex $class_worst 0]] [lindex $class_worst 1]
            if {$worst eq "" || [lindex $class_worst 0] > [lindex $worst 0]} { set worst $class_worst }
        }
        if {$worst ne ""} { add_row $clock "slew worst" [time_text [lindex $worst 0]] [lindex $worst 1] }

        # every net of the network by its slowest load, the port's net included
        set net_worst ""
        foreach driver [concat [list {}] [dict get $network drivers]] {
            set net [expr {$driver eq "" ? [$block findNet [get_full_name [lindex $ports 0]]] : [$driver getNet]}]
            set slowest ""
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [timing_pin $iterm]
                set slew [expr {$pin eq "" ? "" : [get_property $pin slew_max]}]
                if {![string is double -strict $slew] || abs($slew) > 1e20} continue
                if {$slowest eq "" || $slew > [lindex $slowest 0]} { set slowest [list $slew [pin_name $iterm]] }
            }
            if {$slowest eq ""} {
                lappend faults "$mode, $corner: $clock net [$net getName] has no measured load"
                continue
            }
            lappend ::net_rows [format "%-7s %-5s %-8s %-50s %8s  %s" $corner $mode $clock [$net getName] \
                [time_text [lindex $slowest 0]] [lindex $slowest 1]]
            if {$net_worst eq "" || [lindex $slowest 0] > [lindex $net_worst 0]} { set net_worst [list {*}$slowest [$net getName]] }
        }
        if {$net_worst ne ""} {
            add_row $clock "net slew worst" [time_text [lindex $net_worst 0]] [lindex $net_worst 2]
            if {$corner eq "typical" && [lindex $net_worst 0] > $::env(CLOCK_SLEW_LIMIT)} {
                lappend faults "$mode, $corner: $clock net [lindex $net_worst 2] slew [time_text [lindex $net_worst 0]] ps over the limit of $::env(CLOCK_SLEW_LIMIT) ps"
            }
        }

        # insertion delay at the flops, midway between early and late arrival
        set arrivals {}
        set missing {}
        foreach pin $flop_pins {
            set arrival [clock_arrival $pin $corner]
            if {$arrival eq ""} {
                lappend missing [get_full_name $pin]
                continue
            }
            lappend arrivals [list $arrival [get_full_name $pin]]
        }
        pin_fault "$clock flop pins without an arrival" $missing
        if {![llength $arrivals]} {
            lappend faults "$mode, $corner: no flop arrival of $clock measured"
            continue
        }
        set arrivals [lsort -real -index 0 $arrivals]
        set earliest [lindex $arrivals 0]
        set latest [lindex $arrivals end]
        set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 0 }]] / [llength $arrivals]}]
        add_row $clock "insertion mean" [time_text $mean] "[llength $arrivals] flops"
        add_row $clock "insertion min" [time_text [lindex $earliest 0]] [lindex $earliest 1]
        add_row $clock "insertion max" [time_text [lindex $latest 0]] [lindex $latest 1]
        add_row $clock "skew" [time_text [expr {[lindex $latest 0] - [lindex $earliest 0]}]] -

        # macros against the flops' mean
        if {"macro" ni $required} continue
        set macro_arrivals {}
        set missing {}
        foreach iterm [dict get $network macro] {
            set pin [timing_pin $iterm]
            set arrival [expr {$pin eq "" ? "" : [clock_arrival $pin $corner]}]
            if {$arrival eq ""} {
                lappend missing [pin_name $iterm]
                continue
            }
            lappend macro_arrivals [list $arrival [pin_name $iterm]]
        }
        pin_fault "$clock macro pins without an arrival" $missing
        if {![llength $macro_arrivals]} continue
        set macro_arrivals [lsort -real -index 0 $macro_arrivals]
        set first [lindex $macro_arrivals 0]
        set last [lindex $macro_arrivals end]
        add_row $clock "macro arrival min" [time_text [lindex $first 0]] [lindex $first 1]
        add_row $clock "macro arrival max" [time_text [lindex $last 0]] [lindex $last 1]
        add_row $clock "macro offset min" [time_text [expr {$mean - [lindex $last 0]}]] [lindex $last 1]
        add_row $clock "macro offset max" [time_text [expr {$mean - [lindex $first 0]}]] [lindex $first 1]
    }
}

set net_file [open $::env(NET_FILE) w]
puts $net_file [format "%-7s %-5s %-8s %-50s %8s  %s" corner mode clock net "slew ps" "slowest load"]
foreach row $::net_rows { puts $net_file $row }
close $net_file

set table [join [concat [list [format "%-7s %-5s %-8s %-20s %10s  %s" corner mode clock item "value ps" where]] $rows] \n]
set file [open $::env(OUT_FILE) w]
puts $file $table
foreach fault $faults { puts $file "ERROR $fault" }
close $file
puts $table
foreach fault $faults { puts "ERROR $fault" }
if {[llength $faults]} { error "clock figures: [llength $faults] faults" }
puts "clock figures: $::env(OUT_FILE)"
