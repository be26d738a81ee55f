module amo_fabric_model (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_own_valid,
  output logic         fab_own_ready,
  input  logic [45:0]  fab_own_addr,
  input  logic [5:0]   fab_own_id,
  input  logic [1:0]   fab_own_op,
  output logic         fab_fill_valid,
  input  logic         fab_fill_ready,
  output logic [5:0]   fab_fill_id,
  output logic         fab_fill_half,
  output logic [255:0] fab_fill_data,
  input  logic         fab_wb_valid,
  output logic         fab_wb_ready,
  input  logic [45:0]  fab_wb_addr,
  input  logic [1:0]   fab_wb_kind,
  input  logic         fab_wb_half,
  input  logic [255:0] fab_wb_data,
  output logic         fab_snp_valid,
  input  logic         fab_snp_ready,
  output logic [45:0]  fab_snp_addr,
  output logic [1:0]   fab_snp_op
);
  import amo_ref_pkg::*;

  localparam int ROUND_TRIP = 120;

  typedef struct {
    int entry;
    int half;
    longint due;
  } fill_beat_t;

  typedef struct {
    bit [45:0] address;
    bit [1:0] op;
  } snoop_t;

  typedef struct {
    bit [45:0] address;
    bit [1:0] op;
    longint taken;
    bit force_first;
    bit gone;
    bit crossed;
    bit judged;
    bit unheld;
  } snoop_taken_t;

  // knobs
  bit trace;
  int own_ready_pct;
  int wb_ready_pct;
  int fill_gap_max;
  bit fill_random_order;
  bit fill_high_first;
  bit stall_after_first_beat;
  int wb_beats_allowed;
  bit hold_fills;
  int hold_below;
  bit [45:0] hold_line;
  bit hold_line_enable;
  int snoop_pct;
  int modify_pct;
  bit [45:0] snoop_pool[$];

  // state
  longint cycle;
  int entry_state[64];
  bit [45:0] entry_line[64];
  bit [1:0] entry_fills[64];
  fill_beat_t fills[$];
  bit fill_presented;
  fill_beat_t fill_current;
  snoop_t snoops_to_send[$];
  bit snoop_presented;
  snoop_t snoop_current;
  snoop_taken_t snoops_taken[$];
  bit wb_open;
  bit [45:0] wb_open_address;
  bit [1:0] wb_open_kind;
  bit [255:0] wb_open_data;
  longint wb_open_cycle;
  int reset_age;
  amo_line fill_line;
  bit after_fill_armed;
  bit [45:0] after_fill_line;
  bit [1:0] after_fill_op;
  int after_fill_delay;
  longint after_fill_due;
  bit after_fill_pending;

  // statistics
  int own_requests;
  int evictions;
  int dirty_evictions;
  int snoop_answers;
  int snoops_sent;
  int fills_done;
  longint last_fill_done;
  bit [45:0] last_fill_line;
  longint last_snoop_latency;
  longint max_snoop_latency;
  longint last_own_cycle;
  bit [45:0] last_own_line;
  longint own_cycle[bit [45:0]];
  longint answer_cycle[bit [45:0]];
  longint traffic_cycle;

  initial begin
    trace = $test$plusargs("trace");
    own_ready_pct = 100;
    wb_ready_pct = 100;
    fill_gap_max = 0;
    fill_random_order = 0;
    fill_high_first = 0;
    stall_after_first_beat = 0;
    wb_beats_allowed = -1;
    hold_fills = 0;
    hold_below = 0;
    hold_line_enable = 0;
    hold_line = 0;
    snoop_pct = 0;
    modify_pct = 0;
    cycle = 0;
    for (int i = 0; i < 64; i++) begin
      entry_state[i] = LINE_FREE;
      entry_line[i] = 0;
      entry_fills[i] = 0;
    end
    fill_presented = 0;
    snoop_presented = 0;
    wb_open = 0;
    reset_age = 0;
    after_fill_armed = 0;
    after_fill_pending = 0;
    after_fill_line = 0;
    after_fill_op = 0;
    after_fill_delay = 0;
    after_fill_due = 0;
    own_requests = 0;
    evictions = 0;
    dirty_evictions = 0;
    snoop_answers = 0;
    snoops_sent = 0;
    fills_done = 0;
    last_fill_done = 0;
    last_fill_line = 0;
    last_snoop_latency = 0;
    max_snoop_latency = 0;
    last_own_cycle = 0;
    last_own_line = 0;
    traffic_cycle = 0;
    fab_own_ready = 0;
    fab_fill_valid = 0;
    fab_fill_id = 0;
    fab_fill_half = 0;
    fab_fill_data = 0;
    fab_wb_ready = 0;
    fab_snp_valid = 0;
    fab_snp_addr = 0;
    fab_snp_op = 0;
  end

  function automatic bit chance(int pct);
    return ($urandom % 100) < pct;
  endfunction

  // core reset: the fabric drops its record of this block

  function void core_reset();
    for (int i = 0; i < 64; i++) begin
      entry_state[i] = LINE_FREE;
      entry_fills[i] = 0;
    end
    fills.delete();
    fill_presented = 0;
    fab_fill_valid = 0;
    snoops_taken.delete();
    wb_open = 0;
    model.core_reset();
  endfunction

  function void give_up(bit [45:0] address);
    amo_line line;
    line = model.get_line(address);
    if (line.entry >= 0) begin
      entry_state[line.entry] = LINE_FREE;
      model.busy_entries--;
    end
    foreach (snoops_taken[i]) begin
      if (snoops_taken[i].address == address) begin
        snoops_taken[i].gone = 1;
        snoops_taken[i].crossed = 1;
      end
    end
    line.state = LINE_FREE;
    line.entry = -1;
  endfunction

  // ownership request

  function automatic bit own_kind_waiting(amo_line line, bit [1:0] kind);
    foreach (line.pending[i]) begin
      if (line.pending[i].supported && line.pending[i].own_kind_of() == kind) return 1;
    end
    return 0;
  endfunction

  task automatic take_own();
    amo_line line;
    int entry;
    int first_half;
    int gap;
    fill_beat_t beat;
    entry = fab_own_id;
    line = model.get_line(fab_own_addr);
    own_requests++;
    last_own_cycle = cycle;
    last_own_line = fab_own_addr;
    own_cycle[fab_own_addr] = cycle;
    traffic_cycle = cycle;
    if (model.depth > 0 && entry >= model.depth) begin
      model.fail($sformatf("ownership request from entry %0d, beyond the tracker depth %0d", entry, model.depth));
    end
    if (entry_state[entry] != LINE_FREE) begin
      model.fail($sformatf("entry %0d asks for line %012h while it still holds line %012h",
                           entry, fab_own_addr, entry_line[entry]));
    end
    if (line.state != LINE_FREE) begin
      model.fail($sformatf("second ownership request for line %012h, already %s by entry %0d", fab_own_addr,
                           line.state == LINE_GRANTED ? "requested" : "held", line.entry));
      return;
    end
    if (line.pending.size() == 0 && !line.phantom) begin
      model.fail($sformatf("ownership request for line %012h with no request waiting for it", fab_own_addr));
    end
    if (fab_own_op == 2'd2) begin
      model.fail($sformatf("ownership request kind 2 for line %012h", fab_own_addr));
    end

    // A link reset may drop the request behind an ownership request that is already on its
    // way to the pins, so the kinds that it dropped from a line not yet asked for count too.
    if ((line.pending.size() > 0 || line.dropped_kinds != 0) && fab_own_op != 2'd2
        && !own_kind_waiting(line, fab_own_op) && !line.dropped_kinds[fab_own_op]) begin
      model.fail($sformatf("ownership request kind %0d for line %012h, which no waiting request has",
                           fab_own_op, fab_own_addr));
    end
    line.dropped_kinds = 0;

    entry_state[entry] = LINE_GRANTED;
    entry_line[entry] = fab_own_addr;
    entry_fills[entry] = 0;
    model.busy_entries++;
    line.state = LINE_GRANTED;
    line.entry = entry;
    line.phantom = 0;
    line.ops_since_grant = 0;
    line.waiter_at_grant = line.pending.size() > 0;
    first_half = fill_random_order ? $urandom % 2 : fill_high_first;
    gap = (fill_gap_max > 0) ? $urandom % (fill_gap_max + 1) : 0;
    beat.entry = entry;
    beat.half = first_half;
    beat.due = cycle + ROUND_TRIP;
    fills.push_back(beat);
    beat.half = 1 - first_half;
    beat.due = cycle + ROUND_TRIP + 1 + gap;
    fills.push_back(beat);
  endtask

  function void fill_taken();
    amo_line line;
    int entry;
    entry = fill_current.entry;
    if (entry_state[entry] != LINE_GRANTED) return;
    entry_fills[entry][fill_current.half] = 1;
    traffic_cycle = cycle;
    if (entry_fills[entry] == 2'b11) begin
      entry_state[entry] = LINE_HELD;
      line = model.get_line(entry_line[entry]);
      line.state = LINE_HELD;
      fills_done++;
      last_fill_done = cycle;
      last_fill_line = entry_line[entry];
      if (after_fill_armed && entry_line[entry] == after_fill_line) begin
        after_fill_armed = 0;
        after_fill_pending = 1;
        after_fill_due = cycle + after_fill_delay;
      end
    end
  endfunction

  // writeback channel

  task automatic answer_snoop(bit [1:0] kind, bit [511:0] data);
    snoop_taken_t snoop;
    amo_line line;
    if (snoops_taken.size() == 0) begin
      model.fail($sformatf("snoop answer kind %0d for line %012h with no snoop outstanding", kind, wb_open_address));
      return;
    end
    snoop = snoops_taken.pop_front();
    snoop_answers++;
    last_snoop_latency = wb_open_cycle - snoop.taken;
    if (last_snoop_latency > max_snoop_latency) max_snoop_latency = last_snoop_latency;
    if (snoop.address != wb_open_address) begin
      model.fail($sformatf("snoop answer for line %012h, but the oldest snoop was to line %012h",
                           wb_open_address, snoop.address));
      return;
    end
    answer_cycle[snoop.address] = cycle;
    line = model.get_line(snoop.address);
    if (line.state == LINE_FREE) begin
      if (kind != 2'd2) model.fail($sformatf("SNOOP_DATA for line %012h that the block does not hold", snoop.address));
      return;
    end
    if (snoop.unheld) begin
      if (kind != 2'd2) begin
        model.fail($sformatf("snoop to line %012h, which it found not held, answered with data from a later grant",
                             snoop.address));
      end
      return;
    end
    // a snoop that found the line not held, or crossed its eviction, may be answered
    // against that state after the block has asked for the line again
    if (snoop.gone && kind == 2'd2 && (line.state == LINE_GRANTED || snoop.crossed)) return;
    if (line.state == LINE_GRANTED) begin
      model.fail($sformatf("snoop to line %012h answered before both fill beats arrived", snoop.address));
      return;
    end
    if (snoop.op[1] && kind != 2'd3) begin
      model.fail($sformatf("snoop kind %0d to held line %012h answered without data", snoop.op, snoop.address));
    end
    if (snoop.force_first && line.ops_since_grant > 0) snoop.force_first = 0;
    if (kind == 2'd3) begin
      void'(model.check_data(snoop.address, data, snoop.force_first, "snoop answer"));
      line.memory = data;
    end else begin
      void'(model.check_data(snoop.address, line.memory, snoop.force_first, "clean snoop answer"));
    end
    if (!snoop.op[0]) give_up(snoop.address);
  endtask

  task automatic finish_writeback();
    amo_line line;
    bit [511:0] data;
    data = {fab_wb_data, wb_open_data};
    case (wb_open_kind)
      2'd0, 2'd1: begin
        line = model.get_line(wb_open_address);
        evictions++;
        if (line.state != LINE_HELD) begin
          model.fail($sformatf("eviction kind %0d of line %012h that the block %s", wb_open_kind, wb_open_address,
                               line.state == LINE_GRANTED ? "has not been filled with" : "does not hold"));
        end else if (wb_open_kind == 2'd1) begin
          dirty_evictions++;
          void'(model.check_data(wb_open_address, data, 0, "dirty eviction"));
          line.memory = data;
          give_up(wb_open_address);
        end else begin
          void'(model.check_data(wb_open_address, line.memory, 0, "clean eviction"));
          give_up(wb_open_address);
        end
      end
      default: answer_snoop(wb_open_kind, data);
    endcase
    wb_open = 0;
  endtask

  task automatic take_wb();
    traffic_cycle = cycle;
    if (!wb_open) begin
      wb_open_address = fab_wb_addr;
      wb_open_kind = fab_wb_kind;
      wb_open_data = fab_wb_data;
      wb_open_cycle = cycle;
      wb_open = 1;
      if (stall_after_first_beat && fab_wb_kind == 2'd1) wb_ready_pct = 0;
      if (fab_wb_half != 0) begin
        model.fail($sformatf("writeback kind %0d of line %012h starts with half 1", fab_wb_kind, fab_wb_addr));
      end
      if (fab_wb_kind == 2'd0 || fab_wb_kind == 2'd2) finish_writeback();
    end else begin
      if (fab_wb_half != 1 || fab_wb_kind != wb_open_kind || fab_wb_addr != wb_open_address) begin
        model.fail($sformatf("second writeback beat kind %0d half %0d line %012h after kind %0d line %012h",
                             fab_wb_kind, fab_wb_half, fab_wb_addr, wb_open_kind, wb_open_address));
      end
      finish_writeback();
    end
  endtask

  // snoops

  task automatic take_snoop();
    snoop_taken_t snoop;
    amo_line line;
    snoop.address = snoop_current.address;
    snoop.op = snoop_current.op;
    snoop.taken = cycle;
    line = model.get_line(snoop.address);
    snoop.gone = line.state == LINE_FREE;
    snoop.force_first = line.state == LINE_GRANTED && line.waiter_at_grant;
    snoop.crossed = 0;
    snoop.judged = 0;
    snoop.unheld = 0;
    snoops_taken.push_back(snoop);
    snoops_sent++;
    traffic_cycle = cycle;
  endtask

  // A snoop meets its line as it stands when the snoop enters the block's tracker, which it has
  // done by the offer of the answer ahead of it, or two cycles after its transfer when none is
  // ahead. A line then neither held nor wanted by any request stays not held for that snoop.
  function void judge_snoops(bit answer_offered);
    foreach (snoops_taken[i]) begin
      if (!snoops_taken[i].judged && (i == 0 || (i == 1 && answer_offered))) begin
        snoops_taken[i].judged = 1;
        snoops_taken[i].unheld = model.line_quiet(snoops_taken[i].address);
      end
    end
  endfunction

  function void random_traffic();
    bit [45:0] address;
    amo_line line;
    if (snoop_pool.size() == 0) return;
    if (snoop_pct > 0 && snoops_to_send.size() < 2 && ($urandom % 1000) < snoop_pct) begin
      snoop_t snoop;
      snoop.address = snoop_pool[$urandom % snoop_pool.size()];
      snoop.op = $urandom % 4;
      snoops_to_send.push_back(snoop);
    end
    if (modify_pct > 0 && ($urandom % 1000) < modify_pct) begin
      address = snoop_pool[$urandom % snoop_pool.size()];
      line = model.get_line(address);
      if (model.line_quiet(address)) begin
        model.set_memory(address, {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                                   $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
      end
    end
  endfunction

  // one step a core cycle, between the edges

  always @(negedge core_clk) begin
    cycle++;
    model.core_tick();
    if (!model.armed) begin
      fab_own_ready = 0;
      fab_wb_ready = 0;
    end else if (!core_rst_n) begin
      reset_age++;
      if (reset_age >= 6 && (fab_own_valid || fab_wb_valid || fab_fill_ready || fab_snp_ready)) begin
        model.fail($sformatf("fabric port active in core reset: own_valid %0b wb_valid %0b fill_ready %0b snp_ready %0b",
                             fab_own_valid, fab_wb_valid, fab_fill_ready, fab_snp_ready));
      end
      fab_own_ready = 1;
      fab_wb_ready = 1;
      fab_fill_valid = 0;
      fill_presented = 0;
    end else begin
      reset_age = 0;

      // inputs for the coming edge
      random_traffic();
      fab_own_ready = chance(own_ready_pct);
      fab_wb_ready = (wb_beats_allowed >= 0) ? wb_beats_allowed > 0 : chance(wb_ready_pct);
      if (!fill_presented && !hold_fills) begin
        foreach (fills[i]) begin
          if (!fill_presented && fills[i].due <= cycle && fills[i].entry >= hold_below
              && !(hold_line_enable && entry_line[fills[i].entry] == hold_line)) begin
            fill_current = fills[i];
            fills.delete(i);
            fill_presented = 1;
          end
        end
      end
      if (fill_presented) begin
        fill_line = model.get_line(entry_line[fill_current.entry]);
        fab_fill_valid = 1;
        fab_fill_id = fill_current.entry;
        fab_fill_half = fill_current.half;
        fab_fill_data = fill_current.half ? fill_line.memory[511:256] : fill_line.memory[255:0];
      end else begin
        fab_fill_valid = 0;
        fab_fill_id = $urandom;
        fab_fill_half = $urandom;
        fab_fill_data = {8{$urandom}};
      end
    end
    if (after_fill_pending && cycle >= after_fill_due) begin
      snoop_t item;
      item.address = after_fill_line;
      item.op = after_fill_op;
      snoops_to_send.push_front(item);
      after_fill_pending = 0;
    end
    if (!snoop_presented && snoops_to_send.size() > 0) begin
      snoop_current = snoops_to_send.pop_front();
      snoop_presented = 1;
    end
    fab_snp_valid = snoop_presented;
    fab_snp_addr = snoop_presented ? snoop_current.address : 46'($urandom);
    fab_snp_op = snoop_presented ? snoop_current.op : 2'($urandom);

    // transfers at the coming edge, from the outputs and the inputs just set
    if (core_rst_n && model.armed) begin
      if (trace) begin
        if (fab_wb_valid && fab_wb_ready) $display("%0t fabric wb kind %0d half %0d line %012h", $realtime, fab_wb_kind, fab_wb_half, fab_wb_addr);
        if (fab_own_valid && fab_own_ready) $display("%0t fabric own entry %0d line %012h", $realtime, fab_own_id, fab_own_addr);
        if (fab_snp_valid && fab_snp_ready) $display("%0t fabric snoop op %0d line %012h", $realtime, fab_snp_op, fab_snp_addr);
        if (fab_fill_valid && fab_fill_ready) $display("%0t fabric fill entry %0d half %0d", $realtime, fab_fill_id, fab_fill_half);
      end
      judge_snoops(fab_wb_valid && fab_wb_kind[1] && !wb_open);
      if (fab_wb_valid && fab_wb_ready) begin
        take_wb();
        if (wb_beats_allowed > 0) wb_beats_allowed--;
      end
      if (fab_own_valid && fab_own_ready) take_own();
      if (fab_snp_valid && fab_snp_ready) begin
        take_snoop();
        snoop_presented = 0;
      end
      judge_snoops(0);
      if (fab_fill_valid && fab_fill_ready) begin
        fill_taken();
        fill_presented = 0;
      end
    end
  end

  // directed tasks

  task automatic snoop(bit [45:0] address, bit [1:0] op);
    snoop_t item;
    item.address = address;
    item.op = op;
    snoops_to_send.push_back(item);
  endtask

  function int snoops_open();
    return snoops_taken.size() + snoops_to_send.size() + (snoop_presented ? 1 : 0);
  endfunction

  function int fills_open();
    return fills.size() + (fill_presented ? 1 : 0);
  endfunction

  function int held_entries();
    return model.busy_entries;
  endfunction

  function int granted_entries();
    int count;
    count = 0;
    for (int i = 0; i < 64; i++) if (entry_state[i] == LINE_GRANTED) count++;
    return count;
  endfunction

  function void snoop_after_fill(bit [45:0] address, bit [1:0] op, int delay);
    after_fill_armed = 1;
    after_fill_line = address;
    after_fill_op = op;
    after_fill_delay = delay;
  endfunction

  function bit quiet();
    return snoops_open() == 0 && fills_open() == 0 && !wb_open;
  endfunction

  function void clear_snoop_pool();
    snoop_pool.delete();
  endfunction

endmodule
