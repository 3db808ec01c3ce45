# The end of the clock tree, routing and ECO stages.

# fillers and decaps after routing, so that the router keeps their metal clear, then the routed
# parasitics, read for every corner
proc fill_and_extract {} {
    filler_placement $::filler_cells
    global_connect
    check_placement
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::env(STAGE_DIR)/$::design_top.spef
    foreach corner $::corners { read_spef -corner $corner $::env(STAGE_DIR)/$::design_top.spef }
}

# the stage's checks and reports, which go by the sign-off constraints alone
proc finish_stage {} {
    check_macros
    check_supplies
    read_constraints $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    check_constraints
    clock_arrival_table $::env(STAGE_DIR)/reports/clock_arrivals.txt $::macro_clock_pin core_clk $::corners
    write_reports $::env(STAGE_DIR)/reports
}
