--- a/constraints/swf_planes_func.sdc
+++ b/constraints/swf_planes_func.sdc
@@ -26,10 +26,10 @@
 
 # DISPATCH ATTEMPT
 # The attempt arrives 320 ps after the edge (200 ps in the port group, 120 ps
-# of top wire). We add 200 ps so that the next revision's gate in each of the
-# four stages still fits in the forward half of the loop.
+# of top wire). Revision A kept 200 ps more for the priority gate that this
+# revision adds in each of the four stages, and the gates now spend it.
 set attempt_inputs [get_ports {dispatch_active* dispatch_dest*}]
-set_input_delay {*}$outside -max 520 $attempt_inputs
+set_input_delay {*}$outside -max 320 $attempt_inputs
 set_input_delay {*}$outside -min 0 $attempt_inputs
 
 # DISPATCH RESULT
--- a/constraints/swf_planes_shift.sdc
+++ b/constraints/swf_planes_shift.sdc
@@ -21,10 +21,10 @@
 
 # DISPATCH ATTEMPT
 # The attempt arrives 320 ps after the edge (200 ps in the port group, 120 ps
-# of top wire). We add 200 ps so that the next revision's gate in each of the
-# four stages still fits in the forward half of the loop.
+# of top wire). Revision A kept 200 ps more for the priority gate that this
+# revision adds in each of the four stages, and the gates now spend it.
 set attempt_inputs [get_ports {dispatch_active* dispatch_dest*}]
-set_input_delay {*}$outside -max 520 $attempt_inputs
+set_input_delay {*}$outside -max 320 $attempt_inputs
 set_input_delay {*}$outside -min 0 $attempt_inputs
 
 # DISPATCH RESULT
