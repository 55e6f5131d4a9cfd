--- a/rtl/swf_banyan_element.sv
+++ b/rtl/swf_banyan_element.sv
@@ -6,6 +6,7 @@
   input  logic        rst_n,
   input  logic        setup,
   input  logic        transfer,
+  input  logic        lower_first,         // the lower input wins conflicts in this slot
 
   input  logic        upper_input_active,
   input  logic [3:0]  upper_input_dest,
@@ -27,14 +28,17 @@
   output logic [32:0] lower_output_word
 );
 
+  logic upper_decides;      // the upper input's destination sets the element
   logic attempt_cross;      // setting asked for by the inputs, 1 for upper to lower
   logic route_cross;
   logic data_cross;
 
   // CONFLICT DECISION
-  // An active upper input takes the output it asks for, so it wins every
-  // conflict. Only when it is inactive does the lower input set the element.
-  assign attempt_cross = upper_input_active ? upper_input_dest[DEST_BIT] : ~lower_input_dest[DEST_BIT];
+  // The input that has priority in this slot takes the output it asks for
+  // when it is active, so it wins every conflict. Only when it is inactive
+  // does the other input set the element.
+  assign upper_decides = lower_first ? ~lower_input_active : upper_input_active;
+  assign attempt_cross = upper_decides ? upper_input_dest[DEST_BIT] : ~lower_input_dest[DEST_BIT];
 
   // FORWARD PATH
   // An output is active when either input asks for it. The loser of a
--- a/rtl/swf_plane.sv
+++ b/rtl/swf_plane.sv
@@ -25,6 +25,7 @@
   logic [4:0][15:0][32:0] link_word;
   logic [15:0]            arrival_active;
   logic [15:0]            arrival_registered;
+  logic                   priority_lower;   // lower inputs win conflicts in this slot
 
   // An active header at an output always has that output as its destination,
   // so the destinations leaving the last stage are not looked at.
@@ -42,6 +43,17 @@
     assign deliver_data[32*n +: 32] = link_word[4][n][31:0];
   end
 
+  // PRIORITY
+  // The priority changes after every setup cycle, so it holds through the
+  // attempt and the route state that the attempt sets.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      priority_lower <= 1'b0;
+    end else if (setup) begin
+      priority_lower <= ~priority_lower;
+    end
+  end
+
   // STAGES
   // Stages 0 to 3 resolve destination bits 0, 1, 3 and 2. A stage that
   // resolves bit b pairs link a with link a + 2^b, where bit b of a is 0. The
@@ -66,6 +78,7 @@
         .rst_n               (rst_n),
         .setup               (setup),
         .transfer            (transfer),
+        .lower_first         (priority_lower),
         .upper_input_active  (link_active[s][UPPER]),
         .upper_input_dest    (link_dest[s][UPPER]),
         .lower_input_active  (link_active[s][LOWER]),
