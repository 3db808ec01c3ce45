source [file dirname [info script]]/load.tcl
source $::env(FLOW_DIR)/wiring.tcl

read_def $::env(HELD_DIR)/$design_top.def
set block [ord::get_db_block]
set_layer_values
set_routing_layers -signal $signal_layers -clock $clock_layers

set file [open $::env(HELD_DIR)/routed_nets.txt]
set full_nets [split [string trim [read $file]] \n]
close $file
set file [open $::env(HELD_DIR)/branch_nets.txt]
set branch_nets [lmap line [split [string trim [read $file]] \n] { expr {$line eq "" ? [continue] : $line} }]
close $file
set routed_nets [concat [lmap name $full_nets { expr {$name eq "" ? [continue] : $name} }] [lmap entry $branch_nets { lindex $entry 0 }]]
# the metals of the ECO's routing layers, such as M2 and M3 for M2-M3
regexp {^M(\d+)-M(\d+)$} $::env(ECO_LAYERS) - first last
set branch_layers {}
for {set metal $first} {$metal <= $last} {incr metal} { lappend branch_layers M$metal }
set routed [dict create]
foreach name $routed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "metal ECO: no net $name in the rewired DEF" }
    dict set routed $name $net
}

# the wire of a net as special wiring of that net, which the router cannot move
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held_out [dict create]
set pin_box [dict create]
proc hold_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set swire [odb::dbSWire_create $net FIXED]
    set count 0
    set out [expr {[dict exists $::held_out [$net getName]] ? [dict get $::held_out [$net getName]] : ""}]
    odb::dbWireShapeItr_begin $::shapes $wire
    while {[odb::dbWireShapeItr_next $::shapes $::shape]} {
        if {$out ne "" && [lindex $out 0] eq "via" && [$::shape isVia]} {
            if {[$::shape getViaXY] eq [lrange $out 1 2]} continue
        } elseif {$out ne "" && [lindex $out 0] ne "via" && ![$::shape isVia]} {
            set box [$::shape getBox]
            if {[list [[$::shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $out} continue
        }
        if {[$::shape isVia]} {
            lassign [$::shape getViaXY] x y
            set via [$::shape getTechVia]
            if {$via eq "NULL"} { set via [$::shape getVia] }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            set box [$::shape getBox]
            odb::dbSBox_create $swire [$::shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    return $count
}

# A net that keeps its wire is held like any other net here. Its new pins move to a net of their own,
# which ends on a pin drawn over the net's nearest segment on the ECO's layers: that segment is taken
# out of the held shapes so that the router can reach the pin, and the new net's wire is the branch
# that joins the kept wire there once it goes back.
set branch_of [dict create]
set index 0
foreach entry $branch_nets {
    lassign $entry name anchor new_pins
    set net [dict get $routed $name]
    dict unset routed $name
    set x 0
    set y 0
    set pins {}
    foreach pin $new_pins {
        set inst [$block findInst [lindex $pin 0]]
        set iterm [$inst findITerm [lindex $pin 1]]
        lappend pins $iterm
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $new_pins]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $new_pins]}]
    }
    # The pin covers the middle of the segment, clear of its ends and of the net's vias on it, so that
    # a via of the branch lands on no via of the net.
    set best ""
    set elements [wire_elements $net [wire_steps [$net getWire]]]
    set via_boxes [concat {*}[lmap element $elements { expr {[lindex $element 0] eq "via" ? [lindex $element 3] : [continue]} }]]
    set dbu [$block getDbUnitsPerMicron]
    set clear [expr {round(0.04 * $dbu)}]
    set shortest [expr {round(0.05 * $dbu)}]
    foreach element $elements {
        if {[lindex $element 0] ne "segment" || [lindex $element 1] ni $::branch_layers} continue
        lassign [lindex $element 3 0] layer x0 y0 x1 y1
        # the longest stretch of the segment clear of the net's vias on its layer, with room to spare
        set along [expr {$x1 - $x0 >= $y1 - $y0}]
        set low [expr {$along ? $x0 : $y0}]
        set high [expr {$along ? $x1 : $y1}]
        set cuts {}
        foreach box $via_boxes {
            lassign $box via_layer vx0 vy0 vx1 vy1
            if {$via_layer ne $layer || ![boxes_touch [list [list $layer $x0 $y0 $x1 $y1]] [list $box]]} continue
            lappend cuts [expr {($along ? $vx0 : $vy0) - $clear}] [expr {($along ? $vx1 : $vy1) + $clear}]
        }
        set stretches [list [list $low $high]]
        foreach {cut_low cut_high} $cuts {
            set stretches [concat {*}[lmap stretch $stretches {
                lassign $stretch a b
                set pieces {}
                if {$cut_low > $a} { lappend pieces [list $a [expr {min($b, $cut_low)}]] }
                if {$cut_high < $b} { lappend pieces [list [expr {max($a, $cut_high)}] $b] }
                set pieces
            }]]
        }
        set stretch ""
        foreach candidate $stretches {
            if {[lindex $candidate 1] - [lindex $candidate 0] >= $shortest &&
                ($stretch eq "" || [lindex $candidate 1] - [lindex $candidate 0] > [lindex $stretch 1] - [lindex $stretch 0])} { set stretch $candidate }
        }
        if {$stretch eq ""} continue
        if {$along} { lassign $stretch x0 x1 } else { lassign $stretch y0 y1 }
        set distance [expr {abs(($x0 + $x1) / 2.0 - $x) + abs(($y0 + $y1) / 2.0 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance [list $layer $x0 $y0 $x1 $y1] [lindex $element 3 0]] }
    }
    # else the pad of its nearest via onto the top of the ECO's layers, the via left out of the held
    # shapes in the same way
    if {$best eq ""} {
        set top [lindex $::branch_layers end]
        foreach element $elements {
            if {[lindex $element 0] ne "via" || $top ni [lindex $element 1]} continue
            set pad [lsearch -inline -index 0 [lindex $element 3] $top]
            lassign $pad layer x0 y0 x1 y1
            set distance [expr {abs(($x0 + $x1) / 2.0 - $x) + abs(($y0 + $y1) / 2.0 - $y)}]
            lassign [lindex $element 2 1] - - via_x via_y
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $pad [list via $via_x $via_y]] }
        }
    }
    if {$best eq ""} { error "metal ECO: net $name keeps no segment on [join $::branch_layers {, }] clear of its vias, nor a via onto [lindex $::branch_layers end], for a branch to join" }
    lassign [lindex $best 1] layer x0 y0 x1 y1
    dict set pin_box $name [lindex $best 1]
    set branch [odb::dbNet_create $block eco_branch_$index]
    incr index
    foreach iterm $pins { $iterm disconnect; $iterm connect $branch }
    set bterm [odb::dbBTerm_create $branch [$branch getName]]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[$block getTech] findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
    dict set routed [$branch getName] $branch
    dict set branch_of [$branch getName] $name
    dict set held_out $name [lindex $best 2]
    puts "metal ECO: branch of $name to [llength $pins] new pins joins its $layer segment at ([expr {($x0 + $x1) / 2}], [expr {($y0 + $y1) / 2}]), [format %.1f [expr {[lindex $best 0] / 1000.0}]] um from them"
}
set routed_nets [dict keys $routed]

# held nets as special wiring
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    incr held_shapes [hold_wire $net]
    $net setSpecial
    incr held
}
puts "metal ECO: $held nets held as $held_shapes special shapes, [llength $routed_nets] nets to route"

run_hook metal_eco_global_route_start
global_route -congestion_report_file $::env(HELD_DIR)/congestion.rpt
# the changed nets keep below the top of the ECO's layers; every other net here is special wiring
detailed_route -output_drc $::env(HELD_DIR)/route_drc.rpt -droute_end_iter $route_iterations -top_routing_layer [lindex $branch_layers end]
run_hook metal_eco_held_route_end

# The router's own report of this session: a violation that it leaves stops the step here, before
# any wire goes back. A branch and the net that it joins are two nets in this session and one once
# spliced, and that net lacks its joining segment here, so a violation between them or on that net
# alone is left to the router's check of the spliced layout, which judges the net whole. Any other
# violation stops the step. A missing or unread report is no pass.
if {![file exists $::env(HELD_DIR)/route_drc.rpt]} { error "metal ECO: the held routing wrote no violation report" }
set report [open $::env(HELD_DIR)/route_drc.rpt]
set text [read $report]
close $report
set dbu [$block getDbUnitsPerMicron]
set joined [dict create]
dict for {branch parent} $branch_of { dict set joined $branch 1; dict set joined $parent 1 }
set left 0
set deferred 0
foreach violation [lrange [split [regsub -all {violation type:} $text "\x01"] "\x01"] 1 end] {
    if {![regexp {srcs:([^\n]*)} $violation - sources]} { error "metal ECO: a violation without its sources in route_drc.rpt" }
    set nets [regexp -all -inline {net:(\S+)} $sources]
    set nets [lmap {- net} $nets { set net }]
    # between a branch and the net it joins, or between held nets alone, where only the joining
    # segment that this session leaves out can have made it, or at a branch's own pin, which stands
    # in for that segment here
    set routed_here [lmap net $nets { expr {[dict exists $routed $net] ? $net : [continue]} }]
    set at_pin 0
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} $violation - x0 y0 x1 y1 layer]} {
        foreach net $routed_here {
            if {![dict exists $branch_of $net]} continue
            lassign [dict get $pin_box [dict get $branch_of $net]] pin_layer px0 py0 px1 py1
            set margin [expr {0.1 * $dbu}]
            if {$layer eq $pin_layer && $x0 * $dbu <= $px1 + $margin && $px0 - $margin <= $x1 * $dbu &&
                    $y0 * $dbu <= $py1 + $margin && $py0 - $margin <= $y1 * $dbu} { set at_pin 1 }
        }
    } else {
        error "metal ECO: a violation without its box in route_drc.rpt"
    }
    if {[llength $nets] && ($at_pin || [llength $routed_here] == 0 ||
            [llength [lmap net $nets { expr {[dict exists $joined $net] ? [continue] : $net} }]] == 0)} {
        incr deferred
    } else {
        incr left
        if {$left <= 10} { puts "metal ECO: violation left: [string trim [lindex [split $violation \n] 0]] on [join $nets {, }]" }
    }
}
set counted [regexp -all -line {^violation type:} $text]
if {$counted != $left + $deferred} { error "metal ECO: $counted violations in route_drc.rpt, $left + $deferred read" }
if {$left > 0} { error "metal ECO: the held routing left $left violations (route_drc.rpt)" }
puts "metal ECO: the held routing left no violation but $deferred between branches and the nets that they join or between held nets, for the router's check after the splice"

# new wiring of the routed nets, one line each, for the rewired database
set file [open $::env(HELD_DIR)/wiring.txt w]
foreach name $routed_nets {
    set net [dict get $routed $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        puts $file [list [expr {[dict exists $branch_of $name] ? [dict get $branch_of $name] : $name}] [wire_steps $wire]]
    } elseif {[$net getITermCount] + [$net getBTermCount] < 2} {
        puts $file [list $name {}]
        puts "metal ECO: net $name has one pin and no wire"
    } else {
        error "metal ECO: net $name was not routed"
    }
}
close $file
puts "metal ECO: wiring of [llength $routed_nets] nets written"
