module l2t_reg_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        bridge_req,
  output logic        bridge_write,
  output logic [15:0] bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic ack_synced;
  logic start;

  // the acknowledge synchronizer is not reset, so after a reg reset the bridge
  // still sees a core that has not yet finished the abandoned transfer
  l2t_sync u_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_ack),
    .q     (ack_synced)
  );

  // four-phase handshake, with bridge_req and reg_ack as the state
  assign start = reg_req & !ack_synced & !bridge_req & !reg_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bridge_req <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      // keep the request up until the core has performed it again, because an
      // acknowledge that falls before the request does comes from a core reset
      if (start)
        bridge_req <= 1'b1;
      else if (reg_ack && !reg_req && ack_synced)
        bridge_req <= 1'b0;
      if (bridge_req && ack_synced)
        reg_ack <= 1'b1;
      else if (!bridge_req && !ack_synced)
        reg_ack <= 1'b0;
    end
  end

  // held request, loaded only when a transfer starts
  always_ff @(posedge clk) begin
    if (start) begin
      bridge_write <= reg_write;
      bridge_addr <= reg_addr;
      bridge_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (bridge_req && ack_synced && !reg_ack)
      reg_rdata <= core_rdata;
  end

endmodule
