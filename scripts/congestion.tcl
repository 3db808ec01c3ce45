# global routing of a stage's database, for its congestion report alone
set corners {slow}
source $::env(FLOW_DIR)/load.tcl
load_stage $::env(STAGE_DIR)/$design_top.odb
set_layer_values
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose
