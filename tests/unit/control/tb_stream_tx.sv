`timescale 1ns/1ps

module tb_stream_tx;

  logic clk = 1'b0;
  always #0.42 clk = ~clk;

  logic        rst_n;
  logic        msg_valid;
  logic        msg_ready;
  logic [87:0] msg_data;
  logic        stream_out_valid;
  logic        stream_out_ready;
  logic [87:0] stream_out_data;

  l2t_stream_tx dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .msg_valid        (msg_valid),
    .msg_ready        (msg_ready),
    .msg_data         (msg_data),
    .stream_out_valid (stream_out_valid),
    .stream_out_ready (stream_out_ready),
    .stream_out_data  (stream_out_data)
  );

  int errors = 0;
  int sent = 0;
  int received = 0;
  int busy_cycles = 0;
  bit held_valid = 1'b0;
  bit taken = 1'b0;
  logic [87:0] held_data;
  logic [87:0] expected [$];

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $error("stream tx: %s", what);
  endtask

  // every word leaves once, in order, and a held word does not change
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= !rst_n;
    if (!rst_n) begin
      if (reset_seen && stream_out_valid === 1'b1)
        fail("stream_out_valid high in reset");
      held_valid <= 1'b0;
    end else begin
      if (held_valid && (!stream_out_valid || stream_out_data !== held_data))
        fail("held word changed before it was taken");
      held_valid <= stream_out_valid & !stream_out_ready;
      held_data <= stream_out_data;
      taken <= msg_valid & msg_ready;
      if (msg_valid && msg_ready) begin
        expected.push_back(msg_data);
        sent++;
      end
      if (stream_out_valid && stream_out_ready) begin
        received++;
        if (expected.size() == 0)
          fail("word out that was never sent");
        else if (expected.pop_front() !== stream_out_data)
          fail("word out of order or changed");
      end
      if (stream_out_valid)
        busy_cycles++;
    end
  end

  task automatic run(input int cycles, input int valid_percent, input int ready_percent);
    repeat (cycles) begin
      @(negedge clk);
      if (!msg_valid || taken) begin
        msg_valid = ($urandom_range(99) < valid_percent);
        msg_data = {$urandom, $urandom, $urandom};
      end
      stream_out_ready = ($urandom_range(99) < ready_percent);
    end
  endtask

  initial begin
    #1ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    int start;
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    rst_n = 1'b0;
    msg_valid = 1'b0;
    msg_data = '0;
    stream_out_ready = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // a word in every cycle passes at full rate
    start = received;
    run(1000, 100, 100);
    if (received - start < 995)
      fail($sformatf("%0d words in 1000 cycles at full rate", received - start));
    run(5000, 60, 50);
    run(5000, 90, 20);
    run(2000, 100, 100);

    // reset drops the words held
    rst_n = 1'b0;
    msg_valid = 1'b0;
    expected.delete();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    run(2000, 70, 70);
    msg_valid = 1'b0;
    stream_out_ready = 1'b1;
    repeat (5) @(negedge clk);
    if (expected.size() != 0)
      fail($sformatf("%0d words never left", expected.size()));

    $display("sent %0d, received %0d", sent, received);
    if (errors == 0)
      $display("BENCH PASS stream tx");
    else
      $display("BENCH FAIL stream tx: %0d errors", errors);
    $finish;
  end

endmodule
