A lane keeps the low half's carry-out of its last final add, on the prime clock, and flips the new state's lowest bit by it.
diff -ru a/rtl/lane.sv b/rtl/lane.sv
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -253,8 +253,11 @@
   assign upper_carries_match = (upper_sum[15:1] ^ upper_carry[15:1]) == (upper_sum[14:0] | upper_carry[14:0]);
 
+  logic last_carry;
+
   always_ff @(posedge prime_clock) begin
-    x_prime <= x_prime_now;
+    x_prime <= {x_prime_now[31:1], x_prime_now[0] ^ last_carry};
     need_word <= lowest_carry_matches & upper_carries_match;
+    last_carry <= low_half[16];
   end
 
