set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set half [expr {$keepout_size / 2.0}]
set box [lmap value [list [expr {$keepout_center_x - $half}] [expr {$keepout_center_y - $half}] \
                          [expr {$keepout_center_x + $half}] [expr {$keepout_center_y + $half}]] {
    expr {round($value * $dbu)}
}]
lassign $box x0 y0 x1 y1

# rows are cut at the square, so that neither cells nor taps nor rails go inside
foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= $y0 || [$bounds yMin] >= $y1 || [$bounds xMax] <= $x0 || [$bounds xMin] >= $x1} continue
    set site [$row getSite]
    set step [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orient [$row getOrient]
    set count [$row getSiteCount]
    odb::dbRow_destroy $row
    set left [expr {($x0 - $origin_x) / $step}]
    if {$left > 0} {
        odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left $step
    }
    set skip [expr {($x1 - $origin_x + $step - 1) / $step}]
    if {$skip < $count} {
        odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $skip * $step}] $origin_y $orient HORIZONTAL \
            [expr {$count - $skip}] $step
    }
}

odb::dbBlockage_create $block $x0 $y0 $x1 $y1
set tech [ord::get_db_tech]
foreach layer $keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
}

# Corridor from the square's south edge to the die edge. It takes no cells either, because a cell
# under it could reach M6 and the clock wires only through the M5 that the corridor closes.
set corridor [list [expr {round(($keepout_center_x - $corridor_width / 2.0) * $dbu)}] [[$block getDieArea] yMin] \
                   [expr {round(($keepout_center_x + $corridor_width / 2.0) * $dbu)}] $y0]
odb::dbBlockage_create $block {*}$corridor
foreach layer $corridor_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$corridor
}
