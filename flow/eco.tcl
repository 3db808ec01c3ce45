# ECO on the routed database: hold buffers where the extracted layout keeps less than the ECO's
# margin at the fast corner in either sign-off mode, placed with every other cell locked, then
# routed incrementally.
#
# The routing stage aims at 10 ps of hold but can keep less at the fast corner once extracted. Timing
# the block flat inside the chip reads hold a few picoseconds worse than the block alone, so the
# routed block keeps at least eco_hold_floor at every end. Each sign-off mode is repaired with its
# own constraints, in turn, functional first.
set corners {slow fast}
source [file dirname [info script]]/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/clock.tcl
source $::env(FLOW_DIR)/finish.tcl
source $::env(FLOW_DIR)/repair.tcl

# Hold slack that the ECO aims at, and what the repair must leave at least, in ps. The block keeps 8
# ps of hold at SS and FF in sign-off, a few ps more than flat timing at the chip takes from it.
# Sign-off, which extracts the layout afresh, has read the worst hold at FF up to 4.1 ps under the
# layout's own timer (6.8 against 10.1 ps on a flop-to-flop path of the register tree, 9.7 against
# 12.1 ps on a scan input, and 7.9 ps on another scan input that the timer read between 11.5 and 12
# ps), so the ECO aims at the floor plus that gap. Each ps more costs the stream inputs' setup, whose
# hold cells stand on their paths into the receive buffers' count.
set eco_hold_margin 12
set eco_hold_floor 8
# setup slack that hold repair keeps where it can, in ps
set eco_setup_floor 30

load_stage $::env(ROUTE_DIR)/$design_top.odb
set_layer_values
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $corners { read_spef -corner $corner $::env(ROUTE_DIR)/$design_top.spef }
# the port delays count from the routed clock's mean arrival, so they are read after the parasitics
set ::clock_tree_built 1
# Hold repair on the routed database, with the repair's own defaults unless a hook gives more.
# It keeps the setup slack that the flavour choice left where it can: a hold cell on a path that
# also limits setup took 1 ps under the functional mode's floor in a trial.
proc eco_hold_repair {margin} {
    repair_timing -hold -hold_margin $margin -setup_margin $::eco_setup_floor
}
file mkdir $::env(STAGE_DIR)/reports
run_hook eco_start

# ends below a slack at the fast corner in each mode, by their worst path
proc hold_ends {label margin} {
    set all {}
    foreach {mode sdc} $::modes {
        read_mode $sdc
        report_corner_slack "$label, $mode"
        set ends {}
        foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $margin] {
            lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        }
        puts "ECO: $label, $mode: [llength $ends] ends under $margin ps of hold at the fast corner"
        foreach end [lrange $ends 0 9] { puts [format "  %-60s %6.1f" {*}$end] }
        lappend all {*}[lmap end $ends { linsert $end 0 $mode }]
    }
    return $all
}
hold_ends "before the ECO" $eco_hold_margin

# the fillers and decaps laid after routing make way for the buffers, and are laid again below
set block [ord::get_db_block]
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $filler_cells} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
puts "ECO: $fillers fillers and decaps taken out"

# Every cell that stands now is locked, so that legalisation moves only the new buffers.
set old_locations [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set old_locations [$inst getName] [$inst getLocation]
        $inst setPlacementStatus LOCKED
    }
}
# each net's pins as instance and pin names, to find the nets that the repair changed
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set old_nets [dict create]
foreach net [$block getNets] { dict set old_nets [$net getName] [net_pins $net] }

global_route -start_incremental
# The delay at the register tree's root was sized on the clock tree stage's estimate. Here what
# routing left short of the offset is made good on the extracted layout, ahead of the flavour steps
# and hold repair, by the same steps, and the flops' clock spread is trimmed.
if {$macro_clock_branch eq "root"} {
    read_mode [dict get $modes func]
    set chain [delay_register_tree core_clk macro_clock_root_buffer $macro_clock_delay_buffer \
        $macro_clock_delay_slow_buffer fast $macro_clock_fast_offset keep]
    puts "ECO: register tree delay chain of $chain buffers"
}
trim_clock_skew core_clk slow $clock_skew_trim $clock_skew_trim_rounds
# The flavours are chosen by slack now that the clock and the wires are final (the cells are locked, and a swap keeps the footprint): faster ones on the
# paths under the setup target, then slower ones wherever the slack allows. The hold repair below
# mends what the faster cells take from hold.
read_mode [dict get $modes func]
speed_paths $vt_setup_target 10
foreach {from to least} $vt_recovery { swap_flavour $from $to $least $vt_setup_target }
# Hold buffers laid while the paths were of faster flavours, and now with room to spare, go first.
set hold_removed [remove_spare_hold_buffers $corners $hold_recovery_room $hold_recovery_rounds]
puts "ECO: $hold_removed hold buffers taken out"
set before_cells [instance_names]
foreach {mode sdc} $modes {
    read_mode $sdc
    puts "ECO: hold repair in $mode"
    unset_dont_use $hold_delay_cells
    eco_hold_repair $eco_hold_margin
    set_dont_use $hold_delay_cells
}
detailed_placement
check_placement

# only new cells may have moved
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_locations $name]} {
        if {[$inst getLocation] ne [dict get $old_locations $name]} { incr moved }
        $inst setPlacementStatus PLACED
    }
}
if {$moved} { error "ECO: $moved cells that stood before the ECO were moved" }

# the wires of every net whose pins changed are taken out and routed anew
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before_cells [$inst getName]]} { lappend new_cells [$inst getName] }
}
set touched 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $old_nets $name] && [dict get $old_nets $name] eq [net_pins $net]} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
}
puts "ECO: [llength $new_cells] new cells, $touched nets routed anew"
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/reports/congestion.rpt
run_hook eco_global_route_end

detailed_route -output_drc $::env(STAGE_DIR)/reports/route_drc.rpt -droute_end_iter $route_iterations
run_hook eco_detailed_route_end

# fill and routed timing
fill_and_extract
set after_ends [hold_ends "after the ECO" $eco_hold_floor]
check_antennas -report_file $::env(STAGE_DIR)/reports/antenna.rpt
finish_stage
run_hook eco_end

# a layout that keeps ends under the floor is saved apart, for reading, and the stage fails
if {[llength $after_ends]} {
    save_stage $::env(STAGE_DIR)/failed
    error "ECO: [llength $after_ends] ends keep under $eco_hold_floor ps of hold"
}
save_stage $::env(STAGE_DIR)
write_verilog $::env(STAGE_DIR)/$design_top.v
