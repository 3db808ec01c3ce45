`verilator_config
// register addresses are word aligned, so the two low address bits are never decoded
lint_off -rule UNUSEDSIGNAL -file "*/l2t_registers.sv" -match "*bridge_addr*[1:0]*"
