module arles_l2t #(
  parameter int WRITE_QUEUE_DEPTH = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out,

  input  logic        lookup_valid,
  input  logic [59:0] lookup_key,
  output logic        lookup_result_valid,
  output logic        lookup_result_hit,
  output logic [8:0]  lookup_result_port,

  input  logic        learn_valid,
  output logic        learn_ready,
  input  logic [59:0] learn_key,
  input  logic [8:0]  learn_port,

  input  logic        stream_in0_valid,
  output logic        stream_in0_ready,
  input  logic [87:0] stream_in0_data,
  input  logic        stream_in1_valid,
  output logic        stream_in1_ready,
  input  logic [87:0] stream_in1_data,
  input  logic        stream_in2_valid,
  output logic        stream_in2_ready,
  input  logic [87:0] stream_in2_data,
  input  logic        stream_in3_valid,
  output logic        stream_in3_ready,
  input  logic [87:0] stream_in3_data,

  output logic        stream_out_valid,
  input  logic        stream_out_ready,
  output logic [87:0] stream_out_data,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // resets
  logic core_rst_sync_n;
  logic reg_rst_sync_n;

  l2t_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  l2t_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (reg_rst_sync_n)
  );

  // lookup pipeline
  logic [7:0]        bank_lookup_valid;
  logic [7:0]        bank_lookup_row;
  logic [7:0]        bank_lookup_same_row;
  logic [48:0]       bank_lookup_remainder;
  logic [7:0][255:0] bank_bucket;
  logic [7:0][1:0]   bank_bucket_load;
  logic [7:0]        bank_bucket_empty;
  logic [7:0]        bank_match;
  logic [7:0]        bank_match_hit;
  logic [7:0][8:0]   bank_match_port;
  logic              ev_lookup;
  logic              ev_hit;

  l2t_lookup u_lookup (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .scan_en               (scan_en),
    .lookup_valid          (lookup_valid),
    .lookup_key            (lookup_key),
    .lookup_result_valid   (lookup_result_valid),
    .lookup_result_hit     (lookup_result_hit),
    .lookup_result_port    (lookup_result_port),
    .bank_lookup_valid     (bank_lookup_valid),
    .bank_lookup_row       (bank_lookup_row),
    .bank_lookup_same_row  (bank_lookup_same_row),
    .bank_lookup_remainder (bank_lookup_remainder),
    .bank_bucket           (bank_bucket),
    .bank_bucket_load      (bank_bucket_load),
    .bank_bucket_empty      (bank_bucket_empty),
    .bank_match            (bank_match),
    .bank_match_hit        (bank_match_hit),
    .bank_match_port       (bank_match_port),
    .ev_lookup             (ev_lookup),
    .ev_hit                (ev_hit)
  );

  // update merge
  logic              clear_done;
  logic [7:0]        lane_valid;
  logic [7:0][7:0]   lane_row;
  logic [7:0][48:0]  lane_remainder;
  logic [7:0][8:0]   lane_port;
  logic [7:0][2:0]   lane_operation;
  logic [7:0]        queue_release;
  logic              ev_stream_stall;
  logic [3:0]        ev_stream_drop;

  l2t_update_merge #(
    .WRITE_QUEUE_DEPTH (WRITE_QUEUE_DEPTH)
  ) u_merge (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .clear_done      (clear_done),
    .stream_valid    ({stream_in3_valid, stream_in2_valid, stream_in1_valid, stream_in0_valid}),
    .stream_ready    ({stream_in3_ready, stream_in2_ready, stream_in1_ready, stream_in0_ready}),
    .stream_data     ({stream_in3_data, stream_in2_data, stream_in1_data, stream_in0_data}),
    .lane_valid      (lane_valid),
    .lane_row        (lane_row),
    .lane_remainder  (lane_remainder),
    .lane_port       (lane_port),
    .lane_operation  (lane_operation),
    .queue_release   (queue_release),
    .ev_stream_stall (ev_stream_stall),
    .ev_stream_drop  (ev_stream_drop)
  );

  // mirror banks
  logic [7:0] bank_clear_done;
  logic [7:0] ev_mirror_error;

  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
    l2t_mirror_bank #(
      .WRITE_QUEUE_DEPTH (WRITE_QUEUE_DEPTH)
    ) u_bank (
      .clk              (core_clk),
      .rst_n            (core_rst_sync_n),
      .scan_en          (scan_en),
      .lookup_valid     (bank_lookup_valid[bank]),
      .lookup_row       (bank_lookup_row),
      .lookup_same_row  (bank_lookup_same_row[bank]),
      .lookup_remainder (bank_lookup_remainder),
      .bucket           (bank_bucket[bank]),
      .bucket_load      (bank_bucket_load[bank]),
      .bucket_empty     (bank_bucket_empty[bank]),
      .match            (bank_match[bank]),
      .match_hit        (bank_match_hit[bank]),
      .match_port       (bank_match_port[bank]),
      .lane_valid       (lane_valid[bank]),
      .lane_row         (lane_row[bank]),
      .lane_remainder   (lane_remainder[bank]),
      .lane_port        (lane_port[bank]),
      .lane_operation   (lane_operation[bank]),
      .queue_release    (queue_release[bank]),
      .clear_done       (bank_clear_done[bank]),
      .ev_mirror_error  (ev_mirror_error[bank])
    );
  end

  // learn engine and stream out
  logic        learn_clear_done;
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
  logic        ev_learn;
  logic        ev_move;
  logic        ev_age;
  logic        ev_learn_drop;

  l2t_learn_engine u_learn (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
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
    .clear_done     (learn_clear_done),
    .ev_learn       (ev_learn),
    .ev_move        (ev_move),
    .ev_age         (ev_age),
    .ev_learn_drop  (ev_learn_drop)
  );

  l2t_stream_tx u_stream_tx (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .msg_valid        (msg_valid),
    .msg_ready        (msg_ready),
    .msg_data         (msg_data),
    .stream_out_valid (stream_out_valid),
    .stream_out_ready (stream_out_ready),
    .stream_out_data  (stream_out_data)
  );

  assign clear_done = &bank_clear_done && learn_clear_done;

  // register port
  logic        bridge_req;
  logic        bridge_write;
  logic [15:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  l2t_reg_bridge u_reg_bridge (
    .clk          (reg_clk),
    .rst_n        (reg_rst_sync_n),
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
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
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

endmodule
