source [file dirname [info script]]/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/ports.tcl

load_stage $::env(PLACE_DIR)/$design_top.odb
read_constraints $::env(SDC_FILE)
set_layer_values
run_hook dplace_start

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
check_port_buffers
detailed_placement
check_placement

estimate_parasitics -placement
check_macros
check_supplies
check_constraints

# reports
write_reports $::env(STAGE_DIR)/reports
run_hook dplace_end

save_stage $::env(STAGE_DIR)
write_verilog $::env(STAGE_DIR)/$design_top.v
