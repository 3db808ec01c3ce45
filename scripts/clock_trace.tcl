# One corner per session: with the fast corner loaded beside the slow one, the fast figures come out wrong.
set corner $::env(CORNER)
set corners [list $corner]
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock.tcl

load_stage $::env(STAGE_DIR)/$design_top.odb
set spef $::env(STAGE_DIR)/$design_top.spef
if {[file exists $spef]} {
    read_spef -corner $corner $spef
    set parasitics extracted
} else {
    set_layer_values
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
    set parasitics placement
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_name {iterm} {
    return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc arrival_of {iterm} {
    set pin [get_pins -quiet [pin_name $iterm]]
    if {[llength $pin] != 1} { return "" }
    clock_arrival $pin $::corner
}

# routed length from the net's wire, or the half perimeter of its pins before routing
proc net_length {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { return [format %.1f [expr {[$wire getLength] / double($::dbu)}]] }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $xs]} { return 0 }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    format %.1f [expr {$span / double($::dbu)}]
}

proc net_rule {net} {
    set rule [$net getNonDefaultRule]
    expr {$rule eq "NULL" ? "-" : [$rule getName]}
}

# walk core_clk from its port: every buffer, inverter and clock gate with its level, and every sink
set drivers [open $::env(OUT_DIR)/clock_cells_$corner.tsv w]
set sinks [open $::env(OUT_DIR)/clock_sinks_$corner.tsv w]
puts $drivers [join {tree level cell master driver input_ps output_ps net loads length_um rule} \t]
puts $sinks [join {tree level kind pin driver arrival_ps x_um y_um net length_um rule} \t]

set port_net [[$block findBTerm core_clk] getNet]
set queue [list [list $port_net port 0 -]]
set seen [dict create]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net driver level tree
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set length [net_length $net]
    set rule [net_rule $net]
    set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$inst getName]
        set load_tree $tree
        if {$tree eq "-"} { set load_tree [expr {$name eq "macro_clock_root_buffer" ? "macro" : "register"}] }
        set arrival [arrival_of $iterm]
        lassign [$iterm getAvgXY] ok x y
        if {[$master isBlock]} {
            set kind macro
        } elseif {[string match ICG* [$master getName]]} {
            set kind gate
        } elseif {[string match {*BUF*} [$master getName]] || [string match {*INV*} [$master getName]]} {
            set kind buffer
        } else {
            set kind flop
        }
        if {$kind in {buffer gate}} {
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set output_net [$output getNet]
                set output_loads [llength [lmap load [$output_net getITerms] { expr {[$load isInputSignal] ? 1 : [continue]} }]]
                puts $drivers [join [list $load_tree [expr {$level + 1}] $name [$master getName] $driver \
                    [format %.2f $arrival] [format %.2f [arrival_of $output]] [$output_net getName] $output_loads \
                    [net_length $output_net] [net_rule $output_net]] \t]
                lappend queue [list $output_net $name [expr {$level + 1}] $load_tree]
            }
        }
        if {$kind ne "buffer"} {
            set arrival_text [expr {$arrival eq "" ? "-" : [format %.2f $arrival]}]
            puts $sinks [join [list $load_tree $level $kind [pin_name $iterm] $driver $arrival_text \
                [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]] [$net getName] $length $rule] \t]
        }
    }
}
close $drivers
close $sinks
puts "clock trace: $::env(STAGE_DIR) at $corner, $parasitics parasitics, written to $::env(OUT_DIR)"
