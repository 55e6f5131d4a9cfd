--- a/tb/swf_slice_tb.sv
+++ b/tb/swf_slice_tb.sv
@@ -8,7 +8,7 @@
 
   // RUN OPTIONS
   string test_name = "workload";
-  string revision = "A";
+  string revision = "B";
   int seed = 1;
   bit trace = 0;
   real period_ns = 1.0;
