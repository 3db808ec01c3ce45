source [file dirname [info script]]/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/ports.tcl

load_stage $::env(FLOOR_DIR)/$design_top.odb
read_constraints $::env(SDC_FILE)
set_layer_values
run_hook place_start
check_macros

# The core reset synchronizer is held in a region at its input pin, so that the raw reset, whose
# release is timed from the chip's falling-edge flop, has no long wire to cross.
set block [ord::get_db_block]
if {[llength $reset_sync_region]} {
    set dbu [$block getDbUnitsPerMicron]
    set reset_pin [[$block findBTerm $reset_sync_port] getBBox]
    set reset_x [expr {([$reset_pin xMin] + [$reset_pin xMax]) / 2}]
    set reset_y [expr {max([[$block getCoreArea] yMin], [$reset_pin yMin])}]
    lassign $reset_sync_region reset_width reset_height
    set reset_region [odb::dbRegion_create $block reset_sync]
    odb::dbBox_create $reset_region [expr {$reset_x - round($reset_width * $dbu / 2)}] $reset_y \
        [expr {$reset_x + round($reset_width * $dbu / 2)}] [expr {$reset_y + round($reset_height * $dbu)}]
    set reset_group [odb::dbGroup_create $reset_region reset_sync]
    foreach inst [$block getInsts] {
        if {[string match $reset_sync_cells [$inst getName]] && [[$inst getMaster] isSequential]} { $reset_group addInst $inst }
    }
    puts "reset synchronizer: [llength [$reset_group getInsts]] flops in the region at $reset_sync_port"
} else {
    puts "reset synchronizer: placed freely, no region"
}

# a quick placement orders the scan chains
global_placement -skip_io -density $place_density
source $::env(FLOW_DIR)/scan_stitch.tcl

# a buffer at every port that switches, for the electrical checks
buffer_ports
protect_port_buffers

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
