module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] rows [0:255];

  // a write replaces the row and returns the row as it was before the edge
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= rows[addr_in];
      if (we_in)
        rows[addr_in] <= wd_in;
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
