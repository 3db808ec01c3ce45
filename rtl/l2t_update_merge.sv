module l2t_update_merge #(
  parameter int WRITE_QUEUE_DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear_done,

  input  logic [3:0]       stream_valid,
  output logic [3:0]       stream_ready,
  input  logic [3:0][87:0] stream_data,

  output logic [7:0]       lane_valid,
  output logic [7:0][7:0]  lane_row,
  output logic [7:0][48:0] lane_remainder,
  output logic [7:0][8:0]  lane_port,
  output logic [7:0][2:0]  lane_operation,
  input  logic [7:0]       queue_release,

  output logic             ev_stream_stall,
  output logic [3:0]       ev_stream_drop
);

  localparam int CREDIT_WIDTH = $clog2(WRITE_QUEUE_DEPTH + 1);

  typedef struct packed {
    logic [7:0]  bank;
    logic [7:0]  row;
    logic [48:0] remainder;
    logic [8:0]  port;
    logic [15:0] timestamp;
    logic [2:0]  operation;
  } word_t;

  typedef struct packed {
    logic [7:0]  row;
    logic [48:0] remainder;
    logic [8:0]  port;
    logic [2:0]  operation;
  } update_t;

  function automatic logic older(input logic [15:0] first, input logic [15:0] second);
    logic [15:0] difference;
    difference = second - first;
    return difference != 16'd0 && !difference[15];
  endfunction

  // fixed tournament, 0 against 1 and 2 against 3, then the winners
  function automatic logic wins(
    input logic [1:0] stream,
    input logic [3:0] present,
    input logic       older_1_0,
    input logic       older_3_2,
    input logic       older_2_0,
    input logic       older_3_0,
    input logic       older_2_1,
    input logic       older_3_1
  );
    logic stream1_wins;
    logic stream3_wins;
    logic final_older;
    logic second_wins;
    logic [3:0] winner;
    stream1_wins = present[1] && (!present[0] || older_1_0);
    stream3_wins = present[3] && (!present[2] || older_3_2);
    case ({stream1_wins, stream3_wins})
      2'b00:   final_older = older_2_0;
      2'b01:   final_older = older_3_0;
      2'b10:   final_older = older_2_1;
      default: final_older = older_3_1;
    endcase
    second_wins = (present[2] || present[3]) && (!(present[0] || present[1]) || final_older);
    winner[0] = !second_wins && present[0] && !stream1_wins;
    winner[1] = !second_wins && stream1_wins;
    winner[2] = second_wins && !stream3_wins;
    winner[3] = second_wins && stream3_wins;
    return winner[stream];
  endfunction

  word_t [3:0] head;
  logic  [3:0] head_valid;
  logic  [3:0] pop;
  logic  [3:0] drop;

  // receive buffers of two words, the head always in slot 0
  for (genvar stream = 0; stream < 4; stream++) begin : gen_stream
    word_t      incoming;
    word_t      slot0;
    word_t      slot1;
    logic       slot0_clk;
    logic       slot1_clk;
    logic       known_operation;
    logic       own_partition;
    logic       transfer;
    logic       push;
    logic [1:0] count;
    logic [1:0] count_if_push;
    logic [1:0] count_if_none;
    logic       ready_if_push;
    logic       ready_if_none;

    always_comb begin
      incoming.bank = 8'b1 << stream_data[stream][30:28];
      incoming.row = stream_data[stream][38:31];
      incoming.remainder = stream_data[stream][87:39];
      incoming.port = stream_data[stream][27:19];
      incoming.timestamp = stream_data[stream][18:3];
      incoming.operation = stream_data[stream][2:0];
    end

    assign known_operation = incoming.operation >= 3'd1 && incoming.operation <= 3'd5;
    assign own_partition = stream_data[stream][32:31] == 2'(stream);
    assign transfer = stream_valid[stream] && stream_ready[stream];
    assign push = transfer && known_operation && own_partition;
    assign drop[stream] = transfer && !(known_operation && own_partition);

    // The slot gates' enables hold no port input: the stream's valid and data reach only the count,
    // the ready and the slots' data pins. A slot takes the incoming word in every cycle in which it
    // is free to, and the count alone says whether the word is held: slot 0 while the buffer is
    // empty or its head leaves, slot 1 while one word is held and stays. A word that is not pushed
    // is loaded into a slot that the count does not cover, and it is never read from there. Slot 1
    // is not loaded with two words held, since the ready is low then and no word arrives, nor when
    // the one word held leaves, since a word that arrives then goes to slot 0.
    l2t_clock_gate u_slot0_gate (
      .clk         (clk),
      .enable      (count == 2'd0 || pop[stream]),
      .test_enable (scan_en),
      .gated_clk   (slot0_clk)
    );

    l2t_clock_gate u_slot1_gate (
      .clk         (clk),
      .enable      (count == 2'd1 && !pop[stream]),
      .test_enable (scan_en),
      .gated_clk   (slot1_clk)
    );

    always_ff @(posedge slot0_clk) begin
      slot0 <= count == 2'd2 ? slot1 : incoming;
    end

    always_ff @(posedge slot1_clk) begin
      slot1 <= incoming;
    end

    // The next count and ready are formed for both values of the push from the block's own state,
    // and the push, which the stream's pins decide, drives only the last select.
    assign count_if_push = count + 2'd1 - 2'(pop[stream]);
    assign count_if_none = count - 2'(pop[stream]);
    assign ready_if_push = clear_done && (pop[stream] || count == 2'd0);
    assign ready_if_none = clear_done && (pop[stream] || count == 2'd0 || count == 2'd1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= 2'd0;
        stream_ready[stream] <= 1'b0;
      end else begin
        count <= push ? count_if_push : count_if_none;
        stream_ready[stream] <= push ? ready_if_push : ready_if_none;
      end
    end

    assign head[stream] = slot0;
    assign head_valid[stream] = count != 2'd0;
  end

  // serial timestamp order between the heads
  logic older_1_0;
  logic older_3_2;
  logic older_2_0;
  logic older_3_0;
  logic older_2_1;
  logic older_3_1;

  assign older_1_0 = older(head[1].timestamp, head[0].timestamp);
  assign older_3_2 = older(head[3].timestamp, head[2].timestamp);
  assign older_2_0 = older(head[2].timestamp, head[0].timestamp);
  assign older_3_0 = older(head[3].timestamp, head[0].timestamp);
  assign older_2_1 = older(head[2].timestamp, head[1].timestamp);
  assign older_3_1 = older(head[3].timestamp, head[1].timestamp);

  // bank room from credits, returned one cycle after an entry leaves its queue
  logic [7:0] room;
  logic [7:0] take;

  for (genvar bank = 0; bank < 8; bank++) begin : gen_credit
    logic [CREDIT_WIDTH-1:0] credit;

    always_ff @(posedge clk) begin
      if (!rst_n)
        credit <= CREDIT_WIDTH'(WRITE_QUEUE_DEPTH);
      else
        credit <= credit - CREDIT_WIDTH'(take[bank]) + CREDIT_WIDTH'(queue_release[bank]);
    end

    assign room[bank] = credit != '0;
  end

  // each head runs the tournament of its own bank, so a pop needs no collection over banks
  for (genvar stream = 0; stream < 4; stream++) begin : gen_pop
    logic [3:0] present;

    for (genvar other = 0; other < 4; other++) begin : gen_present
      if (other == stream) begin : gen_self
        assign present[other] = head_valid[other];
      end else begin : gen_other
        assign present[other] = head_valid[other] && |(head[other].bank & head[stream].bank);
      end
    end

    assign pop[stream] = head_valid[stream] && |(room & head[stream].bank) &&
                         wins(2'(stream), present, older_1_0, older_3_2, older_2_0, older_3_0, older_2_1, older_3_1);
  end

  // one lane per bank
  for (genvar bank = 0; bank < 8; bank++) begin : gen_lane
    logic    [3:0] grant;
    logic          lane_clk;
    update_t       selected;
    update_t       lane;

    for (genvar stream = 0; stream < 4; stream++) begin : gen_grant
      assign grant[stream] = pop[stream] && head[stream].bank[bank];
    end

    assign take[bank] = |grant;

    always_comb begin
      selected = '0;
      for (int stream = 0; stream < 4; stream++) begin
        if (grant[stream]) begin
          selected.row = selected.row | head[stream].row;
          selected.remainder = selected.remainder | head[stream].remainder;
          selected.port = selected.port | head[stream].port;
          selected.operation = selected.operation | head[stream].operation;
        end
      end
    end

    l2t_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (take[bank]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n)
        lane_valid[bank] <= 1'b0;
      else
        lane_valid[bank] <= take[bank];
    end

    always_ff @(posedge lane_clk) begin
      lane <= selected;
    end

    assign lane_row[bank] = lane.row;
    assign lane_remainder[bank] = lane.remainder;
    assign lane_port[bank] = lane.port;
    assign lane_operation[bank] = lane.operation;
  end

  // events for the counters
  logic receiving;

  // ready follows clear_done one cycle late, so stalls count from that cycle on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      ev_stream_stall <= 1'b0;
      ev_stream_drop <= '0;
    end else begin
      receiving <= clear_done;
      ev_stream_stall <= receiving && |(stream_valid & ~stream_ready);
      ev_stream_drop <= drop;
    end
  end

endmodule
