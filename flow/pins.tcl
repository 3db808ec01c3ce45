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
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -exclude bottom:[join $corridor_span -]
