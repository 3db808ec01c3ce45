source [file dirname [info script]]/load.tcl
source $::env(FLOW_DIR)/wiring.tcl

read_def $::env(HELD_DIR)/$design_top.def
set block [ord::get_db_block]
set_layer_values
set_routing_layers -signal $signal_layers -clock $clock_layers

set file [open $::env(HELD_DIR)/routed_nets.txt]
set routed_nets [split [string trim [read $file]] \n]
close $file
set routed [dict create]
foreach name $routed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "metal ECO: no net $name in the rewired DEF" }
    dict set routed $name $net
}

# held nets as special wiring
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net FIXED]
        odb::dbWireShapeItr_begin $shapes $wire
        while {[odb::dbWireShapeItr_next $shapes $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "metal ECO: $held nets held as $held_shapes special shapes, [llength $routed_nets] nets to route"

run_hook metal_eco_global_route_start
global_route -congestion_report_file $::env(HELD_DIR)/congestion.rpt
detailed_route -output_drc $::env(HELD_DIR)/route_drc.rpt -droute_end_iter $route_iterations

# new wiring of the routed nets, one line each, for the rewired database
set file [open $::env(HELD_DIR)/wiring.txt w]
foreach name $routed_nets {
    set net [dict get $routed $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        puts $file [list $name [wire_steps $wire]]
    } elseif {[$net getITermCount] + [$net getBTermCount] < 2} {
        puts $file [list $name {}]
        puts "metal ECO: net $name has one pin and no wire"
    } else {
        error "metal ECO: net $name was not routed"
    }
}
close $file
puts "metal ECO: wiring of [llength $routed_nets] nets written"
