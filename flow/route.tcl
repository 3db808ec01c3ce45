set corners {slow fast}
source [file dirname [info script]]/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/clock.tcl
source $::env(FLOW_DIR)/finish.tcl
source $::env(FLOW_DIR)/repair.tcl

load_stage $::env(CTS_DIR)/$design_top.odb
set ::clock_tree_built 1
read_mode $::env(SDC_FILE)
set_layer_values
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $::env(STAGE_DIR)/reports
run_hook route_start

# global route and repair on its wires
global_route -congestion_report_file $::env(STAGE_DIR)/reports/congestion.rpt
estimate_parasitics -global_routing

# The port delays are fixed at the mean clock arrival when the constraints are read. Read them again
# on the routed clock wires, which arrive about 20 ps later than placed ones, or input paths that
# repair passes miss setup after extraction.
read_mode $::env(SDC_FILE)
# Clock nets are first judged on their global routes: a buffer whose net reaches a load over the
# limit at SS takes the next size, and the next again until its net is within the limit or the
# largest size is reached (in trial a4 one step left the register tree's clknet_1_0_0_core_clk,
# 103.3 ps at SS on its global route, at 60.1 ps at TT once routed).
for {set round 0} {$round < [llength $clock_driver_sizes]} {incr round} {
    if {![size_clock_drivers $clock_net_slew_sizing $clock_driver_sizes]} break
}
report_corner_slack "global route"
repair_modes "global route" $route_setup_margin $hold_margin
detailed_placement
check_placement
global_route -congestion_report_file $::env(STAGE_DIR)/reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_corner_slack "global route, repaired"
check_antennas -report_file $::env(STAGE_DIR)/reports/antenna_global.rpt
run_hook global_route_end

# detailed route
detailed_route -output_drc $::env(STAGE_DIR)/reports/route_drc.rpt -droute_end_iter $route_iterations
run_hook detailed_route_end

# fill and routed timing
fill_and_extract
report_corner_slack routed
check_antennas -report_file $::env(STAGE_DIR)/reports/antenna.rpt
finish_stage
run_hook route_end

save_stage $::env(STAGE_DIR)
write_verilog $::env(STAGE_DIR)/$design_top.v
