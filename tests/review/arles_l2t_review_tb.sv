`timescale 1ns/1ps

module arles_l2t_review_tb;
  import arles_l2t_tb_pkg::*;

  string case_name;
  int unsigned seed;
  real period_ns;
  realtime half_period;
  realtime quarter_period;

  logic        core_clk;
  logic        core_rst_n;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        lookup_valid;
  logic [59:0] lookup_key;
  logic        lookup_result_valid;
  logic        lookup_result_hit;
  logic [8:0]  lookup_result_port;
  logic        learn_valid;
  logic        learn_ready;
  logic [59:0] learn_key;
  logic [8:0]  learn_port;
  logic        stream_in_valid [4];
  logic        stream_in_ready [4];
  logic [87:0] stream_in_data [4];
  logic        stream_out_valid;
  logic        stream_out_ready;
  logic [87:0] stream_out_data;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  arles_l2t dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_n),
    .scan_en             (1'b0),
    .scan_mode           (1'b0),
    .scan_in             (16'd0),
    .scan_out            (scan_out),
    .lookup_valid        (lookup_valid),
    .lookup_key          (lookup_key),
    .lookup_result_valid (lookup_result_valid),
    .lookup_result_hit   (lookup_result_hit),
    .lookup_result_port  (lookup_result_port),
    .learn_valid         (learn_valid),
    .learn_ready         (learn_ready),
    .learn_key           (learn_key),
    .learn_port          (learn_port),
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
    .stream_out_ready    (stream_out_ready),
    .stream_out_data     (stream_out_data),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata)
  );

  // clocks
  initial begin
    period_ns = 0.84;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = period_ns * 0.5 * 1ns;
    quarter_period = period_ns * 0.25 * 1ns;
    core_clk = 0;
    forever #(half_period) core_clk = ~core_clk;
  end

  initial begin
    reg_clk = 0;
    forever #(2ns) reg_clk = ~reg_clk;
  end

  // random numbers
  logic [63:0] random_state;

  function automatic logic [63:0] random64();
    logic [63:0] mixed;
    random_state = random_state + 64'h9E37_79B9_7F4A_7C15;
    mixed = random_state;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    return mixed ^ (mixed >> 31);
  endfunction

  function automatic int random_below(int limit);
    logic [63:0] value;
    value = random64();
    return int'(value[62:0] % 63'(limit));
  endfunction

  function automatic logic [48:0] random_remainder();
    logic [63:0] value;
    value = random64();
    return value[48:0];
  endfunction

  function automatic logic [8:0] random_port();
    logic [63:0] value;
    value = random64();
    return value[8:0];
  endfunction

  // core cycle state
  int edge_now;
  int release_edge;
  int reset_assert_edge;
  int reset_left;
  int reset_request;
  bit in_reset;
  int pipe_id;
  bit learn_en_on;
  int learn_en_off_edge;
  bit ages_allowed;
  int x_check_edge;
  int x_faults;

  // errors
  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("REVIEW ERROR at edge %0d: %s", edge_now, message);
  endfunction

  // sources
  learn_request_t learn_queue[$];
  bit learn_offer;
  bit out_ready;
  logic [87:0] loop_queue[$];
  logic [59:0] lookup_keys[$];
  logic [9:0] lookup_expected[$];

  typedef struct packed {
    logic [31:0] edge_number;
    logic [59:0] key;
    logic [9:0]  expected;
  } lookup_flight_t;

  lookup_flight_t lookups_in_flight[$];

  // owner copy as the words on stream_out make it
  bucket_t own_table [BUCKETS];
  int plan_fill [BUCKETS];
  learn_request_t open_requests[$];
  bit command_open;
  logic [59:0] command_key;
  logic [8:0] command_port;
  int last_age_position;
  int last_age_way;

  // counts since the last core reset
  int group_transfers;
  int individual_transfers;
  int learn_words;
  int age_words;
  int static_words;
  int request_waits;
  int lookups_judged;
  int group_edges[$];
  logic [59:0] group_keys[$];
  logic [59:0] aged_keys[$];

  // stream_out held without ready
  bit out_held;
  logic [87:0] out_held_word;
  int held_group_transfers;

  function automatic void model_core_reset();
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      own_table[bucket] = '0;
      plan_fill[bucket] = 0;
    end
    open_requests.delete();
    loop_queue.delete();
    command_open = 0;
    last_age_position = -1;
    last_age_way = -1;
    group_transfers = 0;
    individual_transfers = 0;
    learn_words = 0;
    age_words = 0;
    static_words = 0;
    request_waits = 0;
    group_edges.delete();
    group_keys.delete();
    aged_keys.delete();
    out_held = 0;
    pipe_id = 0;
    learn_en_on = 0;
    learn_en_off_edge = 0;
    ages_allowed = 0;
  endfunction

  // keys
  function automatic logic [59:0] key_in(int bucket, bit group);
    return unhash_key(hashed_at(bucket, source_remainder(bucket, random_remainder(), group)));
  endfunction

  function automatic int random_bucket(int partition);
    return bucket_at(random_below(BANKS), 4 * random_below(ROWS / 4) + partition);
  endfunction

  // owner's buckets in the order of the aging sweep
  function automatic int bucket_at_position(int position);
    logic [7:0] local_row;
    logic [10:0] index;
    local_row = 8'(position / 2);
    index = {local_row[5:0], 2'(pipe_id), 1'(position % 2), local_row[7:6]};
    return int'(index);
  endfunction

  function automatic int sweep_position(logic [59:0] hashed);
    return 2 * int'({hashed[1:0], hashed[10:5]}) + int'(hashed[2]);
  endfunction

  function automatic logic [59:0] group_key(bit own_partition);
    logic [59:0] key;
    key = key_in(random_bucket(own_partition ? pipe_id : (pipe_id + 1 + random_below(3)) % 4), 1);
    group_keys.push_back(key);
    return key;
  endfunction

  // a new individual key for a bucket with room, planned in
  function automatic logic [59:0] individual_key(int bucket);
    if (plan_fill[bucket] >= WAYS)
      fail($sformatf("bucket %0d has no room for a planned learn", bucket));
    plan_fill[bucket]++;
    return key_in(bucket, 0);
  endfunction

  // a bucket of this partition that the sweep does not reach in a case
  function automatic int far_bucket();
    int bucket;
    do
      bucket = bucket_at_position(300 + random_below(200));
    while (plan_fill[bucket] >= WAYS);
    return bucket;
  endfunction

  // one word of stream_out against the owner copy
  function automatic void owner_word(logic [87:0] word);
    logic [59:0] hashed;
    logic [59:0] key;
    logic [2:0] op;
    logic [8:0] port;
    learn_request_t request;
    int bucket;
    int way;
    int position;
    hashed = word[87:28];
    port = word[27:19];
    op = word[2:0];
    key = unhash_key(hashed);
    bucket = bucket_of(hashed);
    if (partition_of(hashed) != pipe_id)
      fail($sformatf("stream_out word %h outside partition %0d", word, pipe_id));
    if (is_group_key(key) && (op == OP_LEARN || op == OP_MOVE || op == OP_AGE))
      fail($sformatf("stream_out word %h names group key %h", word, key));
    case (op)
      OP_LEARN: begin
        if (open_requests.size() == 0) begin
          fail($sformatf("LEARN word %h with no open learn request", word));
        end else begin
          request = open_requests.pop_front();
          if (request.key != key || request.port != port)
            fail($sformatf("LEARN word for key %h port %0d, expected key %h port %0d", key, port, request.key,
                           request.port));
        end
        if (find_way(own_table[bucket], hashed[59:11]) >= 0) begin
          fail($sformatf("LEARN word for key %h, which the owner copy holds", key));
        end else begin
          way = free_way(own_table[bucket]);
          if (way < 0)
            fail($sformatf("LEARN word for key %h into a full bucket", key));
          else
            own_table[bucket][way] = '{valid: 1'b1, fixed: 1'b0, port: port, remainder: hashed[59:11]};
        end
        learn_words++;
      end
      OP_AGE: begin
        way = find_way(own_table[bucket], hashed[59:11]);
        position = sweep_position(hashed);
        if (!ages_allowed)
          fail($sformatf("AGE word %h with aging off", word));
        if (way < 0) begin
          fail($sformatf("AGE word for key %h, which the owner copy does not hold", key));
        end else begin
          if (own_table[bucket][way].fixed)
            fail($sformatf("AGE word for the static entry of key %h", key));
          if (own_table[bucket][way].port != port)
            fail($sformatf("AGE word for key %h with port %0d, entry has %0d", key, port, own_table[bucket][way].port));
          if (position < last_age_position && last_age_position - position < 256 ||
              position == last_age_position && way <= last_age_way)
            fail($sformatf("AGE word for bucket position %0d way %0d after position %0d way %0d", position, way,
                           last_age_position, last_age_way));
          own_table[bucket][way] = '0;
          plan_fill[bucket]--;
          aged_keys.push_back(key);
        end
        last_age_position = position;
        last_age_way = way;
        age_words++;
      end
      OP_STATIC_ADD: begin
        if (!command_open || command_key != key || command_port != port) begin
          fail($sformatf("STATIC_ADD word %h with no such command", word));
        end else begin
          way = free_way(own_table[bucket]);
          if (way < 0)
            fail($sformatf("STATIC_ADD word for key %h into a full bucket", key));
          else
            own_table[bucket][way] = '{valid: 1'b1, fixed: 1'b1, port: port, remainder: hashed[59:11]};
        end
        command_open = 0;
        static_words++;
      end
      default: fail($sformatf("unexpected stream_out word %h", word));
    endcase
  endfunction

  // drive phase, half a cycle before the edge
  function automatic void drive_phase();
    lookup_flight_t flight;
    if (!in_reset && reset_request > 0) begin
      in_reset = 1;
      reset_left = reset_request - 1;
      reset_request = 0;
      reset_assert_edge = edge_now;
      core_rst_n = 0;
      model_core_reset();
    end else if (in_reset) begin
      if (reset_left == 0) begin
        in_reset = 0;
        core_rst_n = 1;
        release_edge = edge_now;
      end else begin
        reset_left--;
      end
    end

    if (learn_offer && learn_queue.size() > 0) begin
      learn_valid = 1;
      learn_key = learn_queue[0].key;
      learn_port = learn_queue[0].port;
    end else begin
      learn_valid = 0;
    end

    for (int stream = 0; stream < 4; stream++) begin
      stream_in_valid[stream] = stream == pipe_id && loop_queue.size() > 0;
      stream_in_data[stream] = stream_in_valid[stream] ? loop_queue[0] : '0;
    end
    stream_out_ready = out_ready;

    if (lookup_keys.size() > 0 && !in_reset) begin
      lookup_valid = 1;
      lookup_key = lookup_keys.pop_front();
      flight = '{edge_number: edge_now, key: lookup_key, expected: lookup_expected.pop_front()};
      lookups_in_flight.push_back(flight);
    end else begin
      lookup_valid = 0;
    end
  endfunction

  function automatic void check_known(string name, logic [87:0] value, bit is_unknown);
    if (is_unknown) begin
      x_faults++;
      fail($sformatf("unknown value on %s: %h", name, value));
    end
  endfunction

  // sample phase, a quarter cycle before the edge
  function automatic void sample_phase();
    int since;
    bit taking;
    bit ready_forbidden;
    lookup_flight_t flight;
    since = edge_now - release_edge + 1;
    taking = !in_reset && since >= 3;
    ready_forbidden = (in_reset && edge_now > reset_assert_edge) || (!in_reset && since <= CLEAR_CYCLES);

    // unknown outputs
    if (edge_now >= x_check_edge) begin
      check_known("learn_ready", 88'(learn_ready), $isunknown(learn_ready));
      check_known("stream_out_valid", 88'(stream_out_valid), $isunknown(stream_out_valid));
      if (stream_out_valid === 1'b1)
        check_known("stream_out_data", stream_out_data, $isunknown(stream_out_data));
      for (int stream = 0; stream < 4; stream++)
        check_known($sformatf("stream_in%0d_ready", stream), 88'(stream_in_ready[stream]),
                    $isunknown(stream_in_ready[stream]));
      check_known("lookup_result_valid", 88'(lookup_result_valid), $isunknown(lookup_result_valid));
      if (lookup_result_valid === 1'b1)
        check_known("lookup_result_hit and port", 88'({lookup_result_hit, lookup_result_port}),
                    $isunknown({lookup_result_hit, lookup_result_port}));
    end

    // learn port
    if (learn_ready === 1'b1 && ready_forbidden)
      fail("learn_ready high during core reset or the clear");
    if (learn_ready === 1'b1 && !in_reset && !learn_en_on && edge_now >= learn_en_off_edge)
      fail("learn_ready high while LEARN_EN is clear");
    if (taking && learn_valid && learn_ready === 1'b1) begin
      if (is_group_key(learn_key)) begin
        group_transfers++;
        group_edges.push_back(edge_now);
        if (out_held)
          held_group_transfers++;
      end else begin
        individual_transfers++;
        open_requests.push_back('{key: learn_key, port: learn_port});
      end
      void'(learn_queue.pop_front());
    end else if (taking && learn_valid && learn_en_on && since > CLEAR_CYCLES + 2) begin
      request_waits++;
    end

    // stream out, looped back as the chip's routing does
    if (stream_out_valid === 1'b1 && ready_forbidden)
      fail("stream_out_valid high during core reset or the clear");
    if (out_held && !in_reset && (stream_out_valid !== 1'b1 || stream_out_data !== out_held_word))
      fail("stream_out word changed or dropped while held");
    out_held = 0;
    if (taking && stream_out_valid === 1'b1) begin
      if (stream_out_ready) begin
        owner_word(stream_out_data);
        loop_queue.push_back(stream_out_data);
      end else begin
        out_held = 1;
        out_held_word = stream_out_data;
      end
    end

    for (int stream = 0; stream < 4; stream++) begin
      if (stream_in_ready[stream] === 1'b1 && ready_forbidden)
        fail($sformatf("stream_in%0d_ready high during core reset or the clear", stream));
      if (taking && stream_in_valid[stream] && stream_in_ready[stream] === 1'b1)
        void'(loop_queue.pop_front());
    end

    // lookup results
    if (in_reset && edge_now == reset_assert_edge) begin
      lookups_in_flight.delete();
    end else if (in_reset || since <= 2) begin
      if (lookup_result_valid === 1'b1)
        fail("lookup result during core reset");
    end else if (lookup_result_valid === 1'b1) begin
      if (lookups_in_flight.size() == 0) begin
        fail("lookup result with no lookup in flight");
      end else begin
        flight = lookups_in_flight.pop_front();
        if (edge_now - int'(flight.edge_number) != LATENCY)
          fail($sformatf("lookup of %h answered after %0d cycles", flight.key, edge_now - int'(flight.edge_number)));
        if (lookup_result_hit !== flight.expected[9] || (flight.expected[9] && lookup_result_port !== flight.expected[8:0]))
          fail($sformatf("lookup of %h gave hit %b port %0d, expected hit %b port %0d", flight.key, lookup_result_hit,
                         lookup_result_port, flight.expected[9], flight.expected[8:0]));
        lookups_judged++;
      end
    end
    while (lookups_in_flight.size() > 0 && int'(lookups_in_flight[0].edge_number) + LATENCY <= edge_now) begin
      flight = lookups_in_flight.pop_front();
      fail($sformatf("no result for the lookup of %h", flight.key));
    end
  endfunction

  task automatic cycle_loop();
    forever begin
      @(negedge core_clk);
      edge_now++;
      drive_phase();
      #(quarter_period);
      sample_phase();
    end
  endtask

  // register port, four-phase on reg_clk
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 400) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited >= 400)
      fail($sformatf("no reg_ack for the access to %h", address));
    read_data = reg_rdata;
    if (!write && $isunknown(reg_rdata)) begin
      x_faults++;
      fail($sformatf("unknown value on reg_rdata of %h: %h", address, reg_rdata));
    end
    reg_req = 0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 400) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited >= 400)
      fail($sformatf("reg_ack stays high after the access to %h", address));
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, address, data, unused);
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    reg_access(0, address, 32'h0, data);
  endtask

  task automatic expect_counter(input logic [15:0] address, input string name, input int expected);
    logic [31:0] value;
    read_reg(address, value);
    if (value !== 32'(expected))
      fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
  endtask

  task automatic write_control(input int pipe, input bit learn_enable, input bit aging_enable);
    pipe_id = pipe;
    if (learn_enable)
      learn_en_on = 1;
    if (aging_enable)
      ages_allowed = 1;
    write_reg(REG_CONTROL, {26'd0, aging_enable, learn_enable, 2'd0, 2'(pipe)});
    if (!learn_enable) begin
      learn_en_off_edge = edge_now + 4;
      learn_en_on = 0;
    end
    if (!aging_enable) begin
      wait_cycles(40);
      ages_allowed = 0;
    end
  endtask

  // time
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    reset_request = cycles;
    while (reset_request != 0 || !in_reset)
      @(posedge core_clk);
    while (in_reset)
      @(posedge core_clk);
  endtask

  task automatic wait_clear();
    logic [31:0] status;
    while (edge_now < release_edge + CLEAR_CYCLES + 4)
      @(posedge core_clk);
    read_reg(REG_STATUS, status);
    if (status[0] !== 1'b1)
      fail("STATUS.CLEAR_DONE clear after the clear");
  endtask

  task automatic wait_transfers(input int count, input string what);
    int waited;
    waited = 0;
    while (group_transfers + individual_transfers < count && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 4000)
      fail($sformatf("%s: %0d of %0d learn requests taken", what, group_transfers + individual_transfers, count));
  endtask

  task automatic wait_queue(input int left, input string what);
    int waited;
    waited = 0;
    while (learn_queue.size() > left && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 4000)
      fail($sformatf("%s: %0d learn requests still queued", what, learn_queue.size()));
  endtask

  task automatic push_learn(input logic [59:0] key, input logic [8:0] port);
    learn_queue.push_back('{key: key, port: port});
  endtask

  task automatic drain();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 32 && waited < 20000) begin
      @(posedge core_clk);
      waited++;
      if (learn_queue.size() == 0 && open_requests.size() == 0 && stream_out_valid !== 1'b1 && loop_queue.size() == 0 &&
          !command_open)
        quiet++;
      else
        quiet = 0;
    end
    if (quiet < 32)
      fail($sformatf("traffic did not drain: %0d requests queued, %0d open, stream_out_valid %b", learn_queue.size(),
                     open_requests.size(), stream_out_valid));
    // the mirror sees every word once the visibility bound has passed
    wait_cycles(VISIBILITY + 16);
  endtask

  task automatic table_static_add(input logic [59:0] key, input logic [8:0] port);
    logic [31:0] control;
    int polls;
    command_key = key;
    command_port = port;
    command_open = 1;
    write_reg(REG_CMD_KEY_LO, key[31:0]);
    write_reg(REG_CMD_KEY_HI, {4'd0, key[59:32]});
    write_reg(REG_CMD_PORT, {23'd0, port});
    write_reg(REG_CMD_CTRL, CMD_GO);
    polls = 0;
    do begin
      read_reg(REG_CMD_CTRL, control);
      polls++;
    end while ((control[CMD_BUSY_BIT] || !control[CMD_DONE_BIT]) && polls < 100);
    if (control[11:10] !== 2'd0)
      fail($sformatf("STATIC_ADD of %h ends with result %0d", key, control[11:10]));
  endtask

  // every entry of the owner copy, every group key and every aged key, looked up
  task automatic judge_table();
    int waited;
    for (int bucket = 0; bucket < BUCKETS; bucket++)
      for (int way = 0; way < WAYS; way++)
        if (own_table[bucket][way].valid) begin
          lookup_keys.push_back(unhash_key(hashed_at(bucket, own_table[bucket][way].remainder)));
          lookup_expected.push_back({1'b1, own_table[bucket][way].port});
        end
    foreach (group_keys[index]) begin
      lookup_keys.push_back(group_keys[index]);
      lookup_expected.push_back(10'd0);
    end
    foreach (aged_keys[index]) begin
      lookup_keys.push_back(aged_keys[index]);
      lookup_expected.push_back(10'd0);
    end
    waited = 0;
    while ((lookup_keys.size() > 0 || lookups_in_flight.size() > 0) && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  // cases
  int case_errors;
  int case_x_faults;
  string case_notes;

  task automatic case_open(input int pipe);
    if (edge_now > 40) begin
      core_reset(8 + random_below(8));
    end else begin
      while (in_reset)
        @(posedge core_clk);
    end
    write_control(pipe, 1, 0);
    wait_clear();
    case_errors = errors;
    case_x_faults = x_faults;
    case_notes = "";
    lookups_judged = 0;
  endtask

  // counters, open requests and the table, then one line for the case
  task automatic case_close(input string name);
    out_ready = 1;
    learn_offer = 1;
    drain();
    if (open_requests.size() != 0)
      fail($sformatf("%0d individual learn requests sent no word", open_requests.size()));
    expect_counter(REG_LEARN_DROPS, "LEARN_DROPS", group_transfers);
    expect_counter(REG_LEARNS, "LEARNS", learn_words);
    expect_counter(REG_MOVES, "MOVES", 0);
    expect_counter(REG_AGES, "AGES", age_words);
    judge_table();
    if (errors == case_errors)
      $display("CASE %s: passed, %0d group and %0d individual requests, LEARN_DROPS %0d, %0d LEARN and %0d AGE words, %0d lookups judged%s",
               name, group_transfers, individual_transfers, group_transfers, learn_words, age_words, lookups_judged,
               case_notes);
    else
      $display("CASE %s: failed, %0d errors (%0d unknown values)%s", name, errors - case_errors, x_faults - case_x_faults,
               case_notes);
  endtask

  function automatic void note(string text);
    case_notes = {case_notes, ", ", text};
  endfunction

  // a group request at the intake head when the sweep's visit falls due
  task automatic run_aging_head();
    int entries;
    int waits_before;
    case_open(2);
    entries = 24;
    for (int position = 0; position < entries; position++)
      push_learn(individual_key(bucket_at_position(position)), random_port());
    drain();

    write_reg(REG_AGING, {8'd0, 8'd0, 16'd16});
    for (int index = 0; index < 640; index++)
      if (index % 7 == 6)
        push_learn(individual_key(far_bucket()), random_port());
      else
        push_learn(group_key(index % 2 == 0), random_port());
    wait_cycles(8);
    waits_before = request_waits;
    write_control(2, 1, 1);
    while (learn_queue.size() > 0)
      @(posedge core_clk);
    write_control(2, 1, 0);
    drain();
    if (age_words != entries)
      fail($sformatf("%0d AGE words, expected %0d", age_words, entries));
    // every visit that found an entry fell due with a request at the intake head
    if (request_waits - waits_before < entries)
      fail($sformatf("requests waited %0d cycles at %0d visits, so the case did not arise", request_waits - waits_before,
                     entries));
    note($sformatf("%0d cycles with a request waiting behind a visit", request_waits - waits_before));
    case_close("aging_head");
  endtask

  // group requests in issue while a visit that expires several ways revisits its bucket
  task automatic run_revisit_issue();
    int buckets;
    int expected_ages;
    int waits_before;
    int bucket;
    logic [59:0] key;
    case_open(1);
    buckets = 12;
    expected_ages = 0;
    for (int position = 0; position < buckets; position++)
      push_learn(individual_key(bucket_at_position(position)), random_port());
    drain();
    for (int position = 1; position < buckets; position += 3) begin
      bucket = bucket_at_position(position);
      key = individual_key(bucket);
      table_static_add(key, random_port());
    end
    drain();
    for (int position = 0; position < buckets; position++) begin
      bucket = bucket_at_position(position);
      expected_ages += position % 3 == 1 ? 3 : 4;
      while (plan_fill[bucket] < WAYS)
        push_learn(individual_key(bucket), random_port());
    end
    drain();

    write_reg(REG_AGING, {8'd0, 8'd0, 16'd16});
    for (int index = 0; index < 480; index++)
      if (index % 9 == 8)
        push_learn(individual_key(far_bucket()), random_port());
      else
        push_learn(group_key(index % 3 != 2), random_port());
    wait_cycles(8);
    waits_before = request_waits;
    write_control(1, 1, 1);
    while (learn_queue.size() > 0)
      @(posedge core_clk);
    write_control(1, 1, 0);
    drain();
    if (age_words != expected_ages)
      fail($sformatf("%0d AGE words, expected %0d", age_words, expected_ages));
    if (request_waits - waits_before < expected_ages - buckets)
      fail($sformatf("requests waited %0d cycles at %0d revisits, so the case did not arise",
                     request_waits - waits_before, expected_ages - buckets));
    note($sformatf("%0d statics kept, %0d cycles with a request waiting", static_words, request_waits - waits_before));
    case_close("revisit_issue");
  endtask

  // group requests taken one a cycle while stream_out is held, and counted before it moves
  task automatic held_groups(input int count, input int drops_before, input string where);
    logic [31:0] value;
    int first;
    int taken;
    first = group_edges.size();
    held_group_transfers = 0;
    for (int index = 0; index < count; index++)
      push_learn(group_key(index % 2 == 0), random_port());
    wait_queue(0, "held_stream");
    taken = group_edges.size() - first;
    if (taken != count || group_edges[first + taken - 1] - group_edges[first] != count - 1)
      fail($sformatf("%0d group requests took %0d cycles with %s", taken,
                     group_edges[first + taken - 1] - group_edges[first] + 1, where));
    if (held_group_transfers != count)
      fail($sformatf("%0d of %0d group requests taken while stream_out held its word", held_group_transfers, count));
    wait_cycles(8);
    read_reg(REG_LEARN_DROPS, value);
    if (value !== 32'(drops_before + count))
      fail($sformatf("LEARN_DROPS reads %0d with %s, expected %0d", value, where, drops_before + count));
    if (stream_out_valid !== 1'b1 || stream_out_ready !== 1'b0)
      fail("stream_out no longer held when LEARN_DROPS was read");
    note($sformatf("%0d group requests in %0d cycles with %s", taken,
                   group_edges[first + taken - 1] - group_edges[first] + 1, where));
  endtask

  // two words fill the transmitter's output and spare entries, and two more the learn engine's
  // message entries, after which a request that sends a word has no message room
  task automatic fill_held_words(input int partition, input int words);
    out_ready = 0;
    for (int index = 0; index < words; index++)
      push_learn(individual_key(random_bucket(partition)), random_port());
    wait_queue(0, "held words");
    wait_cycles(12);
    if (stream_out_valid !== 1'b1)
      fail("stream_out_valid low with words to send");
  endtask

  // group requests with stream_out_ready low and words held
  task automatic run_held_stream();
    case_open(3);
    fill_held_words(3, 2);
    held_groups(4, 0, "two words held");
    fill_held_words(3, 2);
    held_groups(8, 4, "four words held and no message room");

    // an individual request stopped in issue, with group requests behind it
    push_learn(individual_key(random_bucket(3)), random_port());
    push_learn(group_key(1), random_port());
    push_learn(group_key(1), random_port());
    push_learn(individual_key(random_bucket(3)), random_port());
    wait_cycles(60);
    if (learn_ready !== 1'b0)
      fail("learn_ready high with a request stopped in issue and the intake full");
    out_ready = 1;
    case_close("held_stream");
  endtask

  // core reset with group requests in every stage of the learn engine
  task automatic run_reset_stages();
    int taken;
    int phase_errors;
    logic [59:0] lost_keys[$];
    case_open(0);
    for (int variant = 0; variant < 5; variant++) begin
      phase_errors = errors;
      learn_queue.delete();
      lost_keys.delete();
      if (variant < 4) begin
        for (int index = 0; index < 80; index++)
          push_learn(group_key(index % 4 != 3), random_port());
        taken = group_transfers;
        while (group_transfers < taken + 20 + variant)
          @(posedge core_clk);
        // a request taken in each of the last four cycles stands in every stage of the engine
        if (group_edges[group_edges.size() - 1] - group_edges[group_edges.size() - 4] != 3)
          fail("group requests not back to back before the core reset");
      end else begin
        // four words held, an individual request in issue and two group requests in the intake
        out_ready = 0;
        for (int index = 0; index < 5; index++) begin
          lost_keys.push_back(individual_key(random_bucket(0)));
          push_learn(lost_keys[index], random_port());
        end
        push_learn(group_key(1), random_port());
        push_learn(group_key(1), random_port());
        push_learn(group_key(0), random_port());
        wait_queue(1, "reset_stages");
        wait_cycles(12);
        if (learn_ready !== 1'b0)
          fail("learn_ready high with the intake full");
      end
      core_reset(8);
      out_ready = 1;
      // the next request stays offered through the reset
      wait_clear();
      expect_counter(REG_LEARN_DROPS, "LEARN_DROPS after core reset", 0);
      expect_counter(REG_LEARNS, "LEARNS after core reset", 0);
      write_control(0, 1, 0);
      for (int index = 0; index < 3; index++)
        push_learn(individual_key(random_bucket(0)), random_port());
      push_learn(group_key(1), random_port());
      drain();
      expect_counter(REG_LEARN_DROPS, "LEARN_DROPS", group_transfers);
      foreach (lost_keys[index]) begin
        lookup_keys.push_back(lost_keys[index]);
        lookup_expected.push_back(10'd0);
      end
      judge_table();
      $display("reset_stages variant %0d: %0d group requests after the reset, %0d errors", variant, group_transfers,
               errors - phase_errors);
    end
    note("counts after the last of five core resets");
    case_close("reset_stages");
  endtask

  // LEARN_EN cleared with two group requests queued in the learn engine
  task automatic run_learn_en_off();
    logic [31:0] value;
    case_open(2);
    out_ready = 0;
    for (int index = 0; index < 5; index++)
      push_learn(individual_key(random_bucket(2)), random_port());
    push_learn(group_key(1), random_port());
    push_learn(group_key(1), random_port());
    wait_queue(0, "learn_en_off");
    wait_cycles(12);
    if (learn_ready !== 1'b0)
      fail("learn_ready high with the intake full");
    push_learn(group_key(1), random_port());
    write_control(2, 0, 0);
    wait_cycles(8);
    out_ready = 1;
    wait_cycles(200);
    if (group_transfers != 2 || individual_transfers != 5)
      fail($sformatf("%0d group and %0d individual requests taken with LEARN_EN clear", group_transfers,
                     individual_transfers));
    if (learn_words != 5)
      fail($sformatf("%0d of 5 LEARN words with LEARN_EN clear", learn_words));
    read_reg(REG_LEARN_DROPS, value);
    if (value !== 32'd2)
      fail($sformatf("LEARN_DROPS reads %0d with LEARN_EN clear, expected 2", value));
    write_control(2, 1, 0);
    push_learn(individual_key(random_bucket(2)), random_port());
    case_close("learn_en_off");
  endtask

  // 1,000 group requests back to back
  task automatic run_back_to_back();
    int first_edge;
    int last_edge;
    case_open(1);
    for (int index = 0; index < 1000; index++)
      push_learn(group_key(random_below(2) == 0), random_port());
    for (int index = 0; index < 20; index++)
      push_learn(individual_key(random_bucket(1)), random_port());
    wait_transfers(1020, "back_to_back");
    first_edge = group_edges[0];
    last_edge = group_edges[group_edges.size() - 1];
    if (group_edges.size() != 1000 || last_edge - first_edge != 999)
      fail($sformatf("%0d group requests took %0d cycles", group_edges.size(), last_edge - first_edge + 1));
    note($sformatf("1000 group requests in %0d cycles", last_edge - first_edge + 1));
    case_close("back_to_back");
  endtask

  // group keys of this pipe's own partition from the first cycle after the clear
  task automatic run_after_clear();
    int first_edge;
    while (in_reset)
      @(posedge core_clk);
    case_errors = errors;
    case_x_faults = x_faults;
    case_notes = "";
    write_control(1, 1, 0);
    for (int bank = 0; bank < BANKS; bank++)
      push_learn(group_key_in(bucket_at(bank, 4 * (3 * bank + 2) + 1)), random_port());
    // a bad input for the unknown-value checks themselves
    if ($test$plusargs("unknown_group_bit"))
      learn_queue[BANKS - 1].key[GROUP_BIT] = 1'bx;
    push_learn(individual_key(bucket_at(0, 4 * 2 + 1)), random_port());
    for (int index = 0; index < 4; index++)
      push_learn(group_key_in(bucket_at(index, 4 * 2 + 1)), random_port());
    push_learn(group_key(0), random_port());
    push_learn(group_key(0), random_port());
    if (edge_now >= release_edge + CLEAR_CYCLES)
      fail("the register write ended after the clear, so requests were not waiting for it");
    wait_transfers(15, "after_clear");
    first_edge = group_edges[0];
    note($sformatf("first request taken at edge %0d after the release", first_edge - release_edge + 1));
    if (first_edge - release_edge + 1 > CLEAR_CYCLES + 4)
      fail("the first group request was not taken right after the clear");
    case_close("after_clear");
  endtask

  function automatic logic [59:0] group_key_in(int bucket);
    logic [59:0] key;
    key = key_in(bucket, 1);
    group_keys.push_back(key);
    return key;
  endfunction

  // watchdog
  int watchdog_cycles;

  task automatic watchdog();
    wait_cycles(watchdog_cycles);
    fail($sformatf("watchdog: case %s still going after %0d cycles", case_name, watchdog_cycles));
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  endtask

  initial begin
    errors = 0;
    x_faults = 0;
    case_name = "after_clear";
    seed = 1;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h7A11_E5C0_DE00_0000 ^ 64'(seed);
    watchdog_cycles = 40000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));

    core_rst_n = 0;
    reg_rst_n = 0;
    lookup_valid = 0;
    lookup_key = '0;
    learn_valid = 0;
    learn_key = '0;
    learn_port = '0;
    for (int stream = 0; stream < 4; stream++) begin
      stream_in_valid[stream] = 0;
      stream_in_data[stream] = '0;
    end
    stream_out_ready = 1;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    learn_offer = 1;
    out_ready = 1;
    lookups_judged = 0;

    // both resets from time zero, with outputs judged from the second edge after the release
    edge_now = 0;
    release_edge = 1 << 30;
    reset_assert_edge = 1;
    reset_request = 0;
    reset_left = 15;
    in_reset = 1;
    x_check_edge = 16 + 2;
    model_core_reset();

    $display("case %s, seed %0d, core clock %0.3f ns", case_name, seed, period_ns);
    fork
      cycle_loop();
      watchdog();
      begin
        repeat (5) @(negedge reg_clk);
        reg_rst_n = 1;
      end
    join_none

    case (case_name)
      "aging_head": run_aging_head();
      "revisit_issue": run_revisit_issue();
      "held_stream": run_held_stream();
      "reset_stages": run_reset_stages();
      "learn_en_off": run_learn_en_off();
      "back_to_back": run_back_to_back();
      "after_clear": run_after_clear();
      default: fail($sformatf("no case named %s", case_name));
    endcase

    $display("FIGURE cycles %0d", edge_now);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors, %0d unknown values", errors, x_faults);
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
