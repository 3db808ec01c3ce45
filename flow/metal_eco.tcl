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
set gained [dict create]
set moved_pins 0
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    if {$old ne "NULL" && [$old getName] eq [$net getName]} return
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            lappend held $object
            $object setDoNotTouch 0
        }
    }
    if {$old ne "NULL"} {
        dict set ::changed [$old getName] $old
        # the shapes of the pin that the net loses, for trimming its branch, and the same on the metal
        # above, where the pin's new net must reach it
        set boxes [iterm_boxes $iterm]
        foreach box $boxes {
            if {[lindex $box 0] eq "M1"} { lappend boxes [lreplace $box 0 0 M2] }
        }
        dict lappend ::cut [$old getName] {*}$boxes
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::changed [$net getName] $net
    dict lappend ::gained [$net getName] [list [$inst getName] [[$iterm getMTerm] getName]]
    incr ::moved_pins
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
# constant that only the equivalence check could show, so each used one must be on a clock net. That
# net must be a leaf of core_clk's own tree, reached from the port through buffers alone, as the patch
# step's leaf search chooses it: behind a clock gate the flop would miss every edge at which the gate
# is closed, and on reg_clk it would take its data in the other clock domain.
set eco_clock_port core_clk
foreach spare $eco_spares {
    set name [lindex $spare 0]
    foreach iterm [[instance_of $name] getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            error "metal ECO: spare $name has its clock pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on a clock net"
        }
        set leaf [string map {\\ {}} [$net getName]]
        set buffers 0
        while {1} {
            set driver ""
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { set driver [list port [$bterm getName]] }
            }
            foreach driving [$net getITerms] {
                if {[$driving isOutputSignal]} { set driver [list cell [$driving getInst]] }
            }
            if {$driver eq ""} { error "metal ECO: spare $name has its clock pin on $leaf, which no cell or port drives" }
            lassign $driver kind source
            if {$kind eq "port"} {
                if {$source ne $eco_clock_port} {
                    error "metal ECO: spare $name has its clock pin on $leaf, a leaf of the $source tree, not of $eco_clock_port"
                }
                break
            }
            set source_name [string map {\\ {}} [$source getName]]
            set master [[$source getMaster] getName]
            if {[string match ICG* $master]} {
                error "metal ECO: spare $name has its clock pin on $leaf, a gated clock behind the clock gate $source_name, not a leaf of $eco_clock_port"
            }
            if {![regexp {^(BUF|HB)} $master]} {
                error "metal ECO: spare $name has its clock pin on $leaf, behind $source_name ($master), not a buffer of the $eco_clock_port tree"
            }
            if {[incr buffers] > 64} { error "metal ECO: spare $name has its clock pin on $leaf, with no port within 64 buffers above it" }
            set net [[$source findITerm A] getNet]
        }
        puts "metal ECO: spare $name clocked from $leaf, $buffers buffers below $eco_clock_port"
    }
}

# changed registers and macro pins onto the patch; a changed port's net takes the patch's driver
set moved_sinks 0
foreach sink $eco_sinks {
    lassign $sink where spec
    lassign $where kind name pin
    set net [net_of $spec]
    if {$kind eq "pin"} {
        set before $::moved_pins
        move_pin [iterm_of $name $pin] $net
        if {$::moved_pins > $before} { incr moved_sinks }
    } else {
        incr moved_sinks
        set port_net [[$block findBTerm $name] getNet]
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} { move_pin $iterm [odb::dbNet_create $block eco_unread_[[$iterm getInst] getName]] }
        }
        foreach iterm [$net getITerms] { move_pin $iterm $port_net }
    }
    puts "metal ECO: [join $where /] takes net [$net getName]"
}

# The ECO changes nothing unless some changed end moves onto the patch; spares wired up with no end
# moved leave the base's function, and with changed RTL that is an empty patch.
if {$moved_pins == 0 || $moved_sinks == 0} {
    error "metal ECO: the ECO netlist equals the base's: [expr {$moved_pins ? {no changed end moved} : {no pin moved}}], while the RTL differs"
}

# A net that lost a pin keeps the wire that still reaches its other pins and loses only the branch to
# that pin, on the masks that the ECO may change; what the branch had above them stays. A net that
# gained pins keeps its wire and gets a branch to each new pin, drawn on the ECO's layers from its
# nearest old pin. A net without wire is routed in full, on the same layers.
set eco_masks [split $::env(ECO_MASKS) ,]
regexp {^M(\d+)-M(\d+)$} $::env(ECO_LAYERS) - first_metal last_metal
set eco_routing_layers {}
for {set metal $first_metal} {$metal <= $last_metal} {incr metal} { lappend eco_routing_layers M$metal }
set full_nets {}
set branch_nets {}
set rerouted 0
foreach name [lsort [dict keys $changed]] {
    set net [dict get $changed $name]
    if {[$net getSigType] in {POWER GROUND}} continue
    # a wire is taken away whole only where it lies on the ECO's masks
    set whole_upper {}
    if {[$net getWire] ne "NULL"} {
        foreach element [wire_elements $net [wire_steps [$net getWire]]] {
            foreach layer [lindex $element 1] { if {$layer ni $eco_masks} { lappend whole_upper $layer } }
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        if {[llength $whole_upper]} { error "metal ECO: net $name has no pin left and its wire reaches [join [lsort -unique $whole_upper] {, }]" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        odb::dbNet_destroy $net
        puts "metal ECO: net $name removed, nothing left on it"
        continue
    }
    set note ""
    set new_pins [expr {[dict exists $gained $name] ? [dict get $gained $name] : {}}]
    if {[$net getWire] ne "NULL" && [dict exists $cut $name]} {
        lassign [trim_wire $net [dict get $cut $name] $eco_masks $new_pins] kept removed connected
        set upper [lsort -unique [concat {*}[lmap element [concat $kept $removed] {
            lmap layer [lindex $element 1] { expr {$layer in $eco_masks ? [continue] : $layer} } }]]]
        odb::dbWire_destroy [$net getWire]
        if {[llength $upper] == 0} {
            set note ", its wire taken away whole: it lies on the ECO's masks alone"
        } elseif {$connected} {
            if {[llength $kept]} { encode_wire $net [element_steps $kept] }
            set note ", trimmed by [llength $removed] of [expr {[llength $kept] + [llength $removed]}] wire elements"
        } else {
            error "metal ECO: net $name loses a pin whose branch cannot be trimmed without parting its other pins, and its wire reaches [join $upper {, }]"
        }
    }
    set old_pins {}
    foreach iterm [$net getITerms] {
        set pin [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        if {$pin ni $new_pins} { lappend old_pins $iterm }
    }
    # a branch joins a segment on the ECO's routing layers; a wire with none, and nothing above the
    # ECO's masks, is routed again in full
    set joinable 0
    set above {}
    if {[$net getWire] ne "NULL" && [llength $new_pins]} {
        foreach element [wire_elements $net [wire_steps [$net getWire]]] {
            if {[lindex $element 0] eq "segment" && [lindex $element 1] in $eco_routing_layers} { set joinable 1 }
            foreach layer [lindex $element 1] { if {$layer ni $eco_masks} { lappend above $layer } }
        }
        if {!$joinable && [llength $above] == 0} {
            odb::dbWire_destroy [$net getWire]
            append note ", its wire taken away whole: it has no segment on [join $eco_routing_layers {, }] for a branch to join"
        } elseif {!$joinable} {
            error "metal ECO: net $name gains a pin, and its wire has no segment on [join $eco_routing_layers {, }] for a branch to join but reaches [join [lsort -unique $above] {, }]"
        }
    }
    incr rerouted
    if {[$net getWire] eq "NULL" || [llength $old_pins] == 0} {
        if {[$net getWire] ne "NULL" && ![dict exists $cut $name] && [llength $whole_upper]} {
            error "metal ECO: net $name keeps no old pin and its wire reaches [join [lsort -unique $whole_upper] {, }]"
        }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend full_nets $name
        puts "metal ECO: net $name rerouted in full$note"
    } elseif {[llength $new_pins]} {
        # the old pin nearest to the new ones is where the branch starts
        set x 0
        set y 0
        foreach pin $new_pins {
            set box [[instance_of [lindex $pin 0]] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $new_pins]}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $new_pins]}]
        }
        set anchor ""
        foreach iterm $old_pins {
            set box [[$iterm getInst] getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
            if {$anchor eq "" || $distance < [lindex $anchor 0]} {
                set anchor [list $distance [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]]
            }
        }
        lappend branch_nets [list $name [lindex $anchor 1] $new_pins]
        puts "metal ECO: net $name rerouted as a branch from [join [lindex $anchor 1] /] to [join [lmap pin $new_pins { join $pin / }] {, }]$note"
    } else {
        incr rerouted -1
        puts "metal ECO: net $name keeps its wire$note"
    }
}
puts "metal ECO: [llength $eco_spares] spares used, $rerouted nets rerouted ([llength $full_nets] in full, [llength $branch_nets] as branches)"

# The router moves other nets' wires to make way for new ones, even under dont_touch. So the changed
# nets are routed in a session of its own, from the rewired DEF, in which every other net is special
# wiring that the router cannot move, and only their new wires come back here.
set routed_nets [concat $full_nets [lmap entry $branch_nets { lindex $entry 0 }]]
set held_dir $::env(STAGE_DIR)/held
file mkdir $held_dir
set file [open $held_dir/routed_nets.txt w]
puts $file [join $full_nets \n]
close $file
set file [open $held_dir/branch_nets.txt w]
foreach entry $branch_nets { puts $file $entry }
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
set trimmed_nets 0
set trimmed_segments 0
set file [open $held_dir/wiring.txt]
while {[gets $file line] >= 0} {
    lassign $line name steps
    set net [$block findNet $name]
    incr spliced
    if {$steps eq ""} continue
    # a branch joins the wire that the net kept, without drawing the kept metal a second time
    if {[$net getWire] ne "NULL"} {
        set kept [wire_steps [$net getWire]]
        lassign [branch_off_kept $net $kept $steps] steps trimmed
        if {$trimmed} {
            incr trimmed_nets
            incr trimmed_segments $trimmed
        }
        set steps [concat $kept $steps]
        odb::dbWire_destroy [$net getWire]
    }
    encode_wire $net $steps
    if {[wire_shape_steps [wire_steps [$net getWire]]] ne [wire_shape_steps $steps]} {
        error "metal ECO: the wiring of $name differs from the routed one after the splice"
    }
}
close $file
if {$spliced != [llength $routed_nets]} { error "metal ECO: $spliced of [llength $routed_nets] nets spliced" }
puts "metal ECO: wiring of $spliced nets spliced, every other net as it was"
puts "metal ECO: $trimmed_segments branch segments of $trimmed_nets nets trimmed off the kept wire that they lay on"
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
# the worst path over every path group: a query to one pin gives a path for each group that ends
# there (a crossing bound and the core clock's own group), in group order unless sorted by slack
proc worst_patch_path {args} {
    return [lindex [find_timing_paths {*}$args -sort_by_slack] 0]
}
set file [open $::env(STAGE_DIR)/reports/patch_slack.txt w]
foreach sink $eco_sinks {
    lassign [lindex $sink 0] kind name pin
    if {$kind ne "pin"} continue
    set end [sta_pin [iterm_of $name $pin]]
    # a changed pin that ends no path, such as a hold buffer's input in front of a chain flop, is
    # timed through to the ends behind it
    foreach corner $corners {
        set setup [worst_patch_path -to $end -path_delay max -scene $corner]
        set hold [worst_patch_path -to $end -path_delay min -scene $corner]
        set through ""
        if {$setup eq "" || $hold eq ""} {
            set setup [worst_patch_path -through $end -path_delay max -scene $corner]
            set hold [worst_patch_path -through $end -path_delay min -scene $corner]
            set through " (through, to [expr {$hold eq {} ? {no end} : [get_full_name [get_property $hold endpoint]]}])"
        }
        if {$setup eq "" || $hold eq ""} { error "metal ECO: no timed path through the changed pin $name/$pin" }
        puts $file [format "%s/%s %s%s: setup %.1f ps from %s, hold %.1f ps from %s" $name $pin $corner $through \
            [get_property $setup slack] [get_full_name [get_property $setup startpoint]] \
            [get_property $hold slack] [get_full_name [get_property $hold startpoint]]]
    }
}

# Every path through a rerouted net, base paths included: a base net that the patch reads, or a chain
# or clock net that gained a spare flop, carries paths that end beyond the changed pins.
foreach name [lsort [dict keys $::changed]] {
    set pins [get_pins -quiet -of_objects [get_nets -quiet $name]]
    if {![llength $pins]} continue
    foreach corner $corners {
        set setup [worst_patch_path -through $pins -path_delay max -scene $corner]
        set hold [worst_patch_path -through $pins -path_delay min -scene $corner]
        if {$setup eq "" && $hold eq ""} continue
        set line "net $name $corner:"
        if {$setup ne ""} {
            append line [format " setup %.1f ps from %s to %s" [get_property $setup slack] \
                [get_full_name [get_property $setup startpoint]] [get_full_name [get_property $setup endpoint]]]
        }
        if {$hold ne ""} {
            append line [format ", hold %.1f ps from %s to %s" [get_property $hold slack] \
                [get_full_name [get_property $hold startpoint]] [get_full_name [get_property $hold endpoint]]]
        }
        puts $file $line
    }
}
close $file
check_antennas -report_file $::env(STAGE_DIR)/reports/antenna.rpt
finish_stage
run_hook metal_eco_end

save_stage $::env(STAGE_DIR)
write_verilog $::env(STAGE_DIR)/$design_top.v
