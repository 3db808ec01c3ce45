`timescale 1ns/1ps

module tb_register_port;

  // two asynchronous clocks and their resets
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  always #0.42 core_clk = ~core_clk;
  initial begin
    #0.13;
    forever #2.0 reg_clk = ~reg_clk;
  end

  logic raw_core_rst_n;
  logic raw_reg_rst_n;
  logic core_rst_n;
  logic reg_rst_n;

  l2t_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (raw_core_rst_n),
    .scan_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  l2t_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_in_n  (raw_reg_rst_n),
    .scan_mode (1'b0),
    .rst_out_n (reg_rst_n)
  );

  // units under test
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        bridge_req;
  logic        bridge_write;
  logic [15:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic [1:0]  pipe_id;
  logic        learn_en;
  logic        aging_en;
  logic [15:0] aging_interval;
  logic [7:0]  aging_limit;
  logic        cmd_start;
  logic        cmd_op;
  logic [59:0] cmd_key;
  logic [8:0]  cmd_port;
  logic        cmd_busy;
  logic        cmd_done;
  logic [1:0]  cmd_result;
  logic        clear_done;
  logic        ev_lookup;
  logic        ev_hit;
  logic        ev_learn;
  logic        ev_move;
  logic        ev_age;
  logic        ev_learn_drop;
  logic [7:0]  ev_mirror_error;
  logic        ev_stream_stall;
  logic [3:0]  ev_stream_drop;

  l2t_reg_bridge u_bridge (
    .clk          (reg_clk),
    .rst_n        (reg_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .bridge_req   (bridge_req),
    .bridge_write (bridge_write),
    .bridge_addr  (bridge_addr),
    .bridge_wdata (bridge_wdata),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata)
  );

  l2t_registers u_registers (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (1'b0),
    .bridge_req      (bridge_req),
    .bridge_write    (bridge_write),
    .bridge_addr     (bridge_addr),
    .bridge_wdata    (bridge_wdata),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .pipe_id         (pipe_id),
    .learn_en        (learn_en),
    .aging_en        (aging_en),
    .aging_interval  (aging_interval),
    .aging_limit     (aging_limit),
    .cmd_start       (cmd_start),
    .cmd_op          (cmd_op),
    .cmd_key         (cmd_key),
    .cmd_port        (cmd_port),
    .cmd_busy        (cmd_busy),
    .cmd_done        (cmd_done),
    .cmd_result      (cmd_result),
    .clear_done      (clear_done),
    .ev_lookup       (ev_lookup),
    .ev_hit          (ev_hit),
    .ev_learn        (ev_learn),
    .ev_move         (ev_move),
    .ev_age          (ev_age),
    .ev_learn_drop   (ev_learn_drop),
    .ev_mirror_error (ev_mirror_error),
    .ev_stream_stall (ev_stream_stall),
    .ev_stream_drop  (ev_stream_drop)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $error("register port: %s", what);
  endtask

  // host on reg_clk, driven on the falling edge
  int transfers = 0;

  task automatic host_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    while (reg_ack) @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    while (!reg_ack && waited < 200) begin
      @(negedge reg_clk);
      waited++;
    end
    if (!reg_ack)
      fail($sformatf("no acknowledge for address %h", address));
    read_data = reg_rdata;
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    waited = 0;
    while (reg_ack && waited < 200) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack)
      fail("acknowledge stuck high");
    transfers++;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    host_access(1'b1, address, data, ignored);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    host_access(1'b0, address, 32'hDEAD_BEEF, value);
    if (value !== expected)
      fail($sformatf("%s: %h reads %h, expected %h", what, address, value, expected));
  endtask

  // reset flops clear on the first edge of reg reset, and reg_ack stays low after it
  bit reg_reset_seen;

  always @(posedge reg_clk) begin
    if (reg_reset_seen && !reg_rst_n && reg_ack)
      fail("reg_ack high during reg reset");
    reg_reset_seen <= !reg_rst_n;
  end

  // a learn engine that stays busy for a while and reports the result
  int         busy_cycles;
  int         command_starts = 0;
  logic [1:0] next_result = 2'd0;
  logic       expected_op;
  logic [59:0] expected_key;
  logic [8:0] expected_port;

  always @(posedge core_clk) begin
    cmd_done <= 1'b0;
    if (!core_rst_n) begin
      cmd_busy <= 1'b0;
      busy_cycles <= 0;
    end else if (cmd_start) begin
      command_starts++;
      if (cmd_busy)
        fail("cmd_start while busy");
      if (cmd_op !== expected_op || cmd_key !== expected_key || cmd_port !== expected_port)
        fail($sformatf("command op %b key %h port %h at cmd_start", cmd_op, cmd_key, cmd_port));
      cmd_busy <= 1'b1;
      busy_cycles <= 400;
    end else if (cmd_busy) begin
      if (busy_cycles == 1) begin
        cmd_busy <= 1'b0;
        cmd_done <= 1'b1;
        cmd_result <= next_result;
      end
      busy_cycles <= busy_cycles - 1;
    end
  end

  // events, counted as they are given
  bit events_on = 1'b0;
  int expected_counts [9];

  always @(posedge core_clk) begin
    logic [7:0] mirror;
    logic [3:0] drops;
    if (events_on && core_rst_n) begin
      mirror = 8'($urandom) & 8'($urandom);
      drops = 4'($urandom);
      ev_lookup <= $urandom_range(1);
      ev_hit <= $urandom_range(2) == 0;
      ev_learn <= $urandom_range(3) == 0;
      ev_move <= $urandom_range(5) == 0;
      ev_age <= $urandom_range(7) == 0;
      ev_learn_drop <= $urandom_range(9) == 0;
      ev_mirror_error <= mirror;
      ev_stream_stall <= $urandom_range(1);
      ev_stream_drop <= drops;
    end else begin
      ev_lookup <= 1'b0;
      ev_hit <= 1'b0;
      ev_learn <= 1'b0;
      ev_move <= 1'b0;
      ev_age <= 1'b0;
      ev_learn_drop <= 1'b0;
      ev_mirror_error <= '0;
      ev_stream_stall <= 1'b0;
      ev_stream_drop <= '0;
    end
    if (core_rst_n) begin
      expected_counts[0] += ev_lookup;
      expected_counts[1] += ev_hit;
      expected_counts[2] += ev_learn;
      expected_counts[3] += ev_move;
      expected_counts[4] += ev_age;
      expected_counts[5] += ev_learn_drop;
      expected_counts[6] += $countones(ev_mirror_error);
      expected_counts[7] += ev_stream_stall;
      expected_counts[8] += $countones(ev_stream_drop);
    end else begin
      foreach (expected_counts[index])
        expected_counts[index] = 0;
    end
  end

  bit request_at_release;

  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    raw_core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    raw_core_rst_n = 1'b1;
    repeat (3) @(negedge core_clk);
    request_at_release = bridge_req;
  endtask

  task automatic reg_reset(input int cycles);
    @(negedge reg_clk);
    raw_reg_rst_n = 1'b0;
    repeat (cycles) @(negedge reg_clk);
    raw_reg_rst_n = 1'b1;
  endtask

  task automatic check_reset_values(input string when);
    expect_register(16'h0000, 32'h0000_0000, {when, " CONTROL"});
    expect_register(16'h0004, 32'h00FF_0400, {when, " AGING"});
    expect_register(16'h0010, 32'h0000_0000, {when, " CMD_KEY_LO"});
    expect_register(16'h0014, 32'h0000_0000, {when, " CMD_KEY_HI"});
    expect_register(16'h0018, 32'h0000_0000, {when, " CMD_PORT"});
    expect_register(16'h001C, 32'h0000_0000, {when, " CMD_CTRL"});
    for (int index = 0; index < 9; index++)
      expect_register(16'h0040 + 16'(4 * index), 32'd0, {when, " counter"});
  endtask

  // tests
  task automatic test_map();
    logic [15:0] unlisted [6];
    unlisted = '{16'h000C, 16'h0020, 16'h003C, 16'h0064, 16'h0100, 16'hFFFC};
    check_reset_values("after reset");
    clear_done = 1'b0;
    expect_register(16'h0008, 32'h0000_0000, "STATUS in the clear");
    clear_done = 1'b1;
    expect_register(16'h0008, 32'h0000_0001, "STATUS after the clear");

    // only the listed fields hold bits
    write_register(16'h0000, 32'hFFFF_FFFF);
    expect_register(16'h0000, 32'h0000_0033, "CONTROL");
    if (pipe_id !== 2'd3 || !learn_en || !aging_en)
      fail("CONTROL fields not driven");
    write_register(16'h0000, 32'h0000_0012);
    expect_register(16'h0000, 32'h0000_0012, "CONTROL");
    if (pipe_id !== 2'd2 || !learn_en || aging_en)
      fail("CONTROL fields not driven");
    write_register(16'h0004, 32'hFFA5_1234);
    expect_register(16'h0004, 32'h00A5_1234, "AGING");
    if (aging_interval !== 16'h1234 || aging_limit !== 8'hA5)
      fail("AGING fields not driven");
    write_register(16'h0010, 32'h8765_4321);
    write_register(16'h0014, 32'hFABC_DEF1);
    write_register(16'h0018, 32'hFFFF_FFFF);
    expect_register(16'h0010, 32'h8765_4321, "CMD_KEY_LO");
    expect_register(16'h0014, 32'h0ABC_DEF1, "CMD_KEY_HI");
    expect_register(16'h0018, 32'h0000_01FF, "CMD_PORT");
    write_register(16'h001C, 32'h7FFF_FFFF);
    expect_register(16'h001C, 32'h0000_0001, "CMD_CTRL without GO");

    // bits 1:0 of the address are ignored, unlisted addresses read zero and ignore writes
    expect_register(16'h0013, 32'h8765_4321, "CMD_KEY_LO at an odd byte");
    foreach (unlisted[index]) begin
      write_register(unlisted[index], 32'hFFFF_FFFF);
      expect_register(unlisted[index], 32'd0, "unlisted address");
    end
    expect_register(16'h0000, 32'h0000_0012, "CONTROL after unlisted writes");
    if (command_starts != 0)
      fail("a command started without GO");
  endtask

  task automatic test_command();
    expected_key = 60'h0AB_CDEF_0123_4567;
    expected_port = 9'h155;
    expected_op = 1'b1;
    write_register(16'h0010, expected_key[31:0]);
    write_register(16'h0014, {4'd0, expected_key[59:32]});
    write_register(16'h0018, {23'd0, expected_port});
    next_result = 2'd1;
    write_register(16'h001C, 32'h8000_0001);
    if (command_starts != 1)
      fail($sformatf("%0d command starts after GO, expected 1", command_starts));
    expect_register(16'h0008, 32'h0000_0003, "STATUS while busy");
    expect_register(16'h001C, 32'h0000_0101, "CMD_CTRL while busy");

    // a write while busy is ignored whole, DONE and RESULT follow completion
    write_register(16'h001C, 32'h8000_0000);
    expect_register(16'h001C, 32'h0000_0101, "CMD_CTRL after a write while busy");
    repeat (500) @(negedge core_clk);
    if (command_starts != 1)
      fail("GO while busy started a command");
    expect_register(16'h001C, 32'h0000_0601, "CMD_CTRL after completion");
    expect_register(16'h0008, 32'h0000_0001, "STATUS after completion");

    // GO clears DONE and RESULT
    expected_op = 1'b0;
    next_result = 2'd2;
    write_register(16'h001C, 32'h8000_0000);
    expect_register(16'h001C, 32'h0000_0100, "CMD_CTRL after a second GO");
    repeat (500) @(negedge core_clk);
    expect_register(16'h001C, 32'h0000_0a00, "CMD_CTRL after the second command");
    if (command_starts != 2)
      fail($sformatf("%0d command starts, expected 2", command_starts));
  endtask

  task automatic test_counters();
    events_on = 1'b1;
    repeat (3000) @(negedge core_clk);
    events_on = 1'b0;
    repeat (4) @(negedge core_clk);
    for (int index = 0; index < 9; index++)
      expect_register(16'h0040 + 16'(4 * index), 32'(expected_counts[index]), $sformatf("counter %0d", index));
    // reads have no side effects
    for (int index = 0; index < 9; index++)
      expect_register(16'h0040 + 16'(4 * index), 32'(expected_counts[index]), $sformatf("counter %0d again", index));
    // core reset clears them
    core_reset(8);
    check_reset_values("after core reset");
  endtask

  // a reset in each cycle of a transfer
  task automatic test_resets();
    int redone = 0;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] data;

    // core reset at every offset into a write: a request still up when core reset ends is
    // performed then, and a write that the core finished before the reset is undone
    for (int offset = 0; offset < 40; offset += 1) begin
      data = $urandom;
      fork
        write_register(16'h0010, data);
        begin
          repeat (offset) @(negedge core_clk);
          core_reset(8 + offset % 3);
        end
      join
      repeat (6) @(negedge reg_clk);
      host_access(1'b0, 16'h0010, 32'd0, value);
      if (value !== data && (request_at_release || value !== 32'd0))
        fail($sformatf("write with core reset at core cycle %0d: reads %h, expected %h", offset, value, data));
      redone += request_at_release;
    end
    $display("core reset sweep: %0d of 40 writes still requested after core reset", redone);
    if (redone < 10)
      fail($sformatf("only %0d writes were still requested after core reset", redone));

    // core reset while the host holds reg_req after the acknowledge: the write is done again
    data = $urandom;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = 16'h0010;
    reg_wdata = data;
    while (!reg_ack) @(negedge reg_clk);
    repeat (2) @(negedge reg_clk);
    fork
      core_reset(40);
      begin
        repeat (20) @(negedge core_clk);
        reg_req = 1'b0;
      end
    join
    while (reg_ack) @(negedge reg_clk);
    expect_register(16'h0010, data, "write with core reset after the acknowledge");

    // reg reset at every offset into a write; the host keeps reg_req up and the write is done again
    for (int offset = 0; offset < 12; offset += 1) begin
      data = $urandom;
      fork
        write_register(16'h0014, data);
        begin
          repeat (offset) @(negedge reg_clk);
          reg_reset(4 + offset % 2);
        end
      join
      expect_register(16'h0014, {4'd0, data[27:0]}, $sformatf("write with reg reset at reg cycle %0d", offset));
    end

    // a reg reset that ends with reg_req low performs the write once or not at all
    host_access(1'b0, 16'h0018, 32'd0, previous);
    for (int offset = 0; offset < 10; offset += 1) begin
      @(negedge reg_clk);
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = 16'h0018;
      reg_wdata = 32'(offset);
      repeat (offset) @(negedge reg_clk);
      raw_reg_rst_n = 1'b0;
      @(negedge reg_clk);
      reg_req = 1'b0;
      repeat (4) @(negedge reg_clk);
      raw_reg_rst_n = 1'b1;
      repeat (3) @(negedge reg_clk);
      value = 32'hFFFF_FFFF;
      host_access(1'b0, 16'h0018, 32'd0, value);
      if (value !== 32'(offset) && value !== previous)
        fail($sformatf("CMD_PORT %0d after an abandoned write of %0d over %0d", value, offset, previous));
      previous = value;
    end

    // a request made in core reset waits for it
    fork
      core_reset(60);
      begin
        repeat (3) @(negedge core_clk);
        write_register(16'h0000, 32'h0000_0031);
      end
    join
    expect_register(16'h0000, 32'h0000_0031, "write held through core reset");

    // both resets together
    fork
      core_reset(30);
      reg_reset(6);
    join
    repeat (4) @(negedge reg_clk);
    check_reset_values("after both resets");
  endtask

  // watchdog
  initial begin
    #3ms;
    $error("register port: watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "map";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    raw_core_rst_n = 1'b0;
    raw_reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    clear_done = 1'b1;
    cmd_result = '0;
    cmd_done = 1'b0;
    cmd_busy = 1'b0;
    repeat (10) @(negedge reg_clk);
    raw_core_rst_n = 1'b1;
    raw_reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);

    case (test)
      "map": test_map();
      "command": test_command();
      "counters": test_counters();
      "resets": test_resets();
      default: fail({"unknown test ", test});
    endcase

    $display("transfers %0d, command starts %0d", transfers, command_starts);
    if (errors == 0)
      $display("BENCH PASS register port %s", test);
    else
      $display("BENCH FAIL register port %s: %0d errors", test, errors);
    $finish;
  end

endmodule
