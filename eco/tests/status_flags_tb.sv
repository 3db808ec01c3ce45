`timescale 1ns/1ps

module status_flags_tb;
  import arles_l2t_tb_pkg::*;

  int unsigned seed;
  int          transfers;
  int          random_count;
  int          errors;
  int          checks;
  real         core_half;
  real         reg_half;

  logic        core_clk;
  logic        reg_clk;
  logic        core_rst_n;
  logic        reg_rst_n;
  logic        core_rst_sync_n;
  logic        reg_rst_sync_n;

  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        bridge_req;
  logic        bridge_write;
  logic [15:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  logic        clear_done;
  logic [7:0]  ev_mirror_error;
  logic [3:0]  ev_stream_drop;
  logic [5:0]  ev_single;
  logic        ev_stream_stall;

  // the register path of the block: both reset synchronizers, the bridge and the register block
  l2t_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (1'b0),
    .rst_out_n (core_rst_sync_n)
  );

  l2t_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .scan_mode (1'b0),
    .rst_out_n (reg_rst_sync_n)
  );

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
    .scan_en         (1'b0),
    .bridge_req      (bridge_req),
    .bridge_write    (bridge_write),
    .bridge_addr     (bridge_addr),
    .bridge_wdata    (bridge_wdata),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .pipe_id         (),
    .learn_en        (),
    .aging_en        (),
    .aging_interval  (),
    .aging_limit     (),
    .cmd_start       (),
    .cmd_op          (),
    .cmd_key         (),
    .cmd_port        (),
    .cmd_busy        (1'b0),
    .cmd_done        (1'b0),
    .cmd_result      (2'd0),
    .clear_done      (clear_done),
    .ev_lookup       (ev_single[0]),
    .ev_hit          (ev_single[1]),
    .ev_learn        (ev_single[2]),
    .ev_move         (ev_single[3]),
    .ev_age          (ev_single[4]),
    .ev_learn_drop   (ev_single[5]),
    .ev_mirror_error (ev_mirror_error),
    .ev_stream_stall (ev_stream_stall),
    .ev_stream_drop  (ev_stream_drop)
  );

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("REVIEW ERROR at %0t: %s", $realtime, text);
  endfunction

  // Core edges fall on multiples of half a core period and register edges on odd picoseconds, so
  // the two never meet in the simulator, and the register clock's phase slides across the core's.
  initial begin
    core_clk = 1'b0;
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    reg_clk = 1'b0;
    #0.131;
    forever #(reg_half) reg_clk = ~reg_clk;
  end

  // clear after core reset, as the block's banks give it
  int clear_count;
  always @(posedge core_clk) begin
    if (!core_rst_sync_n)
      clear_count <= 0;
    else if (clear_count < CLEAR_CYCLES)
      clear_count <= clear_count + 1;
  end
  assign clear_done = core_rst_sync_n && clear_count >= CLEAR_CYCLES;

  // the transfer that software has on the port
  logic        transfer_write;
  logic [15:0] transfer_addr;
  logic [31:0] transfer_data;
  logic        transfer_open;
  int          transfer_performed;
  logic        transfer_core_reset;
  logic        transfer_reg_reset;
  logic [31:0] last_expected;
  logic        last_checked;

  // Model of the flags and their counters on the core edges. A write is performed at the edge at
  // which core_ack rises; a read returns the state in the cycle before that edge.
  logic [7:0]  model_mirror_event;
  logic [3:0]  model_drop_event;
  logic [31:0] model_mirror_count;
  logic [31:0] model_drop_count;
  logic        model_mirror_flag;
  logic        model_drop_flag;
  logic        cleared_before [2];
  int          writes_in_access;

  int cover_bank_alone [8];
  int cover_stream_alone [4];
  int cover_banks_together;
  int cover_streams_together;
  int cover_both_flags;
  int cover_clear_same_edge [2];
  int cover_clear_before [2];
  int cover_clear_after [2];
  int cover_clear_beside_other [2];
  int cover_kept_by_zero [2];
  int cover_write_in_clear;
  int cover_read_at_count;
  int cover_core_reset_set;
  int cover_reg_reset_set;
  int cover_reg_reset_transfer;
  int cover_core_reset_transfer;

  always @(posedge core_clk) begin
    logic        reset_before;
    logic        ack_before;
    logic        write_before;
    logic        bridge_req_before;
    logic        first_stage_before;
    logic        bridge_write_before;
    logic [15:0] bridge_addr_before;
    logic [31:0] bridge_wdata_before;
    logic [7:0]  mirror_input;
    logic [3:0]  drop_input;
    logic        clear_done_before;
    logic        performed;
    logic        counted [2];
    logic        cleared [2];
    logic        flag [2];
    logic [31:0] expected;
    logic        checked;

    reset_before = !core_rst_sync_n;
    ack_before = core_ack;
    write_before = u_registers.write;
    bridge_req_before = bridge_req;
    first_stage_before = u_registers.u_request_sync.first_stage;
    bridge_write_before = bridge_write;
    bridge_addr_before = bridge_addr;
    bridge_wdata_before = bridge_wdata;
    mirror_input = ev_mirror_error;
    drop_input = ev_stream_drop;
    clear_done_before = clear_done;
    #0.001;
    performed = !reset_before && !ack_before && core_ack === 1'b1;

    // the held request, as the core sees it, and its one edge
    if (transfer_open && !reset_before && (bridge_req_before || first_stage_before || performed) &&
        {bridge_write_before, bridge_addr_before, bridge_wdata_before} !== {transfer_write, transfer_addr, transfer_data})
      fail($sformatf("held request %0b %h %h differs from the transfer %0b %h %h while the core sees it",
                     bridge_write_before, bridge_addr_before, bridge_wdata_before, transfer_write, transfer_addr, transfer_data));
    if (write_before === 1'b1 && !reset_before && !performed)
      fail("a write is applied at a core edge at which no access is performed");
    if (performed && transfer_write && write_before !== 1'b1)
      fail("a write is performed without its write term");

    if (reset_before) begin
      model_mirror_event = '0;
      model_drop_event = '0;
      model_mirror_count = '0;
      model_drop_count = '0;
      model_mirror_flag = 1'b0;
      model_drop_flag = 1'b0;
      cleared_before[0] = 1'b0;
      cleared_before[1] = 1'b0;
    end else begin
      counted[0] = |model_mirror_event;
      counted[1] = |model_drop_event;
      flag[0] = model_mirror_flag;
      flag[1] = model_drop_flag;
      for (int index = 0; index < 2; index++)
        cleared[index] = performed && transfer_write && transfer_addr[15:2] == REG_STATUS[15:2] && transfer_data[2 + index];

      // coverage of the causes and of the clear around a count
      for (int bank = 0; bank < 8; bank++)
        if (model_mirror_event == 8'(1 << bank))
          cover_bank_alone[bank]++;
      for (int stream = 0; stream < 4; stream++)
        if (model_drop_event == 4'(1 << stream))
          cover_stream_alone[stream]++;
      if ($countones(model_mirror_event) > 1)
        cover_banks_together++;
      if ($countones(model_drop_event) > 1)
        cover_streams_together++;
      if (counted[0] && counted[1])
        cover_both_flags++;
      for (int index = 0; index < 2; index++) begin
        if (cleared[index] && counted[index])
          cover_clear_same_edge[index]++;
        if (cleared[index] && !counted[index] && flag[index])
          cover_clear_before[index]++;
        if (cleared_before[index] && counted[index])
          cover_clear_after[index]++;
        if (cleared[index] && !counted[index] && counted[1 - index] && !cleared[1 - index])
          cover_clear_beside_other[index]++;
        if (performed && transfer_write && transfer_addr[15:2] == REG_STATUS[15:2] && !transfer_data[2 + index] && flag[index])
          cover_kept_by_zero[index]++;
        cleared_before[index] = cleared[index];
      end
      if (performed && transfer_write && transfer_addr[15:2] == REG_STATUS[15:2] && transfer_data[3:2] != 0 && !clear_done_before)
        cover_write_in_clear++;
      if (performed && !transfer_write && transfer_addr[15:2] == REG_STATUS[15:2] && (counted[0] || counted[1]))
        cover_read_at_count++;

      // the value read: the state before the edge
      checked = 1'b1;
      case (transfer_addr[15:2])
        REG_STATUS[15:2]: expected = {28'd0, flag[1], flag[0], 1'b0, clear_done_before};
        REG_MIRROR_ERRORS[15:2]: expected = model_mirror_count;
        REG_STREAM_DROPS[15:2]: expected = model_drop_count;
        default: begin
          expected = 'x;
          checked = 1'b0;
        end
      endcase
      if (performed && !transfer_write) begin
        last_expected = expected;
        last_checked = checked;
        checks++;
        if (checked && core_rdata !== expected)
          fail($sformatf("read of %h captured %h, the state before its edge is %h", transfer_addr, core_rdata, expected));
      end

      model_mirror_flag = counted[0] | (flag[0] & !cleared[0]);
      model_drop_flag = counted[1] | (flag[1] & !cleared[1]);
      model_mirror_count = model_mirror_count + $countones(model_mirror_event);
      model_drop_count = model_drop_count + $countones(model_drop_event);
      model_mirror_event = mirror_input;
      model_drop_event = drop_input;
    end
    if (performed)
      transfer_performed++;
  end

  // software's side of the port
  task automatic access_register(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    transfer_write = write;
    transfer_addr = address;
    transfer_data = data;
    transfer_performed = 0;
    transfer_core_reset = 1'b0;
    transfer_reg_reset = 1'b0;
    transfer_open = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 4000) begin
      @(posedge reg_clk);
      #0.001;
      waited++;
    end
    if (waited >= 4000)
      fail($sformatf("no reg_ack for the access to %h", address));
    // the bridge takes core_rdata at the edge at which reg_ack rises
    if (!write && last_checked && !transfer_core_reset && reg_rdata !== last_expected)
      fail($sformatf("read of %h returned %h, the core captured %h", address, reg_rdata, last_expected));
    if (!write && last_checked && transfer_core_reset && $isunknown(reg_rdata))
      fail($sformatf("read of %h across a core reset returned %h", address, reg_rdata));
    if (transfer_performed == 0)
      fail($sformatf("access to %h acknowledged without being performed", address));
    if (transfer_performed > 1 && !transfer_core_reset && !transfer_reg_reset)
      fail($sformatf("access to %h performed %0d times without a reset", address, transfer_performed));
    read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_write = $urandom();
    reg_addr = $urandom();
    reg_wdata = $urandom();
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 4000) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited >= 4000)
      fail($sformatf("reg_ack stays high after the access to %h", address));
    // the core drops its acknowledge before the bridge can start again
    while (core_ack !== 1'b0 && waited < 4000) begin
      @(negedge reg_clk);
      waited++;
    end
    transfer_open = 1'b0;
    transfers++;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access_register(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    access_register(1'b0, address, '0, data);
  endtask

  task automatic expect_status(input logic [1:0] flags, input string what);
    logic [31:0] value;
    read_register(REG_STATUS, value);
    if (value[3:2] !== flags)
      fail($sformatf("%s: STATUS bits 3:2 read %b, expected %b", what, value[3:2], flags));
  endtask

  task automatic expect_counters(input logic [31:0] mirror, input logic [31:0] drops, input string what);
    logic [31:0] value;
    read_register(REG_MIRROR_ERRORS, value);
    if (value !== mirror)
      fail($sformatf("%s: MIRROR_ERRORS read %0d, expected %0d", what, value, mirror));
    read_register(REG_STREAM_DROPS, value);
    if (value !== drops)
      fail($sformatf("%s: STREAM_DROPS read %0d, expected %0d", what, value, drops));
  endtask

  // events, driven a fifth of a core period after each edge, never during reset or the clear
  typedef enum {EVENTS_NONE, EVENTS_SPARSE, EVENTS_DENSE, EVENTS_DIRECTED} event_mode_t;
  event_mode_t event_mode;
  logic [7:0]  directed_mirror;
  logic [3:0]  directed_drop;

  always @(posedge core_clk) begin
    #(core_half * 0.4);
    ev_single = $urandom();
    ev_stream_stall = $urandom();
    if (!core_rst_sync_n || !clear_done) begin
      ev_mirror_error = '0;
      ev_stream_drop = '0;
    end else begin
      case (event_mode)
        EVENTS_SPARSE: begin
          ev_mirror_error = ($urandom_range(99) < 2) ? 8'(1 << $urandom_range(7)) : 8'd0;
          ev_stream_drop = ($urandom_range(99) < 2) ? 4'(1 << $urandom_range(3)) : 4'd0;
        end
        EVENTS_DENSE: begin
          ev_mirror_error = ($urandom_range(99) < 15) ? 8'($urandom()) : 8'd0;
          ev_stream_drop = ($urandom_range(99) < 15) ? 4'($urandom()) : 4'd0;
        end
        EVENTS_DIRECTED: begin
          ev_mirror_error = directed_mirror;
          ev_stream_drop = directed_drop;
        end
        default: begin
          ev_mirror_error = '0;
          ev_stream_drop = '0;
        end
      endcase
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // one core cycle of events, so that each bit counts once
  task automatic pulse(input logic [7:0] mirror, input logic [3:0] drop);
    @(posedge core_clk);
    #(core_half * 0.2);
    directed_mirror = mirror;
    directed_drop = drop;
    @(posedge core_clk);
    #(core_half * 0.2);
    directed_mirror = '0;
    directed_drop = '0;
    core_cycles(4);
  endtask

  task automatic clear_flags();
    event_mode = EVENTS_DIRECTED;
    directed_mirror = '0;
    directed_drop = '0;
    core_cycles(4);
    write_register(REG_STATUS, 32'h0000_000C);
    expect_status(2'b00, "after clearing both flags");
  endtask

  // A clear of one flag with an event of either flag whose count lands `offset` core edges after
  // the edge at which the write is performed (edge F + 2, where F is the edge at which the request
  // synchronizer's first stage takes the request).
  task automatic clear_around_event(input int which, input int offset, input bit other, input logic [31:0] data);
    logic [7:0] mirror;
    logic [3:0] drop;
    logic [31:0] unused;
    clear_flags();
    pulse(8'h01, 4'h1);
    expect_status(2'b11, "both flags set before the clear");
    mirror = ((which == 0) != other) ? 8'(1 << $urandom_range(7)) : 8'd0;
    drop = ((which == 1) != other) ? 4'(1 << $urandom_range(3)) : 4'd0;
    fork
      write_register(REG_STATUS, data);
      begin
        // the event input is sampled one edge before the count
        // the request reaches the first stage at the first core edge after it rises
        if (offset < 0) begin
          wait (bridge_req === 1'b1);
          ev_mirror_error = mirror;
          ev_stream_drop = drop;
        end else begin
          do begin
            @(posedge core_clk);
            #0.001;
          end while (u_registers.u_request_sync.first_stage !== 1'b1);
          repeat (offset) @(posedge core_clk);
          #(core_half * 0.2);
        end
        directed_mirror = mirror;
        directed_drop = drop;
        @(posedge core_clk);
        #(core_half * 0.2);
        directed_mirror = '0;
        directed_drop = '0;
      end
    join
    core_cycles(4);
  endtask

  function automatic logic [1:0] after_clear(input int which, input int offset, input bit other, input logic [31:0] data);
    logic [1:0] flags;
    flags = 2'b11 & ~data[3:2];
    if (offset >= 0)
      flags[(which == 1) != other] = 1'b1;
    return flags;
  endfunction

  task automatic core_reset(input int cycles);
    int extra;
    extra = $urandom_range(399);
    #(0.002 + 0.004 * extra);
    if (model_mirror_flag || model_drop_flag)
      cover_core_reset_set++;
    if (transfer_open) begin
      transfer_core_reset = 1'b1;
      cover_core_reset_transfer++;
    end
    core_rst_n = 1'b0;
    #(2.0 * core_half * cycles + 0.004 * $urandom_range(99));
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset(input int cycles);
    #(0.002 + 0.004 * $urandom_range(999));
    if (model_mirror_flag || model_drop_flag)
      cover_reg_reset_set++;
    if (transfer_open) begin
      transfer_reg_reset = 1'b1;
      cover_reg_reset_transfer++;
    end
    reg_rst_n = 1'b0;
    #(2.0 * reg_half * cycles + 0.004 * $urandom_range(99));
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_clear();
    int waited;
    waited = 0;
    while (clear_done !== 1'b1 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 2000)
      fail("the clear after core reset does not end");
  endtask

  // random traffic on the port against the model
  task automatic random_traffic(input int count);
    logic [31:0] value;
    int choice;
    for (int index = 0; index < count; index++) begin
      if (index % 40 == 0)
        event_mode = event_mode_t'($urandom_range(2));
      choice = $urandom_range(99);
      if (choice < 35)
        read_register(REG_STATUS | 16'($urandom_range(3)), value);
      else if (choice < 60)
        write_register(REG_STATUS | 16'($urandom_range(3)), $urandom());
      else if (choice < 70)
        read_register(($urandom_range(1) == 0) ? REG_MIRROR_ERRORS : REG_STREAM_DROPS, value);
      else if (choice < 80)
        write_register(REG_MIRROR_ERRORS, $urandom());
      else if (choice < 90)
        write_register(16'h000C | 16'($urandom_range(3)), $urandom() | 32'h0000_000C);
      else
        write_register(($urandom_range(1) == 0) ? REG_CONTROL : 16'h0088, $urandom() | 32'h0000_000C);
      repeat ($urandom_range(6)) @(negedge reg_clk);
    end
  endtask

  task automatic cover_at_least(input string name, input int count, input int least);
    $display("COVER %s: %0d", name, count);
    if (count < least)
      fail($sformatf("coverage: %s reached %0d times, fewer than %0d", name, count, least));
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] mirror_total;
    logic [31:0] drop_total;
    logic [31:0] data;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("transfers=%d", random_count))
      random_count = 3000;
    transfers = 0;
    core_half = 0.4;
    reg_half = 2.018;
    errors = 0;
    checks = 0;
    event_mode = EVENTS_NONE;
    directed_mirror = '0;
    directed_drop = '0;
    ev_mirror_error = '0;
    ev_stream_drop = '0;
    ev_single = '0;
    ev_stream_stall = 1'b0;
    transfer_open = 1'b0;
    transfer_write = 1'b0;
    transfer_addr = '0;
    transfer_data = '0;
    last_checked = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(40 * core_half);
    core_rst_n = 1'b1;
    #(10 * reg_half);
    reg_rst_n = 1'b1;
    wait_clear();

    // every cause alone, several together, and the counters beside the flags
    clear_flags();
    for (int bank = 0; bank < 8; bank++) begin
      clear_flags();
      read_register(REG_MIRROR_ERRORS, mirror_total);
      read_register(REG_STREAM_DROPS, drop_total);
      pulse(8'(1 << bank), 4'd0);
      expect_status(2'b01, $sformatf("mirror error of bank %0d alone", bank));
      expect_counters(mirror_total + 1, drop_total, $sformatf("mirror error of bank %0d alone", bank));
    end
    for (int stream = 0; stream < 4; stream++) begin
      clear_flags();
      read_register(REG_MIRROR_ERRORS, mirror_total);
      read_register(REG_STREAM_DROPS, drop_total);
      pulse(8'd0, 4'(1 << stream));
      expect_status(2'b10, $sformatf("stream drop of stream %0d alone", stream));
      expect_counters(mirror_total, drop_total + 1, $sformatf("stream drop of stream %0d alone", stream));
    end
    for (int trial = 0; trial < 12; trial++) begin
      logic [7:0] mirror;
      logic [3:0] drop;
      mirror = (trial == 0) ? 8'hFF : 8'($urandom());
      drop = (trial == 0) ? 4'hF : 4'($urandom());
      if (trial > 0 && $countones(mirror) < 2)
        mirror = mirror | 8'h81;
      clear_flags();
      read_register(REG_MIRROR_ERRORS, mirror_total);
      read_register(REG_STREAM_DROPS, drop_total);
      pulse(mirror, (trial % 3 == 1) ? 4'd0 : drop);
      expect_status({(trial % 3 == 1) ? 1'b0 : |drop, 1'b1}, $sformatf("banks %b and streams %b together", mirror, drop));
      expect_counters(mirror_total + $countones(mirror), drop_total + ((trial % 3 == 1) ? 0 : $countones(drop)),
                      $sformatf("banks %b and streams %b together", mirror, drop));
    end

    // write 1 to clear, 0 to keep; other bits, other addresses and the counters untouched
    clear_flags();
    pulse(8'h10, 4'h2);
    read_register(REG_MIRROR_ERRORS, mirror_total);
    read_register(REG_STREAM_DROPS, drop_total);
    write_register(REG_STATUS, 32'hFFFF_FFF3);
    expect_status(2'b11, "a STATUS write with bits 3:2 at 0");
    write_register(REG_CONTROL, 32'h0000_000C);
    write_register(16'h000C, 32'hFFFF_FFFF);
    write_register(REG_MIRROR_ERRORS, 32'hFFFF_FFFF);
    write_register(REG_STREAM_DROPS, 32'hFFFF_FFFF);
    expect_status(2'b11, "writes of other registers with bits 3:2 at 1");
    write_register(REG_STATUS | 16'h0002, 32'h0000_0004);
    expect_status(2'b10, "a STATUS write with bit 2 alone, at byte address 0x0A");
    write_register(REG_STATUS | 16'h0003, 32'h0000_0008);
    expect_status(2'b00, "a STATUS write with bit 3 alone, at byte address 0x0B");
    expect_counters(mirror_total, drop_total, "STATUS writes");

    // the clear swept across the count of its own flag and of the other flag
    for (int which = 0; which < 2; which++)
      for (int offset = -1; offset <= 2; offset++)
        for (int other = 0; other < 2; other++)
          for (int both = 0; both < 2; both++) begin
            data = both ? 32'h0000_000C : 32'(4 << which);
            clear_around_event(which, offset, other, data);
            expect_status(after_clear(which, offset, other, data),
                          $sformatf("clear of %s (data %h) with a count of %s %0d edges after it",
                                    which ? "STREAM_DROP" : "MIRROR_ERROR", data,
                                    other ? "the other flag" : "that flag", offset));
          end

    // core reset alone, the clear after it, and reg reset alone
    pulse(8'h80, 4'h8);
    expect_status(2'b11, "flags set before core reset");
    fork
      core_reset(8);
      begin
        #(4 * core_half);
        write_register(REG_STATUS, 32'h0000_000C);
      end
    join
    read_register(REG_STATUS, value);
    if (value[0] !== 1'b0)
      fail("CLEAR_DONE reads 1 right after core reset");
    if (value[3:2] !== 2'b00)
      fail($sformatf("flags read %b after core reset", value[3:2]));
    write_register(REG_STATUS, 32'h0000_000C);
    expect_counters(0, 0, "after core reset");
    wait_clear();
    expect_status(2'b00, "once the clear has ended");
    pulse(8'h02, 4'h4);
    expect_status(2'b11, "flags set before reg reset");
    reg_reset(4);
    core_cycles(20);
    expect_status(2'b11, "after reg reset alone");
    fork
      write_register(REG_STATUS, 32'h0000_0004);
      begin
        @(posedge bridge_req);
        reg_reset(4);
      end
    join
    read_register(REG_STATUS, value);
    if (value[3] !== 1'b1)
      fail("STREAM_DROP lost under a reg reset during a clear of MIRROR_ERROR");
    fork
      read_register(REG_STATUS, value);
      begin
        @(posedge bridge_req);
        #(2 * core_half);
        core_reset(8);
      end
    join
    wait_clear();

    // random traffic, with a reset now and then
    fork
      random_traffic(random_count);
      begin
        for (int index = 0; index < 6; index++) begin
          #(2000.0 + 0.001 * $urandom_range(999999));
          if (index % 2 == 0)
            core_reset($urandom_range(8, 16));
          else
            reg_reset($urandom_range(4, 8));
        end
      end
    join

    for (int bank = 0; bank < 8; bank++)
      cover_at_least($sformatf("bank %0d alone", bank), cover_bank_alone[bank], 1);
    for (int stream = 0; stream < 4; stream++)
      cover_at_least($sformatf("stream %0d alone", stream), cover_stream_alone[stream], 1);
    cover_at_least("several banks", cover_banks_together, 10);
    cover_at_least("several streams", cover_streams_together, 10);
    cover_at_least("both flags at one edge", cover_both_flags, 5);
    for (int index = 0; index < 2; index++) begin
      string name;
      name = index ? "STREAM_DROP" : "MIRROR_ERROR";
      cover_at_least({name, " clear at its count"}, cover_clear_same_edge[index], 3);
      cover_at_least({name, " clear after a count"}, cover_clear_before[index], 3);
      cover_at_least({name, " count after its clear"}, cover_clear_after[index], 3);
      cover_at_least({name, " clear beside the other"}, cover_clear_beside_other[index], 3);
      cover_at_least({name, " kept by a 0"}, cover_kept_by_zero[index], 3);
    end
    cover_at_least("STATUS write in the clear", cover_write_in_clear, 2);
    cover_at_least("STATUS read at a count", cover_read_at_count, 3);
    cover_at_least("core reset with a flag set", cover_core_reset_set, 1);
    cover_at_least("reg reset with a flag set", cover_reg_reset_set, 1);
    cover_at_least("reg reset in a transfer", cover_reg_reset_transfer, 1);
    cover_at_least("core reset in a transfer", cover_core_reset_transfer, 1);

    $display("transfers %0d, reads checked %0d, errors %0d", transfers, checks, errors);
    if (errors == 0) begin
      $display("CASE status_flags: passed");
      $display("BENCH PASS");
    end else begin
      $display("CASE status_flags: failed, %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
