source [file dirname [info script]]/load.tcl
source $::env(FLOW_DIR)/checks.tcl

load_stage $::env(PLACE_DIR)/$design_top.odb
read_constraints $::env(SDC_FILE)
set_layer_values
run_hook dplace_start

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
check_macros
check_supplies
check_constraints

# reports
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
run_hook dplace_end
report_worst_slack -max
report_worst_slack -min
report_tns
report_cells
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.txt
report_cell_usage -verbose > $reports/cells.txt

save_stage $::env(STAGE_DIR)
write_verilog $::env(STAGE_DIR)/$design_top.v
