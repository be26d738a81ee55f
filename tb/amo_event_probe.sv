// reads internal events of the design, so only the project's own bench builds bind it: the
// sign-off command's gate-level and mutant runs use flattened netlists that keep none of
// these names
module amo_event_probe (
  input logic         core_clk,
  input logic         link_clk,
  input logic         queue_reset,
  input logic         queue_write,
  input logic [5:0]   queue_write_slot,
  input logic [63:0]  queue_write_header,
  input logic [319:0] queue_write_operand,
  input logic         ingress_open,
  input logic         completion_open,
  input logic         header_read,
  input logic [5:0]   header_slot,
  input logic         completion_write,
  input logic [191:0] completion_word,
  input logic         fields_valid,
  input logic         d2_valid,
  input logic [5:0]   d2_slot,
  input logic         d2_alloc,
  input logic         issue_valid,
  input logic         issue_pop,
  input logic [5:0]   issue_slot,
  input logic [1:0]   transfer_wait,
  input logic         completion_free,
  input logic         snoop_held,
  input logic [45:0]  snoop_line,
  input logic         answer_held,
  input logic [45:0]  answer_line,
  input logic         d2_stalled,
  input logic         region_reset,
  input logic [3:0]   region_enable,
  input logic [3:0]   region_clock
);
  import amo_ref_pkg::*;

  typedef struct {
    longint read;
    longint d2;
    longint issue;
    bit [45:0] line;
    bit [1:0] halves;
    bit older;
    bit allocated;
    bit transfer;
    bit full;
    bit snooped;
    bit stalled;
  } request_t;

  bit [23:0] slot_id [64];
  bit [45:0] slot_line [64];
  bit [1:0]  slot_halves [64];
  request_t open_request [int unsigned];
  int lines_open [bit [45:0]];
  longint cycle;
  int bound;

  initial begin
    events_probed = 1;
    bounded_requests = 0;
    bounded_worst = 0;
    owned_worst = 0;
    cycle = 0;
    for (int region = 0; region < 4; region++) gated_edges[region] = 0;
    bound = 10;
    // a lower bound may be asked for, to see the check fail, never a higher one
    if ($value$plusargs("latency_bound=%d", bound) && bound > 10) bound = 10;
  end

  // request id, line and halves of each queue slot, from the words as written
  always @(negedge link_clk) begin
    if (queue_write === 1'b1) begin
      slot_id[queue_write_slot] = {queue_write_operand[315:300], queue_write_operand[319:316], queue_write_header[63:60]};
      slot_line[queue_write_slot] = queue_write_header[51:6];
      if (queue_write_header[58:56] == 3'd6) slot_halves[queue_write_slot] = 2'b11;
      else slot_halves[queue_write_slot] = queue_write_header[5] ? 2'b10 : 2'b01;
    end
  end

  // events are sampled mid-cycle and take effect at the next core_clk edge, where the
  // region's gate is open
  always @(negedge core_clk) begin
    int unsigned id;
    int latency;
    request_t request;
    bit bounded;
    cycle++;

    // a reset that clears a region opens its gate directly, so the region sees the reset's first edge
    if (model != null && model.armed && region_reset === 1'b1 && region_enable !== 4'b1111) begin
      model.fail($sformatf("regional gate enables %04b at an edge of a core reset, every gate must be open", region_enable));
    end

    if (queue_reset === 1'b1) begin
      open_request.delete();
      lines_open.delete();
    end

    // header read; a line write whose second beat reached the queue after its first
    // beat was read counts from the cycle before its second beat's read, since the
    // transaction layer may leave a gap between the beats
    if (header_read === 1'b1 && ingress_open === 1'b1) begin
      id = slot_id[header_slot];
      if (open_request.exists(id)) begin
        if (open_request[id].halves == 2'b11 && open_request[id].d2 < 0 && cycle > open_request[id].read + 1) begin
          open_request[id].read = cycle - 1;
        end
      end else begin
        request.read = cycle;
        request.d2 = -1;
        request.issue = -1;
        request.line = slot_line[header_slot];
        request.halves = slot_halves[header_slot];
        request.older = lines_open.exists(request.line) && lines_open[request.line] > 0;
        request.allocated = 0;
        request.transfer = 0;
        request.full = 0;
        request.snooped = 0;
        request.stalled = 0;
        // a request read behind one that a cause outside the bound held back inherits it
        foreach (open_request[key]) begin
          if (open_request[key].issue < 0) begin
            if (open_request[key].transfer) request.transfer = 1;
            if (open_request[key].full) request.full = 1;
            if (open_request[key].stalled) request.stalled = 1;
          end
        end
        open_request[id] = request;
        if (lines_open.exists(request.line)) lines_open[request.line]++;
        else lines_open[request.line] = 1;
      end
    end

    // d2 and issue
    if (d2_valid === 1'b1) begin
      id = slot_id[d2_slot];
      if (open_request.exists(id)) begin
        if (open_request[id].d2 < 0) open_request[id].d2 = cycle;
        if (d2_alloc === 1'b1) open_request[id].allocated = 1;
      end
    end

    if (issue_pop === 1'b1) begin
      id = slot_id[issue_slot];
      if (open_request.exists(id) && open_request[id].issue < 0) open_request[id].issue = cycle;
    end

    // causes outside the bound that held back a request before its issue: a fabric
    // transfer waiting for either half, a full completion queue, a snoop held or
    // answered on its line, and d2 waiting for a tracker entry, for a line on its way
    // out or for the new ownership request of a line that a snoop took from its waiters
    foreach (open_request[key]) begin
      if (open_request[key].issue == cycle || open_request[key].issue < 0) begin
        if (transfer_wait !== 2'b00) open_request[key].transfer = 1;
        if (completion_free !== 1'b1) open_request[key].full = 1;
        if (snoop_held === 1'b1 && snoop_line == open_request[key].line) open_request[key].snooped = 1;
        if (answer_held === 1'b1 && answer_line == open_request[key].line) open_request[key].snooped = 1;
        if (d2_stalled === 1'b1) open_request[key].stalled = 1;
      end
    end

    // completion-queue write
    if (completion_write === 1'b1 && completion_open === 1'b1) begin
      id = completion_word[151:128];
      if (open_request.exists(id)) begin
        request = open_request[id];
        latency = int'(cycle - request.read);
        event_latency[id] = latency;
        event_owned[id] = (completion_word[165:164] == 2'd0) && !request.allocated;
        event_older[id] = request.older;
        if (event_owned[id] && latency > owned_worst) owned_worst = latency;

        // the specification's bound: an owned line with no older request on it, and no
        // cause outside the block in the way
        bounded = event_owned[id] && !request.older && !request.transfer && !request.full && !request.snooped && !request.stalled;
        if ($test$plusargs("latency_trace")) begin
          $display("latency %0d id %06h owned %0b older %0b d2 %0d issue %0d transfer %0b full %0b snooped %0b stalled %0b", latency, id,
                   event_owned[id], request.older, request.d2 - request.read, request.issue - request.read, request.transfer,
                   request.full, request.snooped, request.stalled);
        end
        if (bounded) begin
          bounded_requests++;
          if (latency > bounded_worst) bounded_worst = latency;
          if (latency > bound) begin
            model.fail($sformatf("owned-line request %06h took %0d core cycles from header read to completion-queue write, over the bound of %0d",
                                 id, latency, bound));
          end
        end
        lines_open[request.line]--;
        open_request.delete(id);
      end
    end
  end

  // The completion word's requester fields (attr, requester and tag) are read in the
  // cycle after the completion unit takes them from its x2 stage through an open gate,
  // so a completion-queue write never carries fields held over from an earlier cycle.
  bit fields_taken;
  always @(negedge core_clk) begin
    if (model != null && model.armed && completion_write === 1'b1 && !fields_taken) begin
      model.fail("completion-queue write whose requester fields were not taken from x2 in the cycle before");
    end
    fields_taken = (fields_valid === 1'b1) && (completion_open === 1'b1);
  end

  // edges of the regional clocks (ingress, tracker, line buffer, completion)
  always @(posedge region_clock[0]) gated_edges[0]++;
  always @(posedge region_clock[1]) gated_edges[1]++;
  always @(posedge region_clock[2]) gated_edges[2]++;
  always @(posedge region_clock[3]) gated_edges[3]++;

endmodule

bind sundowner_amo_tb amo_event_probe u_event_probe (
  .core_clk           (core_clk),
  .link_clk           (link_clk),
  .queue_reset        (dut.core_queue_rst),
  .queue_write        (dut.iq_write_valid),
  .queue_write_slot   (dut.u_ingress_queue.write_pointer[5:0]),
  .queue_write_header (dut.iq_write_header),
  .queue_write_operand(dut.iq_write_operand),
  .ingress_open       (dut.u_clock_ctrl.u_gate_ingress.enable || dut.scan_en),
  .completion_open    (dut.u_clock_ctrl.u_gate_cpl.enable || dut.scan_en),
  .header_read        (dut.iq_hdr_ren),
  .header_slot        (dut.iq_hdr_raddr),
  .completion_write   (dut.cq_wr_en),
  .completion_word    (dut.cq_wr_data),
  .fields_valid       (dut.u_completion.valid_x2),
  .d2_valid           (dut.d2_valid),
  .d2_slot            (dut.d2_slot),
  .d2_alloc           (dut.u_tracker.d2_alloc),
  .issue_valid        (dut.issue_valid),
  .issue_pop          (dut.issue_pop),
  .issue_slot         (dut.u_issue.chosen_slot),
  .transfer_wait      (dut.xfer_wait),
  .completion_free    (dut.cpl_avail_one),
  .snoop_held         (dut.u_tracker.snoop_valid),
  .snoop_line         (dut.u_tracker.snoop_line),
  .answer_held        (dut.u_tracker.answer_active),
  .answer_line        (dut.u_tracker.line[dut.u_tracker.answer_entry]),
  .d2_stalled         (dut.u_tracker.d2_wait_free || (dut.d2_valid && (dut.u_tracker.d2_hit_evicting || dut.u_tracker.d2_in_table || dut.u_tracker.rerequest_reserve))),
  .region_reset       (dut.core_port_rst || dut.core_queue_rst),
  .region_enable      ({dut.u_clock_ctrl.u_gate_cpl.enable, dut.u_clock_ctrl.u_gate_linebuf.enable,
                        dut.u_clock_ctrl.u_gate_tracker.enable, dut.u_clock_ctrl.u_gate_ingress.enable}),
  .region_clock       ({dut.clk_cpl, dut.clk_linebuf, dut.clk_tracker, dut.clk_ingress})
);
