set corners {slow fast}
source [file dirname [info script]]/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/clock.tcl

load_stage $::env(CTS_DIR)/$design_top.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_sdc $::env(FLOW_DIR)/repair.sdc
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
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_sdc $::env(FLOW_DIR)/repair.sdc
report_corner_slack "global route"
repair_design
repair_timing -setup -setup_margin $route_setup_margin
set before_hold [instance_names]
repair_timing -hold -hold_margin $hold_margin
puts "hold buffers on macro inputs at global route: [count_macro_input_buffers $before_hold]"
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

# fill after routing, so that the router keeps the decap's metal clear
filler_placement $filler_cells
global_connect
check_placement

# routed timing
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(STAGE_DIR)/$design_top.spef
foreach corner $corners { read_spef -corner $corner $::env(STAGE_DIR)/$design_top.spef }
report_corner_slack routed
check_antennas -report_file $::env(STAGE_DIR)/reports/antenna.rpt
check_macros
check_supplies
# the checks and reports go by the sign-off constraints alone
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
check_constraints
clock_arrival_table $::env(STAGE_DIR)/reports/clock_arrivals.txt $macro_clock_pin core_clk $corners
write_reports $::env(STAGE_DIR)/reports
run_hook route_end

save_stage $::env(STAGE_DIR)
write_verilog $::env(STAGE_DIR)/$design_top.v
