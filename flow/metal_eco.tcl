# Metal-only ECO on the released routed database. The patch takes free spare cells: their tie
# connections are cut, they are wired into the patch, and each changed register's pin moves onto the
# patch's output. The old cone stays in place, dead where nothing else reads it, because removing it
# would change the base layers. Only the nets whose connections changed lose their wires and are
# routed again; every cell, filler and other wire stays as it was.
set corners {slow fast}
source [file dirname [info script]]/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/clock.tcl
source $::env(FLOW_DIR)/finish.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/wiring.tcl

load_stage $::env(BASE_DIR)/$design_top.odb
set ::clock_tree_built 1
set_layer_values
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $::env(STAGE_DIR)/reports
run_hook metal_eco_start
source $::env(EDITS_FILE)

set block [ord::get_db_block]
set instances [dict create]
foreach inst [$block getInsts] { dict set instances [string map {\\ {}} [$inst getName]] $inst }

proc cell_record {block} {
    set record [dict create]
    foreach inst [$block getInsts] {
        dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $record
}
set cells_before [cell_record $block]

proc instance_of {name} {
    if {![dict exists $::instances $name]} { error "metal ECO: no instance $name in the released layout" }
    dict get $::instances $name
}

proc iterm_of {name pin} {
    set iterm [[instance_of $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "metal ECO: $name has no pin $pin" }
    return $iterm
}

# the nets that the patch reads, taken before any pin moves
set nets [dict create]
proc net_of {spec} {
    if {[dict exists $::nets $spec]} { return [dict get $::nets $spec] }
    lassign $spec kind name pin
    switch $kind {
        new {
            if {[$::block findNet $name] ne "NULL"} { error "metal ECO: net $name exists already" }
            set net [odb::dbNet_create $::block $name]
        }
        pin { set net [[iterm_of $name $pin] getNet] }
        port { set net [[$::block findBTerm $name] getNet] }
    }
    if {$net eq "NULL"} { error "metal ECO: $spec has no net" }
    dict set ::nets $spec $net
    return $net
}
foreach spare $eco_spares {
    foreach {pin spec} [lindex $spare 2] { if {[lindex $spec 0] ne "new"} { net_of $spec } }
}
foreach sink $eco_sinks {
    if {[lindex $sink 1 0] ne "new"} { net_of [lindex $sink 1] }
}

# A pin moves to its new net, and both nets count as changed. Spares and their tie nets are under
# dont_touch, which the database enforces on connections, so it is lifted for the move alone.
set changed [dict create]
set cut [dict create]
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            lappend held $object
            $object setDoNotTouch 0
        }
    }
    if {$old ne "NULL"} {
        dict set ::changed [$old getName] $old
        dict set ::cut [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::changed [$net getName] $net
    foreach object $held { $object setDoNotTouch 1 }
}

# spares into the patch
foreach spare $eco_spares {
    lassign $spare name master pins
    set inst [instance_of $name]
    if {[[$inst getMaster] getName] ne $master} { error "metal ECO: $name is not a $master" }
    foreach {pin spec} $pins { move_pin [iterm_of $name $pin] [net_of $spec] }
    puts "metal ECO: spare $name ($master)"
}

# A spare flop keeps its clock pin on its tie unless the edits move it, and it would then hold a
# constant that only the equivalence check could show, so each used one must be on a clock net.
foreach spare $eco_spares {
    set name [lindex $spare 0]
    foreach iterm [[instance_of $name] getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            error "metal ECO: spare $name has its clock pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on a clock net"
        }
        puts "metal ECO: spare $name clocked from [$net getName]"
    }
}

# changed registers and macro pins onto the patch; a changed port's net takes the patch's driver
foreach sink $eco_sinks {
    lassign $sink where spec
    lassign $where kind name pin
    set net [net_of $spec]
    if {$kind eq "pin"} {
        move_pin [iterm_of $name $pin] $net
    } else {
        set port_net [[$block findBTerm $name] getNet]
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} { move_pin $iterm [odb::dbNet_create $block eco_unread_[[$iterm getInst] getName]] }
        }
        foreach iterm [$net getITerms] { move_pin $iterm $port_net }
    }
    puts "metal ECO: [join $where /] takes net [$net getName]"
}

# A net that lost a pin loses its wires, which still reach that pin. A net that only gained pins
# keeps them, and the router adds the branches to its new pins.
set rerouted 0
foreach name [lsort [dict keys $changed]] {
    set net [dict get $changed $name]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        puts "metal ECO: net $name removed, nothing left on it"
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [dict exists $cut $name]} { odb::dbWire_destroy $wire }
    incr rerouted
    puts "metal ECO: net $name rerouted[expr {$wire ne "NULL" && ![dict exists $cut $name] ? ", its wires kept" : ""}]"
}
puts "metal ECO: [llength $eco_spares] spares used, $rerouted nets rerouted"

# The router moves other nets' wires to make way for new ones, even under dont_touch. So the changed
# nets are routed in a session of its own, from the rewired DEF, in which every other net is special
# wiring that the router cannot move, and only their new wires come back here.
set routed_nets {}
foreach name [lsort [dict keys $changed]] {
    if {[$block findNet $name] ne "NULL"} { lappend routed_nets $name }
}
set held_dir $::env(STAGE_DIR)/held
file mkdir $held_dir
set file [open $held_dir/routed_nets.txt w]
puts $file [join $routed_nets \n]
close $file
write_def $held_dir/$design_top.def
set ::env(HELD_DIR) $held_dir
set held_start [clock milliseconds]
if {[catch {exec {*}$::env(PNR_RUN) $::env(FLOW_DIR)/metal_eco_held.tcl > $held_dir/log.txt 2>@1} message]} {
    if {[file exists $held_dir/log.txt]} { puts [exec tail -n 20 $held_dir/log.txt] }
    error "metal ECO: routing of the changed nets failed: $message"
}
puts "metal ECO: held routing took [format %.1f [expr {([clock milliseconds] - $held_start) / 1000.0}]] s"
puts [exec grep "^metal ECO: " $held_dir/log.txt]
foreach report {route_drc.rpt congestion.rpt} {
    if {[file exists $held_dir/$report]} { file copy -force $held_dir/$report $::env(STAGE_DIR)/reports/$report }
}

# new wires spliced in, each read back to the same steps
set spliced 0
set file [open $held_dir/wiring.txt]
while {[gets $file line] >= 0} {
    lassign $line name steps
    set net [$block findNet $name]
    incr spliced
    if {$steps eq ""} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    encode_wire $net $steps
    if {[wire_shape_steps [wire_steps [$net getWire]]] ne [wire_shape_steps $steps]} {
        error "metal ECO: the wiring of $name differs from the routed one after the splice"
    }
}
close $file
if {$spliced != [llength $routed_nets]} { error "metal ECO: $spliced of [llength $routed_nets] nets spliced" }
puts "metal ECO: wiring of $spliced nets spliced, every other net as it was"
run_hook metal_eco_detailed_route_end

# a metal-only change: the same cells, masters and places
set moved 0
set cells_after [cell_record $block]
if {[dict size $cells_after] != [dict size $cells_before]} {
    error "metal ECO: [dict size $cells_before] cells before and [dict size $cells_after] after"
}
dict for {name record} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $record} {
        puts "metal ECO: $name changed from $record"
        incr moved
    }
}
if {$moved} { error "metal ECO: $moved cells changed master, place or status" }
puts "metal ECO: every cell kept its master and place"

# extraction and timing, as the flow's last stage
global_connect
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(STAGE_DIR)/$design_top.spef
foreach corner $corners { read_spef -corner $corner $::env(STAGE_DIR)/$design_top.spef }
foreach {mode sdc} $modes {
    read_mode $sdc
    report_corner_slack "metal ECO, $mode"
}
read_mode [dict get $modes func]
set file [open $::env(STAGE_DIR)/reports/patch_slack.txt w]
foreach sink $eco_sinks {
    lassign [lindex $sink 0] kind name pin
    if {$kind ne "pin"} continue
    set end [sta_pin [iterm_of $name $pin]]
    # a changed pin that ends no path, such as a hold buffer's input in front of a chain flop, is
    # timed through to the ends behind it
    foreach corner $corners {
        set setup [lindex [find_timing_paths -to $end -path_delay max -scene $corner] 0]
        set hold [lindex [find_timing_paths -to $end -path_delay min -scene $corner] 0]
        set through ""
        if {$setup eq "" || $hold eq ""} {
            set setup [lindex [find_timing_paths -through $end -path_delay max -scene $corner] 0]
            set hold [lindex [find_timing_paths -through $end -path_delay min -scene $corner] 0]
            set through " (through, to [expr {$hold eq {} ? {no end} : [get_full_name [get_property $hold endpoint]]}])"
        }
        if {$setup eq "" || $hold eq ""} { error "metal ECO: no timed path through the changed pin $name/$pin" }
        puts $file [format "%s/%s %s%s: setup %.1f ps from %s, hold %.1f ps from %s" $name $pin $corner $through \
            [get_property $setup slack] [get_full_name [get_property $setup startpoint]] \
            [get_property $hold slack] [get_full_name [get_property $hold startpoint]]]
    }
}
close $file
check_antennas -report_file $::env(STAGE_DIR)/reports/antenna.rpt
finish_stage
run_hook metal_eco_end

save_stage $::env(STAGE_DIR)
write_verilog $::env(STAGE_DIR)/$design_top.v
