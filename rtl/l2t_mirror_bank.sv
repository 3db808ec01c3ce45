module l2t_mirror_bank #(
  parameter int WRITE_QUEUE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         lookup_valid,
  input  logic [7:0]   lookup_row,
  input  logic         lookup_same_row,
  input  logic [48:0]  lookup_remainder,

  output logic [255:0] bucket,
  output logic [1:0]   bucket_load,
  output logic         bucket_empty,
  output logic         match,
  output logic         match_hit,
  output logic [8:0]   match_port,

  input  logic         lane_valid,
  input  logic [7:0]   lane_row,
  input  logic [48:0]  lane_remainder,
  input  logic [8:0]   lane_port,
  input  logic [2:0]   lane_operation,
  output logic         queue_release,

  output logic         clear_done,
  output logic         ev_mirror_error
);

  localparam int COUNT_WIDTH = $clog2(WRITE_QUEUE_DEPTH + 1);
  localparam logic [2:0] LEARN = 3'd1;
  localparam logic [2:0] MOVE = 3'd2;
  localparam logic [2:0] AGE = 3'd3;
  localparam logic [2:0] STATIC_ADD = 3'd4;
  localparam logic [2:0] DELETE = 3'd5;

  typedef struct packed {
    logic [7:0]  row;
    logic [48:0] remainder;
    logic [8:0]  port;
    logic [2:0]  operation;
  } update_t;

  typedef enum logic [2:0] {
    IDLE              = 3'd0,
    READ_ISSUED       = 3'd1,
    READ_DATA         = 3'd2,
    BUFFERED          = 3'd3,
    WRITE_FROM_READ   = 3'd4,
    WRITE_FROM_BUFFER = 3'd5
  } phase_t;

  // clear sweep after reset, one row per cycle
  logic [8:0] clear_row;
  logic       clearing;

  assign clearing = !clear_row[8];
  assign clear_done = clear_row[8];

  always_ff @(posedge clk) begin
    if (!rst_n)
      clear_row <= '0;
    else if (clearing)
      clear_row <= clear_row + 9'd1;
  end

  // stage 4, lookup mode fixed at the arbitration edge
  // a lookup reuses stage 6 only behind a lookup that read or reused, so the first one after
  // the clear reads
  logic       stage4_read;
  logic       stage4_reuse;
  logic       stage4_clear;
  logic [7:0] stage4_row;
  logic       lookup_read;
  logic       lookup_reuse;

  assign lookup_reuse = lookup_valid && !clearing && lookup_same_row && (stage4_read || stage4_reuse);
  assign lookup_read = lookup_valid && !clearing && !lookup_reuse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_read <= 1'b0;
      stage4_reuse <= 1'b0;
      stage4_clear <= 1'b0;
    end else begin
      stage4_read <= lookup_read;
      stage4_reuse <= lookup_reuse;
      stage4_clear <= lookup_valid && clearing;
    end
  end

  always_ff @(posedge clk) begin
    stage4_row <= lookup_row;
  end

  // stage 4 key for the queue match
  logic        key_clk;
  logic [48:0] stage4_remainder;

  l2t_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    stage4_remainder <= lookup_remainder;
  end

  // stage 5 mode
  logic stage5_read;
  logic stage5_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_read <= 1'b0;
      stage5_clear <= 1'b0;
    end else begin
      stage5_read <= stage4_read;
      stage5_clear <= stage4_clear;
    end
  end

  // write queue, oldest in entry 0
  logic [COUNT_WIDTH-1:0]             count;
  update_t [WRITE_QUEUE_DEPTH-1:0]    entries;
  update_t                            incoming;
  phase_t                             phase;
  logic                               write_now;
  logic                               retire;

  assign incoming.row = lane_row;
  assign incoming.remainder = lane_remainder;
  assign incoming.port = lane_port;
  assign incoming.operation = lane_operation;

  // an entry leaves at the edge at which the macro takes its write
  assign write_now = phase == WRITE_FROM_READ || phase == WRITE_FROM_BUFFER;
  assign retire = write_now;

  for (genvar index = 0; index < WRITE_QUEUE_DEPTH; index++) begin : gen_entry
    logic    entry_clk;
    logic    enqueue_here;
    update_t entry;
    update_t shifted;

    assign enqueue_here = lane_valid && 32'(count) - 32'(retire) == index;

    if (index + 1 < WRITE_QUEUE_DEPTH) begin : gen_shift
      assign shifted = entries[index + 1];
    end else begin : gen_last
      assign shifted = incoming;
    end

    l2t_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (retire || enqueue_here),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= enqueue_here ? incoming : shifted;
    end

    assign entries[index] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else
      count <= count + COUNT_WIDTH'(lane_valid) - COUNT_WIDTH'(retire);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_release <= 1'b0;
    else
      queue_release <= retire;
  end

  // queue match, the youngest match wins
  // the compare runs at stage 4 against the queue as it will stand after the macro edge, so the
  // word arriving on the lane at that edge is compared on its own and the head retired at that
  // edge is masked, and stage 5 only presents the registered result
  logic                         stage4_lookup;
  logic                         lane_match;
  logic [WRITE_QUEUE_DEPTH-1:0] entry_match;
  logic                         next_match;
  logic [2:0]                   next_operation;
  logic [8:0]                   next_port;
  logic                         next_hit;

  assign stage4_lookup = stage4_read || stage4_reuse || stage4_clear;
  assign lane_match = lane_valid && lane_row == stage4_row && lane_remainder == stage4_remainder;

  always_comb begin
    for (int index = 0; index < WRITE_QUEUE_DEPTH; index++)
      entry_match[index] = index < int'(count) && !(index == 0 && retire) &&
                           entries[index].row == stage4_row && entries[index].remainder == stage4_remainder;
  end

  always_comb begin
    next_match = lane_match;
    next_operation = lane_operation;
    next_port = lane_port;
    if (!lane_match) begin
      for (int index = 0; index < WRITE_QUEUE_DEPTH; index++) begin
        if (entry_match[index]) begin
          next_match = 1'b1;
          next_operation = entries[index].operation;
          next_port = entries[index].port;
        end
      end
    end
  end

  assign next_hit = next_operation == LEARN || next_operation == MOVE || next_operation == STATIC_ADD;

  // zero unless this bank holds the stage 5 lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match <= 1'b0;
      match_hit <= 1'b0;
    end else begin
      match <= stage4_lookup && next_match;
      match_hit <= stage4_lookup && next_match && next_hit;
    end
  end

  always_ff @(posedge clk) begin
    match_port <= stage4_lookup && next_match ? next_port : '0;
  end

  // macros, low half ways 0 and 1, high half ways 2 and 3
  logic [7:0]   address;
  logic         access_read;
  logic         access_clear;
  logic         low_enable;
  logic         low_write;
  logic         high_enable;
  logic         high_write;
  logic [127:0] write_low;
  logic [127:0] write_high;
  logic [127:0] read_low;
  logic [127:0] read_high;

  l2t_sram_256x128 u_low (
    .clk   (clk),
    .ce    (low_enable),
    .we    (low_write),
    .addr  (address),
    .wdata (write_low),
    .rdata (read_low)
  );

  l2t_sram_256x128 u_high (
    .clk   (clk),
    .ce    (high_enable),
    .we    (high_write),
    .addr  (address),
    .wdata (write_high),
    .rdata (read_high)
  );

  // merge of the head update into the bucket just read
  // every way is updated in parallel with the compares, so the compares only steer the last
  // select in front of the write data
  update_t      head;
  logic [255:0] read_bucket;
  logic [255:0] merged_bucket;
  logic [3:0]   way_valid;
  logic [3:0]   way_match;
  logic [3:0]   way_selected;
  logic         inserts;
  logic         moves;
  logic         removes;
  logic         merge_found;
  logic         merge_half;

  assign head = entries[0];
  assign inserts = head.operation == LEARN || head.operation == STATIC_ADD;
  assign moves = head.operation == MOVE;
  assign removes = head.operation == AGE || head.operation == DELETE;
  assign read_bucket = {read_high, read_low};

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_valid[way] = read_bucket[64 * way + 58];
      way_match[way] = read_bucket[64 * way + 58] && read_bucket[64 * way +: 49] == head.remainder;
    end
  end

  // lowest matching way, else for an insert the lowest invalid way
  always_comb begin
    way_selected = '0;
    for (int way = 3; way >= 0; way--) begin
      if (|way_match ? way_match[way] : inserts && !way_valid[way]) begin
        way_selected = '0;
        way_selected[way] = 1'b1;
      end
    end
  end

  assign merge_found = |way_match ? inserts || moves || removes : inserts && !(&way_valid);
  assign merge_half = way_selected[2] || way_selected[3];

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      logic [63:0] updated;
      if (inserts)
        updated = {4'b0, head.operation == STATIC_ADD, 1'b1, head.port, head.remainder};
      else if (moves)
        updated = {read_bucket[64 * way + 58 +: 6], head.port, read_bucket[64 * way +: 49]};
      else
        updated = '0;
      merged_bucket[64 * way +: 64] = way_selected[way] ? updated : read_bucket[64 * way +: 64];
    end
  end

  // write buffer, holding the merged half until its write and one cycle after it
  logic         read_data_cycle;
  logic         buffer_clk;
  logic [127:0] buffer_data;
  logic         buffer_half;
  logic         buffer_found;

  assign read_data_cycle = phase == READ_DATA || phase == WRITE_FROM_READ;

  l2t_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (read_data_cycle),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_data <= merge_half ? merged_bucket[255:128] : merged_bucket[127:0];
    buffer_half <= merge_half;
    buffer_found <= merge_found;
  end

  // macro pins, each macro with its own write data
  logic         write_from_read;
  logic         write_half;
  logic         write_enable;
  logic [127:0] stored_data;

  assign write_from_read = phase == WRITE_FROM_READ;
  assign write_half = write_from_read ? merge_half : buffer_half;
  assign write_enable = write_now && (write_from_read ? merge_found : buffer_found);
  assign low_write = access_clear || (write_enable && !write_half);
  assign high_write = access_clear || (write_enable && write_half);
  assign low_enable = access_read || low_write;
  assign high_enable = access_read || high_write;
  assign stored_data = access_clear ? '0 : buffer_data;
  assign write_low = write_from_read ? merged_bucket[127:0] : stored_data;
  assign write_high = write_from_read ? merged_bucket[255:128] : stored_data;

  // bank address register: clear, then lookup read, then write, then update read
  logic       waiting;
  logic [7:0] next_row;

  assign waiting = int'(count) > int'(retire);
  assign next_row = retire ? entries[1].row : entries[0].row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      access_read <= 1'b0;
      access_clear <= 1'b0;
    end else if (clearing) begin
      access_read <= 1'b0;
      access_clear <= 1'b1;
    end else if (lookup_read) begin
      access_read <= 1'b1;
      access_clear <= 1'b0;
      case (phase)
        READ_ISSUED:                        phase <= READ_DATA;
        READ_DATA:                          phase <= BUFFERED;
        WRITE_FROM_READ, WRITE_FROM_BUFFER: phase <= IDLE;
        default:                            phase <= phase;
      endcase
    end else begin
      access_clear <= 1'b0;
      case (phase)
        READ_ISSUED: begin
          access_read <= 1'b0;
          phase <= WRITE_FROM_READ;
        end
        READ_DATA, BUFFERED: begin
          access_read <= 1'b0;
          phase <= WRITE_FROM_BUFFER;
        end
        default: begin
          access_read <= waiting;
          phase <= waiting ? READ_ISSUED : IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (clearing)
      address <= clear_row[7:0];
    else if (lookup_read)
      address <= lookup_row;
    else if (phase == READ_ISSUED || phase == READ_DATA || phase == BUFFERED)
      address <= head.row;
    else
      address <= next_row;
  end

  // bucket to stage 6, with the half written at the reuse edge in place of its copy
  logic through;
  logic through_low;
  logic through_high;

  assign through = write_enable && stage4_reuse && stage4_row == address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      through_low <= 1'b0;
      through_high <= 1'b0;
    end else begin
      through_low <= through && !write_half;
      through_high <= through && write_half;
    end
  end

  assign bucket[127:0] = through_low ? buffer_data : read_low;
  assign bucket[255:128] = through_high ? buffer_data : read_high;
  assign bucket_load[0] = stage5_read || through_low;
  assign bucket_load[1] = stage5_read || through_high;
  assign bucket_empty = stage5_clear;

  // mirror error, an update that finds no way
  always_ff @(posedge clk) begin
    if (!rst_n)
      ev_mirror_error <= 1'b0;
    else
      ev_mirror_error <= read_data_cycle && !merge_found;
  end

  // the merge never offers an update to a full queue, and the depth stays in its range of 3 to 6
  always_ff @(posedge clk) begin
    if (rst_n && lane_valid)
      assert (int'(count) < WRITE_QUEUE_DEPTH);
    if (rst_n)
      assert (WRITE_QUEUE_DEPTH >= 3 && WRITE_QUEUE_DEPTH <= 6);
  end

endmodule
