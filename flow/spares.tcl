set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_dbu [expr {round($site_width * $dbu)}]

# rows by their lower edge, and what already stands in them
set row_dbu [expr {round($row_height * $dbu)}]
set core_y0 [[$block getCoreArea] yMin]
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
proc take {box} {
    set first [expr {max(0, ([$box yMin] - $::core_y0) / $::row_dbu)}]
    set last [expr {([$box yMax] - $::core_y0 + $::row_dbu - 1) / $::row_dbu - 1}]
    for {set row $first} {$row <= $last} {incr row} {
        dict lappend ::taken [expr {$::core_y0 + $row * $::row_dbu}] [list [$box xMin] [$box xMax]]
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} { take [$inst getBBox] }
}
foreach blockage [$block getBlockages] { take [$blockage getBBox] }

# the first free place at or after x in the row at y, or "" if the row has none
proc free_x {y x width} {
    if {![dict exists $::rows $y]} { return "" }
    set spans [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}]
    foreach segment [lsort -integer -index 0 [dict get $::rows $y]] {
        lassign $segment row_x0 row_x1 orient
        set start [expr {max($x, $row_x0)}]
        set start [expr {$row_x0 + (($start - $row_x0 + $::site_dbu - 1) / $::site_dbu) * $::site_dbu}]
        while {$start + $width <= $row_x1} {
            set blocked ""
            foreach span $spans {
                if {$start < [lindex $span 1] && [lindex $span 0] < $start + $width} { set blocked [lindex $span 1] }
            }
            if {$blocked eq ""} { return [list $start $orient] }
            set start [expr {$row_x0 + (($blocked - $row_x0 + $::site_dbu - 1) / $::site_dbu) * $::site_dbu}]
        }
    }
    return ""
}

# Supply pins are joined one by one, because a global connection would also mend any supply pin
# that the placement stage's own check should find open.
set power [$block findNet VDD]
set ground [$block findNet VSS]

# nets of the scan enable tree that feed the flops' SE pins, with their drivers' places
source $::env(FLOW_DIR)/scan_lib.tcl
set enable_nets [dict create]
foreach inst [$block getInsts] {
    set pin [$inst findITerm SE]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$inst getMaster] findMTerm SI] eq "NULL"} continue
    set net [$pin getNet]
    if {[dict exists $enable_nets [$net getName]]} continue
    lassign [driver_of $net] kind driver
    if {$kind ne "pin"} continue
    set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
    dict set enable_nets [$net getName] [list $net [location [$driver getInst]] $loads]
}

# the nearest enable net with room for one more load
proc enable_net {inst} {
    set here [location $inst]
    set best ""
    dict for {name entry} $::enable_nets {
        lassign $entry net point loads
        if {$loads >= $::scan_enable_fanout} continue
        set distance [expr {abs([lindex $point 0] - [lindex $here 0]) + abs([lindex $point 1] - [lindex $here 1])}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $name $distance] }
    }
    if {$best eq ""} { error "spares: no scan enable net has room for [$inst getName]" }
    set name [lindex $best 0]
    dict set ::enable_nets $name [lreplace [dict get $::enable_nets $name] 2 2 [expr {[lindex [dict get $::enable_nets $name] 2] + 1}]]
    lindex [dict get $::enable_nets $name] 0
}
set scan_spares {}
set record [open $::env(STAGE_DIR)/spares.tsv w]
puts $record "name\tmaster\tx\ty\torient\tinputs"

# clusters: the ties first, then every kind, filled row by row from the centre's lower row
dict for {region centres} $spare_clusters {
    set index 0
    foreach centre $centres {
        incr index
        lassign $centre centre_x centre_y
        set prefix ${spare_prefix}_${region}_$index
        set left [expr {round(($centre_x - $spare_cluster_width / 2) * $dbu)}]
        set right [expr {round(($centre_x + $spare_cluster_width / 2) * $dbu)}]
        set y [expr {$core_y0 + (round(($centre_y * $dbu - $core_y0) / $row_dbu) - 1) * $row_dbu}]
        set x $left
        set high [odb::dbNet_create $block ${prefix}_high]
        set low [odb::dbNet_create $block ${prefix}_low]
        set cells [list tiehi [dict get $spare_tie_cells tiehi] tielo [dict get $spare_tie_cells tielo] {*}$spare_kinds]
        set rows_used 0
        foreach {kind master_name} $cells {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "spares: no master $master_name" }
            set width [$master getWidth]
            while 1 {
                set spot [free_x $y $x $width]
                if {$spot ne "" && [lindex $spot 0] + $width <= $right} break
                incr y $row_dbu
                set x $left
                if {[incr rows_used] > 4} { error "spares: no room for $prefix at $centre_x $centre_y" }
            }
            lassign $spot x orient
            set name ${prefix}_$kind
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict lappend taken $y [list $x [expr {$x + $width}]]

            # supplies, every input to a tie, the flop's clock pin too, and the ties to their nets
            # A scan flop's enable joins the enable tree at once and its scan input is tapped below.
            set tie [expr {$kind in $spare_tie_high_kinds ? $high : $low}]
            set scan [expr {[$master findMTerm SI] ne "NULL"}]
            set inputs {}
            foreach mterm [$master getMTerms] {
                set pin [$mterm getName]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    set net [expr {[$mterm getSigType] eq "POWER" ? $power : $ground}]
                } elseif {$scan && $pin eq "SI"} {
                    lappend scan_spares [$inst findITerm SI]
                    continue
                } elseif {$scan && $pin eq "SE"} {
                    set net [enable_net $inst]
                } elseif {[$mterm getIoType] eq "INPUT"} {
                    set net $tie
                    lappend inputs "$pin [$net getName]"
                } elseif {$kind in {tiehi tielo}} {
                    set net [expr {$kind eq "tiehi" ? $high : $low}]
                } else {
                    continue
                }
                set iterm [$inst findITerm $pin]
                $iterm connect $net
                if {[$net isSpecial]} { $iterm setSpecial }
            }
            puts $record [join [list $name $master_name $x $y $orient [join $inputs ,]] \t]
            incr x $width
        }
    }
}
close $record

# Each spare flop taps one core chain, and no chain takes more than its even share, so that the
# chains stay balanced once every spare is threaded in. The spares with the fewest chains near them
# choose first, each the chain whose nearest flop lies closest, and pairs then swap chains wherever
# that shortens the longer of their two taps, or both together at an equal longer tap.
set chains {}
for {set chain 0} {$chain < $scan_core_chains} {incr chain} { lappend chains [lindex [trace_chain $chain] 0] }
set share [expr {([llength $scan_spares] + $scan_core_chains - 1) / $scan_core_chains}]
set reach [dict create]
set order {}
foreach si $scan_spares {
    set here [location [$si getInst]]
    set distances [lmap flops $chains {
        tcl::mathfunc::min {*}[lmap inst $flops {
            set point [location $inst]
            expr {abs([lindex $point 0] - [lindex $here 0]) + abs([lindex $point 1] - [lindex $here 1])}
        }]
    }]
    dict set reach $si $distances
    lappend order [list $si [lindex [lsort -integer $distances] 2]]
}
set tapped [dict create]
set chain_taps [lrepeat $scan_core_chains 0]
foreach entry [lsort -integer -decreasing -index 1 $order] {
    set si [lindex $entry 0]
    set best ""
    foreach distance [dict get $reach $si] chain [lsearch -all $chains *] {
        if {[lindex $chain_taps $chain] >= $share} continue
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $chain $distance] }
    }
    dict set tapped $si [lindex $best 0]
    lset chain_taps [lindex $best 0] [expr {[lindex $chain_taps [lindex $best 0]] + 1}]
}
set swapped 1
while {$swapped} {
    set swapped 0
    foreach first $scan_spares {
        foreach second $scan_spares {
            set one [dict get $tapped $first]
            set other [dict get $tapped $second]
            if {$one == $other} continue
            set now [list [lindex [dict get $reach $first] $one] [lindex [dict get $reach $second] $other]]
            set then [list [lindex [dict get $reach $first] $other] [lindex [dict get $reach $second] $one]]
            set longer_now [tcl::mathfunc::max {*}$now]
            set longer_then [tcl::mathfunc::max {*}$then]
            if {$longer_then < $longer_now || ($longer_then == $longer_now && [tcl::mathop::+ {*}$then] < [tcl::mathop::+ {*}$now])} {
                dict set tapped $first $other
                dict set tapped $second $one
                set swapped 1
            }
        }
    }
}

set farthest 0
dict for {si chain} $tapped {
    set farthest [expr {max($farthest, [tap_spare $si [lindex $chains $chain]])}]
}
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    puts "spares: chain $chain, [llength [lindex $chains $chain]] flops and [lindex $chain_taps $chain] spare flops tapped"
}
puts [format "spares: %d spare flops tapped, at most %d a chain, farthest %.1f um from its tap flop" \
    [dict size $tapped] $share [expr {$farthest / double($dbu)}]]

set_dont_touch [get_cells ${spare_prefix}_*]
set_dont_touch [get_nets ${spare_prefix}_*]
puts "spares: [llength [get_cells ${spare_prefix}_*]] cells in [dict size $spare_clusters] regions"
