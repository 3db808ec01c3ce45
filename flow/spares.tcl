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
            set tie [expr {$kind in $spare_tie_high_kinds ? $high : $low}]
            set inputs {}
            foreach mterm [$master getMTerms] {
                set pin [$mterm getName]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    set net [expr {[$mterm getSigType] eq "POWER" ? $power : $ground}]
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

set_dont_touch [get_cells ${spare_prefix}_*]
set_dont_touch [get_nets ${spare_prefix}_*]
puts "spares: [llength [get_cells ${spare_prefix}_*]] cells in [dict size $spare_clusters] regions"
