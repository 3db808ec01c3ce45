source constraints/func.sdc
set_output_delay -max 340 -clock core_clk [get_ports lookup_result_miss]
