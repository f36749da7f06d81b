The FIFO's write side keeps the last accepted tlast on parser_clk and holds tready low after it for a cycle.
--- a/rtl/input_fifo.sv
+++ b/rtl/input_fifo.sv
@@ -129,7 +129,13 @@
   endfunction
 
   // Either reset clears the port at once
-  assign s_axis_tready = write_open & core_reset_synced_n;
+  logic last_taken;
+
+  always_ff @(posedge write_clock) begin
+    last_taken <= accept & s_axis_tlast;
+  end
+
+  assign s_axis_tready = write_open & core_reset_synced_n & !last_taken;
   assign accept = s_axis_tvalid & s_axis_tready;
 
   assign write_pointer_next = write_pointer + 5'(beat_taken);
