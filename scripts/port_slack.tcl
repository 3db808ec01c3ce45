# One corner per session: with the fast corner loaded beside the slow one, the fast figures come out wrong.
set corner $::env(CORNER)
set corners [list $corner]
source $::env(FLOW_DIR)/load.tcl

load_stage $::env(STAGE_DIR)/$design_top.odb
read_spef -corner $corner $::env(STAGE_DIR)/$design_top.spef
# the port delays count from the routed clock's mean arrival, so they are read after the parasitics
set ::clock_tree_built 1

set groups {
    lookup   {lookup_valid lookup_key[*] lookup_result_*}
    learn    {learn_valid learn_key[*] learn_port[*] learn_ready}
    stream   {stream_in*_valid stream_in*_data[*] stream_in*_ready stream_out_*}
    register {reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}
    scan     {scan_in[*] scan_out[*]}
}
set constant_inputs {scan_en scan_mode}
set modes {}
foreach mode [split $::env(MODES)] {
    lappend modes $mode $::env([string toupper $mode]_SDC)
}

# every port in exactly one group, apart from clocks, resets and the scan constants
set faults {}
set members [dict create]
dict for {group patterns} $groups {
    foreach port [get_ports -quiet $patterns] {
        set name [get_full_name $port]
        if {[dict exists $members $name]} { lappend faults "$name is in both [dict get $members $name] and $group" }
        dict set members $name $group
    }
    if {![dict size [dict filter $members value $group]]} { lappend faults "group $group matches no port" }
}

proc slack_text {value} {
    if {$value eq ""} { return untimed }
    format %.1f $value
}

# worst path of a set of ports, or nothing when no path is timed
proc worst_path {direction ports delay} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $side $ports -path_delay $delay -corner $::corner -group_path_count 1 -sort_by_slack]
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    return $worst
}

# an infinite port slack means no path through the port is timed
proc port_timed {port delay} {
    set slack [get_property $port slack_$delay]
    expr {[string is double -strict $slack] && abs($slack) < 1e20}
}

set rows {}
foreach {mode sdc} $modes {
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    if {[llength $::unmatched_constraints]} { lappend faults "$mode: [llength $::unmatched_constraints] constraint queries match nothing" }
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }

    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {![dict exists $members $name] && $name ni [concat $clock_ports $::asynchronous_inputs $constant_inputs]} {
            lappend faults "$mode: port $name belongs to no group"
        }
    }

    dict for {group patterns} $groups {
        foreach direction {input output} {
            set ports [get_ports -quiet $patterns -filter "direction == $direction"]
            if {![llength $ports]} continue
            foreach port $ports {
                set name [get_full_name $port]
                if {$name in $::unread_inputs} continue
                foreach delay {max min} {
                    if {![port_timed $port $delay]} { lappend faults "$mode, $corner: $direction $name has no timed [expr {$delay eq {max} ? {setup} : {hold}}] path" }
                }
            }
            set setup [worst_path $direction $ports max]
            set hold [worst_path $direction $ports min]
            foreach {check path} [list setup $setup hold $hold] {
                if {$path eq ""} { lappend faults "$mode, $corner: $group ${direction}s have no timed $check path" }
            }
            set setup_slack [expr {$setup eq "" ? "" : [get_property $setup slack]}]
            set hold_slack [expr {$hold eq "" ? "" : [get_property $hold slack]}]
            set endpoint -
            if {$setup ne "" && ($hold eq "" || $setup_slack <= $hold_slack)} {
                set endpoint "[get_full_name [get_property $setup endpoint]] (setup)"
            } elseif {$hold ne ""} {
                set endpoint "[get_full_name [get_property $hold endpoint]] (hold)"
            }
            lappend rows [format "%-9s %-9s %-6s %-6s %10s %10s  %s" $group $direction $mode $corner \
                [slack_text $setup_slack] [slack_text $hold_slack] $endpoint]
        }
    }
}

set table [join [concat [list [format "%-9s %-9s %-6s %-6s %10s %10s  %s" group direction mode corner "setup ps" "hold ps" "worst endpoint"]] $rows] \n]
set file [open $::env(OUT_FILE) w]
puts $file $table
foreach fault $faults { puts $file "ERROR $fault" }
close $file
puts $table
foreach fault $faults { puts "ERROR $fault" }
if {[llength $faults]} { error "port slack: [llength $faults] faults" }
puts "port slack: $::env(OUT_FILE)"
