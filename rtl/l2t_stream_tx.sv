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

  always_ff @(posedge clk) begin
    if (advance && spare_valid)
      stream_out_data <= spare_data;
    else if (advance && take)
      stream_out_data <= msg_data;
  end

  always_ff @(posedge clk) begin
    if (!advance && take)
      spare_data <= msg_data;
  end

endmodule
