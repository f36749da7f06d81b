The FIFO's write side keeps the last accepted tlast on parser_clk and holds tready low after it for a cycle.
diff -ru a/rtl/input_fifo.sv b/rtl/input_fifo.sv
--- a/rtl/input_fifo.sv
+++ b/rtl/input_fifo.sv
@@ -119,7 +119,13 @@
   endfunction
 
-  assign write_accept = s_axis_tvalid & s_axis_tready;
+  logic last_taken;
+
+  always_ff @(posedge write_clock) begin
+    last_taken <= s_axis_tvalid & s_axis_tready & s_axis_tlast;
+  end
+
+  assign write_accept = s_axis_tvalid & s_axis_tready & !last_taken;
   assign write_pointer_next = write_pointer + 5'(write_accept);
   assign read_pointer_seen = gray_to_binary(read_gray_synced);
   assign full_next = (write_pointer_next - read_pointer_seen) >= 5'd16;
