set block [ord::get_db_block]

proc ports_like {pattern} {
    set names [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]
    lsort -dictionary [lsearch -all -inline $names $pattern]
}

# a stream span runs from data bit 0 at its west end, with valid and ready after bit 87
proc stream_span {stream} {
    set bits [lsort -command {apply {{a b} {
        regexp {\[(\d+)\]} $a -> left
        regexp {\[(\d+)\]} $b -> right
        expr {$left - $right}
    }}} [ports_like ${stream}_data*]]
    concat $bits [ports_like ${stream}_valid] [ports_like ${stream}_ready]
}

set west_ports [ports_like lookup_*]
set east_ports [ports_like learn_*]
set north_ports [ports_like stream_*]
set south_ports {}
foreach name [ports_like *] {
    if {$name ni $west_ports && $name ni $east_ports && $name ni $north_ports} { lappend south_ports $name }
}

set_io_pin_constraint -pin_names $west_ports -region left:[join $west_pin_span -]
set_io_pin_constraint -pin_names $east_ports -region right:[join $east_pin_span -]
set_io_pin_constraint -pin_names $south_ports -region bottom:[join $south_pin_span -]
set spanned {}
dict for {stream span} $north_spans {
    set names [stream_span $stream]
    set_io_pin_constraint -pin_names $names -region top:[join $span -]
    set_io_pin_constraint -pin_names $names -group -order
    lappend spanned {*}$names
}
foreach name $north_ports {
    if {$name ni $spanned} { error "north port $name belongs to no stream span" }
}

# no pin in the monitor corridor, nor within a micron of it
set corridor_span [list [expr {$keepout_center_x - $corridor_width / 2.0 - 1.0}] [expr {$keepout_center_x + $corridor_width / 2.0 + 1.0}]]

# A respin keeps the released abstract: each pin goes where the reference abstract has it, on its
# layer and at its size, and a port that the reference lacks, or the other way round, stops the
# floorplan. Without a reference the pins are placed under the constraints above.
proc reference_pins {path} {
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    set pins [dict create]
    set name {}
    foreach line $lines {
        if {[regexp {^  PIN (\S+)$} $line -> name]} {
            set layer {}
            set shapes {}
            set supply 0
        } elseif {$name eq {}} {
            continue
        } elseif {[regexp {^\s+USE (POWER|GROUND) ;} $line]} {
            set supply 1
        } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        } elseif {[regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;} $line -> x0 y0 x1 y1]} {
            lappend shapes [list $layer $x0 $y0 $x1 $y1]
        } elseif {$line eq "  END $name"} {
            if {!$supply} {
                if {[llength $shapes] != 1} { error "pin reference $path: $name has [llength $shapes] shapes" }
                dict set pins $name [lindex $shapes 0]
            }
            set name {}
        }
    }
    if {![dict size $pins]} { error "pin reference $path: no pins read" }
    return $pins
}
if {$pin_reference ne {}} {
    set reference [reference_pins $::env(FLOW_DIR)/$pin_reference]
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} { lappend ports [$bterm getName] }
    }
    foreach name $ports {
        if {![dict exists $reference $name]} { error "pin reference: port $name is not in $pin_reference" }
    }
    foreach name [dict keys $reference] {
        if {$name ni $ports} { error "pin reference: $name of $pin_reference is no port of the design" }
    }
    dict for {name shape} $reference {
        lassign $shape layer x0 y0 x1 y1
        place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    }
    # every pin must stand exactly where the reference has it
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    dict for {name shape} $reference {
        lassign $shape layer x0 y0 x1 y1
        set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
        set got [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set want [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]]
        if {$got ne $want} {
            if {$moved < 5} { puts "pin reference: $name at $got, reference $want" }
            incr moved
        }
    }
    if {$moved} { error "pin reference: $moved pins differ from $pin_reference" }
    puts "pins: [dict size $reference] placed as in $pin_reference"
} else {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -exclude bottom:[join $corridor_span -]
}
