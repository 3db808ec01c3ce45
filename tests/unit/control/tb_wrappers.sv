`timescale 1ns/1ps

module tb_wrappers;

  logic clk = 1'b0;
  always #0.42 clk = ~clk;

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $error("wrappers: %s", what);
    end
  endtask

  // memories
  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [127:0] wdata_wide;
  logic [127:0] rdata_wide;
  logic [31:0]  wdata_narrow;
  logic [31:0]  rdata_narrow;

  l2t_sram_256x128 u_wide (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata_wide),
    .rdata (rdata_wide)
  );

  l2t_sram_256x32 u_narrow (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata_narrow),
    .rdata (rdata_narrow)
  );

  task automatic access(input bit write, input logic [7:0] row, input logic [127:0] data);
    ce = 1'b1;
    we = write;
    addr = row;
    wdata_wide = data;
    wdata_narrow = data[31:0];
    @(posedge clk);
    #0.1;
    ce = 1'b0;
    we = 1'b0;
  endtask

  // synchronizer and reset synchronizer
  logic       sync_rst_n;
  logic [2:0] sync_d;
  logic [2:0] sync_q;
  logic       raw_rst_n;
  logic       scan_mode;
  logic       synced_rst_n;

  l2t_sync #(.WIDTH(3)) u_sync (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .d     (sync_d),
    .q     (sync_q)
  );

  l2t_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (raw_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (synced_rst_n)
  );

  // clock gate
  logic gate_enable;
  logic gate_test;
  logic gated_clk;
  int   gated_edges;

  l2t_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk)
    gated_edges++;

  initial begin
    ce = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata_wide = '0;
    wdata_narrow = '0;
    sync_rst_n = 1'b0;
    sync_d = '0;
    raw_rst_n = 1'b0;
    scan_mode = 1'b0;
    gate_enable = 1'b0;
    gate_test = 1'b0;
    gated_edges = 0;
    repeat (2) @(posedge clk);
    #0.1;

    // write replaces, a write returns the old row, ce low gives x
    access(1'b1, 8'd5, {4{32'hF0F0_1234}});
    access(1'b1, 8'd5, {4{32'h0A0A_0001}});
    check(rdata_wide === {4{32'hF0F0_1234}}, "write cycle returns the old row");
    access(1'b0, 8'd5, '0);
    check(rdata_wide === {4{32'h0A0A_0001}}, "write replaces the row (128)");
    check(rdata_narrow === 32'h0A0A_0001, "write replaces the row (32)");
    @(posedge clk);
    #0.1;
    check($isunknown(rdata_wide) && $isunknown(rdata_narrow), "read data is x after ce low");
    access(1'b0, 8'd6, '0);
    check(rdata_wide !== {4{32'h0A0A_0001}}, "rows are separate");

    // two-flop synchronizer
    sync_rst_n = 1'b1;
    sync_d = 3'b101;
    @(posedge clk);
    #0.1;
    check(sync_q == 3'b000, "sync passes after one edge");
    @(posedge clk);
    #0.1;
    check(sync_q == 3'b101, "sync passes after two edges");
    sync_rst_n = 1'b0;
    @(posedge clk);
    #0.1;
    check(sync_q == 3'b000, "sync resets synchronously");

    // reset synchronizer: asynchronous assert, release on the second edge
    raw_rst_n = 1'b1;
    #0.1;
    check(synced_rst_n == 1'b0, "reset held before the first edge");
    @(posedge clk);
    #0.1;
    check(synced_rst_n == 1'b0, "reset held after the first edge");
    @(posedge clk);
    #0.1;
    check(synced_rst_n == 1'b1, "reset released after the second edge");
    #0.05;
    raw_rst_n = 1'b0;
    #0.01;
    check(synced_rst_n == 1'b0, "reset asserts without a clock");
    scan_mode = 1'b1;
    #0.01;
    check(synced_rst_n == 1'b1, "scan mode holds reset inactive");
    scan_mode = 1'b0;

    // clock gate passes edges only when enabled
    @(negedge clk);
    gated_edges = 0;
    repeat (4) @(negedge clk);
    check(gated_edges == 0, "gate closed");
    gate_enable = 1'b1;
    repeat (4) @(negedge clk);
    check(gated_edges == 4, "gate open");
    gate_enable = 1'b0;
    gate_test = 1'b1;
    repeat (3) @(negedge clk);
    check(gated_edges == 7, "test enable opens the gate");

    if (errors == 0)
      $display("BENCH PASS wrappers");
    else
      $display("BENCH FAIL wrappers: %0d errors", errors);
    $finish;
  end

endmodule
