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
