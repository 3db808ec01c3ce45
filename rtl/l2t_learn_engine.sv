module l2t_learn_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        learn_valid,
  output logic        learn_ready,
  input  logic [59:0] learn_key,
  input  logic [8:0]  learn_port,
  output logic        msg_valid,
  input  logic        msg_ready,
  output logic [87:0] msg_data,
  input  logic [1:0]  pipe_id,
  input  logic        learn_en,
  input  logic        aging_en,
  input  logic [15:0] aging_interval,
  input  logic [7:0]  aging_limit,
  input  logic        cmd_start,
  input  logic        cmd_op,
  input  logic [59:0] cmd_key,
  input  logic [8:0]  cmd_port,
  output logic        cmd_busy,
  output logic        cmd_done,
  output logic [1:0]  cmd_result,
  output logic        clear_done,
  output logic        ev_learn,
  output logic        ev_move,
  output logic        ev_age,
  output logic        ev_learn_drop
);

  localparam logic [1:0] KIND_LEARN = 2'd0;
  localparam logic [1:0] KIND_STATIC_ADD = 2'd1;
  localparam logic [1:0] KIND_DELETE = 2'd2;
  localparam logic [1:0] KIND_AGE = 2'd3;

  // timestamp
  logic [15:0] timestamp;

  always_ff @(posedge clk) begin
    if (!rst_n)
      timestamp <= '0;
    else
      timestamp <= timestamp + 16'd1;
  end

  // clear sweep
  logic [7:0] clear_row;
  logic       clearing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_row <= '0;
      clear_done <= 1'b0;
    end else if (clearing) begin
      clear_row <= clear_row + 8'd1;
      clear_done <= (clear_row == 8'hFF);
    end
  end

  assign clearing = !clear_done;

  // pipeline control, resolved further down
  logic issue_load;
  logic load_command;
  logic load_age;
  logic load_learn;

  // learn request intake
  logic [1:0]  intake_count;
  logic        intake_write_pointer;
  logic        intake_read_pointer;
  logic        intake_push;
  logic [59:0] intake_head_key;
  logic [8:0]  intake_head_port;
  logic [1:0]  intake_count_next;
  logic [1:0][68:0] intake_request;

  assign intake_push = learn_valid & learn_ready;
  assign intake_count_next = intake_count + {1'b0, intake_push} - {1'b0, load_learn};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_count <= '0;
      intake_write_pointer <= 1'b0;
      intake_read_pointer <= 1'b0;
      learn_ready <= 1'b0;
    end else begin
      intake_count <= intake_count_next;
      intake_write_pointer <= intake_write_pointer ^ intake_push;
      intake_read_pointer <= intake_read_pointer ^ load_learn;
      learn_ready <= clear_done & learn_en & !intake_count_next[1];
    end
  end

  // The entry at the write pointer takes the pins in every cycle in which the ready is high, since
  // the entry is free then, and the count and pointer alone say whether it holds a request; so no
  // port input reaches the gate's enable. A word taken without a push is never read.
  for (genvar entry = 0; entry < 2; entry++) begin : gen_intake
    logic        gated_clk;
    logic [68:0] request;

    l2t_clock_gate u_gate (
      .clk         (clk),
      .enable      (learn_ready && intake_write_pointer == entry[0]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk)
      request <= {learn_port, learn_key};

    assign intake_request[entry] = request;
  end

  assign {intake_head_port, intake_head_key} = intake_request[intake_read_pointer];

  // table command
  logic        command_waiting;
  logic        command_op;
  logic [59:0] command_key;
  logic [8:0]  command_port;
  logic        command_accept;
  logic        command_gated_clk;
  logic        command_finish;

  assign command_accept = cmd_start & !cmd_busy;

  l2t_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_accept),
    .test_enable (scan_en),
    .gated_clk   (command_gated_clk)
  );

  always_ff @(posedge command_gated_clk) begin
    command_op <= cmd_op;
    command_key <= cmd_key;
    command_port <= cmd_port;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_busy <= 1'b0;
      command_waiting <= 1'b0;
    end else begin
      // busy falls at the edge at which the register block sets DONE and RESULT from cmd_done
      cmd_busy <= command_accept | (cmd_busy & !cmd_done);
      command_waiting <= command_accept | (command_waiting & !load_command);
    end
  end

  // aging sweep timer and pointer
  logic [15:0] aging_timer;
  logic        aging_tick;
  logic        aging_due;
  logic [8:0]  aging_pointer;

  // intervals below 16 act as 16
  assign aging_tick = (aging_timer >= aging_interval) & (|aging_timer[15:4]);

  always_ff @(posedge clk) begin
    if (!rst_n || !aging_en || !clear_done) begin
      aging_timer <= 16'd1;
      aging_due <= 1'b0;
    end else begin
      aging_timer <= aging_tick ? 16'd1 : aging_timer + 16'd1;
      aging_due <= aging_tick | (aging_due & !load_age);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      aging_pointer <= '0;
    else if (load_age)
      aging_pointer <= aging_pointer + 9'd1;
  end

  // issue stage
  logic        issue_valid;
  logic        issue_go;
  logic        issue_free;
  logic [1:0]  issue_kind;
  logic        issue_drop;
  logic [59:0] issue_hashed;
  logic [8:0]  issue_port;
  logic        issue_gated_clk;
  logic [59:0] source_key;
  logic [59:0] source_hashed;
  logic [1:0]  source_kind;
  logic        group_source;
  logic [10:0] aging_address;

  assign issue_free = !issue_valid | issue_go;
  assign load_command = issue_free & command_waiting & clear_done;
  assign load_age = issue_free & !command_waiting & aging_due;
  assign load_learn = issue_free & !command_waiting & !aging_due & (intake_count != 2'd0);
  assign issue_load = load_command | load_age | load_learn;

  assign source_key = command_waiting ? command_key : intake_head_key;

  l2t_hash u_hash (
    .key    (source_key),
    .hashed (source_hashed)
  );

  always_comb begin
    if (command_waiting)
      source_kind = command_op ? KIND_DELETE : KIND_STATIC_ADD;
    else if (aging_due)
      source_kind = KIND_AGE;
    else
      source_kind = KIND_LEARN;
  end

  // group source keys
  assign group_source = (source_kind == KIND_LEARN) & source_key[40];

  // a visited bucket in hashed-key bit order (row 5:0, partition, pair, row 7:6)
  assign aging_address = {aging_pointer[6:1], pipe_id, aging_pointer[0], aging_pointer[8:7]};

  l2t_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gated_clk   (issue_gated_clk)
  );

  always_ff @(posedge issue_gated_clk) begin
    issue_kind <= source_kind;
    issue_drop <= ((source_kind != KIND_AGE) & (source_hashed[4:3] != pipe_id)) | group_source;
    issue_hashed <= (source_kind == KIND_AGE) ? {49'd0, aging_address} : source_hashed;
    issue_port <= command_waiting ? command_port : intake_head_port;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      issue_valid <= 1'b0;
    else
      issue_valid <= issue_load | (issue_valid & !issue_go);
  end

  // bucket read, with room reserved for the word it may send
  logic        merge_valid;
  logic        merge_writes;
  logic [1:0]  merge_kind;
  logic        merge_drop;
  logic        merge_revisit;
  logic [3:1]  merge_mask;
  logic [59:0] merge_hashed;
  logic [8:0]  merge_port;
  logic        merge_gated_clk;
  logic        merge_load;
  logic        revisit_valid;
  logic        revisit_go;
  logic [3:1]  revisit_mask;
  logic [10:0] revisit_address;
  logic [1:0]  message_count;
  logic        message_pop;
  logic [2:0]  message_occupancy;
  logic        message_room;
  logic        issue_pair_busy;

  assign merge_writes = merge_valid & !merge_drop;
  assign message_pop = msg_valid & msg_ready;
  assign message_occupancy = {1'b0, message_count} + {2'b0, merge_writes} - {2'b0, message_pop};
  assign message_room = (message_occupancy <= 3'd1);

  assign issue_pair_busy = merge_writes & (merge_hashed[2] == issue_hashed[2]);
  assign revisit_go = revisit_valid & message_room;
  assign issue_go = issue_valid & !revisit_valid & (issue_drop | (message_room & !issue_pair_busy));
  assign merge_load = revisit_go | issue_go;

  l2t_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_load),
    .test_enable (scan_en),
    .gated_clk   (merge_gated_clk)
  );

  always_ff @(posedge merge_gated_clk) begin
    merge_kind <= revisit_valid ? KIND_AGE : issue_kind;
    merge_drop <= !revisit_valid & issue_drop;
    merge_revisit <= revisit_valid;
    merge_mask <= revisit_mask;
    merge_hashed <= revisit_valid ? {49'd0, revisit_address} : issue_hashed;
    merge_port <= issue_port;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      merge_valid <= 1'b0;
    else
      merge_valid <= merge_load;
  end

  // macros of the two local pairs
  logic         read_pair;
  logic [7:0]   read_row;
  logic         read_any;
  logic [127:0] pair_rdata_low [2];
  logic [127:0] pair_rdata_high [2];
  logic [31:0]  pair_rdata_age [2];
  logic [1:0][127:0] pair_wdata_low;
  logic [1:0][127:0] pair_wdata_high;
  logic [1:0][31:0]  pair_wdata_age;
  logic [1:0]        pair_write;
  logic [1:0]        pair_ce;
  logic [1:0]        pair_we;
  logic [1:0][7:0]   pair_addr;

  assign read_pair = revisit_valid ? revisit_address[2] : issue_hashed[2];
  assign read_row = revisit_valid ? {revisit_address[1:0], revisit_address[10:5]} : {issue_hashed[1:0], issue_hashed[10:5]};
  assign read_any = revisit_go | (issue_go & !issue_drop);

  for (genvar pair = 0; pair < 2; pair++) begin : gen_pair
    assign pair_write[pair] = merge_writes & (merge_hashed[2] == pair[0]);
    assign pair_ce[pair] = clearing | pair_write[pair] | (read_any & (read_pair == pair[0]));
    assign pair_we[pair] = clearing | pair_write[pair];
    assign pair_addr[pair] = clearing ? clear_row
                           : pair_write[pair] ? {merge_hashed[1:0], merge_hashed[10:5]}
                           : read_row;
  end

  l2t_sram_256x128 u_pair0_low (
    .clk   (clk),
    .ce    (pair_ce[0]),
    .we    (pair_we[0]),
    .addr  (pair_addr[0]),
    .wdata (pair_wdata_low[0]),
    .rdata (pair_rdata_low[0])
  );

  l2t_sram_256x128 u_pair0_high (
    .clk   (clk),
    .ce    (pair_ce[0]),
    .we    (pair_we[0]),
    .addr  (pair_addr[0]),
    .wdata (pair_wdata_high[0]),
    .rdata (pair_rdata_high[0])
  );

  l2t_sram_256x128 u_pair1_low (
    .clk   (clk),
    .ce    (pair_ce[1]),
    .we    (pair_we[1]),
    .addr  (pair_addr[1]),
    .wdata (pair_wdata_low[1]),
    .rdata (pair_rdata_low[1])
  );

  l2t_sram_256x128 u_pair1_high (
    .clk   (clk),
    .ce    (pair_ce[1]),
    .we    (pair_we[1]),
    .addr  (pair_addr[1]),
    .wdata (pair_wdata_high[1]),
    .rdata (pair_rdata_high[1])
  );

  l2t_sram_256x32 u_age0 (
    .clk   (clk),
    .ce    (pair_ce[0]),
    .we    (pair_we[0]),
    .addr  (pair_addr[0]),
    .wdata (pair_wdata_age[0]),
    .rdata (pair_rdata_age[0])
  );

  l2t_sram_256x32 u_age1 (
    .clk   (clk),
    .ce    (pair_ce[1]),
    .we    (pair_we[1]),
    .addr  (pair_addr[1]),
    .wdata (pair_wdata_age[1]),
    .rdata (pair_rdata_age[1])
  );

  // compare and merge, from read data to write data in one cycle
  logic              is_learn;
  logic              is_static_add;
  logic              is_delete;
  logic              is_age;
  logic [63:0]       new_entry;
  logic [1:0]        pair_hit;
  logic [1:0]        pair_any_free;
  logic [1:0]        pair_match_static;
  logic [1:0]        pair_match_same_port;
  logic [1:0][3:0]   pair_age_mask;
  logic [1:0][3:0]   pair_age_way;
  logic [1:0][48:0]  pair_chosen_remainder;
  logic [1:0][8:0]   pair_chosen_port;

  assign is_learn = merge_writes & (merge_kind == KIND_LEARN);
  assign is_static_add = merge_writes & (merge_kind == KIND_STATIC_ADD);
  assign is_delete = merge_writes & (merge_kind == KIND_DELETE);
  assign is_age = merge_writes & (merge_kind == KIND_AGE);

  assign new_entry = {64{is_learn | is_static_add}} & {4'd0, is_static_add, 1'b1, merge_port, merge_hashed[59:11]};

  // each pair merges its own read data, so no pair select lies on the path to the macros
  for (genvar pair = 0; pair < 2; pair++) begin : gen_merge
    logic [255:0] bucket;
    logic [255:0] merged;
    logic [31:0]  merged_ages;
    logic [3:0]   way_valid;
    logic [3:0]   way_static;
    logic [3:0]   way_match;
    logic [3:0]   way_same_port;
    logic [3:0]   way_expired;
    logic [3:0]   free_way;
    logic [3:0]   age_mask;
    logic [3:0]   age_way;
    logic [3:0]   write_way;
    logic [3:0]   age_increment;
    logic         hit;

    assign bucket = {pair_rdata_high[pair], pair_rdata_low[pair]};

    for (genvar way = 0; way < 4; way++) begin : gen_way
      logic [63:0] entry;
      logic [7:0]  age;
      logic [7:0]  age_next;

      assign entry = bucket[64*way +: 64];
      assign age = pair_rdata_age[pair][8*way +: 8];
      assign age_next = age + 8'd1;
      assign way_valid[way] = entry[58];
      assign way_static[way] = entry[59];
      assign way_match[way] = way_valid[way] & (entry[48:0] == merge_hashed[59:11]);
      assign way_same_port[way] = (entry[57:49] == merge_port);
      assign way_expired[way] = way_valid[way] & !way_static[way] & (age >= aging_limit);
      assign merged[64*way +: 64] = write_way[way] ? new_entry : entry;
      assign merged_ages[8*way +: 8] = write_way[way] ? 8'd0 : (age_increment[way] ? age_next : age);
    end

    assign hit = |way_match;
    assign free_way = ~way_valid & (way_valid + 4'd1);
    assign age_mask = merge_revisit ? {merge_mask, 1'b0} : way_expired;
    assign age_way = age_mask & (~age_mask + 4'd1);

    // a static entry found by a learn request is left as it is
    assign write_way = ({4{is_learn}} & ((way_match & ~way_static) | (free_way & {4{!hit}})))
                     | ({4{is_static_add}} & (way_match | (free_way & {4{!hit}})))
                     | ({4{is_delete}} & way_match)
                     | ({4{is_age}} & age_way);

    assign age_increment = {4{is_age & !merge_revisit}} & way_valid & ~way_static & ~way_expired;

    assign pair_hit[pair] = hit;
    assign pair_any_free[pair] = !(&way_valid);
    assign pair_match_static[pair] = |(way_match & way_static);
    assign pair_match_same_port[pair] = |(way_match & way_same_port);
    assign pair_age_mask[pair] = age_mask;
    assign pair_age_way[pair] = age_way;

    always_comb begin
      pair_chosen_remainder[pair] = '0;
      pair_chosen_port[pair] = '0;
      for (int way = 0; way < 4; way++) begin
        pair_chosen_remainder[pair] = pair_chosen_remainder[pair] | ({49{write_way[way]}} & bucket[64*way +: 49]);
        pair_chosen_port[pair] = pair_chosen_port[pair] | ({9{write_way[way]}} & bucket[64*way+49 +: 9]);
      end
    end

    assign pair_wdata_low[pair] = clearing ? '0 : merged[127:0];
    assign pair_wdata_high[pair] = clearing ? '0 : merged[255:128];
    assign pair_wdata_age[pair] = clearing ? '0 : merged_ages;
  end

  // stream word
  logic        merge_pair;
  logic        hit;
  logic        any_free;
  logic [3:0]  age_mask;
  logic        learn_word;
  logic        move_word;
  logic        static_word;
  logic        delete_word;
  logic        age_word;
  logic        word_valid;
  logic [2:0]  word_op;
  logic [87:0] word;

  assign merge_pair = merge_hashed[2];
  assign hit = pair_hit[merge_pair];
  assign any_free = pair_any_free[merge_pair];
  assign age_mask = pair_age_mask[merge_pair];

  assign learn_word = is_learn & !hit & any_free;
  assign move_word = is_learn & hit & !pair_match_static[merge_pair] & !pair_match_same_port[merge_pair];
  assign static_word = is_static_add & (hit | any_free);
  assign delete_word = is_delete & hit;
  assign age_word = is_age & (|age_mask);
  assign word_valid = learn_word | move_word | static_word | delete_word | age_word;
  assign word_op = {static_word | delete_word, move_word | age_word, learn_word | age_word | delete_word};

  // an aged entry's key is rebuilt from its remainder and its bucket
  assign word = {is_age ? {pair_chosen_remainder[merge_pair], merge_hashed[10:0]} : merge_hashed,
                 (is_age | is_delete) ? pair_chosen_port[merge_pair] : merge_port,
                 timestamp,
                 word_op};

  // outgoing words
  logic        message_write_pointer;
  logic        message_read_pointer;
  logic [1:0][87:0] message_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_count <= '0;
      message_write_pointer <= 1'b0;
      message_read_pointer <= 1'b0;
    end else begin
      message_count <= message_count + {1'b0, word_valid} - {1'b0, message_pop};
      message_write_pointer <= message_write_pointer ^ word_valid;
      message_read_pointer <= message_read_pointer ^ message_pop;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : gen_message
    logic        gated_clk;
    logic [87:0] message;

    l2t_clock_gate u_gate (
      .clk         (clk),
      .enable      (merge_writes && message_write_pointer == entry[0]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk)
      message <= word;

    assign message_entry[entry] = message;
  end

  assign msg_valid = (message_count != 2'd0);
  assign msg_data = message_entry[message_read_pointer];

  // second and later passes of an aging visit that expires several ways
  logic [3:1] remaining_mask;
  logic       revisit_set;

  // the lowest way always goes in the first pass
  assign remaining_mask = age_mask[3:1] & ~pair_age_way[merge_pair][3:1];
  assign revisit_set = is_age & (|remaining_mask);

  always_ff @(posedge clk) begin
    if (!rst_n)
      revisit_valid <= 1'b0;
    else
      revisit_valid <= revisit_set | (revisit_valid & !revisit_go);
  end

  always_ff @(posedge clk) begin
    if (revisit_set) begin
      revisit_mask <= remaining_mask;
      revisit_address <= merge_hashed[10:0];
    end
  end

  // events and command completion
  logic command_drop;
  logic learn_drop;

  assign command_finish = merge_valid & ((merge_kind == KIND_STATIC_ADD) | (merge_kind == KIND_DELETE));
  assign command_drop = merge_drop;
  assign learn_drop = merge_valid & (merge_kind == KIND_LEARN) & (merge_drop | (!hit & !any_free));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_done <= 1'b0;
      cmd_result <= '0;
      ev_learn <= 1'b0;
      ev_move <= 1'b0;
      ev_age <= 1'b0;
      ev_learn_drop <= 1'b0;
    end else begin
      cmd_done <= command_finish;
      ev_learn <= learn_word;
      ev_move <= move_word;
      ev_age <= age_word;
      ev_learn_drop <= learn_drop;
      if (command_finish) begin
        if (command_drop)
          cmd_result <= 2'd3;
        else if (merge_kind == KIND_STATIC_ADD)
          cmd_result <= (hit | any_free) ? 2'd0 : 2'd2;
        else
          cmd_result <= hit ? 2'd0 : 2'd1;
      end
    end
  end

  // pipeline invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pair_write[0] && read_any && !read_pair));
      assert (!(pair_write[1] && read_any && read_pair));
      assert (!(clearing && (issue_valid || merge_valid)));
      assert (!(revisit_set && revisit_valid && !revisit_go));
      assert (!(message_count == 2'd2 && merge_writes && !message_pop));
    end
  end

endmodule
