diff -ruN a/tests/cases/ring.svh b/tests/cases/ring.svh
--- a/tests/cases/ring.svh
+++ b/tests/cases/ring.svh
@@ -10,6 +10,60 @@
   for (int i = 0; i < 3; i++) u_ring.read_register(8'(3 + i), counters[i]);
 endtask
 
+// CONTROL written in every ring cycle, so that each crossing launches a copy as soon as
+// its handshake allows
+bit control_streaming;
+
+task automatic stream_control();
+  int written;
+  written = 0;
+  while (control_streaming) begin
+    while (u_ring.queue.size() < 4) begin
+      u_ring.pass({1'b0, 1'b1, ring_station, 3'd0, 8'h01, (written % 2 == 0) ? 32'h0000_0023 : 32'h0000_0027});
+      written++;
+    end
+    @(negedge ring_clk);
+  end
+endtask
+
+// A link reset under that stream, at other clock periods. The link domain's copy must
+// arrive while the writes go on, or tl_ready stays low. The second trial releases the
+// reset one ring_clk period later against link_clk, so that copies launched in every ring
+// cycle meet the link side's samples at both parities.
+task automatic link_reset_at_ratio(real ring_ns, real link_ns);
+  realtime start;
+  ring_period_ns = ring_ns;
+  link_period_ns = link_ns;
+  repeat (4) @(negedge ring_clk);
+  for (int shift = 0; shift < 2; shift++) begin
+    control_streaming = 1;
+    fork
+      stream_control();
+    join_none
+    repeat (20) @(negedge ring_clk);
+    assert_resets(0, 1, 0);
+    #100;
+    @(negedge link_clk);
+    #(0.1 + shift * ring_ns);
+    release_resets();
+    start = $realtime;
+    while (!(tl_ready && u_tl.credits > 0) && $realtime - start < 1000) @(negedge link_clk);
+    if (!tl_ready) begin
+      model.fail($sformatf("tl_ready still low 1000 ns after a link reset with ring_clk at %0.2f ns and link_clk at %0.2f ns",
+                           ring_ns, link_ns));
+    end
+    control_streaming = 0;
+    while (u_ring.queue.size() > 0) @(negedge ring_clk);
+    repeat (4) @(negedge ring_clk);
+  end
+  ring_period_ns = 10.0;
+  link_period_ns = 1.0;
+  u_ring.write_control(32'h0000_0027);
+  check_register(8'h01, 32'h0000_0027, $sformatf("CONTROL after the stream at %0.2f ns", ring_ns));
+  every_operation(8, 1);
+  wait_quiet();
+endtask
+
 task automatic test_ring();
   bit [31:0] value;
   bit [31:0] start_count[3];
@@ -120,4 +174,10 @@
     check_idle_status($sformatf("with FREE_TARGET %0d", target));
   end
   u_ring.write_control(32'h0000_0027);
+
+  // the crossings at ring_clk equal to, twice and four times link_clk, and with link_clk slowed
+  link_reset_at_ratio(1.0, 1.0);
+  link_reset_at_ratio(0.5, 1.0);
+  link_reset_at_ratio(0.25, 1.0);
+  link_reset_at_ratio(1.0, 2.0);
 endtask
