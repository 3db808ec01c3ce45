module l2t_stream_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        msg_valid,
  output logic        msg_ready,
  input  logic [87:0] msg_data,
  output logic        stream_out_valid,
  input  logic        stream_out_ready,
  output logic [87:0] stream_out_data
);

  logic        spare_valid;
  logic [87:0] spare_data;
  logic        take;
  logic        advance;

  // the spare entry holds a word taken while the output is stalled
  assign msg_ready = !spare_valid;
  assign take = msg_valid & msg_ready;
  assign advance = !stream_out_valid | stream_out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (advance)
        stream_out_valid <= spare_valid | take;
      spare_valid <= !advance & (spare_valid | take);
    end
  end

  // stream_out_ready reaches 176 data flops. Each flop's next value is chosen for both values of the
  // ready ahead of it, from the block's own registers and the message, so that the port drives the
  // last select alone.
  logic [87:0] data_if_advance;
  logic [87:0] data_if_stalled;
  logic [87:0] spare_if_stalled;

  always_comb begin
    data_if_advance = spare_valid ? spare_data : take ? msg_data : stream_out_data;
    data_if_stalled = stream_out_valid ? stream_out_data : data_if_advance;
    spare_if_stalled = stream_out_valid && take ? msg_data : spare_data;
  end

  always_ff @(posedge clk) begin
    stream_out_data <= stream_out_ready ? data_if_advance : data_if_stalled;
    spare_data <= stream_out_ready ? spare_data : spare_if_stalled;
  end

endmodule
