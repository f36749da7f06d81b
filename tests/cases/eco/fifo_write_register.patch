The FIFO's write side keeps the last accepted tlast on parser_clk and holds tready low after it for a cycle.
--- a/rtl/input_fifo.sv
+++ b/rtl/input_fifo.sv
@@ -139,7 +139,13 @@
     return binary;
   endfunction
 
-  assign s_axis_tready = write_open;
+  logic last_taken;
+
+  always_ff @(posedge write_clock) begin
+    last_taken <= accept & s_axis_tlast;
+  end
+
+  assign s_axis_tready = write_open & !last_taken;
   assign accept = s_axis_tvalid & s_axis_tready;
 
   // A beat is written one edge after the port accepted it. Beats accepted once the core reset has
