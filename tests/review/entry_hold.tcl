set corners {slow fast}
source $::env(FLOW_DIR)/load.tcl

load_stage $::env(LAYOUT_DIR)/$design_top.odb
# port budgets are taken from the built tree's mean arrival, as in the flow's routed stages
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $corners { read_spef -corner $corner $::env(LAYOUT_DIR)/$design_top.spef }

proc cell_pattern {bank entry} { return "gen_bank\\\[$bank\\\].u_bank.gen_entry\\\[$entry\\\].entry*" }

# the shift from entry i+1 into entry i, to the functional data pins, at the fast corner
set file [open $::env(OUT_FILE) w]
puts $file [format "%-6s %-6s %6s %10s %10s %10s %10s  %s" bank shift flops "hold ps" "launch ps" "required" "slow hold" endpoint]
set worst_all 1e9
set pairs 0
for {set bank 0} {$bank < 8} {incr bank} {
    set depth [llength [lsort -unique [lmap cell [get_cells -quiet "gen_bank\\\[$bank\\\].u_bank.gen_entry*"] {
        regsub {^.*gen_entry\[(\d+)\].*$} [get_full_name $cell] {\1}
    }]]]
    for {set entry 0} {$entry + 1 < $depth} {incr entry} {
        set from [get_cells -quiet [cell_pattern $bank [expr {$entry + 1}]]]
        set to [get_cells -quiet [cell_pattern $bank $entry]]
        if {![llength $from] || ![llength $to]} { error "bank $bank entry $entry: no entry flops found" }
        set data_pins [get_pins -of_objects $to -filter "direction == input"]
        set data_pins [lsearch -all -inline -regexp [lmap pin $data_pins { get_full_name $pin }] {/D$}]
        if {![llength $data_pins]} { error "bank $bank entry $entry: no data pins" }
        set paths [find_timing_paths -from $from -to [get_pins $data_pins] -path_delay min -corner fast -group_path_count 1]
        set path [lindex $paths 0]
        if {$path eq ""} { error "bank $bank entry $entry: no hold path from entry [expr {$entry + 1}]" }
        set slack [get_property $path slack]
        set points [get_property $path points]
        set launch [get_property [lindex $points 0] arrival]
        set capture [get_property $path required]
        set slow [lindex [find_timing_paths -from $from -to [get_pins $data_pins] -path_delay min -corner slow -group_path_count 1] 0]
        if {$slow eq ""} { error "bank $bank entry $entry: no hold path at the slow corner" }
        set slow_slack [get_property $slow slack]
        puts $file [format "%-6d %-6s %6d %10.1f %10.1f %10.1f %10.1f  %s" $bank "[expr {$entry + 1}]>$entry" [llength $to] \
            $slack $launch $capture $slow_slack [get_full_name [get_property $path endpoint]]]
        foreach value [list $slack $slow_slack] { if {$value < $worst_all} { set worst_all $value } }
        incr pairs
    }
}
puts $file "worst hold slack of $pairs shifts: [format %.1f $worst_all] ps"
close $file
puts "entry hold: $::env(OUT_FILE)"
# a shift without its own hold margin fails, as does a queue with no shift found
if {$pairs == 0 || $worst_all < 0} { puts "entry hold FAIL: worst [format %.1f $worst_all] ps over $pairs shifts"; exit 1 }
puts "entry hold PASS: worst [format %.1f $worst_all] ps over $pairs shifts"
