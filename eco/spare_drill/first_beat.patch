--- a/rtl/output_fifo.sv
+++ b/rtl/output_fifo.sv
@@ -257,10 +257,24 @@
     end
   end
 
+  // tuser on the first beat of a packet only
+  // packet_open is set by a beat taken without tlast and cleared by one
+  // taken with it, so it is low from reset until a packet is under way. A
+  // beat is taken only while the queue holds a word, so the unit clock runs.
+  logic packet_open;
+
+  always_ff @(posedge unit_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      packet_open <= 1'b0;
+    end else if (m_axis_tvalid && m_axis_tready) begin
+      packet_open <= !m_axis_tlast;
+    end
+  end
+
   assign m_axis_tvalid = queue_valid[0];
   assign m_axis_tdata = queue_data[0];
   assign m_axis_tlast = queue_last[0];
-  assign m_axis_tuser = queue_user[0];
+  assign m_axis_tuser = queue_user[0] && !packet_open;
   assign m_axis_tkeep = 4'b1111;
 
   // Unit gate checks
