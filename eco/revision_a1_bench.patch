--- a/tb/swf_slice_tb.sv
+++ b/tb/swf_slice_tb.sv
@@ -8,7 +8,7 @@
 
   // RUN OPTIONS
   string test_name = "workload";
-  string revision = "A";
+  string revision = "A1";
   int seed = 1;
   bit trace = 0;
   real period_ns = 1.0;
@@ -168,6 +168,8 @@
   logic [31:0] ring_send_queue [$];
   ring_entry_t ring_outstanding [$];
   bit ring_enable [PORTS];
+  bit ring_reset_enable = 1;             // every ENABLE after a ring reset, 0 in revision A1
+  bit closed_by_ring_reset [PORTS];      // not yet written since a ring reset closed the port
   bit ring_idle_data_random = 0;
   longint ring_reset_low_since = -1;
   longint ring_reset_start = -1000;
@@ -462,6 +464,9 @@
       end
       if (ingress_ready[port]) begin
         int position = 8;
+        if (closed_by_ring_reset[port]) begin
+          fail($sformatf("port %0d takes cells after a ring reset before its enable is written", port));
+        end
         if (model.held[port].size() > 0) begin
           position = (model.held[port][0].first ? 0 : 4) + model.beat_index[port];
         end
@@ -762,7 +767,8 @@
       ring_reset_low_since = ring_cycle;
       ring_reset_start = ring_cycle;
       for (int port = 0; port < PORTS; port++) begin
-        ring_enable[port] = 1;
+        ring_enable[port] = ring_reset_enable;
+        closed_by_ring_reset[port] = !ring_reset_enable;
       end
       for (int index = 0; index < ring_outstanding.size(); index++) begin
         if (ring_outstanding[index].sent + 16 >= ring_cycle + 3) begin
@@ -788,6 +794,7 @@
       entry.enable_value = address < 64 ? ring_enable[address / 4] : 0;
       if (frame[31] && address < 64 && address % 4 == 0 && ring_rst_n) begin
         ring_enable[address / 4] = frame[0];
+        closed_by_ring_reset[address / 4] &= !frame[0];
       end
       ring_outstanding.push_back(entry);
     end
@@ -861,6 +868,55 @@
     ring_wait();
   endtask
 
+  // ENABLES AFTER A RING RESET
+  // Software reads every enable and writes it to 1 after a ring reset, as
+  // revision A1 resets each one to 0. A followed port must still be closed
+  // when the writes start and open once they have passed.
+  task automatic enable_ports();
+    ring_cycles(3);
+    for (int port = 0; port < PORTS; port++) begin
+      if (!ring_reset_enable && enable_follow[port] && model.enable[port]) begin
+        fail($sformatf("port %0d takes cells after a ring reset before its enable is written", port));
+      end
+    end
+    for (int port = 0; port < PORTS; port++) begin
+      ring_read(4 * port);
+      ring_write(4 * port, 1);
+    end
+    ring_wait();
+    ring_cycles(3);
+    for (int port = 0; port < PORTS; port++) begin
+      if (enable_follow[port] && !model.enable[port]) begin
+        fail($sformatf("port %0d is still closed after its enable was written", port));
+      end
+    end
+  endtask
+
+  // A ring reset closes every port of revision A1 until its enable is
+  // written. The model then takes each enable from the port's idle ingress,
+  // so new cells stop first and every ingress must be between cells with no
+  // word left to write. Cells to a closed egress port may be discarded.
+  task automatic follow_through_ring_reset(bit start);
+    bit busy = start;
+    while (busy) begin
+      busy = 0;
+      for (int port = 0; port < PORTS; port++) begin
+        busy |= has_cell[port] || model.in_progress[port] || model.word0_pending[port] || model.cell_pending[port];
+      end
+      if (busy) begin
+        cycles(1);
+      end
+    end
+    for (int port = 0; port < PORTS; port++) begin
+      egress_exempt[port] = start;
+      board.losable_dest[port] = start;
+      if (start) begin
+        board.mark_losable(port);
+      end
+    end
+    enable_follow = start ? '1 : '0;
+  endtask
+
   // STATUS SNAPSHOTS
   // Reads sent from port 15 down to port 0 in consecutive ring cycles pass
   // their nodes in one ring cycle, so they are answered from one copy, whose
@@ -1005,12 +1061,18 @@
     end
     while (waited < limit) begin
       bit cells_open = 0;
+      bit cells_queued = 0;
       for (int port = 0; port < PORTS; port++) begin
         if (has_cell[port] || board.ingress_in_cell[port]) begin
           cells_open = 1;
         end
+        // Losable cells are not expected, but still leave an open port.
+        if (model.ingress_depth(port) > 0 || model.arrivals[port].size() > 0 || model.egress_depth(port) > 0
+            || model.held[port].size() > 0 || model.inflight[port].size() > 0) begin
+          cells_queued = 1;
+        end
       end
-      if (!cells_open && board.outstanding(0) == 0 && !board.egress_busy()) begin
+      if (!cells_open && !cells_queued && board.outstanding(0) == 0 && !board.egress_busy()) begin
         break;
       end
       cycles(1);
@@ -1156,12 +1218,18 @@
     // Reads streaming through a ring reset, with failed attempts climbing fast
     for (int port = 0; port < 15; port++) begin
       dest_allowed[port] = 16'h00f0;
+      if (!ring_reset_enable) begin
+        cells_left[port] = 8;
+      end
     end
     ring_cycles(10);
     for (int index = 0; index < 40; index++) begin
       ring_read(4 * (index % 16) + (index % 5 == 4 ? 2 : 1));
     end
     ring_cycles(9);
+    if (!ring_reset_enable) begin
+      follow_through_ring_reset(1);
+    end
     @(posedge ring_clk);
     drive_ring_rst_n = 0;
     exact_ingress[15] = 0;
@@ -1169,9 +1237,16 @@
     ring_cycles(4);
     drive_ring_rst_n = 1;
     ring_wait();
+    enable_ports();
     ring_cycles(5);
     model.set_enable(15, 1);
     exact_ingress[15] = 1;
+    if (!ring_reset_enable) begin
+      follow_through_ring_reset(0);
+      for (int port = 0; port < 15; port++) begin
+        cells_left[port] = -1;
+      end
+    end
     for (int port = 0; port < 15; port++) begin
       dest_allowed[port] = 16'h7fff;
     end
@@ -1756,6 +1831,7 @@
       random_state = 1;
     end
 
+    ring_reset_enable = revision != "A1";
     model = new(credit_set_by_reset, revision == "B");
     board = new();
     for (int port = 0; port < PORTS; port++) begin
@@ -1784,6 +1860,7 @@
       last_complete_slot[port] = -1;
       lone_expected[port] = -1;
       ring_enable[port] = 1;
+      closed_by_ring_reset[port] = 0;
     end
     for (int position = 0; position < 8; position++) begin
       restart_position[position] = 0;
@@ -1802,7 +1879,7 @@
     started = 1;
     $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
     $display("revision %s", revision);
-    if (revision != "A" && revision != "B") begin
+    if (revision != "A" && revision != "B" && revision != "A1") begin
       fail($sformatf("unknown revision %s", revision));
     end
     fork
@@ -1810,6 +1887,7 @@
     join_none
     ring_cycles(6);
     drive_ring_rst_n = 1;
+    enable_ports();
     cycles(20);
     drive_rst_n = 1;
     wait_out_of_reset();
