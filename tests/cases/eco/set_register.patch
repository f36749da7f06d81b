The packet decoder holds a header one more cycle after the output packer stops being busy, through a new register.
diff -ru a/rtl/packet_decoder.sv b/rtl/packet_decoder.sv
--- a/rtl/packet_decoder.sv
+++ b/rtl/packet_decoder.sv
@@ -66,7 +66,17 @@
   assign header_here = (step == IDLE) & fifo_valid & fifo_mark;
 
   // A header waits until the packer has moved every finished beat and status word, to keep the beat order
-  assign header_accepted = header_here & !packer_busy & !status_request;
+  logic       packer_was_busy;
+
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      packer_was_busy <= 1'b1;
+    end else begin
+      packer_was_busy <= packer_busy;
+    end
+  end
+
+  assign header_accepted = header_here & !packer_busy & !packer_was_busy & !status_request;
   assign interval_good = fifo_data[11:8] >= 4'd6;
   assign lanes_good = fifo_data[7:0] == 8'(LANES);
 
