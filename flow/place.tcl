source [file dirname [info script]]/load.tcl
source $::env(FLOW_DIR)/checks.tcl

load_stage $::env(FLOOR_DIR)/$design_top.odb
read_constraints $::env(SDC_FILE)
set_layer_values
run_hook place_start
check_macros

# a quick placement orders the scan chains
global_placement -skip_io -density $place_density
source $::env(FLOW_DIR)/scan_stitch.tcl

# a buffer at every port that switches, for the electrical checks
buffer_ports

global_placement -timing_driven -density $place_density

# spare cells, fixed before legalisation so that the logic makes way for them
source $::env(FLOW_DIR)/spares.tcl

# legal places, so that the keep-out and the rails can be checked
detailed_placement
check_placement

estimate_parasitics -placement
check_supplies
check_constraints
write_reports $::env(STAGE_DIR)/reports
run_hook place_end
save_stage $::env(STAGE_DIR)
write_verilog $::env(STAGE_DIR)/$design_top.v
