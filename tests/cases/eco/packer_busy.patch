The output packer reports itself busy while an output beat is still offered.
--- a/rtl/output_packer.sv
+++ b/rtl/output_packer.sv
@@ -240,7 +240,7 @@
     end
   end
 
-  assign busy = any_complete | status_pending | flush_held;
+  assign busy = any_complete | status_pending | flush_held | m_axis_tvalid;
 
   // ROOM FOR THE NEXT ROUND
   logic [NEED_WIDTH-1:0] beats_owed;
