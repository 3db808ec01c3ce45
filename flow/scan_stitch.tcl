set block [ord::get_db_block]
set db [ord::get_db]

source $::env(FLOW_DIR)/scan_lib.tcl

# flops by clock domain
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    switch -- [clock_port $inst] {
        core_clk { lappend core_flops $inst }
        reg_clk { lappend register_flops $inst }
        default { error "scan flop [$inst getName] has no clock port" }
    }
}

# chains 0 to 14 over core_clk in stripes of equal count from west to east, chain 15 over reg_clk
set by_x [lmap entry [lsort -integer -index 1 [lmap inst $core_flops { list $inst {*}[location $inst] }]] { lindex $entry 0 }]
set chains {}
set total [llength $by_x]
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_core_chains}]
    set last [expr {($chain + 1) * $total / $scan_core_chains - 1}]
    lappend chains [snake [lrange $by_x $first $last]]
}
lappend chains [snake $register_flops]

# no chain may end on the first stage of a synchronizer
set stitched {}
foreach flops $chains {
    set domain [clock_port [lindex $flops 0]]
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        if {![samples_other_clock [lindex $flops $index] $domain]} break
    }
    if {$index < 0} { error "every flop of a chain on $domain samples another clock" }
    set tail [lindex $flops $index]
    lappend stitched [concat [lreplace $flops $index $index] [list $tail]]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}

# stitch
set chain 0
foreach flops $stitched {
    set previous [port_net scan_in\[$chain\]]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    set out [$block findBTerm scan_out\[$chain\]]
    set tied [$out getNet]
    $out disconnect
    $out connect $previous
    if {$tied ne "NULL"} { remove_dangling $tied }
    puts "scan chain $chain: [llength $flops] flops on [clock_port [lindex $flops 0]]"
    incr chain
}

# scan enable tree: clusters of nearby loads, each behind a buffer at its centre
proc split_loads {loads limit} {
    if {[llength $loads] <= $limit} { return [list $loads] }
    set points [lmap iterm $loads { list $iterm {*}[location [$iterm getInst]] }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lmap point [lsort -integer -index [expr {$wide ? 1 : 2}] $points] { lindex $point 0 }]
    set half [expr {[llength $sorted] / 2}]
    concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_loads [lrange $sorted $half end] $limit]
}

set root [port_net scan_en]
set buffer_master [$db findMaster $scan_enable_buffer]
set level 0
while {1} {
    set loads [lmap iterm [$root getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] <= $scan_enable_fanout} break
    set clusters [split_loads $loads $scan_enable_fanout]
    foreach cluster $clusters index [lsearch -all $clusters *] {
        set name scan_enable_${level}_$index
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block $name]
        set points [lmap iterm $cluster { location [$iterm getInst] }]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
        foreach iterm $cluster {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $root
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    incr level
}
puts "scan enable tree: $level levels"
