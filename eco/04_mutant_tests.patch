diff -ruN a/tests/cases/ops.svh b/tests/cases/ops.svh
--- a/tests/cases/ops.svh
+++ b/tests/cases/ops.svh
@@ -129,7 +129,41 @@
   check_idle_status("after the retry case");
 endtask
 
+// a request that meets the writes of up to four requests ahead of it on its half waits as an
+// urgent head, and a line write, a request for the other half or one for its own half follows
+// it. Dispatch is held off while each group is queued, so that its headers are read back to back
+task automatic urgent_head_cases();
+  int unsigned urgent_id;
+  int waited;
+  for (int i = 0; i < 8; i++) fetch_add(address_of(130 + i, 0, 0), 3'd3, 64'd0);
+  wait_quiet();
+  waited = 0;
+  for (int writes = 1; writes <= 4; writes++) begin
+    for (int half = 0; half < 2; half++) begin
+      for (int behind = 0; behind < 3; behind++) begin
+        u_ring.write_control(32'h0000_0026);
+        for (int k = 0; k < writes; k++) fetch_add(address_of(130 + k, half, 5'd8), 3'd3, 64'(k + 1));
+        urgent_id = request_counter + 1;
+        fetch_add(address_of(134, half, 5'd16), 3'd3, 64'd1);
+        case (behind)
+          0: write_line(address_of(135, 0, 0), random_data(), $urandom, random_data(), $urandom);
+          1: fetch_add(address_of(136, !half, 5'd0), 3'd3, 64'd2);
+          default: fetch_add(address_of(137, half, 5'd0), 3'd3, 64'd3);
+        endcase
+        while (u_tl.queued() > 0) @(negedge link_clk);
+        core_cycles(10);
+        u_ring.write_control(32'h0000_0027);
+        wait_quiet();
+        if (event_latency.exists(urgent_id) && event_latency[urgent_id] > 6) waited++;
+      end
+    end
+  end
+  if (events_probed && waited == 0) model.fail("urgent head case not reached: no request waited for the writes ahead of it");
+endtask
+
 task automatic test_same_line();
+  urgent_head_cases();
+
   for (int i = 0; i < 8; i++) fetch_add(address_of(i, 0, 0), 3'd2, 32'd1);
   wait_quiet();
   // back-to-back misses to one line
diff -ruN a/tests/cases/reset.svh b/tests/cases/reset.svh
--- a/tests/cases/reset.svh
+++ b/tests/cases/reset.svh
@@ -158,6 +158,7 @@
 
 task automatic test_reset_link();
   longint start;
+  bit [31:0] status;
 
   fill_across_link_reset();
 
@@ -220,6 +221,38 @@
     check_idle_status("after requests to the lines whose ownership requests a link reset held");
   end
 
+  // the same with a cold miss in every tracker entry, first from an empty tracker and then
+  // with the lines of the requests that had left still held, so that other entries are
+  // taken first
+  pulse_reset(1, 0, 0);
+  wait_ready();
+  for (int round = 0; round < 2; round++) begin
+    u_fab.own_ready_pct = 0;
+    for (int i = 0; i < model.depth; i++) fetch_add(address_of(200 + 64 * round + i, i % 2, 5'd8), 3'd3, 64'd3);
+    start = u_fab.cycle;
+    do begin
+      core_cycles(100);
+      read_status(status);
+    end while (status[5:0] != 6'(model.depth) && u_fab.cycle - start < 4000);
+    core_cycles(200);
+    read_status(status);
+    if (status[5:0] != 6'(model.depth) || model.pending_requests() != model.depth) begin
+      model.fail($sformatf("STATUS %08h with %0d requests open before the link reset, expected all %0d entries waiting for ownership",
+                           status, model.pending_requests(), model.depth));
+    end
+    pulse_reset(0, 1, 0);
+    wait_ready();
+    u_fab.own_ready_pct = 100;
+    wait_quiet();
+    core_cycles(200);
+    check_idle_status($sformatf("after a link reset with a cold miss in every entry, round %0d", round));
+  end
+  for (int round = 0; round < 2; round++) begin
+    for (int i = 0; i < model.depth; i++) fetch_add(address_of(200 + 64 * round + i, 1 - i % 2, 5'd16), 3'd3, 64'd4);
+  end
+  wait_quiet();
+  check_idle_status("after requests to the lines of those cold misses");
+
   crossing_sweep(0, 1, 0, 30, 1);
   register_sweep(0, 1, 0);
   check_idle_status("after the link resets");
