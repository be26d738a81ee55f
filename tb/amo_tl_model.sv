module amo_tl_model (
  input  logic         link_clk,
  input  logic         link_rst_n,
  input  logic         core_rst_n,
  output logic         tl_req_valid,
  output logic [95:0]  tl_req_hdr,
  output logic [31:0]  tl_req_be,
  output logic [255:0] tl_req_data,
  input  logic         tl_req_credit,
  input  logic         tl_cpl_valid,
  input  logic [63:0]  tl_cpl_hdr,
  input  logic [127:0] tl_cpl_data,
  output logic         tl_cpl_credit,
  input  logic         tl_ready
);
  import amo_ref_pkg::*;

  typedef struct {
    bit [95:0] header;
    bit [31:0] enable;
    bit [255:0] data;
    realtime not_before;
  } beat_t;

  // knobs
  bit trace;
  int gap_pct;
  int credit_pct;
  int credit_limit;

  // state
  beat_t queue[$];
  int credits;
  int completion_credits;
  int returned_since_ready;
  int sent_since_ready;
  bit ready_seen;
  bit halted;
  int reset_age;
  longint cycle;

  // statistics
  int beats_sent;
  int completions_seen;
  realtime last_completion_ns;
  realtime ready_rise_ns;
  realtime first_sent_after_ready_ns;
  realtime last_sent_ns;
  bit [95:0] last_sent_header;
  int ready_rises;

  // completion record, for the figures
  realtime completion_time[int unsigned];
  realtime sent_time[int unsigned];

  initial begin
    trace = $test$plusargs("trace");
    gap_pct = 0;
    credit_pct = 100;
    credit_limit = 64;
    credits = 0;
    completion_credits = 0;
    returned_since_ready = 0;
    sent_since_ready = 0;
    ready_seen = 0;
    halted = 1;
    reset_age = 0;
    cycle = 0;
    beats_sent = 0;
    completions_seen = 0;
    last_completion_ns = 0;
    ready_rise_ns = 0;
    first_sent_after_ready_ns = 0;
    last_sent_ns = 0;
    last_sent_header = 0;
    ready_rises = 0;
    tl_req_valid = 0;
    tl_req_hdr = 0;
    tl_req_be = 0;
    tl_req_data = 0;
    tl_cpl_credit = 0;
  end

  // a reset stops the sender at once, so that no beat is offered into a queue in reset
  function void reset_seen();
    halted = 1;
    tl_req_valid = 0;
    tl_cpl_credit = 0;
    while (queue.size() > 0 && queue[0].header[7]) void'(queue.pop_front());
  endfunction

  always @(negedge link_clk) begin
    cycle++;
    if (!model.armed) begin
      tl_req_valid = 0;
      tl_cpl_credit = 0;
    end else begin
      if (!link_rst_n || !core_rst_n) reset_age++;
      else reset_age = 0;

      if (!tl_ready) begin
        if (ready_seen) begin
          credits = 0;
          completion_credits = 0;
          model.forget_dropped();
          while (queue.size() > 0 && queue[0].header[7]) void'(queue.pop_front());
        end
        ready_seen = 0;
        halted = 1;
        if (tl_req_credit || tl_cpl_valid) begin
          model.fail($sformatf("credit %0b or completion %0b while tl_ready is 0", tl_req_credit, tl_cpl_valid));
        end
        tl_req_valid = 0;
        tl_cpl_credit = 0;
      end else begin
        if (reset_age >= 6) begin
          model.fail("tl_ready is 1 while the link domain or a queue is in reset");
        end
        if (!ready_seen) begin
          ready_seen = 1;
          ready_rises++;
          ready_rise_ns = $realtime;
          returned_since_ready = 0;
          sent_since_ready = 0;
          credits = 0;
          completion_credits = 0;
          first_sent_after_ready_ns = 0;
          halted = 0;
        end

        // completion at the coming edge
        if (tl_cpl_valid) begin
          if (completion_credits <= 0) begin
            model.fail($sformatf("completion tag %02h sent without a completion credit", tl_cpl_hdr[7:0]));
          end
          completion_credits--;
          completions_seen++;
          if (trace) $display("%0t link completion %016h data %032h", $realtime, tl_cpl_hdr, tl_cpl_data);
          last_completion_ns = $realtime;
          completion_time[{tl_cpl_hdr[23:8], tl_cpl_hdr[7:0]}] = $realtime;
          model.complete(tl_cpl_hdr, tl_cpl_data, $realtime);
        end

        // completion credit grant
        tl_cpl_credit = 0;
        if (!halted && completion_credits < credit_limit && ($urandom % 100) < credit_pct) begin
          tl_cpl_credit = 1;
          completion_credits++;
        end

        // request beat
        tl_req_valid = 0;
        if (!halted && credits > 0 && queue.size() > 0 && queue[0].not_before <= $realtime
            && ($urandom % 100) >= gap_pct) begin
          beat_t beat;
          beat = queue.pop_front();
          tl_req_valid = 1;
          tl_req_hdr = beat.header;
          tl_req_be = beat.enable;
          tl_req_data = beat.data;
          credits--;
          sent_since_ready++;
          if (trace) $display("%0t link request %024h", $realtime, beat.header);
          beats_sent++;
          last_sent_ns = $realtime;
          last_sent_header = beat.header;
          if (first_sent_after_ready_ns == 0) first_sent_after_ready_ns = $realtime;
          if (!beat.header[7]) sent_time[{beat.header[31:16], beat.header[15:8]}] = $realtime;
          model.beat_sent(beat.header, beat.enable, beat.data, $realtime);
        end else begin
          tl_req_hdr = {$urandom, $urandom, $urandom};
          tl_req_be = $urandom;
          tl_req_data = {8{$urandom}};
        end

        // credit returned at the coming edge, usable from the next
        if (tl_req_credit) begin
          credits++;
          returned_since_ready++;
          if (returned_since_ready > 64 + sent_since_ready || credits > 64) begin
            model.fail($sformatf("request credit beyond the 64 queue entries: %0d returned for %0d beats",
                                 returned_since_ready, sent_since_ready));
          end
        end
      end
    end
  end

  // directed tasks

  task automatic push(bit [95:0] header, bit [31:0] enable, bit [255:0] data, realtime not_before = 0);
    beat_t beat;
    beat.header = header;
    beat.enable = enable;
    beat.data = data;
    beat.not_before = not_before;
    queue.push_back(beat);
  endtask

  function int queued();
    return queue.size();
  endfunction

endmodule
