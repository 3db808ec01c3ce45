`timescale 1ns/1ps

module status_multi_tb;
  import arles_l2t_tb_pkg::*;

  logic        core_clk;
  logic        core_rst_n;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        lookup_result_valid;
  logic        lookup_result_hit;
  logic [8:0]  lookup_result_port;
  logic        learn_ready;
  logic        stream_in_valid [4];
  logic        stream_in_ready [4];
  logic [87:0] stream_in_data [4];
  logic        stream_out_valid;
  logic [87:0] stream_out_data;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  int errors;
  int most_banks;
  int most_streams;

  arles_l2t dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_n),
    .scan_en             (1'b0),
    .scan_mode           (1'b0),
    .scan_in             (16'd0),
    .scan_out            (scan_out),
    .lookup_valid        (1'b0),
    .lookup_key          (60'd0),
    .lookup_result_valid (lookup_result_valid),
    .lookup_result_hit   (lookup_result_hit),
    .lookup_result_port  (lookup_result_port),
    .learn_valid         (1'b0),
    .learn_ready         (learn_ready),
    .learn_key           (60'd0),
    .learn_port          (9'd0),
    .stream_in0_valid    (stream_in_valid[0]),
    .stream_in0_ready    (stream_in_ready[0]),
    .stream_in0_data     (stream_in_data[0]),
    .stream_in1_valid    (stream_in_valid[1]),
    .stream_in1_ready    (stream_in_ready[1]),
    .stream_in1_data     (stream_in_data[1]),
    .stream_in2_valid    (stream_in_valid[2]),
    .stream_in2_ready    (stream_in_ready[2]),
    .stream_in2_data     (stream_in_data[2]),
    .stream_in3_valid    (stream_in_valid[3]),
    .stream_in3_ready    (stream_in_ready[3]),
    .stream_in3_data     (stream_in_data[3]),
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

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("REVIEW ERROR at %0t: %s", $realtime, text);
  endfunction

  initial begin
    core_clk = 1'b0;
    forever #0.4 core_clk = ~core_clk;
  end

  initial begin
    reg_clk = 1'b0;
    #0.131;
    forever #2.018 reg_clk = ~reg_clk;
  end

  // the widest event vectors that reach the register block at one edge; a netlist has no such names,
  // and its run leans on the RTL run for this coverage
`ifndef NETLIST_RUN
  always @(posedge core_clk) begin
    if ($countones(dut.u_registers.mirror_error_event) > most_banks)
      most_banks = $countones(dut.u_registers.mirror_error_event);
    if ($countones(dut.u_registers.stream_drop_event) > most_streams)
      most_streams = $countones(dut.u_registers.stream_drop_event);
  end
`endif

  task automatic access_register(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 400) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited >= 400)
      fail($sformatf("no reg_ack for the access to %h", address));
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 400) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    access_register(1'b0, address, '0, data);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access_register(1'b1, address, data, unused);
  endtask

  // a word for stream k names a bucket of partition k
  function automatic logic [87:0] word_for(int stream, int bank, int row, logic [2:0] op, int salt);
    int bucket;
    bucket = ((row * 4 + stream) << 3) | bank;
    return make_word(hashed_at(bucket, 49'h1_2345_6789_0000 + 49'(salt)), 9'(salt), 16'd0, op);
  endfunction

  // one word on each stream given, all transferred at the same edge
  task automatic offer(input logic [3:0] streams, input logic [87:0] words [4]);
    int waited;
    @(negedge core_clk);
    for (int stream = 0; stream < 4; stream++) begin
      stream_in_valid[stream] = streams[stream];
      stream_in_data[stream] = words[stream];
    end
    waited = 0;
    while (waited < 100) begin
      @(posedge core_clk);
      if ((stream_in_ready[0] || !streams[0]) && (stream_in_ready[1] || !streams[1]) &&
          (stream_in_ready[2] || !streams[2]) && (stream_in_ready[3] || !streams[3]))
        break;
      waited++;
    end
    if (waited >= 100)
      fail("the streams were not ready together");
    #0.1;
    for (int stream = 0; stream < 4; stream++)
      stream_in_valid[stream] = 1'b0;
    repeat (40) @(posedge core_clk);
  endtask

  task automatic expect_after(input logic [31:0] mirror_before, input logic [31:0] drops_before, input int mirror_added,
                              input int drops_added, input logic [1:0] flags, input string what);
    logic [31:0] value;
    read_register(REG_MIRROR_ERRORS, value);
    if (value !== mirror_before + mirror_added)
      fail($sformatf("%s: MIRROR_ERRORS went from %0d to %0d, expected %0d more", what, mirror_before, value, mirror_added));
    read_register(REG_STREAM_DROPS, value);
    if (value !== drops_before + drops_added)
      fail($sformatf("%s: STREAM_DROPS went from %0d to %0d, expected %0d more", what, drops_before, value, drops_added));
    read_register(REG_STATUS, value);
    if (value[3:2] !== flags)
      fail($sformatf("%s: STATUS bits 3:2 read %b, expected %b", what, value[3:2], flags));
  endtask

  initial begin
    logic [87:0] words [4];
    logic [31:0] mirror_before;
    logic [31:0] drops_before;
    logic [31:0] value;

    errors = 0;
    most_banks = 0;
    most_streams = 0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    for (int stream = 0; stream < 4; stream++) begin
      stream_in_valid[stream] = 1'b0;
      stream_in_data[stream] = '0;
    end
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #20;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (CLEAR_CYCLES + 20) @(posedge core_clk);
    read_register(REG_STATUS, value);
    if (value[0] !== 1'b1)
      fail("the clear after core reset has not ended");

    // a dropped word on every stream at once: two unknown operations, two of another partition
    read_register(REG_MIRROR_ERRORS, mirror_before);
    read_register(REG_STREAM_DROPS, drops_before);
    words[0] = word_for(0, 1, 3, 3'd0, 1);
    words[1] = word_for(1, 2, 5, 3'd7, 2);
    words[2] = word_for(3, 3, 7, OP_LEARN, 3);
    words[3] = word_for(0, 4, 9, OP_AGE, 4);
    offer(4'hF, words);
    expect_after(mirror_before, drops_before, 0, 4, 2'b10, "four streams dropping at one edge");
    write_register(REG_STATUS, 32'h0000_000C);

    // an AGE of an absent key in four banks at once
    read_register(REG_MIRROR_ERRORS, mirror_before);
    read_register(REG_STREAM_DROPS, drops_before);
    for (int stream = 0; stream < 4; stream++)
      words[stream] = word_for(stream, 2 * stream + 1, 11 + stream, OP_AGE, 16 + stream);
    offer(4'hF, words);
    expect_after(mirror_before, drops_before, 4, 0, 2'b01, "four banks without a way at one edge");
    write_register(REG_STATUS, 32'h0000_000C);

    // both kinds from one cycle of words
    read_register(REG_MIRROR_ERRORS, mirror_before);
    read_register(REG_STREAM_DROPS, drops_before);
    words[0] = word_for(0, 0, 20, OP_DELETE, 32);
    words[1] = word_for(1, 6, 21, OP_MOVE, 33);
    words[2] = word_for(2, 2, 22, 3'd6, 34);
    words[3] = word_for(2, 5, 23, OP_AGE, 35);
    offer(4'hF, words);
    expect_after(mirror_before, drops_before, 2, 2, 2'b11, "two banks and two streams from one cycle");

`ifndef NETLIST_RUN
    $display("COVER most bank events at one edge: %0d", most_banks);
    $display("COVER most stream events at one edge: %0d", most_streams);
    if (most_banks < 2)
      fail($sformatf("coverage: at most %0d bank events reached the register block at one edge", most_banks));
    if (most_streams < 4)
      fail($sformatf("coverage: at most %0d stream events reached the register block at one edge", most_streams));
`endif
    if (errors == 0) begin
      $display("CASE status_multi: passed");
      $display("BENCH PASS");
    end else begin
      $display("CASE status_multi: failed, %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
