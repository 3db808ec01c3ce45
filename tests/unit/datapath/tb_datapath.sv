module tb_datapath #(
  parameter int DEPTH = 4
);

  localparam int LATENCY = 8;
  localparam int VISIBILITY = 64;
  localparam logic [2:0] LEARN = 3'd1;
  localparam logic [2:0] MOVE = 3'd2;
  localparam logic [2:0] AGE = 3'd3;
  localparam logic [2:0] STATIC_ADD = 3'd4;
  localparam logic [2:0] DELETE = 3'd5;
  localparam logic [2:0] PHASE_READ_DATA = 3'd2;
  localparam logic [2:0] PHASE_BUFFERED = 3'd3;

  logic             core_clk = 1'b0;
  logic             reg_clk = 1'b0;
  logic             core_rst_n = 1'b0;
  logic             reg_rst_n = 1'b0;
  logic             lookup_valid = 1'b0;
  logic [59:0]      lookup_key = '0;
  logic             lookup_result_valid;
  logic             lookup_result_hit;
  logic [8:0]       lookup_result_port;
  logic [3:0]       stream_valid = '0;
  logic [3:0]       stream_ready;
  logic [3:0][87:0] stream_data = '0;
  logic             learn_ready;
  logic             stream_out_valid;
  logic [87:0]      stream_out_data;
  logic             reg_ack;
  logic [31:0]      reg_rdata;
  logic [15:0]      scan_out;

  always #5 core_clk = ~core_clk;
  always #20 reg_clk = ~reg_clk;

  arles_l2t #(
    .WRITE_QUEUE_DEPTH (DEPTH)
  ) dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_n),
    .scan_en             (1'b0),
    .scan_mode           (1'b0),
    .scan_in             (16'h0),
    .scan_out            (scan_out),
    .lookup_valid        (lookup_valid),
    .lookup_key          (lookup_key),
    .lookup_result_valid (lookup_result_valid),
    .lookup_result_hit   (lookup_result_hit),
    .lookup_result_port  (lookup_result_port),
    .learn_valid         (1'b0),
    .learn_ready         (learn_ready),
    .learn_key           (60'h0),
    .learn_port          (9'h0),
    .stream_in0_valid    (stream_valid[0]),
    .stream_in0_ready    (stream_ready[0]),
    .stream_in0_data     (stream_data[0]),
    .stream_in1_valid    (stream_valid[1]),
    .stream_in1_ready    (stream_ready[1]),
    .stream_in1_data     (stream_data[1]),
    .stream_in2_valid    (stream_valid[2]),
    .stream_in2_ready    (stream_ready[2]),
    .stream_in2_data     (stream_data[2]),
    .stream_in3_valid    (stream_valid[3]),
    .stream_in3_ready    (stream_ready[3]),
    .stream_in3_data     (stream_data[3]),
    .stream_out_valid    (stream_out_valid),
    .stream_out_ready    (1'b1),
    .stream_out_data     (stream_out_data),
    .reg_req             (1'b0),
    .reg_write           (1'b0),
    .reg_addr            (16'h0),
    .reg_wdata           (32'h0),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata)
  );

  // hash of the interface specification and its inverse
  function automatic logic [59:0] hash(input logic [59:0] key);
    logic [59:0] x;
    x = key;
    x = x ^ (x >> 30);
    x = x ^ (x >> 15);
    x = x ^ (x << 11);
    x = x ^ (x >> 7);
    return x;
  endfunction

  function automatic logic [59:0] undo_right(input logic [59:0] y, input int shift);
    logic [59:0] x;
    x = y;
    for (int total = shift; total < 60; total += shift)
      x = x ^ (y >> total);
    return x;
  endfunction

  function automatic logic [59:0] undo_left(input logic [59:0] y, input int shift);
    logic [59:0] x;
    x = y;
    for (int total = shift; total < 60; total += shift)
      x = x ^ (y << total);
    return x;
  endfunction

  function automatic logic [59:0] unhash(input logic [59:0] hashed);
    logic [59:0] x;
    x = undo_right(hashed, 7);
    x = undo_left(x, 11);
    x = undo_right(x, 15);
    x = undo_right(x, 30);
    return x;
  endfunction

  function automatic logic [59:0] key_at(input int bank, input int row, input logic [48:0] remainder);
    return unhash({remainder, 8'(row), 3'(bank)});
  endfunction

  // reference: every version of a key in transfer order
  typedef struct {
    logic hit;
    logic [8:0] port;
    longint transfer_edge;
  } version_t;

  typedef struct {
    logic [59:0] key;
    longint taken_edge;
    logic bounded;
  } lookup_t;

  version_t    versions [logic [59:0]][$];
  int          seen_version [logic [59:0]];
  logic [87:0] pending [4][$];
  lookup_t     in_flight [$];
  longint      edge_count = 0;
  longint      reset_edge = 0;
  logic        visibility_bound = 1'b0;
  int          errors = 0;
  int          results = 0;
  int          result_hits = 0;
  int          mirror_errors = 0;
  logic        sampled_lookup_valid;
  logic [59:0] sampled_lookup_key;
  logic [3:0]  sampled_stream_valid;
  logic [3:0]  sampled_stream_ready;
  logic        sampled_reset_n;
  logic        no_effect [logic [59:0]];
  logic        result_hit_of [logic [59:0]];
  logic [8:0]  result_port_of [logic [59:0]];

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 30)
        $display("ERROR at edge %0d: %s", edge_count, message);
    end
  endtask

  function automatic int version_count(input logic [59:0] key);
    return versions.exists(key) ? versions[key].size() : 0;
  endfunction

  // the result of version index, 0 being the cleared table
  function automatic logic version_hit(input logic [59:0] key, input int index);
    return index == 0 ? 1'b0 : versions[key][index - 1].hit;
  endfunction

  function automatic logic [8:0] version_port(input logic [59:0] key, input int index);
    return index == 0 ? 9'd0 : versions[key][index - 1].port;
  endfunction

  // what the next edge takes and sees
  logic        sampled_result_valid;
  logic        sampled_result_hit;
  logic [8:0]  sampled_result_port;

  always @(negedge core_clk) begin
    sampled_lookup_valid = lookup_valid;
    sampled_lookup_key = lookup_key;
    sampled_stream_valid = stream_valid;
    sampled_stream_ready = stream_ready;
    sampled_reset_n = core_rst_n;
    sampled_result_valid = lookup_result_valid;
    sampled_result_hit = lookup_result_hit;
    sampled_result_port = lookup_result_port;
  end

  // judge a result against the versions its lookup may see
  task automatic judge(input lookup_t lookup, input logic hit, input logic [8:0] port);
    int low;
    int high;
    int matched;
    check(edge_count - lookup.taken_edge == LATENCY, $sformatf("latency %0d", edge_count - lookup.taken_edge));
    check(hit || port == 9'd0, "port not zero on a miss");
    high = 0;
    low = seen_version.exists(lookup.key) ? seen_version[lookup.key] : 0;
    for (int index = 1; index <= version_count(lookup.key); index++) begin
      if (versions[lookup.key][index - 1].transfer_edge <= lookup.taken_edge + 2)
        high = index;
      if (lookup.bounded && versions[lookup.key][index - 1].transfer_edge <= lookup.taken_edge - VISIBILITY
          && index > low)
        low = index;
    end
    matched = -1;
    for (int index = high; index >= low; index--) begin
      if (version_hit(lookup.key, index) == hit && (!hit || version_port(lookup.key, index) == port))
        matched = index;
    end
    check(matched >= 0, $sformatf("key %h hit %b port %0d matches no version from %0d to %0d",
                                  lookup.key, hit, port, low, high));
    if (matched >= 0)
      seen_version[lookup.key] = matched;
    result_hit_of[lookup.key] = hit;
    result_port_of[lookup.key] = port;
    if (hit)
      result_hits++;
    results++;
  endtask

  // transfers, lookups and results at the edge
  always @(posedge core_clk) begin
    logic [87:0] word;
    lookup_t     lookup;
    version_t    version;
    edge_count++;
    if (sampled_result_valid) begin
      if (in_flight.size() == 0)
        check(1'b0, "result without a lookup");
      else
        judge(in_flight.pop_front(), sampled_result_hit, sampled_result_port);
    end else begin
      check(!(in_flight.size() > 0 && edge_count - in_flight[0].taken_edge >= LATENCY), "result missing");
    end
    if (edge_count >= reset_edge + 3)
      check(!$isunknown({sampled_result_valid, sampled_result_hit, sampled_result_port, sampled_stream_ready, scan_out}),
            "a lookup, stream or scan output is unknown after reset");
    if (!sampled_reset_n) begin
      reset_edge = edge_count;
      in_flight.delete();
      versions.delete();
      seen_version.delete();
    end
    if (sampled_lookup_valid && edge_count >= reset_edge + 3) begin
      lookup.key = sampled_lookup_key;
      lookup.taken_edge = edge_count;
      lookup.bounded = visibility_bound;
      in_flight.push_back(lookup);
    end
    for (int stream = 0; stream < 4; stream++) begin
      if (sampled_stream_valid[stream] && sampled_stream_ready[stream]) begin
        word = pending[stream].pop_front();
        version.hit = word[2:0] == LEARN || word[2:0] == MOVE || word[2:0] == STATIC_ADD;
        version.port = version.hit ? word[27:19] : 9'd0;
        version.transfer_edge = edge_count;
        if (!no_effect.exists(unhash(word[87:28])))
          versions[unhash(word[87:28])].push_back(version);
      end
    end
  end

  // stream heads after the edge
  always @(posedge core_clk) begin
    #2;
    for (int stream = 0; stream < 4; stream++) begin
      stream_valid[stream] = pending[stream].size() > 0;
      stream_data[stream] = pending[stream].size() > 0 ? pending[stream][0] : 88'h0;
    end
  end

  always @(posedge core_clk) begin
    if (|dut.ev_mirror_error)
      mirror_errors++;
  end

  // macro activity of every bank
  int         macro_reads [8];
  int         macro_writes [8];
  int         clear_reads = 0;
  int         buffered_cycles [8];
  int         held_cycles [8];

  for (genvar bank = 0; bank < 8; bank++) begin : gen_probe
    always @(posedge core_clk) begin
      if (dut.gen_bank[bank].u_bank.u_low.ce && !dut.gen_bank[bank].u_bank.u_low.we) begin
        macro_reads[bank]++;
        if (!dut.gen_bank[bank].u_bank.clear_done)
          clear_reads++;
      end
      if ((dut.gen_bank[bank].u_bank.u_low.ce && dut.gen_bank[bank].u_bank.u_low.we) ||
          (dut.gen_bank[bank].u_bank.u_high.ce && dut.gen_bank[bank].u_bank.u_high.we))
        macro_writes[bank]++;
      if (dut.gen_bank[bank].u_bank.phase == PHASE_READ_DATA)
        buffered_cycles[bank]++;
      if (dut.gen_bank[bank].u_bank.phase == PHASE_BUFFERED)
        held_cycles[bank]++;
    end
  end

  // queue match against a cycle-exact reference, the stage 5 key against the queue of its cycle
  int match_compares = 0;
  int match_found = 0;
  int match_lane = 0;
  int match_retired = 0;

  for (genvar bank = 0; bank < 8; bank++) begin : gen_match_probe
    logic        owner;
    logic [7:0]  key_row;
    logic [48:0] key_remainder;
    logic        lane_equal;
    logic        head_retired;

    always @(posedge core_clk) begin
      owner <= dut.gen_bank[bank].u_bank.stage4_lookup;
      key_row <= dut.gen_bank[bank].u_bank.stage4_row;
      key_remainder <= dut.gen_bank[bank].u_bank.stage4_remainder;
      lane_equal <= dut.gen_bank[bank].u_bank.lane_valid &&
                    dut.gen_bank[bank].u_bank.lane_row == dut.gen_bank[bank].u_bank.stage4_row &&
                    dut.gen_bank[bank].u_bank.lane_remainder == dut.gen_bank[bank].u_bank.stage4_remainder;
      head_retired <= dut.gen_bank[bank].u_bank.retire && dut.gen_bank[bank].u_bank.count != 0 &&
                      dut.gen_bank[bank].u_bank.entries[0].row == dut.gen_bank[bank].u_bank.stage4_row &&
                      dut.gen_bank[bank].u_bank.entries[0].remainder == dut.gen_bank[bank].u_bank.stage4_remainder;
    end

    always @(negedge core_clk) begin
      logic       expected_match;
      logic       expected_hit;
      logic [8:0] expected_port;
      if (dut.core_rst_sync_n === 1'b1 && owner === 1'b1 && !$isunknown(dut.gen_bank[bank].u_bank.count)) begin
        expected_match = 1'b0;
        expected_hit = 1'b0;
        expected_port = 9'd0;
        for (int index = 0; index < DEPTH; index++) begin
          if (index < int'(dut.gen_bank[bank].u_bank.count) &&
              dut.gen_bank[bank].u_bank.entries[index].row == key_row &&
              dut.gen_bank[bank].u_bank.entries[index].remainder == key_remainder) begin
            expected_match = 1'b1;
            expected_hit = dut.gen_bank[bank].u_bank.entries[index].operation inside {LEARN, MOVE, STATIC_ADD};
            expected_port = dut.gen_bank[bank].u_bank.entries[index].port;
          end
        end
        check(dut.gen_bank[bank].u_bank.match === expected_match &&
              dut.gen_bank[bank].u_bank.match_hit === expected_hit &&
              (!expected_match || dut.gen_bank[bank].u_bank.match_port === expected_port),
              $sformatf("bank %0d queue match %b hit %b port %0d, the queue of the cycle gives %b %b %0d", bank,
                        dut.gen_bank[bank].u_bank.match, dut.gen_bank[bank].u_bank.match_hit,
                        dut.gen_bank[bank].u_bank.match_port, expected_match, expected_hit, expected_port));
        match_compares++;
        if (expected_match)
          match_found++;
        if (lane_equal)
          match_lane++;
        if (head_retired)
          match_retired++;
      end else if (dut.core_rst_sync_n === 1'b1 && owner === 1'b0) begin
        check(dut.gen_bank[bank].u_bank.match === 1'b0 && dut.gen_bank[bank].u_bank.match_hit === 1'b0,
              $sformatf("bank %0d presents a queue match without a stage 5 lookup", bank));
      end
    end
  end

  // a way as stored in the macros
  function automatic logic [63:0] stored_way(input int bank, input int row, input int way);
    logic [127:0] half;
    case (bank)
      0: half = way < 2 ? dut.gen_bank[0].u_bank.u_low.u_macro.rows[row] : dut.gen_bank[0].u_bank.u_high.u_macro.rows[row];
      1: half = way < 2 ? dut.gen_bank[1].u_bank.u_low.u_macro.rows[row] : dut.gen_bank[1].u_bank.u_high.u_macro.rows[row];
      2: half = way < 2 ? dut.gen_bank[2].u_bank.u_low.u_macro.rows[row] : dut.gen_bank[2].u_bank.u_high.u_macro.rows[row];
      3: half = way < 2 ? dut.gen_bank[3].u_bank.u_low.u_macro.rows[row] : dut.gen_bank[3].u_bank.u_high.u_macro.rows[row];
      4: half = way < 2 ? dut.gen_bank[4].u_bank.u_low.u_macro.rows[row] : dut.gen_bank[4].u_bank.u_high.u_macro.rows[row];
      5: half = way < 2 ? dut.gen_bank[5].u_bank.u_low.u_macro.rows[row] : dut.gen_bank[5].u_bank.u_high.u_macro.rows[row];
      6: half = way < 2 ? dut.gen_bank[6].u_bank.u_low.u_macro.rows[row] : dut.gen_bank[6].u_bank.u_high.u_macro.rows[row];
      default: half = way < 2 ? dut.gen_bank[7].u_bank.u_low.u_macro.rows[row] : dut.gen_bank[7].u_bank.u_high.u_macro.rows[row];
    endcase
    return way % 2 == 0 ? half[63:0] : half[127:64];
  endfunction

  // the key's entry in the macros: valid, static, port and a single way
  task automatic expect_stored(input logic [59:0] key, input logic valid, input logic is_static,
                               input logic [8:0] port, input string name);
    logic [59:0] hashed;
    logic [63:0] entry;
    int          found;
    hashed = hash(key);
    found = 0;
    for (int way = 0; way < 4; way++) begin
      entry = stored_way(hashed[2:0], hashed[10:3], way);
      if (entry[58] && entry[48:0] == hashed[59:11]) begin
        found++;
        check(valid && entry[59] == is_static && entry[57:49] == port && entry[63:60] == 4'b0,
              $sformatf("%s: way %0d holds static %b port %0d", name, way, entry[59], entry[57:49]));
      end
    end
    check(found == (valid ? 1 : 0), $sformatf("%s: key in %0d ways", name, found));
  endtask

  // drivers
  task automatic send(input logic [59:0] key, input logic [2:0] operation, input logic [8:0] port);
    logic [59:0] hashed;
    hashed = hash(key);
    pending[hashed[4:3]].push_back({hashed, port, 16'(edge_count), operation});
  endtask

  task automatic lookup(input logic [59:0] key);
    @(posedge core_clk);
    #3;
    lookup_valid = 1'b1;
    lookup_key = key;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
      #3;
      lookup_valid = 1'b0;
    end
  endtask

  task automatic drain();
    while (pending[0].size() + pending[1].size() + pending[2].size() + pending[3].size() > 0)
      idle(1);
    idle(40);
  endtask

  task automatic reset_core();
    @(posedge core_clk);
    #3;
    core_rst_n = 1'b0;
    lookup_valid = 1'b0;
    for (int stream = 0; stream < 4; stream++)
      pending[stream].delete();
    idle(10);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_clear();
    while (!dut.clear_done)
      idle(1);
    idle(4);
  endtask

  // expect the final state of a key with lookups far apart
  task automatic expect_key(input logic [59:0] key, input logic hit, input logic [8:0] port, input string name);
    result_hit_of.delete(key);
    lookup(key);
    idle(LATENCY + 2);
    check(result_hit_of.exists(key), $sformatf("%s: no result", name));
    if (result_hit_of.exists(key))
      check(result_hit_of[key] == hit && (!hit || result_port_of[key] == port),
            $sformatf("%s: hit %b port %0d, expected hit %b port %0d", name, result_hit_of[key],
                      result_port_of[key], hit, port));
  endtask

  function automatic logic result_is(input logic [59:0] key, input logic hit, input logic [8:0] port);
    if (!result_hit_of.exists(key))
      return 1'b0;
    return result_hit_of[key] == hit && (!hit || result_port_of[key] == port);
  endfunction

  logic [59:0] key_a;
  logic [59:0] key_b;
  logic [59:0] key_c;
  logic [59:0] key_d;
  logic [59:0] key_e;
  logic [59:0] key_j;
  logic [59:0] key_k;
  logic [59:0] keys [$];
  logic        present [logic [59:0]];
  logic        fixed [logic [59:0]];
  logic [8:0]  port_of [logic [59:0]];
  logic [8:0]  last_port;
  int          reads_before;
  int          writes_before;
  int          results_before;
  int          misses;

  // lookups that keep bank 2 busy, each to another row than the one before
  task automatic starve(input int cycles);
    for (int count = 0; count < cycles; count++)
      lookup(key_at(2, 30 + count % 2, 49'h5));
  endtask

  initial begin
    reg_rst_n = 1'b0;
    idle(10);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // the clear: every lookup misses, no lookup reads and no stream is ready
    key_a = key_at(0, 255, 49'h1_2345_6789_abcd);
    for (int count = 0; count < 300 && !dut.clear_done; count++) begin
      lookup(count % 2 == 0 ? key_a : key_at(count % 8, count % 256, 49'(count)));
      check(stream_ready == 4'b0000, "stream ready before the clear ends");
    end
    check(dut.clear_done, "the clear does not end");
    idle(12);
    check(clear_reads == 0, $sformatf("%0d macro reads during the clear", clear_reads));
    check(result_hits == 0, "a hit during the clear");
    $display("clear: %0d results, all misses, %0d macro reads during the clear", results, clear_reads);

    // latency of every bank, one lookup per cycle
    results_before = results;
    for (int round = 0; round < 4; round++)
      for (int bank = 0; bank < 8; bank++)
        lookup(key_at(bank, 17 * bank + round, 49'(bank * 1000 + round)));
    idle(12);
    check(results - results_before == 32, $sformatf("%0d results of 32 lookups", results - results_before));
    $display("latency: %0d lookups over all banks, each answered after exactly %0d cycles",
             results - results_before, LATENCY);

    // queue match while bank 2 is starved
    key_b = key_at(2, 20, 49'h0_aaaa_0000_0001);
    writes_before = macro_writes[2];
    send(key_b, LEARN, 9'd7);
    starve(12);
    lookup(key_b);
    starve(10);
    check(result_is(key_b, 1'b1, 9'd7), "LEARN in the queue does not give a hit");
    send(key_b, AGE, 9'd7);
    starve(6);
    lookup(key_b);
    starve(10);
    check(result_is(key_b, 1'b0, 9'd0), "the younger AGE in the queue does not give a miss");
    send(key_b, STATIC_ADD, 9'd9);
    last_port = 9'd9;
    for (int index = 3; index < DEPTH; index++) begin
      last_port = 9'(index + 8);
      send(key_b, MOVE, last_port);
    end
    starve(6);
    lookup(key_b);
    starve(10);
    check(result_is(key_b, 1'b1, last_port), "the youngest update of a full queue does not decide");
    check(macro_writes[2] == writes_before, "a starved bank wrote");
    idle(30);
    check(macro_writes[2] == writes_before + DEPTH, $sformatf("%0d writes after the starvation, expected %0d",
                                                              macro_writes[2] - writes_before, DEPTH));
    expect_key(key_b, 1'b1, last_port, "queue match, after the writes");
    $display("queue match: a full queue of %0d updates to one key decides, youngest first, then the macro does",
             DEPTH);

    // same-row reuse and write-through, one flow at line rate
    key_c = key_at(5, 77, 49'h1_0000_0000_0c0c);
    key_d = key_at(5, 77, 49'h1_0000_0000_0d0d);
    key_e = key_at(5, 77, 49'h1_0000_0000_0e0e);
    reads_before = macro_reads[5];
    writes_before = macro_writes[5];
    visibility_bound = 1'b1;
    for (int count = 0; count < 400; count++) begin
      case (count)
        10:  send(key_c, LEARN, 9'd1);
        40:  send(key_d, LEARN, 9'd2);
        70:  send(key_e, LEARN, 9'd3);
        100: send(key_e, MOVE, 9'd4);
        130: send(key_c, AGE, 9'd1);
        160: send(key_e, DELETE, 9'd4);
        190: send(key_c, STATIC_ADD, 9'd5);
        220: send(key_e, LEARN, 9'd6);
        250: send(key_e, MOVE, 9'd7);
        default: ;
      endcase
      lookup(count % 3 == 0 ? key_c : key_e);
    end
    idle(LATENCY + 2);
    visibility_bound = 1'b0;
    check(result_is(key_e, 1'b1, 9'd7), "the line-rate flow ends without MOVE 7");
    check(macro_reads[5] - reads_before == 1 + 9, $sformatf("%0d macro reads for 400 lookups of one row and 9 updates",
                                                           macro_reads[5] - reads_before));
    check(macro_writes[5] - writes_before == 9, "the flow kept the updates out");
    expect_key(key_c, 1'b1, 9'd5, "reuse, key c");
    expect_key(key_d, 1'b1, 9'd2, "reuse, key d");
    expect_key(key_e, 1'b1, 9'd7, "reuse, key e");
    $display("reuse: 400 lookups of one row read the macro once, 9 updates written through, none lost");

    // one write buffer: update reads followed by lookups, with rows 10 and 40 queued
    key_j = key_at(3, 10, 49'h0_0000_0000_1010);
    key_k = key_at(3, 40, 49'h0_0000_0000_4040);
    for (int round = 0; round < 16; round++) begin
      send(key_at(3, 10 + round % 8, 49'(round)), LEARN, 9'(round));
      send(key_at(3, 40 + round % 8, 49'(round)), LEARN, 9'(round + 100));
    end
    send(key_j, LEARN, 9'd21);
    send(key_k, LEARN, 9'd22);
    for (int count = 0; count < 600; count++) begin
      if ($urandom_range(99) < 55)
        lookup(key_at(3, 100 + count % 50, 49'h77));
      else
        idle(1);
    end
    drain();
    for (int round = 0; round < 16; round++) begin
      expect_key(key_at(3, 10 + round % 8, 49'(round)), 1'b1, 9'(round), "one write buffer, rows 10 to 17");
      expect_key(key_at(3, 40 + round % 8, 49'(round)), 1'b1, 9'(round + 100), "one write buffer, rows 40 to 47");
    end
    expect_key(key_j, 1'b1, 9'd21, "one write buffer, J");
    expect_key(key_k, 1'b1, 9'd22, "one write buffer, K");
    check(buffered_cycles[3] > 0 && held_cycles[3] > 0, "lookups never took the cycles after an update read");
    $display("write buffer: 34 updates behind random lookups, %0d and %0d cycles with merged data waiting, none lost",
             buffered_cycles[3], held_cycles[3]);

    // random traffic on a small key set, every lookup judged
    for (int bank = 0; bank < 8; bank++)
      for (int row = 0; row < 4; row++)
        for (int way = 0; way < 3; way++)
          keys.push_back(key_at(bank, 128 + row * 33, 49'(way + 1) << 40));
    foreach (keys[index]) begin
      present[keys[index]] = 1'b0;
      fixed[keys[index]] = 1'b0;
      port_of[keys[index]] = 9'd0;
    end
    drain();
    visibility_bound = 1'b1;
    results_before = results;
    for (int count = 0; count < 20000; count++) begin
      logic [59:0] key;
      if ($urandom_range(99) < 40) begin
        key = keys[$urandom_range(keys.size() - 1)];
        if (!present[key]) begin
          fixed[key] = $urandom_range(3) == 0;
          port_of[key] = 9'($urandom);
          send(key, fixed[key] ? STATIC_ADD : LEARN, port_of[key]);
          present[key] = 1'b1;
        end else if (!fixed[key] && $urandom_range(1) == 0) begin
          port_of[key] = port_of[key] + 9'd1;
          send(key, MOVE, port_of[key]);
        end else begin
          send(key, fixed[key] ? DELETE : AGE, port_of[key]);
          present[key] = 1'b0;
        end
      end
      if (pending[0].size() + pending[1].size() + pending[2].size() + pending[3].size() > 8)
        idle(1);
      else if ($urandom_range(99) < 90)
        lookup($urandom_range(3) == 0 ? keys[$urandom_range(keys.size() - 1)] :
               key_at($urandom_range(7), $urandom_range(255), 49'($urandom)));
      else
        idle(1);
    end
    drain();
    visibility_bound = 1'b0;
    foreach (keys[index]) begin
      expect_key(keys[index], present[keys[index]], port_of[keys[index]], "random traffic, final state");
      expect_stored(keys[index], present[keys[index]], fixed[keys[index]], port_of[keys[index]], "random traffic, macros");
    end
    $display("random traffic: %0d lookup results judged, final table checked in the macros", results - results_before);

    // updates that find no way change nothing and count as mirror errors
    for (int way = 0; way < 4; way++)
      send(key_at(4, 90, 49'(way + 1) << 20), way == 2 ? STATIC_ADD : LEARN, 9'(way + 30));
    drain();
    no_effect[key_at(4, 90, 49'h7 << 20)] = 1'b1;
    no_effect[key_at(4, 91, 49'h7 << 20)] = 1'b1;
    send(key_at(4, 90, 49'h7 << 20), LEARN, 9'd40);
    send(key_at(4, 91, 49'h7 << 20), MOVE, 9'd41);
    send(key_at(4, 91, 49'h7 << 20), AGE, 9'd41);
    send(key_at(4, 90, 49'h7 << 20), DELETE, 9'd40);
    drain();
    check(mirror_errors == 4, $sformatf("%0d mirror errors, expected 4", mirror_errors));
    mirror_errors = 0;
    for (int way = 0; way < 4; way++) begin
      expect_key(key_at(4, 90, 49'(way + 1) << 20), 1'b1, 9'(way + 30), "full bucket, unchanged");
      expect_stored(key_at(4, 90, 49'(way + 1) << 20), 1'b1, way == 2, 9'(way + 30), "full bucket, macros");
      check(hash(key_at(4, 90, 49'(way + 1) << 20)) == {49'(way + 1) << 20, 8'd90, 3'd4}, "bench hash");
    end
    for (int way = 0; way < 4; way++) begin
      logic [63:0] entry;
      entry = stored_way(4, 90, way);
      check(entry[48:0] == 49'(way + 1) << 20, $sformatf("full bucket: way %0d out of order", way));
    end
    expect_key(key_at(4, 90, 49'h7 << 20), 1'b0, 9'd0, "LEARN into a full bucket");
    expect_key(key_at(4, 91, 49'h7 << 20), 1'b0, 9'd0, "MOVE and AGE of an absent key");
    send(key_at(4, 90, 49'h2 << 20), AGE, 9'd31);
    send(key_at(4, 90, 49'h9 << 20), STATIC_ADD, 9'd45);
    drain();
    expect_stored(key_at(4, 90, 49'h9 << 20), 1'b1, 1'b1, 9'd45, "insert into the freed way 1");
    check(stored_way(4, 90, 1)[48:0] == 49'h9 << 20, "the insert does not take the lowest invalid way");
    $display("mirror errors: LEARN into a full bucket, MOVE, AGE and DELETE of absent keys counted, nothing changed");

    // updates to the bucket of a line-rate flow at every spacing and phase
    key_c = key_at(6, 200, 49'h1_5555_0000_0001);
    visibility_bound = 1'b1;
    for (int spacing = 1; spacing <= 8; spacing++) begin
      for (int offset = 0; offset < 8; offset++) begin
        for (int count = 0; count < offset + 4 * spacing + 70; count++) begin
          if (count == offset)
            send(key_c, LEARN, 9'(spacing));
          if (count == offset + spacing)
            send(key_c, MOVE, 9'(spacing + 100));
          if (count == offset + 2 * spacing)
            send(key_c, AGE, 9'(spacing + 100));
          if (count == offset + 3 * spacing)
            send(key_c, LEARN, 9'(spacing + 200));
          lookup(key_c);
        end
        idle(LATENCY + 2);
        check(result_is(key_c, 1'b1, 9'(spacing + 200)), $sformatf("flow at spacing %0d, offset %0d", spacing, offset));
        send(key_c, DELETE, 9'(spacing + 200));
        drain();
      end
    end
    visibility_bound = 1'b0;
    expect_key(key_c, 1'b0, 9'd0, "flow updates, after the last DELETE");
    $display("flow updates: LEARN, MOVE, AGE and LEARN at spacings 1 to 8 and 8 offsets, no older result after a newer one");

    // lookups in pairs on two rows of one bank while a LEARN arrives at every offset
    key_d = key_at(7, 60, 49'h1_6666_0000_0001);
    visibility_bound = 1'b1;
    for (int offset = 0; offset < 8; offset++) begin
      for (int count = 0; count < 80; count++) begin
        if (count == offset + 8)
          send(key_d, LEARN, 9'(offset + 1));
        lookup(count % 4 < 2 ? key_d : key_at(7, 61, 49'h9));
      end
      idle(LATENCY + 2);
      check(result_is(key_d, 1'b1, 9'(offset + 1)), $sformatf("paired lookups at offset %0d", offset));
      send(key_d, AGE, 9'(offset + 1));
      drain();
    end
    visibility_bound = 1'b0;
    $display("paired lookups: a LEARN at 8 offsets of the pattern, no miss after a hit");

    // a core reset in mid-traffic: no lookup hits an erased entry, and the first after the clear reads
    key_a = key_at(0, 255, 49'h1_2345_6789_abcd);
    key_e = key_at(0, 7, 49'h1_2345_6789_abcd);
    for (int run = 0; run < 10; run++) begin
      logic [59:0] flow_key;
      int          start;
      flow_key = run < 5 ? key_e : key_a;
      start = run % 5;
      send(key_a, LEARN, 9'd99);
      send(key_e, LEARN, 9'd98);
      drain();
      expect_key(key_a, 1'b1, 9'd99, "setup of the reset case, last row");
      expect_key(key_e, 1'b1, 9'd98, "setup of the reset case, same remainder");
      for (int count = 0; count < 20; count++)
        lookup(flow_key);
      @(posedge core_clk);
      #3;
      core_rst_n = 1'b0;
      repeat (10)
        lookup(flow_key);
      core_rst_n = 1'b1;
      results_before = result_hits;
      reads_before = macro_reads[0];
      while (!dut.clear_done && (start == 0 || 256 - int'(dut.gen_bank[0].u_bank.clear_row) > start))
        lookup(start == 0 ? flow_key : key_at(3, 3, 49'h3));
      for (int count = 0; count < 40; count++)
        lookup(flow_key);
      idle(LATENCY + 2);
      check(result_hits == results_before, $sformatf("reset run %0d: %0d hits on an erased key", run,
                                                     result_hits - results_before));
      check(macro_reads[0] - reads_before == 1, $sformatf("reset run %0d: %0d reads by the flow, expected 1", run,
                                                          macro_reads[0] - reads_before));
    end
    $display("reset: 10 flows across the end of the clear, from its start and from each of its last 4 cycles, all miss, one read each");

    check(mirror_errors == 0, $sformatf("%0d mirror errors", mirror_errors));
    check(match_lane > 0 && match_retired > 0, "the queue match reference saw no lane word or no retired head");
    $display("queue match reference: %0d stage 5 lookups, %0d matched, %0d with the key arriving on the lane, %0d with the head retired",
             match_compares, match_found, match_lane, match_retired);
    if (errors == 0) begin
      $display("PASS tb_datapath");
    end else begin
      $display("FAIL tb_datapath: %0d errors", errors);
      $fatal(1, "tb_datapath failed");
    end
    $finish;
  end

endmodule
