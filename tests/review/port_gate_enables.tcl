set corners {slow fast}
source $::env(FLOW_DIR)/load.tcl

load_stage $::env(LAYOUT_DIR)/$design_top.odb
# port budgets are taken from the built tree's mean arrival, as in the flow's routed stages
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[file exists $::env(LAYOUT_DIR)/$design_top.spef]} {
    foreach corner $corners { read_spef -corner $corner $::env(LAYOUT_DIR)/$design_top.spef }
}

# enable pins of the clock gates
set enables [get_pins -quiet */ENA]
if {![llength $enables]} { error "no clock gate enable pins found" }
set enable_names [lmap pin $enables { get_full_name $pin }]

# Each data input port's fan-out is searched for a gate enable. The clocks are left out, and so are
# the scan controls, which reach the gates' test enables alone.
set file [open $::env(OUT_FILE) w]
puts $file "clock gate enables: [llength $enables]"
set reached [dict create]
foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne "input"} continue
    if {$name in {core_clk reg_clk scan_en scan_mode}} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        set pin_name [get_full_name $pin]
        if {[string match */ENA $pin_name]} { dict lappend reached $pin_name $name }
    }
}

set failed 0
dict for {pin ports} $reached {
    set ports [lsort -unique $ports]
    set path [lindex [find_timing_paths -to [get_pins $pin] -from [get_ports $ports] -path_delay max -corner slow -group_path_count 1] 0]
    set slack [expr {$path eq "" ? "-" : [format %.1f [get_property $path slack]]}]
    set start [expr {$path eq "" ? "-" : [get_full_name [get_property $path startpoint]]}]
    puts $file [format "%-60s %4d ports, worst from %-22s setup slack %s ps (slow)" $pin [llength $ports] $start $slack]
    incr failed
}
puts $file "enables reached by a port input: $failed"
close $file
puts "port gate enables: $::env(OUT_FILE)"
if {$failed} { puts "port gate enables FAIL: $failed clock gate enables are reached by a port input"; exit 1 }
puts "port gate enables PASS: no port input reaches a clock gate enable"
