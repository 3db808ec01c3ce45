set corners {slow fast}
source [file dirname [info script]]/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/clock.tcl
source $::env(FLOW_DIR)/finish.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/scan_order.tcl

load_stage $::env(DPLACE_DIR)/$design_top.odb
read_constraints $::env(SDC_FILE)
set_layer_values
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook cts_start

# register tree, with the macros off the clock net
detach_macro_clocks $macro_clock_pin
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -distance_between_buffers $register_tree_buffer_distance \
    -apply_ndr $clock_tree_ndr
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# scan chains leaf by leaf
for {set chain 0} {$chain <= $scan_register_chain} {incr chain} { reorder_chain $chain }

# early branch for the macros
if {$macro_clock_branch eq "root"} {
    # The macro tree must not wait for the register tree or skew for data paths, because its offset
    # is set afterwards by the delay at the register side.
    set macro_net [split_macro_clock $macro_clock_pin core_clk $macro_clock_root_buffer $macro_clock_trunk_buffer \
        $macro_clock_trunk_points $macro_clock_trunk_rule]
    if {[info exists macro_clock_hubs]} {
        build_macro_tree $macro_net $macro_clock_hubs $macro_clock_pair_reach $macro_clock_hub_buffer \
            $macro_clock_tree_buffer $macro_clock_trunk_rule
    } else {
        clock_tree_synthesis -clk_nets $macro_net -buf_list $clock_buffers \
            -max_skew $clock_max_skew -max_slew $clock_max_slew -no_tree_balance -no_timing
    }
    set_propagated_clock [all_clocks]
    delay_register_tree core_clk macro_clock_root_buffer $macro_clock_delay_buffer $macro_clock_delay_slow_buffer fast \
        [expr {$macro_clock_fast_offset - $macro_clock_route_shift}]
} else {
    attach_macro_clocks $macro_clock_pin core_clk $macro_clock_offset $macro_clock_reach \
        $macro_clock_buffer $macro_clock_buffer_delay $macro_clock_wire_delay
}
clock_arrival_table $::env(STAGE_DIR)/clock_tree.txt $macro_clock_pin core_clk $corners

# port budgets now count from the tree
estimate_parasitics -placement
repair_modes "clock tree" $setup_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
finish_stage
run_hook cts_end

save_stage $::env(STAGE_DIR)
write_verilog $::env(STAGE_DIR)/$design_top.v
