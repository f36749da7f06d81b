The output packer inverts every data bit of a beat that is loaded while the writer is ready, which needs 32 XOR gates at the output registers.
diff -ru a/rtl/output_packer.sv b/rtl/output_packer.sv
--- a/rtl/output_packer.sv
+++ b/rtl/output_packer.sv
@@ -269,7 +269,7 @@
       {m_axis_tuser, m_axis_tid, m_axis_tlast, m_axis_tkeep, m_axis_tdata} <= '0;
     end else if (dequeue) begin
       m_axis_tvalid <= 1'b1;
-      {m_axis_tuser, m_axis_tid, m_axis_tlast, m_axis_tkeep, m_axis_tdata} <= head;
+      {m_axis_tuser, m_axis_tid, m_axis_tlast, m_axis_tkeep, m_axis_tdata} <= head ^ {9'd0, {32{m_axis_tready}}};
     end else if (m_axis_tready) begin
       m_axis_tvalid <= 1'b0;
     end
