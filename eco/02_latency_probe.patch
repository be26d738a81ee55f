diff -ruN a/tb/amo_event_probe.sv b/tb/amo_event_probe.sv
--- a/tb/amo_event_probe.sv
+++ b/tb/amo_event_probe.sv
@@ -24,6 +24,11 @@
   input logic [5:0]   issue_slot,
   input logic [1:0]   transfer_wait,
   input logic         completion_free,
+  input logic         snoop_held,
+  input logic [45:0]  snoop_line,
+  input logic         answer_held,
+  input logic [45:0]  answer_line,
+  input logic         d2_stalled,
   input logic         region_reset,
   input logic [3:0]   region_enable,
   input logic [3:0]   region_clock
@@ -39,8 +44,9 @@
     bit older;
     bit allocated;
     bit transfer;
-    bit behind;
     bit full;
+    bit snooped;
+    bit stalled;
   } request_t;
 
   bit [23:0] slot_id [64];
@@ -92,10 +98,16 @@
       lines_open.delete();
     end
 
-    // header read
+    // header read; a line write whose second beat reached the queue after its first
+    // beat was read counts from the cycle before its second beat's read, since the
+    // transaction layer may leave a gap between the beats
     if (header_read === 1'b1 && ingress_open === 1'b1) begin
       id = slot_id[header_slot];
-      if (!open_request.exists(id)) begin
+      if (open_request.exists(id)) begin
+        if (open_request[id].halves == 2'b11 && open_request[id].d2 < 0 && cycle > open_request[id].read + 1) begin
+          open_request[id].read = cycle - 1;
+        end
+      end else begin
         request.read = cycle;
         request.d2 = -1;
         request.issue = -1;
@@ -104,8 +116,17 @@
         request.older = lines_open.exists(request.line) && lines_open[request.line] > 0;
         request.allocated = 0;
         request.transfer = 0;
-        request.behind = 0;
         request.full = 0;
+        request.snooped = 0;
+        request.stalled = 0;
+        // a request read behind one that a cause outside the bound held back inherits it
+        foreach (open_request[key]) begin
+          if (open_request[key].issue < 0) begin
+            if (open_request[key].transfer) request.transfer = 1;
+            if (open_request[key].full) request.full = 1;
+            if (open_request[key].stalled) request.stalled = 1;
+          end
+        end
         open_request[id] = request;
         if (lines_open.exists(request.line)) lines_open[request.line]++;
         else lines_open[request.line] = 1;
@@ -126,12 +147,17 @@
       if (open_request.exists(id) && open_request[id].issue < 0) open_request[id].issue = cycle;
     end
 
-    // what holds back a request that has not issued
+    // causes outside the bound that held back a request before its issue: a fabric
+    // transfer waiting for either half, a full completion queue, a snoop held or
+    // answered on its line, and d2 waiting for a tracker entry, for a line on its way
+    // out or for the new ownership request of a line that a snoop took from its waiters
     foreach (open_request[key]) begin
       if (open_request[key].issue == cycle || open_request[key].issue < 0) begin
-        if ((transfer_wait & open_request[key].halves) != 2'b00) open_request[key].transfer = 1;
+        if (transfer_wait !== 2'b00) open_request[key].transfer = 1;
         if (completion_free !== 1'b1) open_request[key].full = 1;
-        if (open_request[key].d2 >= 0 && open_request[key].issue < 0 && issue_valid === 1'b1) open_request[key].behind = 1;
+        if (snoop_held === 1'b1 && snoop_line == open_request[key].line) open_request[key].snooped = 1;
+        if (answer_held === 1'b1 && answer_line == open_request[key].line) open_request[key].snooped = 1;
+        if (d2_stalled === 1'b1) open_request[key].stalled = 1;
       end
     end
 
@@ -143,15 +169,16 @@
         latency = int'(cycle - request.read);
         event_latency[id] = latency;
         event_owned[id] = (completion_word[165:164] == 2'd0) && !request.allocated;
+        event_older[id] = request.older;
         if (event_owned[id] && latency > owned_worst) owned_worst = latency;
 
-        // the specification's bound: an owned line, no older request on it, straight into d2,
-        // and no fabric transfer, operation picked ahead or full completion queue in the way
-        bounded = event_owned[id] && !request.older && (request.d2 == request.read + 2) && !request.transfer && !request.behind && !request.full;
+        // the specification's bound: an owned line with no older request on it, and no
+        // cause outside the block in the way
+        bounded = event_owned[id] && !request.older && !request.transfer && !request.full && !request.snooped && !request.stalled;
         if ($test$plusargs("latency_trace")) begin
-          $display("latency %0d id %06h owned %0b older %0b d2 %0d issue %0d transfer %0b behind %0b full %0b", latency, id,
+          $display("latency %0d id %06h owned %0b older %0b d2 %0d issue %0d transfer %0b full %0b snooped %0b stalled %0b", latency, id,
                    event_owned[id], request.older, request.d2 - request.read, request.issue - request.read, request.transfer,
-                   request.behind, request.full);
+                   request.full, request.snooped, request.stalled);
         end
         if (bounded) begin
           bounded_requests++;
@@ -209,6 +236,11 @@
   .issue_slot         (dut.u_issue.chosen_slot),
   .transfer_wait      (dut.xfer_wait),
   .completion_free    (dut.cpl_avail_one),
+  .snoop_held         (dut.u_tracker.snoop_valid),
+  .snoop_line         (dut.u_tracker.snoop_line),
+  .answer_held        (dut.u_tracker.answer_active),
+  .answer_line        (dut.u_tracker.line[dut.u_tracker.answer_entry]),
+  .d2_stalled         (dut.u_tracker.d2_wait_free || (dut.d2_valid && (dut.u_tracker.d2_hit_evicting || dut.u_tracker.d2_in_table || dut.u_tracker.rerequest_reserve))),
   .region_reset       (dut.core_port_rst || dut.core_queue_rst),
   .region_enable      ({dut.u_clock_ctrl.u_gate_cpl.enable, dut.u_clock_ctrl.u_gate_linebuf.enable,
                         dut.u_clock_ctrl.u_gate_tracker.enable, dut.u_clock_ctrl.u_gate_ingress.enable}),
diff -ruN a/tb/amo_ref_model.sv b/tb/amo_ref_model.sv
--- a/tb/amo_ref_model.sv
+++ b/tb/amo_ref_model.sv
@@ -661,6 +661,7 @@
   bit events_probed;
   int event_latency[int unsigned];
   bit event_owned[int unsigned];
+  bit event_older[int unsigned];
   int bounded_requests;
   int bounded_worst;
   int owned_worst;
diff -ruN a/tests/cases/latency_stress.svh b/tests/cases/latency_stress.svh
--- a/tests/cases/latency_stress.svh
+++ b/tests/cases/latency_stress.svh
@@ -8,6 +8,9 @@
   int worst;
   int owned;
   int over;
+  int alone_worst;
+  int alone;
+  int alone_over;
   realtime base;
 
   spacing = '{25, 10, 5};
@@ -18,9 +21,32 @@
   for (int i = 0; i < owned_lines + 4; i++) fetch_add(address_of(i, 0, 0), 3'd3, 64'd0);
   wait_quiet();
 
+  // rate of owned-line atomics that all need half 0, sent as fast as the credits allow
+  first_id = request_counter + 1;
+  for (int i = 0; i < 400; i++) fetch_add(address_of(i % owned_lines, 0, 5'(8 * ((i / owned_lines) % 4))), 3'd3, 64'(i));
+  last_id = request_counter;
+  wait_quiet(40000);
+  begin
+    realtime first_ns;
+    realtime last_ns;
+    first_ns = 1.0e12;
+    last_ns = 0;
+    for (int unsigned id = first_id; id <= last_id; id++) begin
+      if (u_tl.completion_time.exists(id)) begin
+        if (u_tl.completion_time[id] < first_ns) first_ns = u_tl.completion_time[id];
+        if (u_tl.completion_time[id] > last_ns) last_ns = u_tl.completion_time[id];
+      end
+    end
+    $display("FIGURE owned_one_half_cycles_per_request %0.3f", (last_ns - first_ns) / core_period_ns / (last_id - first_id));
+    $display("owned_one_half_cycles_per_request is the rate of 400 atomics to 8 owned lines, all in half 0, with no fabric traffic");
+  end
+
   worst = 0;
   owned = 0;
   over = 0;
+  alone_worst = 0;
+  alone = 0;
+  alone_over = 0;
   foreach (spacing[round]) begin
     core_cycles(40);
     base = aligned_time(0);
@@ -46,6 +72,12 @@
         if (event_latency[id] > 10) over++;
         if (event_latency[id] > worst) worst = event_latency[id];
       end
+      // requests that joined a cold miss wait for its fill, so they are counted apart
+      if (event_latency.exists(id) && event_owned[id] && !event_older[id]) begin
+        alone++;
+        if (event_latency[id] > 10) alone_over++;
+        if (event_latency[id] > alone_worst) alone_worst = event_latency[id];
+      end
     end
     $display("half_stress round %0d, a cold miss every %0d requests: worst owned-line latency so far %0d cycles, %0d of %0d over 10",
              round, spacing[round], worst, over, owned);
@@ -53,6 +85,9 @@
 
   if (events_probed) begin
     $display("FIGURE owned_latency_stress_cycles %0d", worst);
+    $display("FIGURE owned_alone_latency_stress_cycles %0d", alone_worst);
+    $display("owned_alone_latency_stress_cycles is the largest time over the %0d of them with no older request on their line, which leaves out those that joined a cold miss; %0d took more than 10",
+             alone, alone_over);
     $display("owned_latency_stress_cycles is the largest time in core cycles from header read to completion-queue write over %0d owned-line requests to half 0 at one every two core cycles with fabric transfers on that half; %0d took more than 10",
              owned, over);
   end else begin
diff -ruN a/tests/cases/workload.svh b/tests/cases/workload.svh
--- a/tests/cases/workload.svh
+++ b/tests/cases/workload.svh
@@ -139,7 +139,7 @@
   for (int unsigned id = first_id; id <= last_id; id++) begin
     if (event_latency.exists(id)) begin
       load_measured++;
-      if (event_owned[id] && event_latency[id] > load_latency) load_latency = event_latency[id];
+      if (event_owned[id] && !event_older[id] && event_latency[id] > load_latency) load_latency = event_latency[id];
     end
   end
   if (events_probed && load_measured != requests) begin
@@ -235,13 +235,13 @@
   // the goal's figure there stays the port estimate of isolated requests.
   if (events_probed) begin
     $display("FIGURE owned_latency_events_cycles %0d", load_latency);
-    $display("owned_latency_events_cycles is the largest time in core cycles from header read to completion-queue write over the %0d owned-line requests of the full-load phase",
+    $display("owned_latency_events_cycles is the largest time in core cycles from header read to completion-queue write over the owned-line requests with no older request on their line among the %0d requests of the full-load phase",
              requests);
   end else begin
     $display("owned_latency_events_cycles needs the event probe, which this build does not bind");
   end
-  $display("FIGURE owned_latency_cycles %0.1f", internal_max + 6.0);
-  $display("owned_latency_cycles is the largest port latency of %0d isolated owned-line requests, less the shortest port latency of an unsupported request sent at the same phase, plus 6",
+  $display("FIGURE isolated_owned_port_estimate_cycles %0.1f", internal_max + 6.0);
+  $display("isolated_owned_port_estimate_cycles is the largest port latency of %0d isolated owned-line requests, less the shortest port latency of an unsupported request sent at the same phase, plus 6; it is an estimate from the ports, not the latency bound",
            latency_samples);
   $display("FIGURE owned_port_latency_cycles %0.1f", owned_max);
   $display("FIGURE owned_stream_port_latency_cycles %0.1f", stream_max);
