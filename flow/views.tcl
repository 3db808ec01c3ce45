set step $::env(VIEWS_STEP)

# reading the views back
if {$step eq "read"} {
    source [file dirname [info script]]/settings.tcl
    read_lef $tech_lef
    read_lef $::env(VIEWS_LEF)
    set master [[ord::get_db] findMaster $design_top]
    if {$master eq "NULL"} { error "the abstract has no macro $design_top" }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set size "[expr {double([$master getWidth]) / $dbu}] x [expr {double([$master getHeight]) / $dbu}]"
    puts "read back: $design_top $size um, [llength [$master getMTerms]] pins"
    foreach lib $::env(VIEWS_LIBS) {
        read_liberty $lib
        set cell [get_lib_cells -quiet */$design_top]
        if {[llength $cell] == 0} { error "$lib has no cell $design_top" }
        puts "read back: $lib"
    }
    exit
}

if {$step eq "check"} {
    source [file dirname [info script]]/settings.tcl
    set failures {}
    proc fail {message} { lappend ::failures $message }

    # top ports from the netlist
    set ports {}
    set handle [open $::env(VIEWS_NETLIST)]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction high low name]} {
            if {$high eq ""} {
                dict set ports $name $direction
            } else {
                for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                    dict set ports "$name\[$bit\]" $direction
                }
            }
        } elseif {[regexp {^\s*endmodule} $line]} {
            break
        }
    }
    close $handle
    if {[dict size $ports] == 0} { fail "no ports read from $::env(VIEWS_NETLIST)" }

    # abstract
    set pins {}
    set obstructions {}
    set width ""
    set handle [open $::env(VIEWS_LEF)]
    set section ""
    while {[gets $handle line] >= 0} {
        set line [string trim $line]
        if {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} continue
        if {[regexp {^PIN\s+(\S+)} $line -> pin]} {
            set section pin
            dict set pins $pin {direction "" use "" layer "" rects {}}
            continue
        }
        if {$line eq "OBS"} { set section obs; continue }
        if {[regexp {^END\s+(\S+)} $line -> name] && $section eq "pin" && $name eq $pin} { set section ""; continue }
        if {$section eq "pin"} {
            if {[regexp {^DIRECTION\s+(\S+)} $line -> value]} { dict set pins $pin direction [string tolower $value] }
            if {[regexp {^USE\s+(\S+)} $line -> value]} { dict set pins $pin use $value }
            if {[regexp {^LAYER\s+(\S+)} $line -> port_layer] && [dict get $pins $pin layer] eq ""} {
                dict set pins $pin layer $port_layer
            }
            if {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
                dict with pins $pin { lappend rects [list $port_layer $x0 $y0 $x1 $y1] }
            }
        } elseif {$section eq "obs"} {
            if {[regexp {^LAYER\s+(\S+)} $line -> layer]} continue
            if {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
                lappend obstructions [list $layer $x0 $y0 $x1 $y1]
            }
            if {$line eq "END"} { set section "" }
        }
    }
    close $handle
    if {$width eq ""} { fail "the abstract has no SIZE" }

    set expected_width [expr {$core_sites * $site_width + 2 * $margin_x}]
    set expected_height [expr {$core_rows * $row_height + 2 * $margin_y}]
    if {$width ne "" && (abs($width - $expected_width) > 0.001 || abs($height - $expected_height) > 0.001)} {
        fail "abstract size $width x $height, the floorplan gives $expected_width x $expected_height"
    }

    # pins against ports
    foreach name [dict keys $ports] {
        if {![dict exists $pins $name]} { fail "port $name has no pin in the abstract" }
    }
    foreach {name supply} {VDD POWER VSS GROUND} {
        if {![dict exists $pins $name] || [dict get $pins $name use] ne $supply} { fail "the abstract has no $supply pin $name" }
    }
    dict for {name pin} $pins {
        if {$name in {VDD VSS}} continue
        if {![dict exists $ports $name]} { fail "pin $name is no port of the netlist"; continue }
        if {[dict get $pin direction] ne [dict get $ports $name]} {
            fail "pin $name is [dict get $pin direction] in the abstract and [dict get $ports $name] in the netlist"
        }
    }

    # side and place of each pin
    proc side_of {name} {
        if {[string match lookup_* $name]} { return west }
        if {[string match learn_* $name]} { return east }
        if {[string match stream_* $name]} { return north }
        return south
    }
    set centers {}
    set edges {west {} east {} north {} south {}}
    dict for {name pin} $pins {
        if {$name in {VDD VSS} || ![dict exists $ports $name]} continue
        set rects [dict get $pin rects]
        if {[llength $rects] != 1} { fail "pin $name has [llength $rects] shapes"; continue }
        lassign [lindex $rects 0] layer x0 y0 x1 y1
        set found ""
        if {$x0 == 0} { set found west }
        if {$x1 == $width} { set found east }
        if {$y0 == 0} { set found south }
        if {$y1 == $height} { set found north }
        set side [side_of $name]
        if {$found ne $side} { fail "pin $name is on the [expr {$found eq "" ? "inside" : $found}] side, not $side"; continue }
        set wanted [expr {$side in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
        if {$layer ne $wanted} { fail "pin $name is on $layer, not $wanted" }
        set along [expr {$side in {west east} ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
        dict set centers $name $along
        dict lappend edges $side [list $along $name]
    }
    foreach {side span} [list west $west_pin_span east $east_pin_span south $south_pin_span] {
        lassign $span low high
        foreach entry [dict get $edges $side] {
            lassign $entry along name
            if {$along < $low || $along > $high} { fail "pin $name at $along um is outside the $side span $low to $high" }
        }
    }

    # north spans, data bits from the west end, then valid and ready
    set spanned {}
    set previous_end -1
    dict for {stream span} $north_spans {
        lassign $span low high
        set bits {}
        foreach name [dict keys $ports] {
            if {[regexp "^${stream}_data\\\[(\\d+)\\\]\$" $name -> bit]} { lappend bits $bit }
        }
        set order [lmap bit [lsort -integer $bits] { set _ "${stream}_data\[$bit\]" }]
        lappend order ${stream}_valid ${stream}_ready
        set last -1
        foreach name $order {
            if {![dict exists $centers $name]} { fail "north span $stream lacks $name"; continue }
            set along [dict get $centers $name]
            if {$along < $low || $along > $high} { fail "pin $name at $along um is outside its span $low to $high" }
            if {$along <= $last} { fail "pin $name at $along um is west of the pin before it in span $stream" }
            set last $along
            lappend spanned $name
        }
        if {$low <= $previous_end} { fail "span $stream starts west of the span before it" }
        set previous_end $high
    }
    foreach entry [dict get $edges north] {
        if {[lindex $entry 1] ni $spanned} { fail "north pin [lindex $entry 1] belongs to no span" }
    }

    # the monitor keep-out stays free below M6
    set half [expr {$keepout_size / 2.0}]
    set box [list [expr {$keepout_center_x - $half}] [expr {$keepout_center_y - $half}] \
                  [expr {$keepout_center_x + $half}] [expr {$keepout_center_y + $half}]]
    lassign $box kx0 ky0 kx1 ky1
    proc obstructions_within {obstructions layers box} {
        lassign $box bx0 by0 bx1 by1
        set count 0
        foreach shape $obstructions {
            lassign $shape layer x0 y0 x1 y1
            if {$layer in $layers && $x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { incr count }
        }
        return $count
    }
    set intruders [obstructions_within $obstructions $keepout_layers $box]
    if {$intruders} { fail "$intruders obstructions on $keepout_layers reach into the keep-out $box" }

    # the corridor stays open, and the straps over the square are the monitor's supply pins
    set corridor [list [expr {$keepout_center_x - $corridor_width / 2.0}] 0 [expr {$keepout_center_x + $corridor_width / 2.0}] $ky0]
    set intruders [obstructions_within $obstructions $corridor_layers $corridor]
    if {$intruders} { fail "$intruders obstructions on $corridor_layers reach into the monitor corridor $corridor" }
    foreach name {VDD VSS} {
        if {![dict exists $pins $name]} continue
        set inside 0
        foreach rect [dict get $pins $name rects] {
            lassign $rect layer x0 y0 x1 y1
            if {$layer eq $monitor_supply_layer && $x0 >= $kx0 && $x1 <= $kx1 && $y0 >= $ky0 && $y1 <= $ky1} { incr inside }
        }
        if {$inside == 0} { fail "$name has no $monitor_supply_layer pin shape over the monitor square" }
    }

    # timing models
    proc read_liberty_text {path} {
        set pins {}
        set stack {}
        set handle [open $path]
        while {[gets $handle line] >= 0} {
            set line [string trim $line]
            if {[info exists want_value] && $want_value && [regexp {^values\s*\(\s*"([-0-9.e]+)} $line -> value]} {
                dict set arc value $value
                set want_value 0
            } elseif {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line -> group argument]} {
                switch -- $group {
                    cell { set cell $argument }
                    pin {
                        set pin $argument
                        dict set pins $pin {direction "" clock false arcs {}}
                    }
                    timing { set arc {related "" type "" early false value ""} }
                    cell_rise - rise_constraint { set want_value 1 }
                }
                lappend stack $group
            } elseif {[regexp {^(\w+)\s*\(.*\)\s*;} $line]} {
            } elseif {$line eq "\}"} {
                set group [lindex $stack end]
                set stack [lrange $stack 0 end-1]
                if {$group eq "timing"} { dict with pins $pin { lappend arcs $arc } }
                if {$group in {cell_rise rise_constraint}} { set want_value 0 }
            } elseif {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} {
                set inside [lindex $stack end]
                if {$inside eq "pin" && $key eq "direction"} { dict set pins $pin direction $value }
                if {$inside eq "pin" && $key eq "clock"} { dict set pins $pin clock $value }
                if {$inside eq "timing" && $key eq "related_pin"} { dict set arc related $value }
                if {$inside eq "timing" && $key eq "timing_type"} { dict set arc type $value }
                if {$inside eq "timing" && $key eq "sdf_cond"} { dict set arc early true }
                if {$key eq "time_unit"} { set unit $value }
            }
        }
        close $handle
        if {[llength $stack]} { error "$path ends inside [join $stack /]" }
        if {![info exists cell]} { error "$path has no cell" }
        return [list $cell [expr {[info exists unit] ? $unit : ""}] $pins]
    }

    set register_ports {reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata}
    proc port_clock {name} {
        set base [regsub {\[\d+\]$} $name ""]
        if {$base in $::register_ports} { return reg_clk }
        if {[regexp {^(lookup|learn|stream)_} $name]} { return core_clk }
        return ""
    }

    set clock_to_output {}
    set untimed {}
    foreach entry $::env(VIEWS_LIBS) {
        lassign [split $entry =] corner path
        if {[catch {read_liberty_text $path} found]} { fail "$corner: $found"; continue }
        lassign $found cell unit lib_pins
        if {$cell ne $design_top} { fail "$corner: cell $cell, not $design_top" }
        if {$unit ne "1ps"} { fail "$corner: time unit $unit, not 1ps" }
        foreach name [dict keys $ports] {
            if {![dict exists $lib_pins $name]} { fail "$corner: port $name has no pin"; continue }
            set pin [dict get $lib_pins $name]
            if {[dict get $pin direction] ne [dict get $ports $name]} {
                fail "$corner: pin $name is [dict get $pin direction], the netlist has [dict get $ports $name]"
            }
            set clock [port_clock $name]
            set related [lsort -unique [lmap arc [dict get $pin arcs] { dict get $arc related }]]
            set types [lsort -unique [lmap arc [dict get $pin arcs] { dict get $arc type }]]
            if {![llength $types]} { dict set untimed $name $corner }
            if {$clock eq "" || $name in $unread_inputs} continue
            if {$related ne $clock} { fail "$corner: pin $name has arcs from {$related}, not $clock"; continue }
            if {[dict get $ports $name] eq "input"} {
                if {"setup_rising" ni $types || "hold_rising" ni $types} { fail "$corner: input $name lacks a setup or hold check, has {$types}" }
            } else {
                if {$types ne "rising_edge"} { fail "$corner: output $name has {$types}, not a clock-to-output arc" }
                foreach arc [dict get $pin arcs] {
                    set side [expr {[dict get $arc early] ? "early" : "late"}]
                    dict set clock_to_output $name $side $corner [dict get $arc value]
                }
            }
        }
        foreach clock {core_clk reg_clk} {
            if {![dict exists $lib_pins $clock] || ![dict get $lib_pins $clock clock]} { fail "$corner: $clock is no clock pin"; continue }
            foreach arc [dict get $lib_pins $clock arcs] {
                if {[dict get $arc type] eq "minimum_period"} { dict set clock_to_output $clock period $corner [dict get $arc value] }
            }
        }
        foreach name [dict keys $lib_pins] {
            if {![dict exists $ports $name]} { fail "$corner: pin $name is no port of the netlist" }
        }
    }

    # scan shift model: every chain's ports timed from its own clock, the scan controls held
    if {[info exists ::env(VIEWS_SHIFT_LIB)] && $::env(VIEWS_SHIFT_LIB) ne ""} {
        set path $::env(VIEWS_SHIFT_LIB)
        if {[catch {read_liberty_text $path} found]} {
            fail "shift: $found"
        } else {
            lassign $found cell unit lib_pins
            if {$cell ne $design_top} { fail "shift: cell $cell, not $design_top" }
            if {$unit ne "1ps"} { fail "shift: time unit $unit, not 1ps" }
            set chains 0
            foreach name [dict keys $ports] {
                if {![dict exists $lib_pins $name]} { fail "shift: port $name has no pin"; continue }
                set types [lsort -unique [lmap arc [dict get $lib_pins $name arcs] { dict get $arc type }]]
                set related [lsort -unique [lmap arc [dict get $lib_pins $name arcs] { dict get $arc related }]]
                if {$name in $scan_control_ports && [llength $types]} { fail "shift: $name has arcs {$types}, though it is held" }
                if {![regexp {^scan_(in|out)\[(\d+)\]$} $name -> kind chain]} continue
                set clock [expr {$chain == $scan_register_chain ? "reg_clk" : "core_clk"}]
                if {$related ne $clock} { fail "shift: pin $name has arcs from {$related}, not $clock"; continue }
                if {$kind eq "in" && ("setup_rising" ni $types || "hold_rising" ni $types)} {
                    fail "shift: scan input $name lacks a setup or hold check, has {$types}"
                }
                if {$kind eq "out" && $types ne "rising_edge"} { fail "shift: scan output $name has {$types}, not a clock-to-output arc" }
                incr chains
            }
            foreach name [dict keys $lib_pins] {
                if {![dict exists $ports $name]} { fail "shift: pin $name is no port of the netlist" }
            }
            set expected [expr {2 * ($scan_core_chains + 1)}]
            if {$chains != $expected} { fail "shift: $chains scan ports timed, the block has $expected" }
            puts "shift model: $chains scan ports timed from their chains' clocks"
        }
    }

    # a fast view must give the shortest clock-to-output and period, a slow one the longest
    set order [lmap entry $::env(VIEWS_LIBS) { lindex [split $entry =] 0 }]
    set ratios {}
    dict for {name sides} $clock_to_output {
        dict for {side values} $sides {
            set previous ""
            foreach corner {fast typical slow} {
                if {$corner ni $order} continue
                if {![dict exists $values $corner] || [dict get $values $corner] eq ""} {
                    fail "$corner: $name has no $side value"; set previous ""; break
                }
                set value [dict get $values $corner]
                if {$previous ne "" && $value <= $previous} {
                    fail "$name, $side: $corner gives $value ps, not above $previous ps of the faster corner"
                }
                set previous $value
            }
            if {$side ne "period" && [dict exists $values fast] && [dict exists $values slow] && [dict get $values fast] > 0} {
                lappend ratios [expr {[dict get $values slow] / [dict get $values fast]}]
            }
        }
    }
    if {[dict size $clock_to_output] == 0} { fail "no clock-to-output arcs read" }

    # pin order for the integration notes
    set handle [open $::env(VIEWS_PINS) w]
    foreach side {west east north south} {
        set sorted [lsort -real -index 0 [dict get $edges $side]]
        puts $handle "$side [llength $sorted]"
        foreach entry $sorted { puts $handle [format "  %9.3f  %s" {*}$entry] }
    }
    close $handle

    set counts [lmap side {west east north south} { set _ "$side [llength [dict get $edges $side]]" }]
    puts "abstract: $width x $height um, [dict size $pins] pins ([join $counts {, }]), [llength $obstructions] obstructions"
    set periods [lmap clock {core_clk reg_clk} {
        if {![dict exists $clock_to_output $clock period]} continue
        set _ "$clock [join [lmap {corner value} [dict get $clock_to_output $clock period] { format %.1f $value }] /]"
    }]
    puts "timing models: [join $order {, }], [expr {[dict size $clock_to_output] - [llength $periods]}] outputs with clock-to-output arcs"
    puts "minimum period ([join $order /], ps): [join $periods {, }]"
    if {[llength $ratios]} {
        puts [format "clock-to-output, slow over fast: %.2f to %.2f" [tcl::mathfunc::min {*}$ratios] [tcl::mathfunc::max {*}$ratios]]
    }
    puts "ports without arcs: [join [lsort -dictionary [dict keys $untimed]]]"
    foreach message $failures { puts "FAIL $message" }
    if {[llength $failures]} {
        puts "views check: [llength $failures] failures"
        exit 1
    }
    puts "views check: pass"
    exit 0
}

set corners $::env(VIEWS_CORNER)
source [file dirname [info script]]/load.tcl
load_stage $::env(ROUTE_ODB)

if {$step eq "lef"} {
    # The keep-out's obstructions only keep the block's own router out of the monitor square. They
    # are dropped in this session, so that the abstract leaves the square open to the chip below M6.
    # The corridor's obstruction on M5 goes with them.
    foreach obstruction [[ord::get_db_block] getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] in $keepout_layers} { odb::dbObstruction_destroy $obstruction }
    }

    # the monitor's supply: the block's straps over the square become pin shapes of VDD and VSS
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set half [expr {$keepout_size / 2.0}]
    lassign [lmap value [list [expr {$keepout_center_x - $half}] [expr {$keepout_center_y - $half}] \
                              [expr {$keepout_center_x + $half}] [expr {$keepout_center_y + $half}]] {
        expr {round($value * $dbu)}
    }] kx0 ky0 kx1 ky1
    foreach name {VDD VSS} {
        set bterm [$block findBTerm $name]
        set shapes 0
        foreach swire [[$block findNet $name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $monitor_supply_layer} continue
                # whole straps only, cut at the square's west and east edges
                if {[$wire yMin] < $ky0 || [$wire yMax] > $ky1} continue
                set x0 [expr {max([$wire xMin], $kx0)}]
                set y0 [$wire yMin]
                set x1 [expr {min([$wire xMax], $kx1)}]
                set y1 [$wire yMax]
                if {$x0 >= $x1} continue
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin [$wire getTechLayer] $x0 $y0 $x1 $y1
                $bpin setPlacementStatus FIRM
                incr shapes
            }
        }
        if {$shapes == 0} { error "no $name strap on $monitor_supply_layer over the monitor square" }
        puts "monitor supply: $shapes $name shapes on $monitor_supply_layer"
    }
    write_abstract_lef $::env(VIEWS_OUT)
    exit
}

# timing of the layout under the named constraints, for comparing two sets
if {$step eq "timing"} {
    read_spef -corner $corners $::env(ROUTE_SPEF)
    set ::clock_tree_built 1
    read_constraints $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    set handle [open $::env(VIEWS_OUT).new w]

    with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
    set unconstrained {}
    foreach line [split $report \n] {
        if {[regexp {^\s+(\S+)$} $line -> name]} { lappend unconstrained $name }
    }
    foreach side {max min} check {setup hold} {
        set worst {}
        set clocks {}
        foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
            set name [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $worst $name] || $slack < [dict get $worst $name]} { dict set worst $name $slack }
            set clock [get_property $path endpoint_clock]
            set clock [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
            if {![dict exists $clocks $clock] || $slack < [dict get $clocks $clock]} { dict set clocks $clock $slack }
        }
        puts $handle "endpoints $check [dict size $worst]"
        dict for {clock slack} $clocks { puts $handle [format "clock %s %s %.4f" $clock $check $slack] }
        dict for {name slack} $worst { puts $handle [format "end %s %s %.4f" $check $name $slack] }
        foreach port [all_inputs] {
            set path [lindex [find_timing_paths -from $port -path_delay $side -group_path_count 1] 0]
            if {$path eq ""} continue
            puts $handle [format "input %s %s %.4f" $check [get_full_name $port] [get_property $path slack]]
        }
    }
    # The signed-off constraints leave the unread inputs as unconstrained endpoints, and plain
    # input delays do not, so those two are noted rather than compared.
    set counted [lmap name $unconstrained { if {$name in $unread_inputs} continue; set name }]
    puts $handle "endpoints unconstrained [llength $counted]"
    foreach name $unconstrained {
        puts $handle "[expr {$name in $unread_inputs ? {note unconstrained} : {unconstrained}}] $name 1"
    }
    close $handle
    file rename -force $::env(VIEWS_OUT).new $::env(VIEWS_OUT)
    exit
}

# timing model of the last corner named
# The flow names one corner alone, because with several loaded the fast model takes the slow
# corner's minimum period and some of its checks. The constraints lack set_driving_cell, which
# would add the clock port's driver delay to every arc.
set corner [lindex $corners end]
set library [expr {[info exists ::env(VIEWS_LIBRARY)] ? $::env(VIEWS_LIBRARY) : "${design_top}_$corner"}]
foreach loaded $corners { read_spef -corner $loaded $::env(ROUTE_SPEF) }
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_checks -corner $corner -path_delay min -format end -group_path_count 3
report_checks -corner $corner -path_delay max -format end -group_path_count 3
write_timing_model -corner $corner -library_name $library -cell_name $design_top $::env(VIEWS_OUT)

# The writer gives the timed release of core_rst_n as setup and hold arcs, although the block checks
# it as recovery and removal at the clear pins. The arcs are renamed, so that the chip's timer
# reports them as such. reg_rst_n keeps the setup arc of its crossing bound.
set timed_releases {core_rst_n}
set handle [open $::env(VIEWS_OUT)]
set lines {}
set pin ""
set renamed 0
foreach line [split [read $handle] \n] {
    regexp {^\s*(?:pin|bus)\s*\(\s*"?([^")]*)"?\s*\)} $line -> pin
    if {$pin in $timed_releases && [regexp {timing_type : (setup|hold)_(rising|falling);} $line -> check edge]} {
        set line [string map [list ${check}_$edge [dict get {setup recovery hold removal} $check]_$edge] $line]
        incr renamed
    }
    lappend lines $line
}
close $handle
set handle [open $::env(VIEWS_OUT) w]
puts -nonewline $handle [join $lines \n]
close $handle
puts "recovery and removal: $renamed arcs of [join $timed_releases {, }]"
