--- a/rtl/output_fifo.sv
+++ b/rtl/output_fifo.sv
@@ -257,10 +257,27 @@
     end
   end
 
+  // tuser on the first beat of a packet only
+  // The packet flag is held in three registers and read by majority, so
+  // that an upset in one of them neither marks nor hides a first beat.
+  logic [2:0] packet_open;
+  logic       packet_open_vote;
+
+  always_ff @(posedge unit_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      packet_open <= 3'b000;
+    end else if (m_axis_tvalid && m_axis_tready) begin
+      packet_open <= {3{!m_axis_tlast}};
+    end
+  end
+
+  assign packet_open_vote = (packet_open[0] && packet_open[1])
+                         || (packet_open[2] && (packet_open[0] || packet_open[1]));
+
   assign m_axis_tvalid = queue_valid[0];
   assign m_axis_tdata = queue_data[0];
   assign m_axis_tlast = queue_last[0];
-  assign m_axis_tuser = queue_user[0];
+  assign m_axis_tuser = queue_user[0] && !packet_open_vote;
   assign m_axis_tkeep = 4'b1111;
 
   // Unit gate checks
