module l2t_lookup (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             lookup_valid,
  input  logic [59:0]      lookup_key,
  output logic             lookup_result_valid,
  output logic             lookup_result_hit,
  output logic [8:0]       lookup_result_port,

  output logic [7:0]       bank_lookup_valid,
  output logic [7:0]       bank_lookup_row,
  output logic [7:0]       bank_lookup_same_row,
  output logic [48:0]      bank_lookup_remainder,

  input  logic [7:0][255:0] bank_bucket,
  input  logic [7:0][1:0]  bank_bucket_load,
  input  logic [7:0]       bank_bucket_empty,
  input  logic [7:0]       bank_match,
  input  logic [7:0]       bank_match_hit,
  input  logic [7:0][8:0]  bank_match_port,

  output logic             ev_lookup,
  output logic             ev_hit
);

  // stage 1, input register at the west edge
  logic        stage1_valid;
  logic [59:0] stage1_key;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= lookup_valid;
  end

  always_ff @(posedge clk) begin
    stage1_key <= lookup_key;
  end

  // stage 2, hashed key
  logic [59:0] hashed;
  logic        stage2_valid;
  logic [59:0] stage2_hashed;

  l2t_hash u_hash (
    .key    (stage1_key),
    .hashed (hashed)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
  end

  always_ff @(posedge clk) begin
    stage2_hashed <= hashed;
  end

  // stage 3, key at the crossbar
  logic [7:0]  stage3_bank_valid;
  logic [7:0]  stage3_same_row;
  logic [7:0]  stage3_row;
  logic [48:0] stage3_remainder;
  logic        stage3_valid;

  assign stage3_valid = |stage3_bank_valid;

  // one same-row flag per bank, so that each flop can be placed near its own bank's arbitration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_bank_valid <= '0;
      stage3_same_row <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        stage3_bank_valid[bank] <= stage2_valid && stage2_hashed[2:0] == 3'(bank);
        stage3_same_row[bank] <= stage2_valid && stage2_hashed[2:0] == 3'(bank) && stage3_bank_valid[bank] &&
                                 stage2_hashed[10:3] == stage3_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage3_row <= stage2_hashed[10:3];
    stage3_remainder <= stage2_hashed[59:11];
  end

  assign bank_lookup_valid = stage3_bank_valid;
  assign bank_lookup_row = stage3_row;
  assign bank_lookup_same_row = stage3_same_row;

  // stages 4 and 5, bank address and macro read
  logic        stage4_valid;
  logic [7:0]  stage4_bank_valid;
  logic [48:0] stage4_remainder;
  logic        stage5_valid;
  logic [7:0]  stage5_bank_valid;
  logic [48:0] stage5_remainder;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
      stage4_bank_valid <= '0;
      stage5_valid <= 1'b0;
      stage5_bank_valid <= '0;
    end else begin
      stage4_valid <= stage3_valid;
      stage4_bank_valid <= stage3_bank_valid;
      stage5_valid <= stage4_valid;
      stage5_bank_valid <= stage4_bank_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage4_remainder <= stage3_remainder;
    stage5_remainder <= stage4_remainder;
  end

  assign bank_lookup_remainder = stage3_remainder;

  // stage 6, bucket and queue match from the bank that holds the stage 5 lookup
  logic [255:0] selected_bucket;
  logic [1:0]   bucket_load;
  logic [8:0]   selected_port;
  logic         bucket_low_clk;
  logic         bucket_high_clk;
  logic         stage6_valid;
  logic [127:0] stage6_bucket_low;
  logic [127:0] stage6_bucket_high;
  logic [255:0] stage6_bucket;
  logic [48:0]  stage6_remainder;
  logic         stage6_empty;
  logic         stage6_match;
  logic         stage6_match_hit;
  logic [8:0]   stage6_match_port;

  // a one-hot AND-OR on the registered bank valid selects the bucket, and the other outputs are
  // zero in every bank but the one that holds the lookup
  always_comb begin
    selected_bucket = '0;
    bucket_load = '0;
    selected_port = '0;
    for (int bank = 0; bank < 8; bank++) begin
      selected_bucket = selected_bucket | ({256{stage5_bank_valid[bank]}} & bank_bucket[bank]);
      bucket_load = bucket_load | bank_bucket_load[bank];
      selected_port = selected_port | bank_match_port[bank];
    end
  end

  // a reused bucket holds, so each half loads only when read or written through
  l2t_clock_gate u_bucket_low_gate (
    .clk         (clk),
    .enable      (bucket_load[0]),
    .test_enable (scan_en),
    .gated_clk   (bucket_low_clk)
  );

  l2t_clock_gate u_bucket_high_gate (
    .clk         (clk),
    .enable      (bucket_load[1]),
    .test_enable (scan_en),
    .gated_clk   (bucket_high_clk)
  );

  always_ff @(posedge bucket_low_clk) begin
    stage6_bucket_low <= selected_bucket[127:0];
  end

  always_ff @(posedge bucket_high_clk) begin
    stage6_bucket_high <= selected_bucket[255:128];
  end

  assign stage6_bucket = {stage6_bucket_high, stage6_bucket_low};

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage6_valid <= 1'b0;
    else
      stage6_valid <= stage5_valid;
  end

  always_ff @(posedge clk) begin
    stage6_remainder <= stage5_remainder;
    stage6_empty <= |bank_bucket_empty;
    stage6_match <= |bank_match;
    stage6_match_hit <= |bank_match_hit;
    stage6_match_port <= selected_port;
  end

  // at most one bank presents a stage 5 lookup
  logic [7:0] bank_present;

  always_comb begin
    for (int bank = 0; bank < 8; bank++)
      bank_present[bank] = |bank_bucket_load[bank] || bank_bucket_empty[bank] || bank_match[bank];
  end

  always_ff @(posedge clk) begin
    if (rst_n)
      assert ($onehot0(bank_present));
  end

  // stage 7, remainder compare and hit select
  logic [3:0] way_hit;
  logic       bucket_hit;
  logic [8:0] bucket_port;
  logic       hit;
  logic [8:0] port;
  logic       stage7_valid;
  logic       stage7_hit;
  logic [8:0] stage7_port;

  always_comb begin
    for (int way = 0; way < 4; way++)
      way_hit[way] = stage6_bucket[64 * way + 58] && stage6_bucket[64 * way +: 49] == stage6_remainder;
  end

  always_comb begin
    bucket_port = stage6_bucket[64 * 3 + 49 +: 9];
    for (int way = 2; way >= 0; way--) begin
      if (way_hit[way])
        bucket_port = stage6_bucket[64 * way + 49 +: 9];
    end
  end

  assign bucket_hit = |way_hit;
  assign hit = stage6_match ? stage6_match_hit : !stage6_empty && bucket_hit;
  assign port = stage6_match ? stage6_match_port : bucket_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage7_valid <= 1'b0;
      stage7_hit <= 1'b0;
    end else begin
      stage7_valid <= stage6_valid;
      stage7_hit <= stage6_valid && hit;
    end
  end

  always_ff @(posedge clk) begin
    stage7_port <= hit ? port : 9'd0;
  end

  // stage 8, output register at the west edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_result_valid <= 1'b0;
      lookup_result_hit <= 1'b0;
    end else begin
      lookup_result_valid <= stage7_valid;
      lookup_result_hit <= stage7_hit;
    end
  end

  always_ff @(posedge clk) begin
    lookup_result_port <= stage7_hit ? stage7_port : 9'd0;
  end

  assign ev_lookup = lookup_result_valid;
  assign ev_hit = lookup_result_hit;

endmodule
