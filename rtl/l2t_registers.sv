module l2t_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bridge_req,
  input  logic        bridge_write,
  input  logic [15:0] bridge_addr,
  input  logic [31:0] bridge_wdata,
  output logic        core_ack,
  output logic [31:0] core_rdata,
  output logic [1:0]  pipe_id,
  output logic        learn_en,
  output logic        aging_en,
  output logic [15:0] aging_interval,
  output logic [7:0]  aging_limit,
  output logic        cmd_start,
  output logic        cmd_op,
  output logic [59:0] cmd_key,
  output logic [8:0]  cmd_port,
  input  logic        cmd_busy,
  input  logic        cmd_done,
  input  logic [1:0]  cmd_result,
  input  logic        clear_done,
  input  logic        ev_lookup,
  input  logic        ev_hit,
  input  logic        ev_learn,
  input  logic        ev_move,
  input  logic        ev_age,
  input  logic        ev_learn_drop,
  input  logic [7:0]  ev_mirror_error,
  input  logic        ev_stream_stall,
  input  logic [3:0]  ev_stream_drop
);

  localparam logic [13:0] ADDRESS_CONTROL = 14'h0000;
  localparam logic [13:0] ADDRESS_AGING = 14'h0001;
  localparam logic [13:0] ADDRESS_STATUS = 14'h0002;
  localparam logic [13:0] ADDRESS_CMD_KEY_LO = 14'h0004;
  localparam logic [13:0] ADDRESS_CMD_KEY_HI = 14'h0005;
  localparam logic [13:0] ADDRESS_CMD_PORT = 14'h0006;
  localparam logic [13:0] ADDRESS_CMD_CTRL = 14'h0007;
  localparam logic [13:0] ADDRESS_COUNTERS = 14'h0010;
  localparam int COUNTERS = 9;

  // request crossing
  logic        request_synced;
  logic        access;
  logic        write;
  logic [13:0] word_address;

  l2t_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bridge_req),
    .q     (request_synced)
  );

  // the bridge holds address and data steady while its request is high
  assign access = request_synced & !core_ack;
  assign write = access & bridge_write;
  assign word_address = bridge_addr[15:2];

  always_ff @(posedge clk) begin
    if (!rst_n)
      core_ack <= 1'b0;
    else
      core_ack <= request_synced;
  end

  // control fields
  logic control_write;
  logic control_clk;
  logic aging_write;
  logic aging_clk;

  assign control_write = write & (word_address == ADDRESS_CONTROL);
  assign aging_write = write & (word_address == ADDRESS_AGING);

  l2t_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      pipe_id <= '0;
      learn_en <= 1'b0;
      aging_en <= 1'b0;
    end else begin
      pipe_id <= bridge_wdata[1:0];
      learn_en <= bridge_wdata[4];
      aging_en <= bridge_wdata[5];
    end
  end

  l2t_clock_gate u_aging_gate (
    .clk         (clk),
    .enable      (aging_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (aging_clk)
  );

  always_ff @(posedge aging_clk) begin
    if (!rst_n) begin
      aging_interval <= 16'h0400;
      aging_limit <= 8'hFF;
    end else begin
      aging_interval <= bridge_wdata[15:0];
      aging_limit <= bridge_wdata[23:16];
    end
  end

  // table command
  logic [31:0] key_low;
  logic [27:0] key_high;
  logic key_low_write;
  logic key_low_clk;
  logic key_high_write;
  logic key_high_clk;
  logic port_write;
  logic port_clk;
  logic ctrl_write;
  logic ctrl_accept;
  logic go;
  logic done;
  logic [1:0] result;

  assign key_low_write = write & (word_address == ADDRESS_CMD_KEY_LO);
  assign key_high_write = write & (word_address == ADDRESS_CMD_KEY_HI);
  assign port_write = write & (word_address == ADDRESS_CMD_PORT);
  assign ctrl_write = write & (word_address == ADDRESS_CMD_CTRL);

  // a write while busy is ignored whole, including in the cycle before busy rises
  assign ctrl_accept = ctrl_write & !cmd_busy & !cmd_start;
  assign go = ctrl_accept & bridge_wdata[31];

  l2t_clock_gate u_key_low_gate (
    .clk         (clk),
    .enable      (key_low_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (key_low_clk)
  );

  always_ff @(posedge key_low_clk) begin
    if (!rst_n)
      key_low <= '0;
    else
      key_low <= bridge_wdata;
  end

  l2t_clock_gate u_key_high_gate (
    .clk         (clk),
    .enable      (key_high_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (key_high_clk)
  );

  always_ff @(posedge key_high_clk) begin
    if (!rst_n)
      key_high <= '0;
    else
      key_high <= bridge_wdata[27:0];
  end

  assign cmd_key = {key_high, key_low};

  l2t_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_n)
      cmd_port <= '0;
    else
      cmd_port <= bridge_wdata[8:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_op <= 1'b0;
      cmd_start <= 1'b0;
      done <= 1'b0;
      result <= '0;
    end else begin
      if (ctrl_accept)
        cmd_op <= bridge_wdata[0];
      cmd_start <= go;
      if (go) begin
        done <= 1'b0;
        result <= '0;
      end else if (cmd_done) begin
        done <= 1'b1;
        result <= cmd_result;
      end
    end
  end

  // event counters, from registered events
  logic [COUNTERS-1:0][3:0]  increment;
  logic [COUNTERS-1:0][31:0] counter;
  logic [7:0]                mirror_error_event;
  logic [3:0]                stream_drop_event;
  logic [5:0]                single_event;
  logic                      stall_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      single_event <= '0;
      mirror_error_event <= '0;
      stall_event <= 1'b0;
      stream_drop_event <= '0;
    end else begin
      single_event <= {ev_learn_drop, ev_age, ev_move, ev_learn, ev_hit, ev_lookup};
      mirror_error_event <= ev_mirror_error;
      stall_event <= ev_stream_stall;
      stream_drop_event <= ev_stream_drop;
    end
  end

  // mirror errors and stream drops may add several in one cycle
  always_comb begin
    for (int index = 0; index < 6; index++)
      increment[index] = {3'd0, single_event[index]};
    increment[6] = '0;
    for (int bank = 0; bank < 8; bank++)
      increment[6] = increment[6] + {3'd0, mirror_error_event[bank]};
    increment[7] = {3'd0, stall_event};
    increment[8] = '0;
    for (int stream = 0; stream < 4; stream++)
      increment[8] = increment[8] + {3'd0, stream_drop_event[stream]};
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : gen_counter
    logic        counter_clk;
    logic [31:0] count;

    l2t_clock_gate u_gate (
      .clk         (clk),
      .enable      ((increment[index] != 4'd0) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n)
        count <= '0;
      else
        count <= count + {28'd0, increment[index]};
    end

    assign counter[index] = count;
  end

  // sticky error flags of STATUS: set when their counter counts, cleared by a STATUS write with the bit at 1;
  // a count at the edge of the clear wins
  logic status_write;
  logic mirror_error;
  logic stream_drop;

  assign status_write = write & (word_address == ADDRESS_STATUS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mirror_error <= 1'b0;
      stream_drop <= 1'b0;
    end else begin
      mirror_error <= (|mirror_error_event) | (mirror_error & !(status_write & bridge_wdata[2]));
      stream_drop <= (|stream_drop_event) | (stream_drop & !(status_write & bridge_wdata[3]));
    end
  end

  // read data
  logic [31:0] read_value;
  logic        rdata_clk;

  always_comb begin
    read_value = '0;
    case (word_address)
      ADDRESS_CONTROL: read_value = {26'd0, aging_en, learn_en, 2'd0, pipe_id};
      ADDRESS_AGING: read_value = {8'd0, aging_limit, aging_interval};
      ADDRESS_STATUS: read_value = {28'd0, stream_drop, mirror_error, cmd_busy, clear_done};
      ADDRESS_CMD_KEY_LO: read_value = cmd_key[31:0];
      ADDRESS_CMD_KEY_HI: read_value = {4'd0, cmd_key[59:32]};
      ADDRESS_CMD_PORT: read_value = {23'd0, cmd_port};
      ADDRESS_CMD_CTRL: read_value = {20'd0, result, done, cmd_busy, 7'd0, cmd_op};
      default: begin
        for (int index = 0; index < COUNTERS; index++)
          if (word_address == ADDRESS_COUNTERS + 14'(index))
            read_value = counter[index];
      end
    endcase
  end

  l2t_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk)
    core_rdata <= read_value;

endmodule
