# times in ps, loads in fF

# The core clock's period is the speed grade's: 840 ps at 1.19 GHz and 800 ps at 1.25 GHz. Each
# grade's sign-off configuration sets CORE_PERIOD for its modes, and the layout flow sets it for the
# grade that it builds at. Port budgets stay in picoseconds at both grades: they are the chip's wire
# and flop delays outside the block, which a faster clock does not shorten.
if {[info exists ::CORE_PERIOD]} {
    set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    error "CORE_PERIOD is not set: 840 for the 1.19 GHz grade, 800 for the 1.25 GHz grade"
}
if {$core_period ni {800 840}} { error "CORE_PERIOD $core_period is the period of neither grade (800, 840)" }

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# scan shift and scan mode are held low, which selects the functional data and the synchronized resets
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memories have a typical view only, so their own delays get twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# port drivers and loads
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# The chip may deliver any input up to 10 ps before the reference register's clock, as its share
# of hold, so input hold is checked with that much in hand.
set input_hold_share 10

# lookup port, west edge
set outside [at_mean_arrival core_clk]
set lookup_inputs [get_ports {lookup_valid lookup_key[*]}]
set lookup_outputs [get_ports {lookup_result_valid lookup_result_hit lookup_result_port[*]}]
set_input_delay {*}$outside -max 340 $lookup_inputs
set_input_delay {*}$outside -min -$input_hold_share $lookup_inputs
set_output_delay {*}$outside -max 340 $lookup_outputs
set_output_delay {*}$outside -min 0 $lookup_outputs

# learn requests, east edge
set learn_inputs [get_ports {learn_valid learn_key[*] learn_port[*]}]
set learn_outputs [get_ports learn_ready]
set_input_delay {*}$outside -max 380 $learn_inputs
set_input_delay {*}$outside -min -$input_hold_share $learn_inputs
set_output_delay {*}$outside -max 380 $learn_outputs
set_output_delay {*}$outside -min 0 $learn_outputs

# learn streams, north edge
set stream_inputs [get_ports {stream_in*_valid stream_in*_data[*] stream_out_ready}]
set stream_outputs [get_ports {stream_in*_ready stream_out_valid stream_out_data[*]}]
set_input_delay {*}$outside -max 460 $stream_inputs
set_input_delay {*}$outside -min -$input_hold_share $stream_inputs
set_output_delay {*}$outside -max 460 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# scan ports, chains 0 to 14 on core_clk, at 336 ps: 40% of the 1.19 GHz grade's period, kept at both grades
set scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max 336 $scan_inputs
set_input_delay {*}$outside -min -$input_hold_share $scan_inputs
set_output_delay {*}$outside -max 336 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# register port, south edge, on reg_clk
set outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$outside -max 1600 $register_inputs
set_input_delay {*}$outside -min -$input_hold_share $register_inputs
set_output_delay {*}$outside -max 1600 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# scan chain 15 on reg_clk
set_input_delay {*}$outside -max 1600 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min -$input_hold_share [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 1600 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# clock crossings
# core_clk and reg_clk are asynchronous, and every crossing goes through a two-flop synchronizer or
# is qualified by one. The path is bounded by one core period so that the synchronizer keeps its
# settling time, and it has no hold check because the clocks have no phase relation. The bound is the
# grade's core period (800 ps at 1.25 GHz): the core reads a held register word on the edge after
# the request's second synchronizer stage, at least two core periods after the first stage can
# capture the request, and the bridge reads the core's word on reg_clk, at 4000 ps; so a word that
# settles within one core period of its launch is stable at least one core period before it is read.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# resets
# core_rst_n is asserted asynchronously. The chip releases it from a flop on the falling edge of
# core_clk, so the release is a half-cycle path with recovery and removal at the synchronizer. The
# budget is derived in the integration notes.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -clock_fall -max 220 [get_ports core_rst_n]
set_input_delay {*}$outside -clock_fall -min 0 [get_ports core_rst_n]

# reg_rst_n is asserted and released asynchronously through its own two-flop synchronizer, so it
# is bounded like a crossing and carries no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
