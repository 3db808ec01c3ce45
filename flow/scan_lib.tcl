proc driver_of {net} {
    if {$net eq "NULL"} { return {} }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return {}
}

# clock domain: the clock port behind a flop, through clock gates and buffers
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        lassign [driver_of $net] kind driver
        if {$kind eq "port"} { return $driver }
        if {$kind ne "pin"} { return {} }
        set gate [$driver getInst]
        set input [$gate findITerm CLK]
        if {$input eq "NULL"} { set input [$gate findITerm A] }
        if {$input eq "NULL"} { return {} }
        set net [$input getNet]
    }
    return {}
}

# a flop that samples another clock within a few gates, as a synchronizer's first stage does
proc samples_other_clock {inst domain} {
    set nets [list [[$inst findITerm D] getNet]]
    set seen {}
    for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            lassign [driver_of $net] kind driver
            if {$kind ne "pin"} continue
            set cell [$driver getInst]
            if {[dict exists $seen [$cell getName]]} continue
            dict set seen [$cell getName] 1
            if {[[$cell getMaster] findMTerm CLK] ne "NULL"} {
                if {[clock_port $cell] ne $domain} { return 1 }
                continue
            }
            foreach pin [$cell getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend next [$pin getNet] }
            }
        }
        set nets $next
    }
    return 0
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# up the west half of a group and down the east half, so both ends lie at its south end
proc snake {insts} {
    set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[location $inst] }]]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    lmap entry [concat $up $down] { lindex $entry 0 }
}

# a net left without readers loses its tie cells and buffers
proc remove_dangling {net} {
    if {[llength [$net getBTerms]]} return
    set readers [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $readers]} return
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(BUF|TIE|INV|HB|CKINV)} [[$inst getMaster] getName]]} return
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { remove_dangling $input }
}

# A spare flop whose clock pin is still tied taps a chain with its scan input but shifts nothing, so
# a chain trace steps past it.
proc tapped_spare {inst} {
    expr {[string match ${::spare_prefix}_* [$inst getName]] && [clock_port $inst] eq ""}
}

# the scan input behind a net, through buffers and inverters; tapped spares go to spares_name
proc scan_readers {net {spares_name ""}} {
    if {$spares_name ne ""} { upvar 1 $spares_name spares }
    set found {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend found $bterm }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    if {[tapped_spare $inst]} {
                        lappend spares $iterm
                    } else {
                        lappend found $iterm
                    }
                    continue
                }
                if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set nets $next
    }
    if {[llength $found] != 1} { error "[llength $found] scan readers behind [[lindex $nets 0] getName]" }
    return [lindex $found 0]
}

# flops of a chain from its scan input, the scan output port, and the scan inputs of tapped spares
proc trace_chain {index} {
    set block [ord::get_db_block]
    set head [[$block findBTerm scan_in\[$index\]] getNet]
    set flops {}
    set spares {}
    set reader [scan_readers $head spares]
    while {[$reader getTypeName] ne "dbBTerm"} {
        lappend flops [$reader getInst]
        set reader [scan_readers [[[$reader getInst] findITerm QN] getNet] spares]
    }
    return [list $flops $reader $spares]
}

# a spare's scan input onto the net that feeds the scan input of the chain's nearest flop
proc tap_spare {si flops} {
    set here [location [$si getInst]]
    set best ""
    foreach inst $flops {
        set point [location $inst]
        set distance [expr {abs([lindex $point 0] - [lindex $here 0]) + abs([lindex $point 1] - [lindex $here 1])}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $inst $distance] }
    }
    move_scan_input $si [[[lindex $best 0] findITerm SI] getNet]
    return [lindex $best 1]
}

# Spares and port buffers are dont_touch, which the database enforces on connections, so it is
# lifted for the move alone. An empty net leaves the pin open.
proc move_scan_input {si net} {
    set old [$si getNet]
    set held {}
    foreach object [list [$si getInst] $old $net] {
        if {$object ne "NULL" && $object ne "" && [$object isDoNotTouch]} {
            lappend held $object
            $object setDoNotTouch 0
        }
    }
    if {$old ne "NULL"} { $si disconnect }
    if {$net ne ""} { $si connect $net }
    foreach object $held { $object setDoNotTouch 1 }
}
