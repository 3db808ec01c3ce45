`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chains::*;

  localparam real PERIOD_NS = 10.0;
  localparam int EDGES = 2 * LONGEST + 4;

  logic        shift_clock = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // both clocks at the shift period and in phase, functional inputs held low
  always #(PERIOD_NS / 2) shift_clock = ~shift_clock;

  arles_l2t dut (
    .core_clk            (shift_clock),
    .core_rst_n          (1'b1),
    .reg_clk             (shift_clock),
    .reg_rst_n           (1'b1),
    .scan_en             (1'b1),
    .scan_mode           (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .lookup_valid        (1'b0),
    .lookup_key          ('0),
    .lookup_result_valid (),
    .lookup_result_hit   (),
    .lookup_result_port  (),
    .learn_valid         (1'b0),
    .learn_ready         (),
    .learn_key           ('0),
    .learn_port          ('0),
    .stream_in0_valid    (1'b0),
    .stream_in0_ready    (),
    .stream_in0_data     ('0),
    .stream_in1_valid    (1'b0),
    .stream_in1_ready    (),
    .stream_in1_data     ('0),
    .stream_in2_valid    (1'b0),
    .stream_in2_ready    (),
    .stream_in2_data     ('0),
    .stream_in3_valid    (1'b0),
    .stream_in3_ready    (),
    .stream_in3_data     ('0),
    .stream_out_valid    (),
    .stream_out_ready    (1'b0),
    .stream_out_data     (),
    .reg_req             (1'b0),
    .reg_write           (1'b0),
    .reg_addr            ('0),
    .reg_wdata           ('0),
    .reg_ack             (),
    .reg_rdata           ()
  );

  bit stream [CHAINS][EDGES];
  int errors [CHAINS];
  int checked [CHAINS];

  // Every flop starts unknown, so a chain's output must stay X until exactly its own length
  // in edges has passed. A shorter chain shows a known bit too early and a longer one too late.
  task automatic judge(int chain, int edge_count);
    logic expected;
    logic seen;
    int shifted;
    seen = scan_out[chain];
    shifted = edge_count - CHAIN_LENGTH[chain];
    expected = shifted < 0 ? 1'bx : stream[chain][shifted] ^ CHAIN_INVERTED[chain];
    checked[chain]++;
    if (seen !== expected) begin
      errors[chain]++;
      if (errors[chain] <= 3)
        $display("MISMATCH chain %0d after edge %0d: scan_out %b, expected %b", chain, edge_count, seen, expected);
    end
  endtask

  initial begin
    int failed;
    int total;

    // a walking pair first, then random bits
    foreach (stream[chain, position])
      stream[chain][position] = position < 4 ? position[1] : 1'($urandom);

    // sample after each edge, then drive the bit that the next edge takes
    for (int edge_count = 0; edge_count <= EDGES; edge_count++) begin
      #(PERIOD_NS * (edge_count == 0 ? 0.25 : 1.0));
      for (int chain = 0; chain < CHAINS; chain++) begin
        judge(chain, edge_count);
        if (edge_count < EDGES)
          scan_in[chain] = stream[chain][edge_count];
      end
    end

    failed = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %3d  inverted %0d  bits checked %4d  mismatches %0d", chain,
               CHAIN_LENGTH[chain], CHAIN_INVERTED[chain], checked[chain], errors[chain]);
      total += checked[chain];
      if (errors[chain] != 0)
        failed++;
    end
    if (failed != 0)
      $error("SCAN SHIFT FAIL: %0d of %0d chains mismatch", failed, CHAINS);
    else
      $display("SCAN SHIFT PASS: %0d chains, %0d bits checked", CHAINS, total);
    $finish;
  end

endmodule
