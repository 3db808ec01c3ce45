`timescale 1ns/1ps

module tb_learn_engine;

  localparam logic [2:0] OP_LEARN = 3'd1;
  localparam logic [2:0] OP_MOVE = 3'd2;
  localparam logic [2:0] OP_AGE = 3'd3;
  localparam logic [2:0] OP_STATIC_ADD = 3'd4;
  localparam logic [2:0] OP_DELETE = 3'd5;
  localparam logic [59:0] MASK = {60{1'b1}};

  // clock and reset
  logic clk = 1'b0;
  always #0.42 clk = ~clk;

  logic raw_rst_n;
  logic rst_n;

  l2t_reset_sync u_reset (
    .clk       (clk),
    .rst_in_n  (raw_rst_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_n)
  );

  // unit under test
  logic        learn_valid;
  logic        learn_ready;
  logic [59:0] learn_key;
  logic [8:0]  learn_port;
  logic        msg_valid;
  logic        msg_ready;
  logic [87:0] msg_data;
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
  logic        ev_learn;
  logic        ev_move;
  logic        ev_age;
  logic        ev_learn_drop;

  l2t_learn_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .learn_valid    (learn_valid),
    .learn_ready    (learn_ready),
    .learn_key      (learn_key),
    .learn_port     (learn_port),
    .msg_valid      (msg_valid),
    .msg_ready      (msg_ready),
    .msg_data       (msg_data),
    .pipe_id        (pipe_id),
    .learn_en       (learn_en),
    .aging_en       (aging_en),
    .aging_interval (aging_interval),
    .aging_limit    (aging_limit),
    .cmd_start      (cmd_start),
    .cmd_op         (cmd_op),
    .cmd_key        (cmd_key),
    .cmd_port       (cmd_port),
    .cmd_busy       (cmd_busy),
    .cmd_done       (cmd_done),
    .cmd_result     (cmd_result),
    .clear_done     (clear_done),
    .ev_learn       (ev_learn),
    .ev_move        (ev_move),
    .ev_age         (ev_age),
    .ev_learn_drop  (ev_learn_drop)
  );

  // hash and its inverse, from the interface
  function automatic logic [59:0] hash(input logic [59:0] key);
    logic [59:0] x;
    x = key;
    x = x ^ (x >> 30);
    x = x ^ (x >> 15);
    x = x ^ ((x << 11) & MASK);
    x = x ^ (x >> 7);
    return x;
  endfunction

  function automatic logic [59:0] unhash(input logic [59:0] hashed);
    logic [59:0] x;
    logic [59:0] y;
    y = hashed;
    x = y;
    repeat (9) x = y ^ (x >> 7);
    y = x;
    repeat (6) x = y ^ ((x << 11) & MASK);
    y = x;
    repeat (4) x = y ^ (x >> 15);
    y = x;
    repeat (2) x = y ^ (x >> 30);
    return x;
  endfunction

  function automatic logic [59:0] hashed_of(input logic [48:0] remainder, input logic pair,
                                            input logic [7:0] row, input logic [1:0] partition);
    return {remainder, row[5:0], partition, pair, row[7:6]};
  endfunction

  function automatic logic [59:0] key_of(input logic [48:0] remainder, input logic pair,
                                         input logic [7:0] row, input logic [1:0] partition);
    return unhash(hashed_of(remainder, pair, row, partition));
  endfunction

  function automatic int bucket_of(input logic [59:0] hashed);
    return {hashed[2], hashed[1:0], hashed[10:5]};
  endfunction

  // reference copy of the partition
  typedef struct {
    bit          valid;
    bit          is_static;
    logic [8:0]  port;
    logic [48:0] remainder;
    int          age;
  } entry_t;

  typedef struct {
    logic [59:0] hashed;
    logic [8:0]  port;
    logic [2:0]  op;
    logic [15:0] timestamp;
    bit          later_pass;
  } word_t;

  typedef struct {
    logic        op;
    logic [59:0] key;
    logic [8:0]  port;
  } command_t;

  entry_t      table_model [512][4];
  word_t       expected_words [512][$];
  logic [59:0] learn_keys [$];
  logic [8:0]  learn_ports [$];
  command_t    commands [$];

  int errors = 0;
  int words_seen = 0;
  int learn_words_seen = 0;
  int move_words_seen = 0;
  int age_words_seen = 0;
  int model_learns = 0;
  int model_moves = 0;
  int model_ages = 0;
  int model_drops = 0;
  int events_learn = 0;
  int events_move = 0;
  int events_age = 0;
  int events_drop = 0;
  int visits = 0;
  int last_visit_bucket = -1;
  int visit_order_errors = 0;
  int commands_done = 0;
  int learn_transfers = 0;
  longint edge_index = 0;
  longint cycle = 0;
  logic [15:0] last_timestamp;
  bit   timestamp_seen = 1'b0;
  bit   checking = 1'b0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $error("learn engine: %s", what);
  endtask

  function automatic void clear_model();
    for (int bucket = 0; bucket < 512; bucket++) begin
      for (int way = 0; way < 4; way++)
        table_model[bucket][way] = '{1'b0, 1'b0, 9'd0, 49'd0, 0};
      expected_words[bucket].delete();
    end
    learn_keys.delete();
    learn_ports.delete();
    commands.delete();
  endfunction

  function automatic void expect_word(input int bucket, input logic [59:0] hashed, input logic [8:0] port,
                                      input logic [2:0] op, input logic [15:0] timestamp,
                                      input bit later_pass = 1'b0);
    word_t word;
    word.hashed = hashed;
    word.port = port;
    word.op = op;
    word.timestamp = timestamp;
    word.later_pass = later_pass;
    expected_words[bucket].push_back(word);
  endfunction

  function automatic int find_way(input int bucket, input logic [48:0] remainder);
    for (int way = 0; way < 4; way++)
      if (table_model[bucket][way].valid && table_model[bucket][way].remainder == remainder)
        return way;
    return -1;
  endfunction

  function automatic int free_way(input int bucket);
    for (int way = 0; way < 4; way++)
      if (!table_model[bucket][way].valid)
        return way;
    return -1;
  endfunction

  // outcomes of a learn request, per the interface table
  bit         next_ev_learn;
  bit         next_ev_move;
  bit         next_ev_drop;
  bit         next_cmd_done;
  logic [1:0] next_cmd_result;

  function automatic void model_learn(input logic [59:0] hashed, input logic [8:0] port, input logic [15:0] now);
    int bucket;
    int way;
    bucket = bucket_of(hashed);
    if (hashed[4:3] != pipe_id) begin
      next_ev_drop = 1'b1;
      model_drops++;
      return;
    end
    way = find_way(bucket, hashed[59:11]);
    if (way >= 0) begin
      if (table_model[bucket][way].is_static)
        return;
      table_model[bucket][way].age = 0;
      if (table_model[bucket][way].port != port) begin
        table_model[bucket][way].port = port;
        expect_word(bucket, hashed, port, OP_MOVE, now);
        next_ev_move = 1'b1;
        model_moves++;
      end
      return;
    end
    way = free_way(bucket);
    if (way < 0) begin
      next_ev_drop = 1'b1;
      model_drops++;
      return;
    end
    table_model[bucket][way] = '{1'b1, 1'b0, port, hashed[59:11], 0};
    expect_word(bucket, hashed, port, OP_LEARN, now);
    next_ev_learn = 1'b1;
    model_learns++;
  endfunction

  // outcomes of a table command, per the interface table
  function automatic void model_command(input command_t command, input logic [15:0] now);
    logic [59:0] hashed;
    int bucket;
    int way;
    hashed = hash(command.key);
    bucket = bucket_of(hashed);
    next_cmd_done = 1'b1;
    if (hashed[4:3] != pipe_id) begin
      next_cmd_result = 2'd3;
      return;
    end
    way = find_way(bucket, hashed[59:11]);
    if (!command.op) begin
      if (way < 0)
        way = free_way(bucket);
      if (way < 0) begin
        next_cmd_result = 2'd2;
        return;
      end
      table_model[bucket][way] = '{1'b1, 1'b1, command.port, hashed[59:11], 0};
      expect_word(bucket, hashed, command.port, OP_STATIC_ADD, now);
      next_cmd_result = 2'd0;
    end else begin
      if (way < 0) begin
        next_cmd_result = 2'd1;
        return;
      end
      // the word carries the deleted entry's port
      expect_word(bucket, hashed, table_model[bucket][way].port, OP_DELETE, now);
      table_model[bucket][way] = '{1'b0, 1'b0, 9'd0, 49'd0, 0};
      next_cmd_result = 2'd0;
    end
  endfunction

  // one aging visit, applied whole
  function automatic void model_visit(input int bucket, input logic [15:0] now);
    logic [59:0] hashed;
    bit later;
    later = 1'b0;
    for (int way = 0; way < 4; way++) begin
      if (table_model[bucket][way].valid && !table_model[bucket][way].is_static) begin
        if (table_model[bucket][way].age >= aging_limit) begin
          hashed = hashed_of(table_model[bucket][way].remainder, bucket[8], bucket[7:0], pipe_id);
          expect_word(bucket, hashed, table_model[bucket][way].port, OP_AGE, now, later);
          later = 1'b1;
          table_model[bucket][way] = '{1'b0, 1'b0, 9'd0, 49'd0, 0};
          model_ages++;
        end else begin
          table_model[bucket][way].age++;
        end
      end
    end
  endfunction

  // the model follows the bucket stage, so it sees requests in the order the engine applies them
  always @(posedge clk) begin
    logic [15:0] now;
    logic [59:0] stage_hashed;
    int bucket;
    now = 16'(edge_index - 2);

    if (checking) begin
      if (ev_learn !== next_ev_learn)
        fail($sformatf("ev_learn %b, expected %b", ev_learn, next_ev_learn));
      if (ev_move !== next_ev_move)
        fail($sformatf("ev_move %b, expected %b", ev_move, next_ev_move));
      if (ev_learn_drop !== next_ev_drop)
        fail($sformatf("ev_learn_drop %b, expected %b", ev_learn_drop, next_ev_drop));
      if (cmd_done !== next_cmd_done)
        fail($sformatf("cmd_done %b, expected %b", cmd_done, next_cmd_done));
      if (cmd_done && cmd_result !== next_cmd_result)
        fail($sformatf("cmd_result %0d, expected %0d", cmd_result, next_cmd_result));
      if (cmd_done)
        commands_done++;
      events_learn += ev_learn;
      events_move += ev_move;
      events_age += ev_age;
      events_drop += ev_learn_drop;
    end
    next_ev_learn = 1'b0;
    next_ev_move = 1'b0;
    next_ev_drop = 1'b0;
    next_cmd_done = 1'b0;

    if (checking && dut.merge_valid) begin
      stage_hashed = dut.merge_hashed;
      case (dut.merge_kind)
        2'd0: begin
          if (learn_keys.size() == 0) begin
            fail("learn applied with no request outstanding");
          end else begin
            if (hash(learn_keys[0]) != stage_hashed)
              fail("learn requests applied out of order");
            model_learn(hash(learn_keys[0]), learn_ports[0], now);
            void'(learn_keys.pop_front());
            void'(learn_ports.pop_front());
          end
        end
        2'd1, 2'd2: begin
          if (commands.size() == 0) begin
            fail("command applied with no command outstanding");
          end else begin
            model_command(commands[0], now);
            void'(commands.pop_front());
          end
        end
        default: begin
          if (!dut.merge_revisit) begin
            // buckets are visited in turn, alternating between the pairs
            bucket = bucket_of(stage_hashed);
            if (last_visit_bucket >= 0 && 2 * bucket[7:0] + bucket[8] != (last_visit_bucket + 1) % 512)
              visit_order_errors++;
            last_visit_bucket = 2 * bucket[7:0] + bucket[8];
            visits++;
            model_visit(bucket, now);
          end
        end
      endcase
    end

    if (checking && msg_valid && msg_ready)
      check_word(msg_data);

    if (learn_valid && learn_ready) begin
      learn_transfers++;
      learn_keys.push_back(learn_key);
      learn_ports.push_back(learn_port);
    end

    if (cmd_start && !cmd_busy)
      commands.push_back('{cmd_op, cmd_key, cmd_port});

    if (raw_rst_n)
      edge_index++;
    else
      edge_index = 0;
    cycle++;
  end

  function automatic logic [15:0] now_timestamp();
    return 16'(edge_index - 2);
  endfunction

  task automatic check_word(input logic [87:0] data);
    word_t expected;
    int bucket;
    logic [2:0] op;
    op = data[2:0];
    bucket = bucket_of(data[87:28]);
    words_seen++;
    learn_words_seen += (op == OP_LEARN);
    move_words_seen += (op == OP_MOVE);
    age_words_seen += (op == OP_AGE);
    if (timestamp_seen && 16'(data[18:3] - last_timestamp) >= 16'h8000)
      fail("stream word timestamps go backwards");
    last_timestamp = data[18:3];
    timestamp_seen = 1'b1;
    if (expected_words[bucket].size() == 0) begin
      fail($sformatf("unexpected word op %0d key %h", op, data[87:28]));
      return;
    end
    expected = expected_words[bucket].pop_front();
    // later ways of one aging visit are deleted in later cycles
    if (expected.later_pass && 16'(data[18:3] - expected.timestamp) < 16'h8000
        && 16'(now_timestamp() - data[18:3]) < 16'h8000)
      expected.timestamp = data[18:3];
    if (expected.op != op || expected.hashed != data[87:28] || expected.port != data[27:19]
        || expected.timestamp != data[18:3])
      fail($sformatf("word op %0d key %h port %0d time %0d, expected op %0d key %h port %0d time %0d",
                     op, data[87:28], data[27:19], data[18:3],
                     expected.op, expected.hashed, expected.port, expected.timestamp));
  endtask

  // outputs held low in reset and during the clear
  always @(posedge clk) begin
    if (!clear_done && (learn_ready || msg_valid || cmd_done))
      fail("learn_ready, msg_valid or cmd_done high before the clear ends");
  end

  // stimulus, driven on the falling edge
  task automatic learn(input logic [59:0] key, input logic [8:0] port);
    int start_count;
    start_count = learn_transfers;
    learn_valid = 1'b1;
    learn_key = key;
    learn_port = port;
    do
      @(negedge clk);
    while (learn_transfers == start_count);
    learn_valid = 1'b0;
    learn_key = 'x;
    learn_port = 'x;
  endtask

  task automatic command(input logic op, input logic [59:0] key, input logic [8:0] port);
    do
      @(negedge clk);
    while (cmd_busy);
    cmd_start = 1'b1;
    cmd_op = op;
    cmd_key = key;
    cmd_port = port;
    @(negedge clk);
    cmd_start = 1'b0;
    // the engine must have taken the command when GO was written
    cmd_op = ~op;
    cmd_key = ~key;
    cmd_port = ~port;
  endtask

  function automatic bit queues_empty();
    for (int bucket = 0; bucket < 512; bucket++)
      if (expected_words[bucket].size() != 0)
        return 1'b0;
    return learn_keys.size() == 0 && commands.size() == 0;
  endfunction

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 8) begin
      @(negedge clk);
      if (queues_empty() && !cmd_busy && !msg_valid && !dut.revisit_valid && !dut.issue_valid)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  task automatic reset_engine(input int low_cycles);
    checking = 1'b0;
    raw_rst_n = 1'b0;
    learn_valid = 1'b0;
    cmd_start = 1'b0;
    repeat (low_cycles) @(negedge clk);
    raw_rst_n = 1'b1;
    clear_model();
    timestamp_seen = 1'b0;
    model_learns = 0;
    model_moves = 0;
    model_ages = 0;
    model_drops = 0;
    events_learn = 0;
    events_move = 0;
    events_age = 0;
    events_drop = 0;
    last_visit_bucket = -1;
    repeat (2) @(negedge clk);
    checking = 1'b1;
  endtask

  task automatic wait_clear();
    int waited;
    waited = 0;
    while (!clear_done) begin
      @(negedge clk);
      waited++;
    end
    // reset ends at edge 2 and the clear takes one row per cycle
    if (edge_index != 2 + 256)
      fail($sformatf("clear_done rose after edge %0d, expected 258", edge_index));
  endtask

  // the owner's copy, read from the macros
  function automatic logic [63:0] stored_entry(input int bucket, input int way);
    logic [127:0] row;
    case ({bucket[8], way >= 2})
      2'b00: row = dut.u_pair0_low.u_macro.rows[bucket[7:0]];
      2'b01: row = dut.u_pair0_high.u_macro.rows[bucket[7:0]];
      2'b10: row = dut.u_pair1_low.u_macro.rows[bucket[7:0]];
      default: row = dut.u_pair1_high.u_macro.rows[bucket[7:0]];
    endcase
    return row[64*(way%2) +: 64];
  endfunction

  function automatic logic [7:0] stored_age(input int bucket, input int way);
    logic [31:0] row;
    row = bucket[8] ? dut.u_age1.u_macro.rows[bucket[7:0]] : dut.u_age0.u_macro.rows[bucket[7:0]];
    return row[8*way +: 8];
  endfunction

  task automatic compare_table(input string when);
    logic [63:0] expected;
    int mismatches;
    mismatches = 0;
    for (int bucket = 0; bucket < 512; bucket++) begin
      for (int way = 0; way < 4; way++) begin
        expected = {4'd0, table_model[bucket][way].is_static, table_model[bucket][way].valid,
                    table_model[bucket][way].port, table_model[bucket][way].remainder};
        if (stored_entry(bucket, way) !== expected) begin
          mismatches++;
          if (mismatches <= 4)
            $display("bucket %0d way %0d holds %h, expected %h", bucket, way, stored_entry(bucket, way), expected);
        end else if (expected[58] && !expected[59] && stored_age(bucket, way) !== 8'(table_model[bucket][way].age)) begin
          mismatches++;
          if (mismatches <= 4)
            $display("bucket %0d way %0d age %0d, expected %0d", bucket, way, stored_age(bucket, way), table_model[bucket][way].age);
        end
      end
    end
    if (mismatches != 0)
      fail($sformatf("%s: %0d ways differ from the reference copy", when, mismatches));
  endtask

  task automatic final_checks(input string name);
    wait_idle();
    compare_table(name);
    if (events_learn != model_learns || events_move != model_moves || events_age != model_ages
        || events_drop != model_drops)
      fail($sformatf("events learn %0d move %0d age %0d drop %0d, expected %0d %0d %0d %0d",
                     events_learn, events_move, events_age, events_drop,
                     model_learns, model_moves, model_ages, model_drops));
    if (visit_order_errors != 0)
      fail($sformatf("%0d aging visits out of turn", visit_order_errors));
  endtask

  // keys in this instance's partition, and random ones
  function automatic logic [59:0] random_key_in(input int pair, input int row);
    return key_of({$urandom, $urandom} & {49{1'b1}}, 1'(pair), 8'(row), pipe_id);
  endfunction

  // tests
  task automatic test_outcomes();
    logic [59:0] keys [6];
    logic [59:0] other;
    for (int index = 0; index < 6; index++)
      keys[index] = key_of(49'h1_0000_0000_0000 + 49'(index), 1'b1, 8'd77, pipe_id);

    // miss inserts in the lowest invalid way, four fill the bucket, the fifth is dropped
    for (int index = 0; index < 5; index++)
      learn(keys[index], 9'(10 + index));
    wait_idle();
    compare_table("fill");

    // same port refreshes, another port moves
    learn(keys[2], 9'd12);
    learn(keys[3], 9'd99);
    wait_idle();

    // a static entry is untouched by learning
    command(1'b1, keys[1], 9'd0);
    command(1'b0, keys[5], 9'd200);
    wait_idle();
    learn(keys[5], 9'd3);
    learn(keys[5], 9'd200);
    wait_idle();
    compare_table("static");

    // the freed way is the lowest invalid one
    command(1'b1, keys[0], 9'd0);
    wait_idle();
    learn(keys[4], 9'd44);
    wait_idle();
    compare_table("refill");

    // another partition is dropped
    other = key_of(49'h1234, 1'b0, 8'd5, pipe_id + 2'd1);
    learn(other, 9'd1);
    learn(keys[4], 9'd45);
    wait_idle();

    // back-to-back requests to one pair and to alternating pairs
    for (int index = 0; index < 16; index++)
      learn(random_key_in(index % 2, 3), 9'(index));
    for (int index = 0; index < 16; index++)
      learn(random_key_in(0, index), 9'(index));
    wait_idle();

    // learning disabled drops ready
    learn_en = 1'b0;
    repeat (3) @(negedge clk);
    if (learn_ready)
      fail("learn_ready high while LEARN_EN is clear");
    learn_en = 1'b1;
    repeat (2) @(negedge clk);
    if (!learn_ready)
      fail("learn_ready low with learning enabled and the engine idle");
  endtask

  task automatic test_commands();
    logic [59:0] keys [5];
    for (int index = 0; index < 5; index++)
      keys[index] = key_of(49'h0_0ABC_0000_0000 + 49'(index), 1'b0, 8'd200, pipe_id);

    command(1'b1, keys[0], 9'd0);
    command(1'b0, keys[0], 9'd300);
    command(1'b0, keys[0], 9'd301);
    learn(keys[1], 9'd5);
    wait_idle();
    command(1'b0, keys[1], 9'd302);
    command(1'b0, keys[2], 9'd303);
    command(1'b0, keys[3], 9'd304);
    command(1'b0, keys[4], 9'd305);
    command(1'b1, keys[2], 9'd0);
    command(1'b1, keys[2], 9'd0);
    command(1'b0, key_of(49'h7, 1'b0, 8'd200, pipe_id ^ 2'd2), 9'd1);
    command(1'b1, key_of(49'h7, 1'b0, 8'd200, pipe_id ^ 2'd1), 9'd1);
    wait_idle();

    // GO while busy is ignored
    cmd_start = 1'b1;
    cmd_op = 1'b0;
    cmd_key = keys[4];
    cmd_port = 9'd400;
    @(negedge clk);
    cmd_key = keys[3];
    @(negedge clk);
    cmd_start = 1'b0;
    wait_idle();
    if (commands_done != 12)
      fail($sformatf("%0d commands completed, expected 12", commands_done));

    // a command waiting with learn requests goes first
    fork
      begin
        for (int index = 0; index < 8; index++)
          learn(random_key_in(index % 2, 9), 9'(index));
      end
      begin
        repeat (2) @(negedge clk);
        command(1'b0, random_key_in(1, 10), 9'd7);
      end
    join
    wait_idle();
    compare_table("commands");
  endtask

  task automatic test_aging();
    logic [59:0] refreshed [4];
    aging_limit = 8'd2;
    aging_interval = 16'd3;

    // one bucket with several dynamic entries that expire on the same visit
    for (int index = 0; index < 3; index++)
      learn(key_of(49'h0_5000_0000_0000 + 49'(index), 1'b0, 8'd1, pipe_id), 9'(index));
    command(1'b0, key_of(49'h0_5000_0000_0003, 1'b0, 8'd1, pipe_id), 9'd90);
    for (int index = 0; index < 40; index++)
      learn(random_key_in($urandom_range(1), $urandom_range(255)), 9'($urandom_range(511)));
    for (int index = 0; index < 4; index++) begin
      refreshed[index] = random_key_in(index % 2, 100 + index);
      learn(refreshed[index], 9'd60);
    end
    wait_idle();

    aging_en = 1'b1;
    repeat (4) begin
      // about one sweep of 512 visits at 16 cycles
      repeat (512 * 16 / 64) begin
        repeat (64) @(negedge clk);
      end
      foreach (refreshed[index])
        learn(refreshed[index], 9'd60);
    end
    aging_en = 1'b0;
    wait_idle();
    if (visits < 4 * 512 - 8 || visits > 4 * 512 + 8)
      fail($sformatf("%0d aging visits in four sweeps at interval 16", visits));
    if (model_ages < 40)
      fail($sformatf("only %0d entries aged out", model_ages));
    compare_table("aging");
  endtask

  task automatic test_random(input int cycles);
    int sent;
    aging_limit = 8'($urandom_range(1));
    aging_interval = 16'($urandom_range(20));
    aging_en = 1'b1;
    fork
      begin
        for (int index = 0; index < cycles / 2; index++) begin
          int pair;
          int row;
          // half to a few crowded buckets, half spread over the partition
          pair = $urandom_range(1);
          row = $urandom_range(1) ? $urandom_range(7) : $urandom_range(255);
          if ($urandom_range(9) == 0)
            learn(key_of(49'($urandom_range(7)), 1'(pair), 8'(row), 2'($urandom)), 9'($urandom_range(3)));
          else
            learn(key_of(49'($urandom_range(7)), 1'(pair), 8'(row), pipe_id), 9'($urandom_range(3)));
          if ($urandom_range(3) == 0)
            @(negedge clk);
          sent++;
        end
      end
      begin
        repeat (cycles / 40) begin
          repeat ($urandom_range(60)) @(negedge clk);
          command(1'($urandom), key_of(49'($urandom_range(7)), 1'($urandom), 8'($urandom_range(7)), pipe_id), 9'($urandom));
        end
      end
      begin
        repeat (cycles) begin
          @(negedge clk);
          msg_ready = ($urandom_range(3) != 0);
        end
        msg_ready = 1'b1;
      end
    join
    aging_en = 1'b0;
  endtask

  task automatic test_throughput();
    int requests;
    int start;
    int stop;
    int words_before;
    int moves_before;
    logic [59:0] keys [$];
    logic [59:0] key;
    requests = 600;
    for (int index = 0; index < requests; index++)
      keys.push_back(random_key_in($urandom_range(1), $urandom_range(255)));

    // first learning of uniformly hashed keys
    words_before = words_seen;
    start = cycle;
    foreach (keys[index])
      learn(keys[index], 9'd1);
    stop = cycle;
    wait_idle();
    $display("FIGURE learn_requests_per_kcycle %0d", 1000 * requests / (stop - start));
    $display("FIGURE learn_words_per_kcycle %0d", 1000 * (words_seen - words_before) / (stop - start));

    // every request moves its key, so every request sends a word
    moves_before = move_words_seen;
    start = cycle;
    for (int round = 0; round < 4; round++)
      foreach (keys[index])
        learn(keys[index], 9'(2 + round));
    stop = cycle;
    wait_idle();
    $display("FIGURE move_words_per_kcycle %0d", 1000 * (move_words_seen - moves_before) / (stop - start));
    if (1000 * (move_words_seen - moves_before) / (stop - start) < 600)
      fail("fewer than 0.6 words per cycle with every request sending a word");

    // with the aging sweep at its shortest interval
    aging_limit = 8'd255;
    aging_interval = 16'd0;
    aging_en = 1'b1;
    moves_before = move_words_seen;
    start = cycle;
    for (int round = 0; round < 2; round++)
      foreach (keys[index])
        learn(keys[index], 9'(10 + round));
    stop = cycle;
    aging_en = 1'b0;
    wait_idle();
    $display("FIGURE move_words_per_kcycle_aging %0d", 1000 * (move_words_seen - moves_before) / (stop - start));
    if (1000 * (move_words_seen - moves_before) / (stop - start) < 500)
      fail("fewer than 0.5 words per cycle with the aging sweep running");
  endtask

  task automatic test_backpressure();
    fork
      begin
        for (int index = 0; index < 300; index++)
          learn(random_key_in($urandom_range(1), $urandom_range(255)), 9'($urandom));
      end
      begin
        // long stalls, then random ready
        msg_ready = 1'b0;
        repeat (200) @(negedge clk);
        repeat (800) begin
          msg_ready = ($urandom_range(4) == 0);
          @(negedge clk);
        end
        msg_ready = 1'b1;
      end
    join
    // a held word does not change
    msg_ready = 1'b0;
    learn(random_key_in(0, 1), 9'd1);
    repeat (4) @(negedge clk);
    begin
      logic [87:0] held;
      held = msg_data;
      repeat (20) begin
        @(negedge clk);
        if (!msg_valid || msg_data !== held)
          fail("held word changed or dropped valid");
      end
    end
    msg_ready = 1'b1;
  endtask

  task automatic test_reset();
    // reset in mid-traffic abandons requests and clears the copy again
    fork
      begin
        for (int index = 0; index < 200; index++)
          learn(random_key_in($urandom_range(1), $urandom_range(255)), 9'($urandom));
      end
      begin
        repeat (150) @(negedge clk);
        command(1'b0, random_key_in(0, 0), 9'd3);
      end
    join_any
    disable fork;
    msg_ready = 1'b0;
    reset_engine(8);
    @(negedge clk);
    if (learn_ready || msg_valid || cmd_busy || cmd_done)
      fail("outputs not cleared by reset");
    msg_ready = 1'b1;
    wait_clear();
    compare_table("after reset");
    for (int index = 0; index < 50; index++)
      learn(random_key_in($urandom_range(1), $urandom_range(255)), 9'($urandom));
  endtask

  // watchdog
  initial begin
    #2ms;
    $error("learn engine: watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "outcomes";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    pipe_id = 2'($urandom);
    learn_en = 1'b1;
    aging_en = 1'b0;
    aging_interval = 16'h0400;
    aging_limit = 8'hFF;
    learn_valid = 1'b0;
    learn_key = '0;
    learn_port = '0;
    msg_ready = 1'b1;
    cmd_start = 1'b0;
    cmd_op = 1'b0;
    cmd_key = '0;
    cmd_port = '0;
    raw_rst_n = 1'b0;

    // random start of the copy: the clear must remove it
    for (int row = 0; row < 256; row++) begin
      dut.u_pair0_low.u_macro.rows[row] = {$urandom, $urandom, $urandom, $urandom} | 128'h0C00_0000_0000_0000_0C00_0000_0000_0000;
      dut.u_pair0_high.u_macro.rows[row] = {4{$urandom}};
      dut.u_pair1_low.u_macro.rows[row] = {4{$urandom}};
      dut.u_pair1_high.u_macro.rows[row] = '1;
      dut.u_age0.u_macro.rows[row] = $urandom;
      dut.u_age1.u_macro.rows[row] = '1;
    end

    reset_engine(8);
    wait_clear();
    compare_table("after clear");

    case (test)
      "outcomes": test_outcomes();
      "commands": test_commands();
      "aging": test_aging();
      "random": test_random(30000);
      "throughput": test_throughput();
      "backpressure": test_backpressure();
      "reset": test_reset();
      default: fail({"unknown test ", test});
    endcase

    final_checks(test);
    $display("words %0d (learn %0d move %0d age %0d), drops %0d, visits %0d, commands %0d",
             words_seen, learn_words_seen, move_words_seen, age_words_seen, model_drops, visits, commands_done);
    if (errors == 0)
      $display("BENCH PASS learn engine %s", test);
    else
      $display("BENCH FAIL learn engine %s: %0d errors", test, errors);
    $finish;
  end

endmodule
