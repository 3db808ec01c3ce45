# Scan chains were stitched by location before the clock tree existed, so neighbours in a chain often
# hang on different leaves of the tree, and every such shift path needs hold buffers. Once the register
# tree is built, each chain keeps its flops and ports but visits them leaf by leaf.
source $::env(FLOW_DIR)/scan_lib.tcl

# the pin that starts a port's own branch: back from the port through buffers and inverters that
# feed nothing else, up to the flop's output or a net that also feeds logic
proc port_branch {net bterm} {
    set current [$bterm getNet]
    set branch $bterm
    while {$current ne $net} {
        set loads [llength [$current getBTerms]]
        foreach iterm [$current getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        if {$loads != 1} break
        lassign [driver_of $current] kind driver
        if {$kind ne "pin" || ![regexp {^(BUF|INV|HB|CKINV)} [[[$driver getInst] getMaster] getName]]} {
            error "[$bterm getName] is not driven from [$net getName]"
        }
        set branch [lindex [lmap pin [[$driver getInst] getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }] 0]
        set current [$branch getNet]
    }
    return $branch
}

proc flop_leaf {inst} { [[$inst findITerm CLK] getNet] getName }

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# flops of a leaf, each next the nearest to the last
proc nearest_order {insts start} {
    set order {}
    set left [lmap inst $insts { list $inst [location $inst] }]
    set here $start
    while {[llength $left]} {
        set best 0
        set best_distance [distance $here [lindex $left 0 1]]
        for {set index 1} {$index < [llength $left]} {incr index} {
            set candidate [distance $here [lindex $left $index 1]]
            if {$candidate < $best_distance} {
                set best $index
                set best_distance $candidate
            }
        }
        lassign [lindex $left $best] inst here
        lappend order $inst
        set left [lreplace $left $best $best]
    }
    return $order
}

# leaves in the chain's own snake, by their centres
proc leaf_order {flops} {
    set groups [dict create]
    foreach inst $flops { dict lappend groups [flop_leaf $inst] $inst }
    set centres {}
    dict for {leaf insts} $groups {
        set points [lmap inst $insts { location $inst }]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
        lappend centres [list $leaf $x $y]
    }
    set by_x [lsort -integer -index 1 $centres]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    set order {}
    set here [location [lindex $flops 0]]
    foreach entry [concat $up $down] {
        set insts [nearest_order [dict get $groups [lindex $entry 0]] $here]
        lappend order {*}$insts
        set here [location [lindex $insts end]]
    }
    return $order
}

proc reorder_chain {index} {
    set block [ord::get_db_block]
    lassign [trace_chain $index] flops out spares
    set domain [clock_port [lindex $flops 0]]
    set head_net [[[lindex $flops 0] findITerm SI] getNet]
    set tail_pin [port_branch [[[lindex $flops end] findITerm QN] getNet] $out]
    set order [leaf_order $flops]

    # no chain may end on the first stage of a synchronizer
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
        if {![samples_other_clock [lindex $order $last] $domain]} break
    }
    if {$last < 0} { error "every flop of chain $index samples another clock" }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    # tapped spares leave their nets first, so that a net that fed only a moved scan input is freed
    set old_nets {}
    foreach inst $flops { lappend old_nets [[$inst findITerm SI] getNet] }
    foreach si $spares {
        lappend old_nets [$si getNet]
        move_scan_input $si ""
    }
    set previous $head_net
    set hops 0
    foreach inst $order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne $previous} {
            $si disconnect
            $si connect $previous
        }
        set previous [[$inst findITerm QN] getNet]
    }
    # a tail at the scan output's port buffer, which is dont_touch, frees it for the move alone
    if {[$tail_pin getNet] ne $previous} {
        set tail_inst [expr {[string match *dbITerm $tail_pin] ? [$tail_pin getInst] : ""}]
        if {$tail_inst ne ""} {
            set held [$tail_inst isDoNotTouch]
            $tail_inst setDoNotTouch 0
        }
        $tail_pin disconnect
        $tail_pin connect $previous
        if {$tail_inst ne ""} { $tail_inst setDoNotTouch $held }
    }
    foreach net [lsort -unique $old_nets] { remove_dangling $net }

    # each spare taps the chain again at its nearest flop in the new order
    set farthest 0
    foreach si $spares { set farthest [expr {max($farthest, [tap_spare $si $order])}] }

    set leaves 0
    set last_leaf ""
    foreach inst $order {
        if {[flop_leaf $inst] ne $last_leaf} { incr leaves }
        set last_leaf [flop_leaf $inst]
    }
    set before 0
    set last_leaf ""
    foreach inst $flops {
        if {[flop_leaf $inst] ne $last_leaf} { incr before }
        set last_leaf [flop_leaf $inst]
    }
    puts [format "scan chain %d: %d flops on %s, leaf changes %d before and %d after, %d spares tapped, farthest %.1f um" \
        $index [llength $order] $domain $before $leaves [llength $spares] [expr {$farthest / double([$block getDbUnitsPerMicron])}]]
}
