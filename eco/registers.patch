diff -ruN a/rtl/l2t_registers.sv b/rtl/l2t_registers.sv
--- a/rtl/l2t_registers.sv
+++ b/rtl/l2t_registers.sv
@@ -256,6 +256,24 @@
     assign counter[index] = count;
   end
 
+  // sticky error flags of STATUS: set when their counter counts, cleared by a STATUS write with the bit at 1;
+  // a count at the edge of the clear wins
+  logic status_write;
+  logic mirror_error;
+  logic stream_drop;
+
+  assign status_write = write & (word_address == ADDRESS_STATUS);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      mirror_error <= 1'b0;
+      stream_drop <= 1'b0;
+    end else begin
+      mirror_error <= (|mirror_error_event) | (mirror_error & !(status_write & bridge_wdata[2]));
+      stream_drop <= (|stream_drop_event) | (stream_drop & !(status_write & bridge_wdata[3]));
+    end
+  end
+
   // read data
   logic [31:0] read_value;
   logic        rdata_clk;
@@ -265,7 +283,7 @@
     case (word_address)
       ADDRESS_CONTROL: read_value = {26'd0, aging_en, learn_en, 2'd0, pipe_id};
       ADDRESS_AGING: read_value = {8'd0, aging_limit, aging_interval};
-      ADDRESS_STATUS: read_value = {30'd0, cmd_busy, clear_done};
+      ADDRESS_STATUS: read_value = {28'd0, stream_drop, mirror_error, cmd_busy, clear_done};
       ADDRESS_CMD_KEY_LO: read_value = cmd_key[31:0];
       ADDRESS_CMD_KEY_HI: read_value = {4'd0, cmd_key[59:32]};
       ADDRESS_CMD_PORT: read_value = {23'd0, cmd_port};
