set corners $::env(VIEWS_CORNER)
source $::env(FLOW_DIR)/load.tcl
load_stage $::env(ROUTE_ODB)
read_spef -corner $corners $::env(ROUTE_SPEF)
set ::clock_tree_built 1

# the signed-off constraints, one command at a time, comments kept
set source_path $::env(SDC_SOURCE)
set entries {}
set pending ""
set handle [open $source_path]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    if {$pending eq ""} {
        if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} {
            lappend entries [list $number text $line]
            continue
        }
        set first $number
    }
    append pending $line \n
    if {![info complete $pending]} continue
    lappend entries [list $first command [string trim $pending]]
    set pending ""
}
close $handle
if {$pending ne ""} { error "$source_path ends inside a command" }

set references {}
set delays {}
foreach entry $entries {
    lassign $entry line kind text
    if {$kind eq "text"} continue
    if {[regexp {^source\s} $text]} {
        uplevel #0 $text
        continue
    }
    if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $text -> name clock]} {
        uplevel #0 $text
        set words [set ::$name]
        set pin [expr {[dict exists $words -reference_pin] ? [dict get $words -reference_pin] : ""}]
        dict set references $name [list $clock $pin]
        continue
    }
    if {[regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(?:(-clock_fall)\s+)?(-max|-min)\s+(\S+)\s+(.+)$} $text -> command name fall side budget ports]} {
        if {![dict exists $references $name]} { error "line $line: \$$name is no clock reference" }
        if {$fall ne "" && $command ne "set_input_delay"} { error "line $line: only input delays may count from the falling edge" }
        uplevel #0 $text
        set budget [uplevel #0 [list subst $budget]]
        if {![string is double -strict $budget]} { error "line $line: the budget $budget is no number" }
        dict set delays $line [list $command $fall $side $budget $ports {*}[dict get $references $name]]
        continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|reference_pin|\{\*\}} $text]} {
        error "line $line cannot be written with plain numbers: $text"
    }
    uplevel #0 $text
}
if {![dict size $delays]} { error "$source_path has no port delay against a clock reference" }
set_propagated_clock [all_clocks]

# early and late arrival of the clock's rising or falling edge at the reference pin, after the edge
proc reference_arrival {pin clock {fall ""}} {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    set pattern [expr {$fall eq "" ? "\\($clock \\^\\) r " : "\\($clock v\\) r \\S+ f "}]
    if {![regexp "$pattern\(\[-0-9.e\]+\):\(\[-0-9.e\]+\)" $text -> early late]} {
        error "no arrival of $clock [expr {$fall eq "" ? "rising" : "falling"}] at [get_full_name $pin]: $text"
    }
    set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] [expr {$fall eq "" ? 0 : 1}]]]
    return [list [expr {$early - $edge}] [expr {$late - $edge}]]
}

# common clock path credit of the worst path to an output
proc output_credit {port side clock} {
    set path [lindex [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} { return 0.0 }
    set start_clock [get_property $path startpoint_clock]
    if {$start_clock eq "NULL" || $start_clock eq "" || [get_name $start_clock] ne $clock} { return 0.0 }
    return [sta::time_sta_ui [$path crpr]]
}

# An input counts from the reference pin's late arrival for setup and its early one for hold. An
# output is captured at the early arrival for setup and the late one for hold. The timer also
# credits the clock path that the worst launching register shares with the reference pin (signed,
# negative for hold), so that credit goes into each output's delay.
set lines {}
dict for {line delay} $delays {
    lassign $delay command fall side budget ports clock pin
    set words [list $command -clock $clock {*}$fall $side]
    if {$pin eq ""} {
        dict set lines $line [list "$words $budget $ports"]
        continue
    }
    lassign [reference_arrival $pin $clock $fall] early late
    if {$command eq "set_input_delay"} {
        set arrival [expr {$side eq "-max" ? $late : $early}]
        dict set lines $line [list [format "%s %.3f %s" $words [expr {$budget + $arrival}] $ports]]
        continue
    }
    set arrival [expr {$side eq "-max" ? $early : $late}]
    set values {}
    foreach port [uplevel #0 [list subst $ports]] {
        set credit [output_credit $port [expr {$side eq "-max" ? "max" : "min"}] $clock]
        set value [expr {$budget - $arrival - $credit}]
        lappend values [get_full_name $port] [format %.3f $value]
    }
    if {[llength [lsort -unique [dict values $values]]] == 1} {
        dict set lines $line [list "$words [lindex $values 1] $ports"]
    } else {
        dict set lines $line [lmap {name value} $values { set _ "$words $value \[get_ports {$name}\]" }]
    }
}

# the clocks are propagated, as the reference pins had them, from the last clock on
set last_clock [lindex [lmap entry $entries {
    lassign $entry line kind text
    if {$kind ne "command" || ![regexp {^create_clock\s} $text]} continue
    set line
}] end]
if {$last_clock eq ""} { error "$source_path creates no clock" }

set stage [file tail [file dirname $::env(ROUTE_ODB)]]/[file tail $::env(ROUTE_ODB)]
set handle [open $::env(SDC_OUT).new w]
puts $handle "# $::env(SDC_MODE) mode at the $corners corner, written from $source_path on $stage,"
puts $handle "# with the port delays counted from this layout's clock tree"
foreach entry $entries {
    lassign $entry line kind text
    if {$kind eq "text"} { puts $handle $text; continue }
    if {[regexp {^source\s} $text] || [regexp {^set\s+\w+\s+\[at_mean_arrival} $text]} continue
    if {[dict exists $lines $line]} {
        foreach written [dict get $lines $line] { puts $handle $written }
        continue
    }
    puts $handle $text
    if {$line == $last_clock} { puts $handle "set_propagated_clock \[all_clocks\]" }
}
close $handle
file rename -force $::env(SDC_OUT).new $::env(SDC_OUT)
puts "standalone constraints: $::env(SDC_OUT), [dict size $delays] port delays written as numbers"
