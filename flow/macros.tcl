set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set track_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]

# north macros are placed a fraction of a track down, because placement snaps to the M4 tracks
proc north_y {height} {
    expr {floor(($::core_y1 - $height) / $::track_pitch) * $::track_pitch}
}

# macros by master and hierarchy
set bank_macros [dict create]
set learn_macros {}
set age_macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set cell [$master getName]
    if {$cell eq "fakeram_256x128" && [regexp {gen_bank\\?\[(\d+)\\?\]} $name -> bank]} {
        dict lappend bank_macros $bank $inst
    } elseif {$cell eq "fakeram_256x128" && [string match u_learn* $name]} {
        lappend learn_macros $inst
    } elseif {$cell eq "fakeram7_256x32" && [string match u_learn* $name]} {
        lappend age_macros $inst
    } else {
        error "macro $name ($cell) has no place in the floorplan"
    }
}
if {[dict size $bank_macros] != 8 || [llength $learn_macros] != 4 || [llength $age_macros] != 2} {
    error "expected 8 bank pairs, 4 learn macros and 2 age macros, found [dict size $bank_macros], [llength $learn_macros] and [llength $age_macros]"
}

# west macro of a pair first: the low half where the names tell, else by name
proc pair_order {insts} {
    set names [lsort [lmap inst $insts { $inst getName }]]
    set low [lsearch -all -inline $names *low*]
    if {[llength $low] == 1} { set names [concat $low [lsearch -all -inline -not $names *low*]] }
    lmap name $names { [ord::get_db_block] findInst $name }
}

proc place_pair {insts x north} {
    if {[llength $insts] != 2} { error "a bank pair needs two macros: [lmap inst $insts { $inst getName }]" }
    lassign [pair_order $insts] west east
    set width [expr {[[$west getMaster] getWidth] / double($::dbu)}]
    set height [expr {[[$west getMaster] getHeight] / double($::dbu)}]
    set y [expr {$north ? [north_y $height] : $::core_y0}]
    set orient [expr {$north ? $::macro_orient_north : $::macro_orient_south}]
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation [lindex $orient 0]
    place_macro -macro_name [$east getName] -location [list [expr {$x + $width + $::pair_channel}] $y] -orientation [lindex $orient 1]
    return [expr {2 * $width + $::pair_channel}]
}

# mirror banks: 0 to 3 west, 4 to 7 east, the first two of each side north
dict for {bank insts} $bank_macros {
    set side_x [expr {$bank < 4 ? $west_quadrant_x : $east_quadrant_x}]
    set column [expr {$bank % 2}]
    set north [expr {$bank % 4 < 2}]
    set width [expr {2 * [[[lindex $insts 0] getMaster] getWidth] / double($dbu) + $pair_channel}]
    place_pair $insts [expr {$core_x0 + $side_x + $column * $width}] $north
}

# learn engine: pair 0 north, pair 1 south, each with its age macro east of it
set learn_pairs [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $learn_macros] {
    set pair [expr {[regexp {pair(\d)} [$inst getName] -> index] ? $index : [dict size $learn_pairs] / 2}]
    dict lappend learn_pairs $pair $inst
}
set age_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $age_macros]
foreach pair [lsort [dict keys $learn_pairs]] age $age_macros {
    set north [expr {$pair == [lindex [lsort [dict keys $learn_pairs]] 0]}]
    set x [expr {$core_x0 + $learn_x}]
    set width [place_pair [dict get $learn_pairs $pair] $x $north]
    set height [expr {[[$age getMaster] getHeight] / double($dbu)}]
    set pair_height [expr {[[[lindex [dict get $learn_pairs $pair] 0] getMaster] getHeight] / double($dbu)}]
    # the age macro sits against the mid-channel, its pins facing the pair
    set y [expr {$north ? [north_y $pair_height] : $core_y0 + $pair_height - $height}]
    place_macro -macro_name [$age getName] -location [list [expr {$x + $width + $age_channel}] $y] \
        -orientation [expr {$north ? "R0" : "MX"}]
}
