source [file dirname [info script]]/load.tcl
source $::env(FLOW_DIR)/checks.tcl

load_netlist $::env(NETLIST)
read_constraints $::env(SDC_FILE)
set_layer_values
run_hook floorplan_start

# outline
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/keepout.tcl
source $::env(FLOW_DIR)/pins.tcl

# taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/pdn.tcl

check_macros
check_supplies floorplan
report_cells
run_hook floorplan_end
save_stage $::env(STAGE_DIR)
