module tb_update_merge;

  localparam int DEPTH = 4;
  localparam int RANDOM_CYCLES = 20000;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             clear_done = 1'b0;
  logic [3:0]       stream_valid = '0;
  logic [3:0]       stream_ready;
  logic [3:0][87:0] stream_data = '0;
  logic [7:0]       lane_valid;
  logic [7:0][7:0]  lane_row;
  logic [7:0][48:0] lane_remainder;
  logic [7:0][8:0]  lane_port;
  logic [7:0][2:0]  lane_operation;
  logic [7:0]       queue_release = '0;
  logic             ev_stream_stall;
  logic [3:0]       ev_stream_drop;

  always #5 clk = ~clk;

  l2t_update_merge #(
    .WRITE_QUEUE_DEPTH (DEPTH)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .clear_done      (clear_done),
    .stream_valid    (stream_valid),
    .stream_ready    (stream_ready),
    .stream_data     (stream_data),
    .lane_valid      (lane_valid),
    .lane_row        (lane_row),
    .lane_remainder  (lane_remainder),
    .lane_port       (lane_port),
    .lane_operation  (lane_operation),
    .queue_release   (queue_release),
    .ev_stream_stall (ev_stream_stall),
    .ev_stream_drop  (ev_stream_drop)
  );

  // reference state, advanced once per clock edge
  logic [87:0] fifo [4][$];
  int          credit [8];
  int          occupancy [8];
  logic [3:0]  model_ready;
  logic        model_receiving;
  logic [7:0]  expect_lane_valid;
  logic [87:0] expect_lane_word [8];
  int          expect_lane_stream [8];
  logic [3:0]  expect_drop;
  logic [3:0]  transferred = '0;
  logic        expect_stall;
  int          errors = 0;
  int          words_accepted = 0;
  int          words_laned = 0;
  int          words_dropped = 0;
  int          stalls = 0;
  int          grants_seen [4];
  int          grant_log [$];

  function automatic logic serial_older(input logic [15:0] first, input logic [15:0] second);
    logic [15:0] difference;
    difference = second - first;
    return difference >= 16'd1 && difference <= 16'd32767;
  endfunction

  function automatic int match_pair(input int low, input int high, input logic [3:0] present,
                                    input logic [3:0][15:0] timestamp);
    if (!present[low])
      return high;
    if (!present[high])
      return low;
    return serial_older(timestamp[high], timestamp[low]) ? high : low;
  endfunction

  function automatic int tournament(input logic [3:0] present, input logic [3:0][15:0] timestamp);
    int winner;
    winner = match_pair(match_pair(0, 1, present, timestamp), match_pair(2, 3, present, timestamp),
                        present, timestamp);
    return present[winner] ? winner : -1;
  endfunction

  function automatic logic [87:0] make_word(input int stream, input int bank, input int row_high,
                                            input logic [48:0] remainder, input logic [8:0] port,
                                            input logic [15:0] timestamp, input logic [2:0] operation);
    logic [59:0] hashed;
    hashed = {remainder, 6'(row_high), 2'(stream), 3'(bank)};
    return {hashed, port, timestamp, operation};
  endfunction

  function automatic logic word_good(input int stream, input logic [87:0] word);
    return word[2:0] >= 3'd1 && word[2:0] <= 3'd5 && word[32:31] == 2'(stream);
  endfunction

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 20)
        $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // compare the outputs after an edge
  task automatic step();
    @(posedge clk);
    #2;
    check(stream_ready == model_ready, $sformatf("ready %b, expected %b", stream_ready, model_ready));
    check(ev_stream_drop == expect_drop, $sformatf("drop %b, expected %b", ev_stream_drop, expect_drop));
    check(ev_stream_stall == expect_stall, $sformatf("stall %b, expected %b", ev_stream_stall, expect_stall));
    for (int bank = 0; bank < 8; bank++) begin
      check(lane_valid[bank] == expect_lane_valid[bank],
            $sformatf("bank %0d lane valid %b, expected %b", bank, lane_valid[bank], expect_lane_valid[bank]));
      if (lane_valid[bank] && expect_lane_valid[bank]) begin
        check(lane_row[bank] == expect_lane_word[bank][38:31] &&
              lane_remainder[bank] == expect_lane_word[bank][87:39] &&
              lane_port[bank] == expect_lane_word[bank][27:19] &&
              lane_operation[bank] == expect_lane_word[bank][2:0],
              $sformatf("bank %0d lane word differs", bank));
        occupancy[bank]++;
        words_laned++;
        grants_seen[expect_lane_stream[bank]]++;
        check(occupancy[bank] <= DEPTH, $sformatf("bank %0d queue overflows", bank));
      end
    end
  endtask

  task automatic plan_edge();
    logic [3:0]       present;
    logic [3:0][15:0] timestamp;
    logic [3:0]       pop;
    logic [3:0]       push;
    logic [3:0]       drop;
    int               winner;
    int               size_next;

    pop = '0;
    transferred = stream_valid & model_ready;
    for (int bank = 0; bank < 8; bank++) begin
      for (int stream = 0; stream < 4; stream++) begin
        present[stream] = fifo[stream].size() > 0 && fifo[stream][0][30:28] == 3'(bank);
        timestamp[stream] = fifo[stream].size() > 0 ? fifo[stream][0][18:3] : 16'd0;
      end
      winner = credit[bank] > 0 ? tournament(present, timestamp) : -1;
      expect_lane_valid[bank] = winner >= 0;
      expect_lane_stream[bank] = winner;
      if (winner >= 0) begin
        expect_lane_word[bank] = fifo[winner][0];
        pop[winner] = 1'b1;
        grant_log.push_back(winner);
      end
      credit[bank] = credit[bank] - (winner >= 0 ? 1 : 0) + (queue_release[bank] ? 1 : 0);
    end

    for (int stream = 0; stream < 4; stream++) begin
      push[stream] = stream_valid[stream] && model_ready[stream] && word_good(stream, stream_data[stream]);
      drop[stream] = stream_valid[stream] && model_ready[stream] && !word_good(stream, stream_data[stream]);
      if (pop[stream])
        void'(fifo[stream].pop_front());
      if (push[stream]) begin
        fifo[stream].push_back(stream_data[stream]);
        words_accepted++;
      end
      if (drop[stream])
        words_dropped++;
    end

    expect_stall = model_receiving && |(stream_valid & ~model_ready);
    if (expect_stall)
      stalls++;
    expect_drop = drop;
    for (int stream = 0; stream < 4; stream++) begin
      size_next = fifo[stream].size();
      model_ready[stream] = clear_done && size_next < 2;
    end
    model_receiving = clear_done;
  endtask

  task automatic reset_model();
    for (int stream = 0; stream < 4; stream++)
      fifo[stream].delete();
    for (int bank = 0; bank < 8; bank++) begin
      credit[bank] = DEPTH;
      occupancy[bank] = 0;
      expect_lane_valid[bank] = 1'b0;
    end
    model_ready = '0;
    model_receiving = 1'b0;
    expect_drop = '0;
    expect_stall = 1'b0;
  endtask

  // one cycle: plan the edge from the driven inputs, then check it
  task automatic advance();
    plan_edge();
    step();
  endtask

  task automatic send(input int stream, input logic [87:0] word);
    logic taken;
    stream_valid[stream] = 1'b1;
    stream_data[stream] = word;
    taken = 1'b0;
    while (!taken) begin
      taken = model_ready[stream];
      advance();
    end
    stream_valid[stream] = 1'b0;
  endtask

  task automatic release_random(input int percent);
    for (int bank = 0; bank < 8; bank++) begin
      queue_release[bank] = 1'b0;
      if (occupancy[bank] > 0 && $urandom_range(99) < percent) begin
        queue_release[bank] = 1'b1;
        occupancy[bank]--;
      end
    end
  endtask

  int order_start;
  int first_grants [$];

  initial begin
    reset_model();

    // reset, then ready stays low until the clear ends
    repeat (4) @(posedge clk);
    #2;
    stream_valid = 4'b1111;
    for (int stream = 0; stream < 4; stream++)
      stream_data[stream] = make_word(stream, stream, 0, 49'(stream + 1), 9'd1, 16'd0, 3'd1);
    advance();
    check(stream_ready == 4'b0000, "ready high in reset");
    rst_n = 1'b1;
    repeat (20) begin
      advance();
      check(stream_ready == 4'b0000, "ready high before the clear ends");
    end
    clear_done = 1'b1;
    stream_valid = '0;
    advance();
    advance();
    check(stream_ready == 4'b1111, "ready low after the clear");
    $display("reset and clear: ready low in reset and for 20 cycles, high after the clear");

    // drop rules on every stream
    for (int stream = 0; stream < 4; stream++) begin
      send(stream, make_word(stream, 1, 3, 49'h1, 9'd4, 16'd7, 3'd0));
      send(stream, make_word(stream, 1, 3, 49'h1, 9'd4, 16'd7, 3'd6));
      send(stream, make_word(stream, 1, 3, 49'h1, 9'd4, 16'd7, 3'd7));
      send(stream, make_word((stream + 1) % 4, 2, 3, 49'h1, 9'd4, 16'd7, 3'd1));
      send(stream, make_word((stream + 2) % 4, 2, 3, 49'h1, 9'd4, 16'd7, 3'd5));
      advance();
      check(stream_ready[stream], "a dropped word holds the stream");
    end
    check(words_dropped == 20, $sformatf("%0d words dropped, expected 20", words_dropped));
    check(words_accepted == 0, $sformatf("%0d bad words accepted", words_accepted));
    send(1, make_word(1, 6, 3, 49'h5, 9'd4, 16'd7, 3'd5));
    advance();
    check(words_accepted == 1, "a good word after the drops is not accepted");
    repeat (4) begin
      release_random(100);
      advance();
    end
    queue_release = '0;
    $display("drop rules: %0d words dropped of 20 sent, the next good word accepted", words_dropped);

    // wrapped timestamps 0, 20000 and 40000 meet at a full bank
    for (int index = 0; index < DEPTH; index++)
      send(3, make_word(3, 0, index, 49'(100 + index), 9'd3, 16'd5, 3'd1));
    repeat (4)
      advance();
    check(credit[0] == 0, "bank 0 not full");
    stream_valid = 4'b0111;
    stream_data[0] = make_word(0, 0, 9, 49'h10, 9'd10, 16'd0, 3'd1);
    stream_data[1] = make_word(1, 0, 9, 49'h11, 9'd11, 16'd20000, 3'd1);
    stream_data[2] = make_word(2, 0, 9, 49'h12, 9'd12, 16'd40000, 3'd1);
    advance();
    stream_valid = '0;
    repeat (10) begin
      advance();
      check(lane_valid[0] == 1'b0, "bank 0 takes a word without room");
    end
    order_start = grant_log.size();
    for (int index = 0; index < 40; index++) begin
      release_random(index % 5 == 0 ? 100 : 0);
      advance();
    end
    for (int index = order_start; index < grant_log.size(); index++)
      first_grants.push_back(grant_log[index]);
    check(first_grants.size() == 3, "the three wrapped heads were not all granted");
    if (first_grants.size() >= 3)
      check(first_grants[0] == 2 && first_grants[1] == 0 && first_grants[2] == 1,
            $sformatf("grant order %0d %0d %0d, expected 2 0 1", first_grants[0], first_grants[1], first_grants[2]));
    $display("wrapped timestamps: grant order %p", first_grants);

    // a tie, timestamps 2^15 apart and 2^15 + 1 apart all go to the lower stream
    for (int index = 0; index < DEPTH; index++)
      send(3, make_word(3, 5, index, 49'(200 + index), 9'd3, 16'd5, 3'd2));
    repeat (4)
      advance();
    check(credit[5] == 0, "bank 5 not full");
    stream_valid = 4'b1111;
    stream_data[0] = make_word(0, 5, 9, 49'h20, 9'd20, 16'd100, 3'd1);
    stream_data[1] = make_word(1, 5, 9, 49'h21, 9'd21, 16'd100, 3'd1);
    stream_data[2] = make_word(2, 5, 9, 49'h22, 9'd22, 16'd32868, 3'd1);
    stream_data[3] = make_word(3, 5, 9, 49'h23, 9'd23, 16'd99, 3'd1);
    advance();
    stream_valid = '0;
    repeat (4)
      advance();
    order_start = grant_log.size();
    for (int index = 0; index < 40; index++) begin
      release_random(index % 5 == 0 ? 100 : 0);
      advance();
    end
    first_grants.delete();
    for (int index = order_start; index < grant_log.size(); index++)
      first_grants.push_back(grant_log[index]);
    check(first_grants.size() == 4, "the four tied heads were not all granted");
    if (first_grants.size() >= 4)
      check(first_grants[0] == 0 && first_grants[1] == 1 && first_grants[2] == 2 && first_grants[3] == 3,
            $sformatf("grant order %p, expected 0 1 2 3", first_grants));
    $display("ties and half-range timestamps: grant order %p", first_grants);

    // random traffic with random release and backpressure
    for (int count = 0; count < RANDOM_CYCLES; count++) begin
      for (int stream = 0; stream < 4; stream++) begin
        if (!stream_valid[stream] || transferred[stream]) begin
          stream_valid[stream] = $urandom_range(99) < 70;
          stream_data[stream] = make_word(stream, $urandom_range(7), $urandom_range(63), {$urandom, $urandom},
                                          9'($urandom), 16'($urandom), 3'($urandom_range(1, 5)));
          if (count % 1000 < 500)
            stream_data[stream][18:3] = 16'($urandom_range(3));
          if ($urandom_range(99) < 3)
            stream_data[stream][2:0] = 3'($urandom_range(7));
          if ($urandom_range(99) < 3)
            stream_data[stream][32:31] = 2'($urandom);
        end
      end
      release_random(count % 4000 < 2000 ? 60 : 20);
      advance();
    end
    stream_valid = '0;
    repeat (200) begin
      release_random(100);
      advance();
    end
    check(words_accepted == words_laned, $sformatf("%0d words accepted, %0d passed to banks", words_accepted, words_laned));
    $display("random traffic: %0d words accepted, %0d passed to banks, %0d dropped, %0d stall cycles",
             words_accepted, words_laned, words_dropped, stalls);
    $display("grants by stream: %0d %0d %0d %0d", grants_seen[0], grants_seen[1], grants_seen[2], grants_seen[3]);

    if (errors == 0) begin
      $display("PASS tb_update_merge");
    end else begin
      $display("FAIL tb_update_merge: %0d errors", errors);
      $fatal(1, "tb_update_merge failed");
    end
    $finish;
  end

endmodule
