diff -ruN a/rtl/amo_completion.sv b/rtl/amo_completion.sv
--- a/rtl/amo_completion.sv
+++ b/rtl/amo_completion.sv
@@ -27,6 +27,7 @@
   input  logic [3:0]                w0_tag,
   input  logic [5:0]                w0_slot,
   input  logic                      w0_pair,
+  input  logic                      w0_fields_x2,
   input  logic [CPL_DATA_WIDTH-1:0] w0_old,
 
   // completion queue write side
@@ -125,9 +126,12 @@
   localparam int REQUESTER_AT = OPD_REQUESTER_LSB - OPD_ATTR_LSB;
   localparam int TAG_AT = OPD_TAG_LSB - OPD_ATTR_LSB;
 
-  assign attr = fields_w0[REQUESTER_AT-1:0];
-  assign requester = fields_w0[TAG_AT-1:REQUESTER_AT];
-  assign tag = {fields_w0[31:TAG_AT], w0_tag};
+  logic [31:0] fields;
+
+  assign fields = w0_fields_x2 ? fields_x2 : fields_w0;
+  assign attr = fields[REQUESTER_AT-1:0];
+  assign requester = fields[TAG_AT-1:REQUESTER_AT];
+  assign tag = {fields[31:TAG_AT], w0_tag};
   assign returns_data = (w0_status == STATUS_SUCCESS) && (w0_op != OP_WRITE);
 
   assign header = {ctrl_completer_id, ring_station, w0_offset, w0_op, w0_size, w0_status, attr, requester, tag};
diff -ruN a/rtl/amo_issue.sv b/rtl/amo_issue.sv
--- a/rtl/amo_issue.sv
+++ b/rtl/amo_issue.sv
@@ -28,6 +28,8 @@
   input  logic [TRACKER_DEPTH-1:0]      head_reserved,
   input  logic [TRACKER_DEPTH-1:0]      head_grant,
   input  logic [TRACKER_DEPTH*6-1:0]    head_slot,
+  input  logic [TRACKER_DEPTH-1:0]      head_urgent,
+  input  logic                          urgent_upper_first,
 
   // issue to the tracker
   output logic                          issue_valid,
@@ -76,6 +78,7 @@
   output logic [3:0]                    w0_tag,
   output logic [5:0]                    w0_slot,
   output logic                          w0_pair,
+  output logic                          w0_fields_x2,
 
   output logic                          issue_busy
 );
@@ -166,6 +169,7 @@
   logic             reserve_free;
   logic [DEPTH-1:0] eligible;
   logic [DEPTH-1:0] low_first;
+  logic [DEPTH-1:0] allowed;
 
   assign d2_half = (d2_class == CLASS_LINE) ? 1'b0 : d2_offset[5];
   assign d2_line_write = (d2_class == CLASS_LINE);
@@ -175,6 +179,10 @@
   assign reserved_of = head_reserved & ~d2_direct;
   assign reserve_free = cpl_avail_two || (cpl_avail_one && !reserve_d2);
 
+  // other heads wait while an urgent head or a d2 request could take their issue cycle
+  // or their half
+  assign allowed = head_urgent | d2_direct | (((head_urgent | d2_direct) != '0) ? '0 : '1);
+
   // a waiting fabric transfer holds back every operation on its half; the beats
   // of a line write go in either order, whichever finds both halves free
   always_comb begin
@@ -184,7 +192,7 @@
       single_ok = half_of[e] ? (!xfer_wait[1] && (covered[1][e] || !w0_on[1])) : (!xfer_wait[0] && (covered[0][e] || !w0_on[0]));
       low_first[e] = (xfer_wait == 2'b00) && (covered[0][e] || !w0_on[0]) && !x2_upper;
       high_first = (xfer_wait == 2'b00) && (covered[1][e] || !w0_on[1]) && !x2_lower;
-      eligible[e] = ready[e] && (reserved_of[e] || reserve_free) && (pair_of[e] ? (low_first[e] || high_first) : single_ok);
+      eligible[e] = ready[e] && allowed[e] && (reserved_of[e] || reserve_free) && (pair_of[e] ? (low_first[e] || high_first) : single_ok);
     end
   end
 
@@ -193,15 +201,23 @@
   logic [5:0]             second_slot;
   logic                   second_flip;
   logic [DEPTH-1:0]       head_eligible;
+  logic [DEPTH-1:0]       urgent_upper;
+  logic [DEPTH-1:0]       urgent_lower;
   logic [DEPTH-1:0]       pick;
   logic                   fire;
 
   assign head_eligible = eligible & ~d2_direct;
+  assign urgent_upper = eligible & head_urgent & half_of & ~pair_of;
+  assign urgent_lower = eligible & head_urgent & ~(half_of & ~pair_of);
 
-  // granted heads first, then the other heads by entry, then the d2 request; every waiting
-  // head is older than the d2 request, and pacing stops header reads while one waits
+  // urgent heads first, the older of two; then granted heads, the other heads by entry,
+  // and the d2 request, which no other head meets
   always_comb begin
-    if ((eligible & head_grant) != '0) begin
+    if ((urgent_upper != '0) && (urgent_lower != '0)) begin
+      pick = lowest(urgent_upper_first ? urgent_upper : urgent_lower);
+    end else if ((urgent_upper | urgent_lower) != '0) begin
+      pick = lowest(urgent_upper | urgent_lower);
+    end else if ((eligible & head_grant) != '0) begin
       pick = lowest(eligible & head_grant);
     end else if (head_eligible != '0) begin
       pick = lowest(head_eligible);
@@ -331,7 +347,7 @@
     if (rst || queue_rst) begin
       x0_cpl <= 1'b0;
     end else begin
-      x0_cpl <= second_pending ? second_flip : ((fire && !chosen_flip) || d2_noline);
+      x0_cpl <= !second_pending && (fire || d2_noline);
     end
   end
 
@@ -343,13 +359,20 @@
       x0_upper <= 1'b0;
       x0_slot <= second_slot;
       x0_pair <= 1'b1;
-    end else if (second_pending || chosen_flip) begin
-      x0_entry <= second_pending ? second_entry : chosen_entry;
+    end else if (second_pending) begin
+      x0_entry <= second_entry;
       x0_half <= 1'b1;
       x0_status <= STATUS_SUCCESS;
       x0_upper <= 1'b1;
-      x0_slot <= second_pending ? second_slot + 6'd1 : chosen_slot + 6'd1;
+      x0_slot <= second_slot + 6'd1;
       x0_pair <= 1'b0;
+    end else if (chosen_flip) begin
+      x0_entry <= chosen_entry;
+      x0_half <= 1'b1;
+      x0_status <= STATUS_SUCCESS;
+      x0_upper <= 1'b0;
+      x0_slot <= chosen_slot;
+      x0_pair <= 1'b1;
     end else if (d2_noline) begin
       x0_entry <= '0;
       x0_half <= 1'b0;
@@ -367,6 +390,27 @@
     end
   end
 
+  // A line write whose upper beat goes first completes with that beat, so its
+  // requester fields, read with the lower beat's operand a cycle later, are taken
+  // from the completion unit's x2 stage.
+  logic x0_fields_x2;
+  logic x1_fields_x2;
+  logic x2_fields_x2;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      x0_fields_x2 <= 1'b0;
+      x1_fields_x2 <= 1'b0;
+      x2_fields_x2 <= 1'b0;
+      w0_fields_x2 <= 1'b0;
+    end else begin
+      x0_fields_x2 <= chosen_flip;
+      x1_fields_x2 <= x0_fields_x2;
+      x2_fields_x2 <= x1_fields_x2;
+      w0_fields_x2 <= x2_fields_x2;
+    end
+  end
+
   // request fields from the slot table, read in x0 off the critical issue cycle
   logic [3:0] x0_op;
   logic [2:0] x0_size;
diff -ruN a/rtl/amo_tracker.sv b/rtl/amo_tracker.sv
--- a/rtl/amo_tracker.sv
+++ b/rtl/amo_tracker.sv
@@ -30,6 +30,8 @@
   output logic [TRACKER_DEPTH-1:0]      head_reserved,
   output logic [TRACKER_DEPTH-1:0]      head_grant,
   output logic [TRACKER_DEPTH*6-1:0]    head_slot,
+  output logic [TRACKER_DEPTH-1:0]      head_urgent,
+  output logic                          urgent_upper_first,
 
   // issue
   input  logic                          issue_valid,
@@ -104,6 +106,7 @@
   logic [1:0]            head_kind [DEPTH];
   logic [DEPTH-1:0]      head_half_q;
   logic [DEPTH-1:0]      head_reserved_q;
+  logic [DEPTH-1:0]      urgent;
   logic [5:0]            next_slot [64];
   logic [1:0]            slot_kind [64];
   logic [63:0]           slot_half;
@@ -261,6 +264,19 @@
 
   assign issuable = ((is_owned | is_busy) & ~snoop_block & ~answer_block) | (is_pending & filled);
 
+  // An urgent head could have issued from d2 and did not. It keeps its half until it
+  // issues: a request that could issue from d2 waits there while its half is kept,
+  // so each half has at most one urgent head, and the older of two goes first.
+  logic [1:0] urgent_on;
+
+  always_comb begin
+    urgent_on = 2'b00;
+    for (int e = 0; e < DEPTH; e++) begin
+      if (urgent[e] && (head_pair[e] || !head_half_q[e])) urgent_on[0] = 1'b1;
+      if (urgent[e] && (head_pair[e] || head_half_q[e])) urgent_on[1] = 1'b1;
+    end
+  end
+
   // d2 decision
   logic [DEPTH-1:0]       d2_match;
   logic [TABLE_DEPTH-1:0] d2_table;
@@ -307,11 +323,15 @@
   logic second_beat;
 
   assign d2_alloc = d2_alloc_want && d2_can_reserve;
-  assign d2_noline = (noline_unsupported || noline_retry) && d2_can_reserve && !second_beat;
+  // a completion in d2 takes the cycle's issue, so it waits while an urgent head waits
+  assign d2_noline = (noline_unsupported || noline_retry) && d2_can_reserve && !second_beat && (urgent == '0);
   assign d2_status = noline_unsupported ? STATUS_UNSUPPORTED : STATUS_RETRY;
   // a request that becomes the head of a pending entry with no waiter reserves in d2
   assign d2_join_reserve = d2_join && (|(d2_match & is_pending & ~waiting));
-  assign d2_join_ok = d2_join && (!d2_join_reserve || d2_can_reserve);
+  logic d2_urgent_wait;
+
+  assign d2_urgent_wait = d2_join && ((d2_match & ~waiting & issuable) != '0) && ((d2_class == CLASS_LINE) ? (urgent_on != 2'b00) : urgent_on[d2_upper_half]);
+  assign d2_join_ok = d2_join && (!d2_join_reserve || d2_can_reserve) && !d2_urgent_wait;
   assign d2_accept = d2_join_ok || d2_alloc || d2_noline;
   assign reserve_d2 = rerequest_reserve || d2_alloc || d2_noline || (d2_join_ok && d2_join_reserve);
   assign d2_direct = d2_join_ok ? (d2_match & ~waiting & issuable) : '0;
@@ -365,6 +385,18 @@
   assign head_half = head_half_q;
   assign head_reserved = head_reserved_q;
   assign head_grant = is_pending & filled;
+  assign head_urgent = urgent;
+
+  // half of the older urgent head, when each half has one
+  logic urgent_first;
+
+  always_ff @(posedge clk) begin
+    if ((d2_direct != '0) && !(issue_valid && issue_direct)) begin
+      urgent_first <= urgent_on[!d2_half] ? !d2_half : d2_half;
+    end
+  end
+
+  assign urgent_upper_first = urgent_first;
 
   // issue and pop
   logic [DEPTH-1:0] issue_onehot;
@@ -790,6 +822,16 @@
         head_reserved_q[e] <= 1'b1;
       end
 
+      // a snoop held on the line ends the claim on the half, so that the fabric
+      // holds back only the requests to that line
+      if (rst || queue_rst) begin
+        urgent[e] <= 1'b0;
+      end else if (d2_direct[e] && !direct_here) begin
+        urgent[e] <= 1'b1;
+      end else if (pop_here || !issuable[e]) begin
+        urgent[e] <= 1'b0;
+      end
+
       // list registers with and without a pop, chosen last by the issue decision
       begin
         logic [8:0] new_word;
diff -ruN a/rtl/sundowner_amo.sv b/rtl/sundowner_amo.sv
--- a/rtl/sundowner_amo.sv
+++ b/rtl/sundowner_amo.sv
@@ -174,6 +174,8 @@
   logic [TRACKER_DEPTH-1:0]   head_reserved;
   logic [TRACKER_DEPTH-1:0]   head_grant;
   logic [TRACKER_DEPTH*6-1:0] head_slot;
+  logic [TRACKER_DEPTH-1:0]   head_urgent;
+  logic                       urgent_upper_first;
   logic                       issue_valid;
   logic [ENTRY_WIDTH-1:0]     issue_entry;
   logic                       issue_pop;
@@ -212,6 +214,7 @@
   logic [3:0]                w0_tag;
   logic [5:0]                w0_slot;
   logic                      w0_pair;
+  logic                      w0_fields_x2;
   logic [HALF_WIDTH-1:0]     lb_rdata_h0;
   logic [HALF_WIDTH-1:0]     lb_rdata_h1;
   logic                      line_buffer_busy;
@@ -567,6 +570,8 @@
     .head_reserved(head_reserved),
     .head_grant(head_grant),
     .head_slot(head_slot),
+    .head_urgent(head_urgent),
+    .urgent_upper_first(urgent_upper_first),
     .issue_valid(issue_valid),
     .issue_entry(issue_entry),
     .issue_pop(issue_pop),
@@ -628,6 +633,8 @@
     .head_reserved(head_reserved),
     .head_grant(head_grant),
     .head_slot(head_slot),
+    .head_urgent(head_urgent),
+    .urgent_upper_first(urgent_upper_first),
     .issue_valid(issue_valid),
     .issue_entry(issue_entry),
     .issue_pop(issue_pop),
@@ -662,6 +669,7 @@
     .w0_tag(w0_tag),
     .w0_slot(w0_slot),
     .w0_pair(w0_pair),
+    .w0_fields_x2(w0_fields_x2),
     .issue_busy(issue_busy)
   );
 
@@ -794,6 +802,7 @@
     .w0_tag(w0_tag),
     .w0_slot(w0_slot),
     .w0_pair(w0_pair),
+    .w0_fields_x2(w0_fields_x2),
     .w0_old(w0_old),
     .cq_wr_en(cq_wr_en),
     .cq_wr_data(cq_wr_data),
