`timescale 1ns/1ps

module status_flags_monitor;

  arles_l2t_tb tb ();

  int errors;
  int edges;
  int cover_cause [8][8];
  int cover_drop_kind [4][2];
  int cover_banks_together;
  int cover_streams_together;
  int cover_clear_at_count;
  int cover_clears;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("REVIEW ERROR at %0t: %s", $realtime, text);
  endfunction

  // the events of each bank by the operation at the head of its queue
  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank_watch
    always @(posedge tb.dut.core_clk)
      if (tb.dut.core_rst_sync_n === 1'b1 && tb.dut.gen_bank[bank].u_bank.read_data_cycle === 1'b1 &&
          tb.dut.gen_bank[bank].u_bank.merge_found === 1'b0)
        cover_cause[tb.dut.gen_bank[bank].u_bank.head.operation][bank]++;
  end

  // the words dropped on each stream, by an unknown operation or another partition
  for (genvar stream = 0; stream < 4; stream++) begin : gen_stream_watch
    always @(posedge tb.dut.core_clk)
      if (tb.dut.core_rst_sync_n === 1'b1 && tb.dut.u_merge.gen_stream[stream].transfer === 1'b1 &&
          !(tb.dut.u_merge.gen_stream[stream].known_operation && tb.dut.u_merge.gen_stream[stream].own_partition))
        cover_drop_kind[stream][tb.dut.u_merge.gen_stream[stream].known_operation ? 1 : 0]++;
  end

  // each flag against its counter and the performed STATUS write, at every edge after core reset
  always @(posedge tb.dut.core_clk) begin
    logic        running;
    logic [7:0]  mirror_event;
    logic [3:0]  drop_event;
    logic [31:0] mirror_count;
    logic [31:0] drop_count;
    logic [1:0]  flags;
    logic [1:0]  cleared;
    logic [31:0] mirror_added;
    logic [31:0] drop_added;
    logic [1:0]  expected;

    running = tb.dut.core_rst_sync_n === 1'b1;
    mirror_event = tb.dut.u_registers.mirror_error_event;
    drop_event = tb.dut.u_registers.stream_drop_event;
    mirror_count = tb.dut.u_registers.gen_counter[6].count;
    drop_count = tb.dut.u_registers.gen_counter[8].count;
    flags = {tb.dut.u_registers.stream_drop, tb.dut.u_registers.mirror_error};
    cleared = (tb.dut.u_registers.write === 1'b1 && tb.dut.u_registers.bridge_addr[15:2] == 14'h0002) ?
              tb.dut.u_registers.bridge_wdata[3:2] : 2'b00;
    #0.001;
    if (running) begin
      edges++;
      mirror_added = tb.dut.u_registers.gen_counter[6].count - mirror_count;
      drop_added = tb.dut.u_registers.gen_counter[8].count - drop_count;
      if (mirror_added !== $countones(mirror_event))
        fail($sformatf("MIRROR_ERRORS added %0d for bank events %b", mirror_added, mirror_event));
      if (drop_added !== $countones(drop_event))
        fail($sformatf("STREAM_DROPS added %0d for stream events %b", drop_added, drop_event));
      expected[0] = (mirror_added != 0) | (flags[0] & !cleared[0]);
      expected[1] = (drop_added != 0) | (flags[1] & !cleared[1]);
      if ({tb.dut.u_registers.stream_drop, tb.dut.u_registers.mirror_error} !== expected)
        fail($sformatf("flags %b after an edge with counts %0d and %0d, clear %b and flags %b before, expected %b",
                       {tb.dut.u_registers.stream_drop, tb.dut.u_registers.mirror_error}, mirror_added, drop_added,
                       cleared, flags, expected));
      if ($countones(mirror_event) > 1)
        cover_banks_together++;
      if ($countones(drop_event) > 1)
        cover_streams_together++;
      if (cleared != 0)
        cover_clears++;
      if ((cleared[0] && mirror_added != 0) || (cleared[1] && drop_added != 0))
        cover_clear_at_count++;
    end
  end

  final begin
    string line;
    for (int bank = 0; bank < 8; bank++) begin
      line = $sformatf("COVER bank %0d mirror errors by operation 1 to 5:", bank);
      for (int operation = 1; operation <= 5; operation++)
        line = {line, $sformatf(" %0d", cover_cause[operation][bank])};
      $display("%s", line);
    end
    for (int stream = 0; stream < 4; stream++)
      $display("COVER stream %0d drops: unknown operation %0d, other partition %0d", stream,
               cover_drop_kind[stream][0], cover_drop_kind[stream][1]);
    $display("COVER edges with several bank events: %0d", cover_banks_together);
    $display("COVER edges with several stream events: %0d", cover_streams_together);
    $display("COVER STATUS clears performed: %0d, at a count of their flag: %0d", cover_clears, cover_clear_at_count);
    $display("MONITOR %0d edges watched, %0d errors", edges, errors);
    if (errors == 0)
      $display("MONITOR PASS");
    else
      $display("MONITOR FAIL");
  end

endmodule
