# clock arrival at a pin, midway between early and late, in ps
proc clock_arrival {pin corner {edge r}} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    foreach line [split $text \n] {
        if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    return ""
}

proc macro_instances {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros
}

proc sta_pin {iterm} {
    get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# The macros leave the clock net while the tree is built, so that the tree builder neither puts
# them on a tree of their own nor balances them with the flops.
proc detach_macro_clocks {pin_name} {
    set detached {}
    foreach inst [macro_instances] {
        set iterm [$inst findITerm $pin_name]
        lappend detached [$inst getName] [[$iterm getNet] getName]
        $iterm disconnect
    }
    return $detached
}

# buffers of the register tree below the clock port, with their output nets
proc clock_tree_buffers {root_net} {
    set block [ord::get_db_block]
    set found {}
    set nets [list [$block findNet $root_net]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend found $output
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

# Each macro clock pin gets a buffer of its own beside the pin, because the pin's 25 fF would slow
# whatever tree net it joined. The buffer is fed from the tree net that arrives nearest to the flops'
# mean arrival less the offset, among those driven within reach. The first choice charges the buffer
# and its wire at fixed values.
proc attach_macro_clocks {pin_name root_net offset reach buffer_master buffer_ps wire_ps_per_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $buffer_master]
    estimate_parasitics -placement
    set target [expr {[mean_register_arrival $root_net slow] - $offset}]
    set points {}
    foreach output [clock_tree_buffers $root_net] {
        set arrival [clock_arrival [sta_pin $output] slow]
        if {$arrival eq ""} continue
        lassign [$output getAvgXY] ok x y
        lappend points [list $output $arrival $x $y]
    }
    set hung {}
    puts [format "macro clock: %d tree nets, target arrival %.1f ps at the slow corner" [llength $points] $target]
    set index 0
    foreach inst [macro_instances] {
        set iterm [$inst findITerm $pin_name]
        lassign [$iterm getAvgXY] ok pin_x pin_y
        set box [$inst getBBox]
        set step [expr {round(($::macro_halo + 1.0) * $dbu)}]
        set buffer_x [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? $pin_x - $step - [$master getWidth] : $pin_x + $step}]
        set best ""
        set best_error 1e9
        foreach point $points {
            lassign $point output arrival x y
            set distance [expr {(abs($x - $buffer_x) + abs($y - $pin_y)) / double($dbu)}]
            if {$distance > $reach} continue
            set error [expr {abs($arrival + $buffer_ps + $wire_ps_per_um * $distance - $target)}]
            if {$error < $best_error} {
                set best_error $error
                set best $point
            }
        }
        if {$best eq ""} { error "no tree net within $reach um of [$inst getName]" }
        set buffer [odb::dbInst_create $block $master macro_clock_buffer_$index]
        set net [odb::dbNet_create $block macro_clock_$index]
        $net setSigType CLOCK
        $buffer setLocation $buffer_x [expr {$pin_y - $pin_y % round($::row_height * $dbu)}]
        $buffer setPlacementStatus PLACED
        foreach buffer_pin [$buffer getITerms] {
            if {[$buffer_pin isInputSignal]} { $buffer_pin connect [[lindex $best 0] getNet] }
            if {[$buffer_pin isOutputSignal]} { $buffer_pin connect $net }
        }
        $iterm connect $net
        lappend hung [list $inst $buffer]
        incr index
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement

    # Three more passes go by the delays as measured. The buffers load the upper tree, which then
    # arrives later, so the target and the tree's arrivals are measured again in each pass.
    for {set pass 0} {$pass < 3} {incr pass} {
        set target [expr {[mean_register_arrival $root_net slow] - $offset}]
        set points [lmap point $points {
            lreplace $point 1 1 [clock_arrival [sta_pin [lindex $point 0]] slow]
        }]
        foreach entry $hung {
            lassign $entry inst buffer
            set iterm [$inst findITerm $pin_name]
            set input [lindex [lmap pin [$buffer getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }] 0]
            set source_net [$input getNet]
            lassign [$buffer getLocation] buffer_x buffer_y
            foreach point $points {
                lassign $point output arrival x y
                if {[$output getNet] ne $source_net} continue
                set source_distance [expr {max(1.0, (abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu))}]
                set input_arrival [clock_arrival [sta_pin $input] slow]
                set local [expr {[clock_arrival [sta_pin $iterm] slow] - $input_arrival}]
                set wire [expr {max($wire_ps_per_um, ($input_arrival - $arrival) / $source_distance)}]
            }
            set best ""
            set best_error 1e9
            foreach point $points {
                lassign $point output arrival x y
                set distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}]
                if {$distance > $reach} continue
                set error [expr {abs($arrival + $wire * $distance + $local - $target)}]
                if {$error < $best_error} {
                    set best_error $error
                    set best $point
                }
            }
            if {[[lindex $best 0] getNet] ne $source_net} {
                $input disconnect
                $input connect [[lindex $best 0] getNet]
            }
        }
        estimate_parasitics -placement
        puts [format "macro clock: pass %d, target arrival %.1f ps at the slow corner" [expr {$pass + 1}] $target]
    }
}

# The root branch gives the macros a tree of their own. A buffer beside the clock port starts a
# trunk of placed buffers up the spine to the mid-channel, and the tree builder then builds the net
# after the last of them alone, so the register tree neither sees the macros nor carries their load,
# and no wire of the macro tree runs from the south edge to the far rows unbuffered.
proc split_macro_clock {pin_name root_net buffer_master trunk_master trunk_points trunk_rule} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set port_net [$block findNet $root_net]
    set port_box [[$block findBTerm $root_net] getBBox]
    set x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set y [[$block getCoreArea] yMin]
    set net [clock_buffer $block $buffer_master macro_clock_root_buffer macro_clock_root $port_net $x $y]
    set trunk [list [$net getName]]
    set index 0
    foreach {trunk_x trunk_y} $trunk_points {
        set net [clock_buffer $block $trunk_master macro_clock_trunk_$index macro_clock_trunk_${index}_out $net \
            [expr {round($trunk_x * $dbu)}] [expr {round($trunk_y * $dbu)}]]
        lappend trunk [$net getName]
        incr index
    }
    foreach inst [macro_instances] { [$inst findITerm $pin_name] connect $net }
    global_connect
    detailed_placement

    # the trunk's nets at double width and spacing
    if {$trunk_rule ne "none"} {
        create_ndr -name $trunk_rule -spacing *2 -width *2
        foreach name $trunk { assign_ndr -ndr $trunk_rule -net $name }
    }
    return [$net getName]
}

# a clock buffer at a point, on the row below it, driving a new clock net
proc clock_buffer {block master_name name net_name input_net x y} {
    set row [expr {round($::row_height * [$block getDbUnitsPerMicron])}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    $buffer setLocation $x [expr {$y - $y % $row}]
    $buffer setPlacementStatus PLACED
    foreach buffer_pin [$buffer getITerms] {
        if {[$buffer_pin isInputSignal]} { $buffer_pin connect $input_net }
        if {[$buffer_pin isOutputSignal]} { $buffer_pin connect $net }
    }
    return $net
}

# The macro tree reaches the far macros no sooner than the register tree reaches its flops, so the
# offset is made at the register side. Buffers go between the clock port and the register tree while
# a whole buffer still fits in what the offset lacks, and then buffers of the chain are swapped one
# at a time to the slower flavour, a step of about 2 ps, until the flops' mean arrives the given offset
# after the latest macro clock pin. The register tree is not rebuilt, so each step moves every flop
# by the same amount. On a routed layout (parasitics keep) the chain that stands is extended, with
# the extracted parasitics of the other nets kept, and the new buffers' nets, a few microns at the
# clock port, taken as ideal.
proc delay_register_tree {root_net macro_buffer buffer_master slow_master corner offset {parasitics placement}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set slow [[ord::get_db] findMaster $slow_master]
    set port_net [$block findNet $root_net]
    set port_box [[$block findBTerm $root_net] getBBox]
    set x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set y [[$block getCoreArea] yMin]
    set chain {}
    foreach inst [$block getInsts] {
        if {[regexp {^register_clock_delay_(\d+)$} [$inst getName] -> index]} { lappend chain [list $index $inst] }
    }
    set chain [lmap item [lsort -integer -decreasing -index 0 $chain] { lindex $item 1 }]
    set swapped [llength [lmap inst $chain { expr {[[$inst getMaster] getName] eq $slow_master ? $inst : [continue]} }]]
    set standing [llength $chain]
    set step 0.0
    for {set pass 0} {$pass < 40} {incr pass} {
        if {$parasitics eq "placement"} { estimate_parasitics -placement }
        set latest [tcl::mathfunc::max {*}[lmap inst [macro_instances] {
            clock_arrival [sta_pin [$inst findITerm $::macro_clock_pin]] $corner
        }]]
        set mean [mean_register_arrival $root_net $corner]
        puts [format "macro clock: %d delay buffers, %d slow, flops' mean %.1f ps, latest macro %.1f ps at the %s corner" \
            [llength $chain] $swapped $mean $latest $corner]
        if {$pass == 0} {
            set first_mean $mean
            set first_swapped $swapped
        } elseif {$swapped == $first_swapped && [llength $chain] > $standing} {
            set step [expr {($mean - $first_mean) / ([llength $chain] - $standing)}]
        }
        set short [expr {$offset - ($mean - $latest)}]
        if {$short <= 0} break

        # whole buffers first, then the slower flavour, then one more buffer
        set added [expr {$step > 0 ? int(floor($short / $step)) : 1}]
        if {$added == 0 && $swapped < [llength $chain]} {
            foreach inst $chain {
                if {[[$inst getMaster] getName] ne $slow_master} { $inst swapMaster $slow; break }
            }
            incr swapped
            continue
        }
        for {set count [expr {max(1, $added)}]} {$count > 0} {incr count -1} {
            set index 0
            while {[$block findInst register_clock_delay_$index] ne "NULL"} { incr index }
            set buffer [odb::dbInst_create $block $master register_clock_delay_$index]
            set net [odb::dbNet_create $block register_clock_delay_${index}_out]
            $net setSigType CLOCK
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set loads [lmap iterm [$port_net getITerms] {
                expr {[$iterm isInputSignal] && [[$iterm getInst] getName] ne $macro_buffer ? $iterm : [continue]}
            }]
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $net
            }
            foreach pin [$buffer getITerms] {
                if {[$pin isInputSignal]} { $pin connect $port_net }
                if {[$pin isOutputSignal]} { $pin connect $net }
            }
            lappend chain $buffer
        }
        global_connect
        detailed_placement
    }
    if {$short > 0} { error "register tree delay: still [format %.1f $short] ps short of the macro offset" }
    return [llength $chain]
}

# flops of a clock, without macros and clock gates
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        set cell_name [get_property [get_property $cell liberty_cell] name]
        if {$cell_name in $::macro_cells || [string match ICG* $cell_name]} continue
        lappend pins $pin
    }
    return $pins
}

proc mean_register_arrival {clock corner} {
    set values [lmap pin [register_clock_pins $clock] { clock_arrival $pin $corner }]
    set values [lsearch -all -inline -not $values ""]
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Arrivals of the macro clock pins and of the flops, at each corner, in ps. The sign-off check of the
# tree counts only the flops, so the macros' offset is judged here.
proc clock_arrival_table {file_name pin_name root_net corners} {
    file mkdir [file dirname $file_name]
    set file [open $file_name w]
    set flop_pins [register_clock_pins $root_net]
    puts $file [format "%-40s %-6s %9s %9s %9s %9s" item corner arrival offset min max]
    foreach corner $corners {
        set values [lmap pin $flop_pins { clock_arrival $pin $corner }]
        set values [lsearch -all -inline -not $values ""]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set ::clock_summary($corner) [list $mean [expr {$high - $low}] [llength $values]]
        puts $file [format "%-40s %-6s %9.1f %9s %9.1f %9.1f" "flops ([llength $values])" $corner $mean - $low $high]
        set offsets {}
        foreach inst [macro_instances] {
            set arrival [clock_arrival [sta_pin [$inst findITerm $pin_name]] $corner]
            lappend offsets [expr {$mean - $arrival}]
            puts $file [format "%-40s %-6s %9.1f %9.1f" [$inst getName] $corner $arrival [expr {$mean - $arrival}]]
        }
        set ::macro_offset($corner) [list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
        puts [format "clock at %s: flops %d, mean %.1f ps, skew %.1f ps, macro offset %.1f to %.1f ps" $corner \
            [llength $values] $mean [expr {$high - $low}] {*}$::macro_offset($corner)]
    }
    close $file
}

proc instance_names {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] { dict set names [$inst getName] 1 }
    return $names
}

# buffers added since the given names, on the way into macro inputs
proc count_macro_input_buffers {before} {
    set counted [dict create]
    foreach inst [macro_instances] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            while {$net ne "NULL"} {
                set driver ""
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} { set driver [$other getInst] }
                }
                if {$driver eq "" || [dict exists $before [$driver getName]] || [dict exists $counted [$driver getName]]} break
                dict set counted [$driver getName] 1
                set net NULL
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} { set net [$input getNet] }
                }
            }
        }
    }
    dict size $counted
}

# The planned macro tree: hubs at fixed points below the trunk, one buffer for each pair of macro
# clock pins that lie within reach of each other, and each pair buffer on its nearest last hub.
# Placed by hand, it reaches the far macros in fewer levels than the tree builder's tree, so that the
# register tree needs less delay behind the macro offset.
proc build_macro_tree {trunk_net hubs pair_reach hub_master buffer_master rule} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set row [expr {round($::row_height * $dbu)}]

    # hubs, parents first; the trunk's first net is the root
    set hub_nets [dict create trunk [$block findNet $trunk_net] root [$block findNet macro_clock_root]]
    set parents {}
    foreach {name x y parent} $hubs {
        set net [clock_buffer $block $hub_master macro_clock_hub_$name macro_clock_hub_${name}_out \
            [dict get $hub_nets $parent] [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
        dict set hub_nets $name $net
        if {$rule ne "none"} { assign_ndr -ndr $rule -net [$net getName] }
        lappend parents $parent
    }
    set last_hubs {}
    foreach {name x y parent} $hubs {
        if {$name ni $parents} { lappend last_hubs $name [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] }
    }

    # pins straight on their nearest last hub, or pin pairs with a buffer each
    set pins [lmap inst [macro_instances] { $inst findITerm $::macro_clock_pin }]
    foreach pin $pins { $pin disconnect }
    if {$pair_reach <= 0} {
        foreach pin $pins {
            lassign [$pin getAvgXY] ok x y
            set best ""
            set best_distance 1e12
            foreach {name hub_x hub_y} $last_hubs {
                set distance [expr {abs($hub_x - $x) + abs($hub_y - $y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $name
                }
            }
            $pin disconnect
            $pin connect [dict get $hub_nets $best]
        }
        global_connect
        detailed_placement
        return 0
    }
    set taken {}
    set index 0
    foreach pin $pins {
        if {$pin in $taken} continue
        lassign [$pin getAvgXY] ok x y
        set group [list $pin]
        foreach other $pins {
            if {$other eq $pin || $other in $taken} continue
            lassign [$other getAvgXY] ok other_x other_y
            if {abs($other_x - $x) + abs($other_y - $y) <= $pair_reach * $dbu} { lappend group $other }
        }
        lappend taken {*}$group
        set sum_x 0
        set sum_y 0
        foreach member $group {
            lassign [$member getAvgXY] ok member_x member_y
            incr sum_x $member_x
            incr sum_y $member_y
        }
        set pair_x [expr {$sum_x / [llength $group]}]
        set pair_y [expr {min(max($sum_y / [llength $group], [$core yMin] + $row), [$core yMax] - 2 * $row)}]
        set best ""
        set best_distance 1e12
        foreach {name hub_x hub_y} $last_hubs {
            set distance [expr {abs($hub_x - $pair_x) + abs($hub_y - $pair_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $name
            }
        }
        set net [clock_buffer $block $buffer_master macro_clock_pair_$index macro_clock_pair_${index}_out \
            [dict get $hub_nets $best] $pair_x $pair_y]
        foreach member $group { $member connect $net }
        incr index
    }
    global_connect
    detailed_placement
    return $index
}

# least and greatest of a dict's values, and the key of one of them
proc clock_spread {arrival} {
    set values [dict values $arrival]
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc clock_extreme {arrival which} {
    set best ""
    dict for {name value} $arrival {
        if {$best eq "" || ($which eq "max" ? $value > $bestv : $value < $bestv)} {
            set best $name
            set bestv $value
        }
    }
    return $best
}

# Routing spreads the flops' clock arrivals beyond what the tree builder balanced. The cells that
# drive the flops' clock pins (leaf buffers and clock gates) are then trimmed by flavour, which keeps
# their footprint and wiring: the driver of the latest flop takes the next faster flavour and that
# of the earliest the next slower one, each kept only if the spread at the given corner shrinks and
# setup keeps its floor (or what it had, if less): an early flop slowed is a later launch.
# Each step moves that driver's flops together, by a few picoseconds.
proc trim_clock_skew {clock corner target rounds} {
    set block [ord::get_db_block]
    set setup_floor [expr {min([sta::worst_slack -max], $::clock_skew_trim_setup)}]
    set db [ord::get_db]
    set arrival [dict create]
    set drivers [dict create]
    set sinks [dict create]
    foreach pin [register_clock_pins $clock] {
        set name [get_full_name $pin]
        set value [clock_arrival $pin $corner]
        if {$value eq ""} continue
        dict set arrival $name $value
        set inst [$block findInst [string map {\\ {}} [file dirname $name]]]
        set net [[$inst findITerm [file tail $name]] getNet]
        set driver [[$net getFirstOutput] getInst]
        dict set drivers $name $driver
        dict lappend sinks [$driver getName] $pin
    }
    set flavours {R L SL}
    lassign [clock_spread $arrival] low high
    set first [expr {$high - $low}]
    set tried [dict create]
    set kept 0
    for {set round 0} {$round < $rounds && $high - $low > $target} {incr round} {
        set moved 0
        foreach {which step} {max 1 min -1} {
            set name [clock_extreme $arrival $which]
            set driver [dict get $drivers $name]
            if {[dict exists $tried [$driver getName]]} continue
            set master [$driver getMaster]
            if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavour]} {
                dict set tried [$driver getName] 1
                continue
            }
            set index [expr {[lsearch $flavours $flavour] + $step}]
            if {$index < 0 || $index >= [llength $flavours]} {
                dict set tried [$driver getName] 1
                continue
            }
            set other [$db findMaster $stem[lindex $flavours $index]]
            if {$other eq "NULL"} {
                dict set tried [$driver getName] 1
                continue
            }
            set before $arrival
            $driver swapMaster $other
            foreach pin [dict get $sinks [$driver getName]] {
                dict set arrival [get_full_name $pin] [clock_arrival $pin $corner]
            }
            lassign [clock_spread $arrival] new_low new_high
            if {$new_high - $new_low < $high - $low && [sta::worst_slack -max] >= $setup_floor} {
                set low $new_low
                set high $new_high
                incr kept
                incr moved
            } else {
                $driver swapMaster $master
                set arrival $before
                dict set tried [$driver getName] 1
            }
        }
        if {!$moved && [dict exists $tried [[dict get $drivers [clock_extreme $arrival max]] getName]] \
                && [dict exists $tried [[dict get $drivers [clock_extreme $arrival min]] getName]]} break
    }
    puts [format "clock skew trim at %s: %d flavour steps, spread %.1f to %.1f ps" $corner $kept $first [expr {$high - $low}]]
    return $kept
}

# A clock buffer whose net reaches a load with more than the given slew (ps, at the slowest corner
# loaded) takes the next size of its kind, in the same flavour. A net that one buffer drives to every
# flop moves them all alike; the skew trim of the routed layout takes up any other.
proc size_clock_drivers {limit sizes} {
    set db [ord::get_db]
    set resized {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set output [$net getFirstOutput]
        if {$output eq "NULL"} continue
        set driver [$output getInst]
        if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(R|L|SL)$} [[$driver getMaster] getName] -> size flavour]} continue
        set index [lsearch $sizes $size]
        if {$index < 0 || $index == [llength $sizes] - 1} continue
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set slew [get_property [sta_pin $iterm] slew_max]
            if {[string is double -strict $slew] && abs($slew) < 1e20 && $slew > $worst} { set worst $slew }
        }
        if {$worst <= $limit} continue
        $driver swapMaster [$db findMaster [lindex $sizes [expr {$index + 1}]]_ASAP7_75t_$flavour]
        lappend resized [format "%s (%s, %.1f ps)" [$driver getName] [$net getName] $worst]
    }
    puts "clock drivers sized up: [llength $resized] [join $resized {, }]"
    return [llength $resized]
}
