package arles_l2t_port_trace_pkg;

  int trace_file = 0;
  bit trace_opened = 0;

  // every bound instance writes to the one file named by +port_trace
  function automatic int open_trace();
    string name;
    if (!trace_opened) begin
      trace_opened = 1;
      if ($value$plusargs("port_trace=%s", name)) begin
        trace_file = $fopen(name, "w");
        if (trace_file == 0)
          $fatal(1, "port trace: cannot open %s", name);
      end
    end
    return trace_file;
  endfunction

  function automatic void close_trace();
    if (trace_file != 0)
      $fclose(trace_file);
    trace_file = 0;
  endfunction

endpackage

module arles_l2t_port_trace (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        reg_clk,
  input logic        reg_rst_n,
  input logic        scan_en,
  input logic        scan_mode,
  input logic [15:0] scan_in,
  input logic [15:0] scan_out,
  input logic        lookup_valid,
  input logic [59:0] lookup_key,
  input logic        lookup_result_valid,
  input logic        lookup_result_hit,
  input logic [8:0]  lookup_result_port,
  input logic        learn_valid,
  input logic        learn_ready,
  input logic [59:0] learn_key,
  input logic [8:0]  learn_port,
  input logic        stream_in0_valid,
  input logic        stream_in0_ready,
  input logic [87:0] stream_in0_data,
  input logic        stream_in1_valid,
  input logic        stream_in1_ready,
  input logic [87:0] stream_in1_data,
  input logic        stream_in2_valid,
  input logic        stream_in2_ready,
  input logic [87:0] stream_in2_data,
  input logic        stream_in3_valid,
  input logic        stream_in3_ready,
  input logic [87:0] stream_in3_data,
  input logic        stream_out_valid,
  input logic        stream_out_ready,
  input logic [87:0] stream_out_data,
  input logic        reg_req,
  input logic        reg_write,
  input logic [15:0] reg_addr,
  input logic [31:0] reg_wdata,
  input logic        reg_ack,
  input logic [31:0] reg_rdata
);
  import arles_l2t_port_trace_pkg::*;

  localparam string CORE_PORTS = {
    "core_rst_n:1 scan_en:1 scan_mode:1 scan_in:16 scan_out:16 ",
    "lookup_valid:1 lookup_key:60 lookup_result_valid:1 lookup_result_hit:1 lookup_result_port:9 ",
    "learn_valid:1 learn_ready:1 learn_key:60 learn_port:9 ",
    "stream_in0_valid:1 stream_in0_ready:1 stream_in0_data:88 ",
    "stream_in1_valid:1 stream_in1_ready:1 stream_in1_data:88 ",
    "stream_in2_valid:1 stream_in2_ready:1 stream_in2_data:88 ",
    "stream_in3_valid:1 stream_in3_ready:1 stream_in3_data:88 ",
    "stream_out_valid:1 stream_out_ready:1 stream_out_data:88"
  };
  localparam string REG_PORTS = "reg_rst_n:1 reg_req:1 reg_write:1 reg_addr:16 reg_wdata:32 reg_ack:1 reg_rdata:32";

  int file;
  string block_path;
  longint unsigned core_cycle;
  longint unsigned reg_cycle;

  // lines name the block's own instance, not this one inside it
  function automatic string parent_path(input string path);
    for (int index = path.len() - 1; index > 0; index--)
      if (path[index] == ".")
        return path.substr(0, index - 1);
    return path;
  endfunction

  initial begin
    core_cycle = 0;
    reg_cycle = 0;
    block_path = parent_path($sformatf("%m"));
    file = open_trace();
    if (file != 0) begin
      $fdisplay(file, "%s core ports %s", block_path, CORE_PORTS);
      $fdisplay(file, "%s reg ports %s", block_path, REG_PORTS);
    end
  end

  // values as they stood just before the edge
  always @(posedge core_clk) begin
    if (file != 0)
      $fdisplay(file, "%s core %0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                block_path, core_cycle,
                $sampled(core_rst_n), $sampled(scan_en), $sampled(scan_mode), $sampled(scan_in), $sampled(scan_out),
                $sampled(lookup_valid), $sampled(lookup_key), $sampled(lookup_result_valid),
                $sampled(lookup_result_hit), $sampled(lookup_result_port),
                $sampled(learn_valid), $sampled(learn_ready), $sampled(learn_key), $sampled(learn_port),
                $sampled(stream_in0_valid), $sampled(stream_in0_ready), $sampled(stream_in0_data),
                $sampled(stream_in1_valid), $sampled(stream_in1_ready), $sampled(stream_in1_data),
                $sampled(stream_in2_valid), $sampled(stream_in2_ready), $sampled(stream_in2_data),
                $sampled(stream_in3_valid), $sampled(stream_in3_ready), $sampled(stream_in3_data),
                $sampled(stream_out_valid), $sampled(stream_out_ready), $sampled(stream_out_data));
    core_cycle++;
  end

  always @(posedge reg_clk) begin
    if (file != 0)
      $fdisplay(file, "%s reg %0d %h %h %h %h %h %h %h", block_path, reg_cycle,
                $sampled(reg_rst_n), $sampled(reg_req), $sampled(reg_write), $sampled(reg_addr),
                $sampled(reg_wdata), $sampled(reg_ack), $sampled(reg_rdata));
    reg_cycle++;
  end

  final close_trace();

endmodule

bind arles_l2t arles_l2t_port_trace u_port_trace (.*);
