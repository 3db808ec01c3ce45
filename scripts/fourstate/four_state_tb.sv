`timescale 1ps/1ps

module four_state_tb;

  localparam int CORE_PERIOD = 840;
  localparam int REG_PERIOD = 4000;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 4;
  localparam int CLEAR_CYCLES = 256;
  localparam int RESULT_LATENCY = 8;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  logic        lookup_valid = 1'b0;
  logic [59:0] lookup_key = '0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  wire        lookup_result_valid;
  wire        lookup_result_hit;
  wire [8:0]  lookup_result_port;
  wire        learn_ready;
  wire        stream_in0_ready;
  wire        stream_in1_ready;
  wire        stream_in2_ready;
  wire        stream_in3_ready;
  wire        stream_out_valid;
  wire [87:0] stream_out_data;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;

  arles_l2t dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_n),
    .scan_en             (1'b0),
    .scan_mode           (1'b0),
    .scan_in             ('0),
    .scan_out            (scan_out),
    .lookup_valid        (lookup_valid),
    .lookup_key          (lookup_key),
    .lookup_result_valid (lookup_result_valid),
    .lookup_result_hit   (lookup_result_hit),
    .lookup_result_port  (lookup_result_port),
    .learn_valid         (1'b0),
    .learn_ready         (learn_ready),
    .learn_key           ('0),
    .learn_port          ('0),
    .stream_in0_valid    (1'b0),
    .stream_in0_ready    (stream_in0_ready),
    .stream_in0_data     ('0),
    .stream_in1_valid    (1'b0),
    .stream_in1_ready    (stream_in1_ready),
    .stream_in1_data     ('0),
    .stream_in2_valid    (1'b0),
    .stream_in2_ready    (stream_in2_ready),
    .stream_in2_data     ('0),
    .stream_in3_valid    (1'b0),
    .stream_in3_ready    (stream_in3_ready),
    .stream_in3_data     ('0),
    .stream_out_valid    (stream_out_valid),
    .stream_out_ready    (1'b1),
    .stream_out_data     (stream_out_data),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata)
  );

  int  errors = 0;
  int  core_checks = 0;
  int  reg_checks = 0;
  int  results = 0;
  bit  core_checking = 1'b0;
  bit  reg_checking = 1'b0;
  bit  skip_reset;

  task automatic complain(string what);
    errors++;
    if (errors <= 12)
      $display("FAULT at %0t ps: %s", $time, what);
  endtask

  // core outputs, sampled half a cycle after each edge
  always @(negedge core_clk) if (core_checking) begin
    core_checks++;
    if ($isunknown(lookup_result_valid))
      complain($sformatf("lookup_result_valid %b", lookup_result_valid));
    else if (lookup_result_valid) begin
      results++;
      if ($isunknown({lookup_result_hit, lookup_result_port}))
        complain($sformatf("lookup_result_hit %b, port %b", lookup_result_hit, lookup_result_port));
    end
    if ($isunknown(learn_ready))
      complain($sformatf("learn_ready %b", learn_ready));
    if ($isunknown({stream_in3_ready, stream_in2_ready, stream_in1_ready, stream_in0_ready}))
      complain($sformatf("stream_in ready %b%b%b%b", stream_in3_ready, stream_in2_ready,
                         stream_in1_ready, stream_in0_ready));
    if ($isunknown(stream_out_valid))
      complain($sformatf("stream_out_valid %b", stream_out_valid));
    else if (stream_out_valid && $isunknown(stream_out_data))
      complain($sformatf("stream_out_data %h", stream_out_data));
  end

  always @(negedge reg_clk) if (reg_checking) begin
    reg_checks++;
    if ($isunknown(reg_ack))
      complain($sformatf("reg_ack %b", reg_ack));
    else if (reg_ack && !reg_write && $isunknown(reg_rdata))
      complain($sformatf("reg_rdata %h", reg_rdata));
  end

  // four-phase register transfer, driven half a reg_clk cycle after the edge
  task automatic register_access(bit write, logic [15:0] address, logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 40);
    if (reg_ack !== 1'b1)
      complain($sformatf("no reg_ack for address %h after %0d cycles", address, waited));
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 40);
    if (reg_ack !== 1'b0)
      complain($sformatf("reg_ack stays up for address %h", address));
  endtask

  initial begin
    logic [31:0] read_data;
    skip_reset = $test$plusargs("skip_reset");

    // both resets from time zero, each for its minimum length
    if (!skip_reset) begin
      core_rst_n = 1'b0;
      reg_rst_n = 1'b0;
    end
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk) core_rst_n = 1'b1;
        repeat (2) @(posedge core_clk);
        @(negedge core_clk) core_checking = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk) reg_rst_n = 1'b1;
        repeat (2) @(posedge reg_clk);
        @(negedge reg_clk) reg_checking = 1'b1;
      end
    join

    // register write and read back during the clear
    register_access(1'b1, 16'h0010, 32'h5A3C_0F96, read_data);
    register_access(1'b0, 16'h0010, '0, read_data);
    if (read_data !== 32'h5A3C_0F96)
      complain($sformatf("CMD_KEY_LO read %h", read_data));

    // a lookup once the clear has ended, answered as a miss
    repeat (CLEAR_CYCLES + 16) @(negedge core_clk);
    lookup_key = 60'h00A_0012_3456_789A;
    lookup_valid = 1'b1;
    @(negedge core_clk) lookup_valid = 1'b0;
    repeat (RESULT_LATENCY + 4) @(negedge core_clk);
    if (results != 1)
      complain($sformatf("%0d lookup results for one lookup", results));

    register_access(1'b0, 16'h0008, '0, read_data);
    if (read_data[0] !== 1'b1)
      complain($sformatf("STATUS read %h, CLEAR_DONE not set", read_data));
    repeat (4) @(negedge core_clk);

    $display("checked %0d core cycles and %0d reg cycles after reset, %0d lookup result", core_checks,
             reg_checks, results);
    if (errors != 0)
      $error("FOUR STATE FAIL: %0d unknown or wrong values", errors);
    else
      $display("FOUR STATE PASS");
    $finish;
  end

endmodule
