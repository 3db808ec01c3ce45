`timescale 1ps/1ps

module update_merge_compare_tb;

  localparam int DEPTH = 4;

  logic clk = 1'b0;
  logic rst_n;
  logic clear_done;
  logic [3:0]       stream_valid;
  logic [3:0][87:0] stream_data;
  logic [7:0]       queue_release;

  logic [3:0]       ready_old, ready_new;
  logic [7:0]       lane_valid_old, lane_valid_new;
  logic [7:0][7:0]  row_old, row_new;
  logic [7:0][48:0] remainder_old, remainder_new;
  logic [7:0][8:0]  port_old, port_new;
  logic [7:0][2:0]  operation_old, operation_new;
  logic             stall_old, stall_new;
  logic [3:0]       drop_old, drop_new;

  l2t_update_merge_release13 #(.WRITE_QUEUE_DEPTH(DEPTH)) u_old (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .clear_done (clear_done),
    .stream_valid (stream_valid), .stream_ready (ready_old), .stream_data (stream_data),
    .lane_valid (lane_valid_old), .lane_row (row_old), .lane_remainder (remainder_old),
    .lane_port (port_old), .lane_operation (operation_old), .queue_release (queue_release),
    .ev_stream_stall (stall_old), .ev_stream_drop (drop_old)
  );

  l2t_update_merge #(.WRITE_QUEUE_DEPTH(DEPTH)) u_new (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .clear_done (clear_done),
    .stream_valid (stream_valid), .stream_ready (ready_new), .stream_data (stream_data),
    .lane_valid (lane_valid_new), .lane_row (row_new), .lane_remainder (remainder_new),
    .lane_port (port_new), .lane_operation (operation_new), .queue_release (queue_release),
    .ev_stream_stall (stall_new), .ev_stream_drop (drop_new)
  );

  always #420 clk = ~clk;

  // write queues behind the lanes, released at random
  int queued [8];
  int release_percent;

  // stimulus settings of the current phase
  int valid_percent;
  int drop_percent;
  int bank_spread;
  bit hold_word;
  bit x_when_idle;

  int cycle;
  logic [3:0] taken;
  int errors;
  int seed;
  bit four_state;

  // combinations of count, push, pop and drop seen on each stream of the design
  int seen [3][2][2][2];

  // cycles in which an empty buffer's head slot holds an unknown word
  int unknown_heads;

  function automatic logic [87:0] make_word(int stream, bit bad);
    logic [87:0] word;
    word = {$urandom, $urandom, $urandom};
    word[2:0] = 3'($urandom_range(1, 5));
    word[32:31] = 2'(stream);
    word[30:28] = 3'($urandom_range(0, bank_spread));
    if (bad) begin
      if ($urandom_range(0, 1) == 0) word[2:0] = $urandom_range(0, 1) == 0 ? 3'd0 : 3'($urandom_range(6, 7));
      else word[32:31] = 2'(stream) ^ 2'($urandom_range(1, 3));
    end
    return word;
  endfunction

  // drive after the edge: a held word stays until taken, as the stream protocol requires
  task automatic drive();
    for (int stream = 0; stream < 4; stream++) begin
      if (stream_valid[stream] && !taken[stream] && hold_word) continue;
      if ($urandom_range(0, 99) < valid_percent) begin
        stream_valid[stream] = 1'b1;
        stream_data[stream] = make_word(stream, $urandom_range(0, 99) < drop_percent);
      end else begin
        stream_valid[stream] = 1'b0;
        if (x_when_idle && four_state) stream_data[stream] = 'x;
        else stream_data[stream] = {$urandom, $urandom, $urandom};
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      queue_release[bank] = queued[bank] > 0 && $urandom_range(0, 99) < release_percent;
    end
  endtask

  task automatic compare();
    if (ready_old !== ready_new || lane_valid_old !== lane_valid_new || stall_old !== stall_new ||
        drop_old !== drop_new) begin
      $display("REVIEW ERROR cycle %0d: ready %b/%b lane_valid %b/%b stall %b/%b drop %b/%b (Release 1.3/design)",
               cycle, ready_old, ready_new, lane_valid_old, lane_valid_new, stall_old, stall_new,
               drop_old, drop_new);
      errors++;
    end
    for (int bank = 0; bank < 8; bank++) begin
      if (row_old[bank] !== row_new[bank] || remainder_old[bank] !== remainder_new[bank] ||
          port_old[bank] !== port_new[bank] || operation_old[bank] !== operation_new[bank]) begin
        $display("REVIEW ERROR cycle %0d: lane %0d row %h/%h remainder %h/%h port %h/%h operation %h/%h",
                 cycle, bank, row_old[bank], row_new[bank], remainder_old[bank], remainder_new[bank],
                 port_old[bank], port_new[bank], operation_old[bank], operation_new[bank]);
        errors++;
      end
      if (rst_n && lane_valid_new[bank] && ($isunknown(row_new[bank]) || $isunknown(remainder_new[bank]) ||
          $isunknown(port_new[bank]) || $isunknown(operation_new[bank]))) begin
        $display("REVIEW ERROR cycle %0d: lane %0d valid with an unknown word", cycle, bank);
        errors++;
      end
    end
  endtask

  // state of each stream just before the edge
  task automatic tally();
    int count [4];
    bit push [4];
    bit pop [4];
    bit drop [4];
    unknown_heads += int'(u_new.gen_stream[0].count == 2'd0 && $isunknown(u_new.gen_stream[0].slot0));
    unknown_heads += int'(u_new.gen_stream[1].count == 2'd0 && $isunknown(u_new.gen_stream[1].slot0));
    unknown_heads += int'(u_new.gen_stream[2].count == 2'd0 && $isunknown(u_new.gen_stream[2].slot0));
    unknown_heads += int'(u_new.gen_stream[3].count == 2'd0 && $isunknown(u_new.gen_stream[3].slot0));
    count[0] = u_new.gen_stream[0].count; push[0] = u_new.gen_stream[0].push;
    count[1] = u_new.gen_stream[1].count; push[1] = u_new.gen_stream[1].push;
    count[2] = u_new.gen_stream[2].count; push[2] = u_new.gen_stream[2].push;
    count[3] = u_new.gen_stream[3].count; push[3] = u_new.gen_stream[3].push;
    for (int stream = 0; stream < 4; stream++) begin
      pop[stream] = u_new.pop[stream];
      drop[stream] = u_new.drop[stream];
      if (rst_n && count[stream] <= 2) seen[count[stream]][push[stream]][pop[stream]][drop[stream]]++;
    end
  endtask

  task automatic run_cycles(int cycles, int reset_percent);
    for (int index = 0; index < cycles; index++) begin
      #400;
      compare();
      tally();
      taken = stream_valid & ready_old;
      for (int bank = 0; bank < 8; bank++) begin
        queued[bank] += int'(lane_valid_old[bank]) - int'(queue_release[bank]);
      end
      if (errors >= 20) begin
        $display("CASE update_merge_compare: failed, stopped at %0d errors", errors);
        $display("BENCH FAIL");
        $finish;
      end
      @(posedge clk);
      cycle++;
      #1;
      if ($urandom_range(0, 999) < reset_percent) begin
        rst_n = 1'b0;
        clear_done = 1'b0;
      end else if (!rst_n) begin
        rst_n = 1'b1;
      end else if (!clear_done && $urandom_range(0, 7) == 0) begin
        clear_done = 1'b1;
      end
      if (!rst_n) queued = '{default: 0};
      drive();
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    four_state = $test$plusargs("four_state");
    void'($urandom(seed));
    errors = 0;
    cycle = 0;
    seen = '{default: 0};
    unknown_heads = 0;
    queued = '{default: 0};
    rst_n = 1'b0;
    clear_done = 1'b0;
    stream_valid = '0;
    stream_data = four_state ? 'x : '0;
    queue_release = '0;
    valid_percent = 60;
    drop_percent = 20;
    bank_spread = 7;
    release_percent = 50;
    hold_word = 1'b1;
    x_when_idle = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // phases: full rate, drops, ready toggling under pressure, one bank, protocol-free valid
    for (int phase = 0; phase < 24; phase++) begin
      valid_percent = 30 + 10 * (phase % 8);
      drop_percent = (phase % 3) * 20;
      bank_spread = phase % 4 == 0 ? 0 : 7;
      release_percent = 10 + 20 * (phase % 5);
      hold_word = phase % 6 != 5;
      x_when_idle = phase % 2 == 0;
      run_cycles(4000, phase % 4 == 3 ? 4 : 0);
    end

    // every combination that the buffer can be in must have been reached
    for (int count = 0; count < 3; count++)
      for (int push = 0; push < 2; push++)
        for (int pop = 0; pop < 2; pop++)
          for (int drop = 0; drop < 2; drop++) begin
            bit reachable;
            reachable = !(push && drop) && !(count == 0 && pop) && !(count == 2 && (push || drop));
            $display("combination count %0d push %0d pop %0d drop %0d: %0d cycles", count, push, pop, drop,
                     seen[count][push][pop][drop]);
            if (reachable && seen[count][push][pop][drop] == 0) begin
              $display("REVIEW ERROR combination count %0d push %0d pop %0d drop %0d never reached", count, push,
                       pop, drop);
              errors++;
            end
            if (!reachable && seen[count][push][pop][drop] != 0) begin
              $display("REVIEW ERROR combination count %0d push %0d pop %0d drop %0d reached", count, push, pop,
                       drop);
              errors++;
            end
          end

    // in four states the idle data is unknown, and the design's empty buffers must have taken it
    $display("cycles with an unknown head slot in an empty buffer: %0d", unknown_heads);
    if (four_state && unknown_heads == 0) begin
      $display("REVIEW ERROR no empty buffer took unknown data, so the unknown case was not reached");
      errors++;
    end

    if (errors == 0) $display("CASE update_merge_compare: passed, %0d cycles%s", cycle, four_state ? ", four states" : "");
    else $display("CASE update_merge_compare: failed, %0d errors", errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
