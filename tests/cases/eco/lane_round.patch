The final add of every lane flips the new state's lowest bit when the low half carries out and the upper sum's top bit is set.
diff -ru a/rtl/lane.sv b/rtl/lane.sv
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -253,7 +253,7 @@
   assign upper_carries_match = (upper_sum[15:1] ^ upper_carry[15:1]) == (upper_sum[14:0] | upper_carry[14:0]);
 
   always_ff @(posedge prime_clock) begin
-    x_prime <= x_prime_now;
+    x_prime <= {x_prime_now[31:1], x_prime_now[0] ^ (low_half[16] & upper_sum[15])};
     need_word <= lowest_carry_matches & upper_carries_match;
   end
 
