# hold repair mends only the ends that miss the margin, and keeps the routing stage's setup margin
proc ::hold_repair {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only -setup_margin $::route_setup_margin
}
