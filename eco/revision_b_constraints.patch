--- a/constraints/swf_planes_func.sdc
+++ b/constraints/swf_planes_func.sdc
@@ -28,13 +28,11 @@
 set_input_delay {*}$outside -min 0 $control_inputs
 
 # DISPATCH ATTEMPT
-# The attempt leaves the port group 200 ps after the edge and crosses the top's
-# wires (120 ps at 1,000 ps). The four stages keep 480 ps in every grade, and
-# 200 ps more are held so that the next revision's gate in each of the four
-# stages still fits in the forward half of the loop. A faster grade takes its
-# cycle's loss from the top's wires, which join facing pins.
+# The attempt arrives 320 ps after the edge (200 ps in the port group, 120 ps
+# of top wire). Revision A kept 200 ps more for the priority gate that this
+# revision adds in each of the four stages, and the gates now spend it.
 set attempt_inputs [get_ports {dispatch_active* dispatch_dest*}]
-set_input_delay {*}$outside -max [expr {$period - 480}] $attempt_inputs
+set_input_delay {*}$outside -max 320 $attempt_inputs
 set_input_delay {*}$outside -min 0 $attempt_inputs
 
 # DISPATCH RESULT
--- a/constraints/swf_planes_shift.sdc
+++ b/constraints/swf_planes_shift.sdc
@@ -23,13 +23,11 @@
 set_input_delay {*}$outside -min 0 $control_inputs
 
 # DISPATCH ATTEMPT
-# The attempt leaves the port group 200 ps after the edge and crosses the top's
-# wires (120 ps at 1,000 ps). The four stages keep 480 ps in every grade, and
-# 200 ps more are held so that the next revision's gate in each of the four
-# stages still fits in the forward half of the loop. A faster grade takes its
-# cycle's loss from the top's wires, which join facing pins.
+# The attempt arrives 320 ps after the edge (200 ps in the port group, 120 ps
+# of top wire). Revision A kept 200 ps more for the priority gate that this
+# revision adds in each of the four stages, and the gates now spend it.
 set attempt_inputs [get_ports {dispatch_active* dispatch_dest*}]
-set_input_delay {*}$outside -max [expr {$period - 480}] $attempt_inputs
+set_input_delay {*}$outside -max 320 $attempt_inputs
 set_input_delay {*}$outside -min 0 $attempt_inputs
 
 # DISPATCH RESULT
