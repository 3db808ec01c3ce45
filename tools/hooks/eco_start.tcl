# laypnr's hold repair also pads ends that already meet the margin (about 2,300 buffers for 79
# ends below 8 ps on the routed layout), and may move cells and the clock tree. On the routed
# database it mends only the ends that miss the margin and moves no cell that stands.
proc ::eco_hold_repair {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only -skip_cell_moves
}
