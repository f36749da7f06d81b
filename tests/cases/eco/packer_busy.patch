The output packer reports itself busy while an output beat is still offered.
diff -ru a/rtl/output_packer.sv b/rtl/output_packer.sv
--- a/rtl/output_packer.sv
+++ b/rtl/output_packer.sv
@@ -211,7 +211,7 @@
     end
   end
 
-  assign busy = any_complete | status_pending;
+  assign busy = any_complete | status_pending | m_axis_tvalid;
 
   // ROOM FOR THE NEXT ROUND
   logic [NEED_WIDTH-1:0] beats_owed;
