--- a/rtl/swf_ring_node.sv
+++ b/rtl/swf_ring_node.sv
@@ -1,4 +1,4 @@
-// Register ring node of one port, holding the port's enable.
+// Register ring node of one port, holding the port's enable, which resets to 0 in revision A1.
 module swf_ring_node #(
   parameter int PORT = 0
 ) (
@@ -94,7 +94,7 @@
   // ENABLE
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
-      port_enable <= 1'b1;
+      port_enable <= 1'b0;
     end else if (frame_hit && frame_write && frame_register == REGISTER_ENABLE) begin
       port_enable <= frame_in_data[0];
     end
