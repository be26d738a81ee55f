module amo_tracker
  import amo_pkg::*;
#(
  parameter int TRACKER_DEPTH = 24
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          queue_rst,
  input  logic [3:0]                    ctrl_free_target,

  // d1 compare
  input  logic [LINE_WIDTH-1:0]         d1_line,
  input  logic                          d1_advance,

  // d2 request
  input  logic                          d2_valid,
  input  logic [LINE_WIDTH-1:0]         d2_line,
  input  logic [5:0]                    d2_slot,
  input  logic [1:0]                    d2_class,
  input  logic                          d2_upper_half,
  output logic                          d2_accept,
  output logic                          d2_noline,
  output logic [1:0]                    d2_status,
  output logic [TRACKER_DEPTH-1:0]      d2_direct,

  // line heads offered to issue
  output logic [TRACKER_DEPTH-1:0]      head_ready,
  output logic [TRACKER_DEPTH-1:0]      head_half,
  output logic [TRACKER_DEPTH-1:0]      head_pair,
  output logic [TRACKER_DEPTH-1:0]      head_reserved,
  output logic [TRACKER_DEPTH-1:0]      head_grant,
  output logic [TRACKER_DEPTH*6-1:0]    head_slot,
  output logic [TRACKER_DEPTH-1:0]      head_urgent,
  output logic                          urgent_upper_first,

  // issue
  input  logic                          issue_valid,
  input  logic [ENTRY_WIDTH-1:0]        issue_entry,
  input  logic                          issue_pop,
  input  logic                          issue_direct,

  // w0 write marks the line dirty
  input  logic                          w0_valid,
  input  logic [ENTRY_WIDTH-1:0]        w0_entry,
  input  logic                          w0_modified,

  // completion reservations
  input  logic                          cpl_avail_one,
  output logic                          reserve_d2,

  // ownership requests
  output logic                          own_valid,
  output logic [LINE_WIDTH-1:0]         own_addr,
  output logic [ENTRY_WIDTH-1:0]        own_id,
  output logic [1:0]                    own_op,
  input  logic                          own_ready,

  // fills written to the line buffer
  input  logic                          fill_written_valid,
  input  logic [ENTRY_WIDTH-1:0]        fill_written_entry,

  // snoops
  input  logic                          snp_valid,
  input  logic [LINE_WIDTH-1:0]         snp_addr,
  input  logic [1:0]                    snp_op,
  output logic                          snp_take,

  // writeback messages
  output logic                          wbm_valid,
  output logic [1:0]                    wbm_kind,
  output logic [LINE_WIDTH-1:0]         wbm_addr,
  output logic [ENTRY_WIDTH-1:0]        wbm_entry,
  output logic                          wbm_tracked,
  input  logic                          wbm_ready,
  input  logic                          wb_done_valid,
  input  logic [ENTRY_WIDTH-1:0]        wb_done_entry,
  input  logic                          wb_done_evict,
  input  logic                          wb_untracked_done,
  input  logic                          wb_free_valid,
  input  logic [ENTRY_WIDTH-1:0]        wb_free_entry,
  input  logic [LINE_WIDTH-1:0]         wb_free_line,

  // status
  output logic [5:0]                    stat_entries_used,
  output logic                          stat_snoop_held,
  output logic                          tracker_busy
);

  localparam int DEPTH = TRACKER_DEPTH;
  localparam int TABLE_DEPTH = 4;

  // entry records
  logic [2:0]            state [DEPTH];
  logic [LINE_WIDTH-1:0] line [DEPTH];
  logic [1:0]            own_kind [DEPTH];
  logic [2:0]            busy_count [DEPTH];
  logic [DEPTH-1:0]      dirty;
  logic [DEPTH-1:0]      request_due;
  logic [DEPTH-1:0]      fill_seen;
  logic [DEPTH-1:0]      filled;
  logic [DEPTH-1:0]      used;

  // waiter lists
  logic [DEPTH-1:0]      waiting;
  logic [5:0]            head [DEPTH];
  logic [5:0]            tail [DEPTH];
  logic [1:0]            head_kind [DEPTH];
  logic [DEPTH-1:0]      head_half_q;
  logic [DEPTH-1:0]      head_reserved_q;
  logic [DEPTH-1:0]      urgent;
  logic [5:0]            next_slot [64];
  logic [1:0]            slot_kind [64];
  logic [63:0]           slot_half;

  logic [DEPTH-1:0] is_free;
  logic [DEPTH-1:0] is_pending;
  logic [DEPTH-1:0] is_owned;
  logic [DEPTH-1:0] is_busy;
  logic [DEPTH-1:0] is_evicting;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      is_free[e] = (state[e] == STATE_FREE);
      is_pending[e] = (state[e] == STATE_PENDING);
      is_owned[e] = (state[e] == STATE_OWNED);
      is_busy[e] = (state[e] == STATE_BUSY);
      is_evicting[e] = (state[e] == STATE_EVICTING);
    end
  end

  function automatic logic [DEPTH-1:0] lowest(input logic [DEPTH-1:0] vector);
    logic [DEPTH-1:0] result;
    result = vector & (~vector + DEPTH'(1));
    return result;
  endfunction

  function automatic logic [ENTRY_WIDTH-1:0] index_of(input logic [DEPTH-1:0] onehot);
    logic [ENTRY_WIDTH-1:0] result;
    result = '0;
    for (int e = 0; e < DEPTH; e++) begin
      result = result | (onehot[e] ? ENTRY_WIDTH'(e) : '0);
    end
    return result;
  endfunction

  function automatic logic [1:0] kind_of(input logic [1:0] request_class);
    logic [1:0] result;
    case (request_class)
      CLASS_HALF: result = OWN_HALF;
      CLASS_LINE: result = OWN_LINE;
      default:    result = OWN_ATOMIC;
    endcase
    return result;
  endfunction

  // d1 compare against every held line
  logic [DEPTH-1:0] d1_compare;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      d1_compare[e] = !is_free[e] && (line[e] == d1_line);
    end
  end

  // An eviction frees its entry once its data has been read from the line buffer, and its
  // line waits in the writeback table until the last beat is taken at the pins. Requests and
  // snoops to a line in the table wait as they would on an EVICTING entry.
  logic [DEPTH-1:0] done_onehot;
  logic [DEPTH-1:0] retiring;
  logic [DEPTH-1:0] becoming_free;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      done_onehot[e] = wb_done_valid && !wb_done_evict && (wb_done_entry == ENTRY_WIDTH'(e));
      retiring[e] = wb_free_valid && (wb_free_entry == ENTRY_WIDTH'(e));
    end
  end

  // writeback table, in pin order
  logic [TABLE_DEPTH-1:0] table_valid;
  logic [LINE_WIDTH-1:0]  table_line [TABLE_DEPTH];
  logic [1:0]             table_push_pointer;
  logic [1:0]             table_pop_pointer;
  logic                   table_pop;
  logic [TABLE_DEPTH-1:0] table_push_onehot;
  logic [TABLE_DEPTH-1:0] table_pop_onehot;
  logic [TABLE_DEPTH-1:0] table_kept;

  assign table_pop = wb_done_valid && wb_done_evict;

  always_comb begin
    for (int k = 0; k < TABLE_DEPTH; k++) begin
      table_push_onehot[k] = wb_free_valid && (table_push_pointer == 2'(k));
      table_pop_onehot[k] = table_pop && (table_pop_pointer == 2'(k));
    end
  end

  assign table_kept = table_valid & ~table_pop_onehot;

  // an entry that retired into the table sends its next ownership request only after the
  // eviction's last beat, so the fabric never sees one entry number on two lines
  logic [DEPTH-1:0] entry_in_table;

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (rst) begin
        entry_in_table[e] <= 1'b0;
      end else if (retiring[e]) begin
        entry_in_table[e] <= 1'b1;
      end else if (table_pop && (wb_done_entry == ENTRY_WIDTH'(e))) begin
        entry_in_table[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_valid <= '0;
      table_push_pointer <= 2'd0;
      table_pop_pointer <= 2'd0;
    end else begin
      table_valid <= table_kept | table_push_onehot;
      table_push_pointer <= table_push_pointer + 2'(wb_free_valid);
      table_pop_pointer <= table_pop_pointer + 2'(table_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < TABLE_DEPTH; k++) begin
      if (table_push_onehot[k]) begin
        table_line[k] <= wb_free_line;
      end
    end
  end

  // a line given up with waiters is released and asks again once its head holds a completion entry
  logic [DEPTH-1:0] released;
  logic [DEPTH-1:0] regrant_pick;

  assign becoming_free = (done_onehot & is_evicting & ~waiting) | retiring | (released & ~waiting);
  assign regrant_pick = lowest(released & waiting);

  // snoop in progress
  logic                   snoop_valid;
  logic [LINE_WIDTH-1:0]  snoop_line;
  logic [1:0]             snoop_op;
  logic [DEPTH-1:0]       snoop_match;
  logic                   snoop_table;
  logic                   snoop_after_evict;
  logic [DEPTH-1:0]       snoop_block;
  logic                   answer_active;
  logic [ENTRY_WIDTH-1:0] answer_entry;
  logic [DEPTH-1:0]       answer_block;

  assign snoop_block = snoop_valid ? snoop_match : '0;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      answer_block[e] = answer_active && (answer_entry == ENTRY_WIDTH'(e));
    end
  end

  // lines that a head may issue to
  logic [DEPTH-1:0] issuable;

  assign issuable = ((is_owned | is_busy) & ~snoop_block & ~answer_block) | (is_pending & filled);

  // An urgent head could have issued from d2 and did not. It keeps its half until it
  // issues: a request that could issue from d2 waits there while its half is kept,
  // so each half has at most one urgent head, and the older of two goes first.
  logic [1:0] urgent_on;

  always_comb begin
    urgent_on = 2'b00;
    for (int e = 0; e < DEPTH; e++) begin
      if (urgent[e] && (head_pair[e] || !head_half_q[e])) urgent_on[0] = 1'b1;
      if (urgent[e] && (head_pair[e] || head_half_q[e])) urgent_on[1] = 1'b1;
    end
  end

  // d2 decision
  logic [DEPTH-1:0]       d2_match;
  logic [TABLE_DEPTH-1:0] d2_table;
  logic                   d2_in_table;
  logic                   d2_supported;
  logic                   d2_hit;
  logic                   d2_hit_evicting;
  logic                   d2_write;
  logic                   d2_half;
  logic [DEPTH-1:0]       free_pick;
  logic                   free_any;
  logic                   noline_unsupported;
  logic                   noline_retry;
  logic                   d2_wait_free;
  logic                   d2_alloc_want;
  logic                   d2_join;
  logic                   d2_join_reserve;
  logic                   d2_join_ok;
  logic                   d2_alloc;
  logic                   d2_enqueue;
  logic                   d2_can_reserve;
  logic                   rerequest_reserve;

  assign d2_supported = (d2_class != CLASS_UNSUPPORTED);
  assign d2_hit = |d2_match;
  assign d2_hit_evicting = |(d2_match & is_evicting);
  assign d2_write = (d2_class == CLASS_HALF) || (d2_class == CLASS_LINE);
  assign d2_half = (d2_class == CLASS_LINE) ? 1'b0 : d2_upper_half;
  assign free_pick = lowest(is_free);
  assign free_any = |is_free;

  assign noline_unsupported = d2_valid && !d2_supported;
  assign noline_retry = d2_valid && d2_supported && !d2_hit && !d2_in_table && !free_any && d2_write;
  assign d2_wait_free = d2_valid && d2_supported && !d2_hit && !d2_in_table && !free_any && !d2_write;
  assign d2_alloc_want = d2_valid && d2_supported && !d2_hit && !d2_in_table && free_any;
  assign d2_join = d2_valid && d2_supported && d2_hit && !d2_hit_evicting;

  // a line given up with waiters reserves for its head first, so d2 waits a cycle
  // the regrant reservation goes first, so d2 waits a cycle
  assign rerequest_reserve = (regrant_pick != '0) && cpl_avail_one;
  assign d2_can_reserve = cpl_avail_one && !rerequest_reserve;

  // issue is busy with the second beat of a line write in the cycle after its first
  logic second_beat;

  assign d2_alloc = d2_alloc_want && d2_can_reserve;
  // a completion in d2 takes the cycle's issue, so it waits while an urgent head waits
  assign d2_noline = (noline_unsupported || noline_retry) && d2_can_reserve && !second_beat && (urgent == '0);
  assign d2_status = noline_unsupported ? STATUS_UNSUPPORTED : STATUS_RETRY;
  // a request that becomes the head of a pending entry with no waiter reserves in d2
  assign d2_join_reserve = d2_join && (|(d2_match & is_pending & ~waiting));
  logic d2_urgent_wait;

  assign d2_urgent_wait = d2_join && ((d2_match & ~waiting & issuable) != '0) && ((d2_class == CLASS_LINE) ? (urgent_on != 2'b00) : urgent_on[d2_upper_half]);
  assign d2_join_ok = d2_join && (!d2_join_reserve || d2_can_reserve) && !d2_urgent_wait;
  assign d2_accept = d2_join_ok || d2_alloc || d2_noline;
  assign reserve_d2 = rerequest_reserve || d2_alloc || d2_noline || (d2_join_ok && d2_join_reserve);
  assign d2_direct = d2_join_ok ? (d2_match & ~waiting & issuable) : '0;
  // list registers take the d2 request whether or not it issues at once; only the waiting
  // bit depends on the issue decision, which keeps that decision off the wide registers
  assign d2_enqueue = d2_join_ok;

  // match vector, corrected as it is registered and in every cycle that d2 holds
  logic d1_same_line;

  assign d1_same_line = (d1_line == d2_line);

  always_ff @(posedge clk) begin
    if (d1_advance) begin
      d2_match <= (d1_compare & ~becoming_free) | ((d2_alloc && d1_same_line) ? free_pick : '0);
    end else begin
      d2_match <= d2_match & ~becoming_free;
    end
  end

  // table bits of the d2 line, set as its entry retires into the table
  logic [TABLE_DEPTH-1:0] d1_table_compare;

  always_comb begin
    for (int k = 0; k < TABLE_DEPTH; k++) begin
      d1_table_compare[k] = table_valid[k] && (table_line[k] == d1_line);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      d2_table <= '0;
    end else if (d1_advance) begin
      d2_table <= (d1_table_compare & table_kept) | ((|(d1_compare & retiring)) ? table_push_onehot : '0);
    end else begin
      d2_table <= (d2_table & table_kept) | ((|(d2_match & retiring)) ? table_push_onehot : '0);
    end
  end

  assign d2_in_table = |d2_table;

  // heads offered to issue
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      head_slot[6*e +: 6] = head[e];
      head_pair[e] = (head_kind[e] == OWN_LINE);
    end
  end

  assign head_ready = waiting & issuable;
  assign head_half = head_half_q;
  assign head_reserved = head_reserved_q;
  assign head_grant = is_pending & filled;
  assign head_urgent = urgent;

  // half of the older urgent head, when each half has one
  logic urgent_first;

  always_ff @(posedge clk) begin
    if ((d2_direct != '0) && !(issue_valid && issue_direct)) begin
      urgent_first <= urgent_on[!d2_half] ? !d2_half : d2_half;
    end
  end

  assign urgent_upper_first = urgent_first;

  // issue and pop
  logic [DEPTH-1:0] issue_onehot;
  logic [DEPTH-1:0] pop_onehot;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      issue_onehot[e] = issue_valid && (issue_entry == ENTRY_WIDTH'(e));
    end
  end

  assign pop_onehot = (issue_pop && !issue_direct) ? issue_onehot : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_beat <= 1'b0;
    end else begin
      second_beat <= issue_valid && issue_pop && (issue_direct ? (d2_class == CLASS_LINE) : (|(issue_onehot & head_pair)));
    end
  end

  // each list keeps the waiter after its head ready, so a pop only moves registers; after a
  // pop the lookahead is refilled from the next-slot table in the following cycle
  logic [5:0]       ahead [DEPTH];
  logic [1:0]       ahead_kind [DEPTH];
  logic [DEPTH-1:0] ahead_half;
  logic [DEPTH-1:0] refill;
  logic [5:0]       refill_slot;
  logic [1:0]       refill_kind;
  logic             refill_half;

  always_comb begin
    logic [5:0] refill_head;
    refill_head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      refill_head = refill_head | (refill[e] ? head[e] : 6'd0);
    end
    refill_slot = next_slot[refill_head];
    refill_kind = slot_kind[refill_slot];
    refill_half = slot_half[refill_slot];
  end

  // snoop answer
  logic [DEPTH-1:0]       snoop_hit_vector;
  logic                   snoop_hit;
  logic [ENTRY_WIDTH-1:0] snoop_entry;
  logic                   snoop_hold;
  logic                   snoop_act;
  logic                   snoop_fire;
  logic                   snoop_data;
  logic                   snoop_invalidate;
  logic                   snoop_tracked;
  logic [1:0]             snoop_kind;

  assign snoop_hit_vector = snoop_match & ~is_free;
  assign snoop_hit = |snoop_hit_vector;
  assign snoop_entry = index_of(snoop_hit_vector);

  // a snoop held on an eviction is answered without data once the eviction is done. the
  // next snoop waits for the last beat of a data answer that keeps its line, which has one record
  always_comb begin
    if (snoop_after_evict) begin
      snoop_hold = (|(snoop_hit_vector & is_evicting)) || snoop_table || answer_active;
    end else begin
      snoop_hold = (|(snoop_hit_vector & (is_pending | is_busy | is_evicting))) || snoop_table || answer_active;
    end
  end

  // snoop kinds
  logic snoop_keeps;
  logic snoop_asks_data;

  always_comb begin
    case (snoop_op)
      SNP_INV:        {snoop_keeps, snoop_asks_data} = 2'b00;
      SNP_CLEAN:      {snoop_keeps, snoop_asks_data} = 2'b10;
      SNP_INV_DATA:   {snoop_keeps, snoop_asks_data} = 2'b01;
      SNP_CLEAN_DATA: {snoop_keeps, snoop_asks_data} = 2'b11;
    endcase
  end

  assign snoop_act = snoop_valid && !snoop_hold;
  assign snoop_invalidate = snoop_hit && !snoop_after_evict && !snoop_keeps;
  assign snoop_data = snoop_hit && !snoop_after_evict && ((|(snoop_hit_vector & dirty)) || snoop_asks_data);
  assign snoop_kind = snoop_data ? WB_SNOOP_DATA : WB_SNOOP_ACK;
  assign snoop_tracked = snoop_invalidate || snoop_data;
  assign snoop_fire = snoop_act && wbm_ready;
  assign snp_take = !snoop_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      snoop_valid <= 1'b0;
      snoop_after_evict <= 1'b0;
    end else if (!snoop_valid) begin
      snoop_valid <= snp_valid;
      snoop_after_evict <= 1'b0;
    end else if (snoop_fire) begin
      snoop_valid <= 1'b0;
      snoop_after_evict <= 1'b0;
    end else begin
      snoop_after_evict <= snoop_after_evict || (|(snoop_hit_vector & is_evicting)) || snoop_table;
    end
  end

  always_ff @(posedge clk) begin
    if (!snoop_valid) begin
      snoop_line <= snp_addr;
      snoop_op <= snp_op;
    end
  end

  // The match is registered once, as the snoop enters, from the entries as they stand in that
  // cycle. An entry that becomes free then or later leaves it (a link reset frees a pending
  // entry outside becoming_free, so a free entry leaves too) and no entry joins later, so a
  // line allocated while the snoop waits is not answered from its new grant.
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (!snoop_valid) begin
        snoop_match[e] <= !is_free[e] && !becoming_free[e] && (line[e] == snp_addr);
      end else begin
        snoop_match[e] <= snoop_match[e] && !is_free[e] && !becoming_free[e];
      end
    end
  end

  // a snoop to a line in the writeback table is held until its last beat is taken
  logic [TABLE_DEPTH-1:0] snoop_table_hit;

  always_ff @(posedge clk) begin
    for (int k = 0; k < TABLE_DEPTH; k++) begin
      if (rst) begin
        snoop_table_hit[k] <= 1'b0;
      end else if (!snoop_valid) begin
        snoop_table_hit[k] <= (table_kept[k] && (table_line[k] == snp_addr)) || (table_push_onehot[k] && (wb_free_line == snp_addr));
      end else begin
        snoop_table_hit[k] <= table_kept[k] && (snoop_table_hit[k] || (table_push_onehot[k] && (|(snoop_match & retiring))));
      end
    end
  end

  assign snoop_table = |snoop_table_hit;

  logic answer_start;

  assign answer_start = snoop_fire && snoop_hit && !snoop_invalidate && snoop_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_active <= 1'b0;
    end else if (answer_start) begin
      answer_active <= 1'b1;
    end else if (answer_active && wb_done_valid && (wb_done_entry == answer_entry)) begin
      answer_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_start) begin
      answer_entry <= snoop_entry;
    end
  end

  assign stat_snoop_held = snoop_valid && snoop_hold;

  // eviction of the least recently used owned line with no waiters
  logic [DEPTH-1:0]       evict_candidate;
  logic [DEPTH-1:0]       evict_unused;
  logic [DEPTH-1:0]       victim;
  logic                   victim_valid;
  logic [LINE_WIDTH-1:0]  victim_line;
  logic [5:0]             free_count;
  logic [5:0]             evicting_count;
  logic                   evict_started;
  logic                   evict_want;
  logic                   evict_go;
  logic                   evict_fire;
  logic [2:0]             evictions_out;

  // An entry may be evicted in the cycle in which its last operation writes the line (W0),
  // because W0 writes take the macro first and the victim read follows in a later cycle. It is
  // chosen as victim a cycle earlier.
  logic [DEPTH-1:0] busy_closing;
  logic [DEPTH-1:0] busy_ending;
  logic [DEPTH-1:0] dirtying;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      busy_closing[e] = is_busy[e] && (busy_count[e] == 3'd2);
      busy_ending[e] = is_busy[e] && (busy_count[e] == 3'd1);
      dirtying[e] = w0_valid && w0_modified && (w0_entry == ENTRY_WIDTH'(e));
    end
  end

  assign evict_candidate = (is_owned | busy_ending) & ~waiting & ~answer_block & ~(snoop_valid ? snoop_match : '0) & ~(d2_valid ? d2_match : '0);
  assign evict_unused = evict_candidate & ~used;

  // the victim is chosen from owned lines with no waiters and checked against snoops, the d2
  // request and a pending answer when the eviction starts
  logic [DEPTH-1:0] candidate_seen;
  logic [DEPTH-1:0] unused_seen;

  assign candidate_seen = (is_owned | busy_closing | busy_ending) & ~waiting;
  assign unused_seen = candidate_seen & ~used;

  always_ff @(posedge clk) begin
    if (rst) begin
      victim_valid <= 1'b0;
    end else begin
      victim_valid <= |candidate_seen;
    end
  end

  always_ff @(posedge clk) begin
    victim <= lowest((unused_seen != '0) ? unused_seen : candidate_seen);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= 6'(DEPTH);
      evicting_count <= 6'd0;
      evict_started <= 1'b0;
    end else begin
      free_count <= 6'($countones(is_free));
      evicting_count <= 6'($countones(is_evicting));
      evict_started <= evict_fire;
    end
  end

  // entries already on their way out count as free, so the target is not overshot
  // a miss waiting in d2 keeps up to four evictions going, whatever the target
  assign evict_want = ((7'(free_count) + 7'(evicting_count) + 7'(evict_started)) < 7'(ctrl_free_target)) || (d2_wait_free && ((7'(evicting_count) + 7'(evict_started)) < 7'd4));
  assign evict_go = evict_want && victim_valid && (|(victim & evict_candidate)) && (evictions_out != 3'(TABLE_DEPTH));

  always_comb begin
    victim_line = '0;
    for (int e = 0; e < DEPTH; e++) begin
      victim_line = victim_line | (victim[e] ? line[e] : '0);
    end
  end
  assign evict_fire = evict_go && !snoop_act && wbm_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      evictions_out <= 3'd0;
    end else begin
      evictions_out <= evictions_out + 3'(evict_fire) - 3'(table_pop);
    end
  end

  // writeback messages, snoop answers first
  always_comb begin
    if (snoop_act) begin
      wbm_valid = 1'b1;
      wbm_kind = snoop_kind;
      wbm_addr = snoop_line;
      wbm_entry = snoop_entry;
      wbm_tracked = snoop_tracked;
    end else begin
      wbm_valid = evict_go;
      wbm_kind = (|(victim & (dirty | dirtying))) ? WB_EVICT_DIRTY : WB_EVICT_CLEAN;
      wbm_addr = victim_line;
      wbm_entry = index_of(victim);
      wbm_tracked = 1'b1;
    end
  end

  // ownership requests; one for a line that a snoop is about to find not held waits for that answer
  logic [DEPTH-1:0]       own_pick;
  logic                   own_blocked;

  assign own_pick = lowest(request_due & ~entry_in_table);

  always_comb begin
    own_addr = '0;
    own_op = '0;
    for (int e = 0; e < DEPTH; e++) begin
      own_addr = own_addr | (own_pick[e] ? line[e] : '0);
      own_op = own_op | (own_pick[e] ? own_kind[e] : 2'd0);
    end
  end

  // The SNOOP_ACK to a line not held can wait on the writeback channel behind
  // other messages, so every ownership request waits until it is taken at the
  // pins. Messages about no tracked line leave in order, so a count of those
  // handed on tells when the last such answer has left.
  logic       untracked_fire;
  logic [2:0] untracked_count;
  logic [2:0] unheld_ahead;

  assign untracked_fire = snoop_fire && !snoop_tracked;

  always_ff @(posedge clk) begin
    if (rst) begin
      untracked_count <= 3'd0;
      unheld_ahead <= 3'd0;
    end else begin
      untracked_count <= untracked_count + 3'(untracked_fire) - 3'(wb_untracked_done);
      if (snoop_fire && !snoop_hit) begin
        unheld_ahead <= untracked_count + 3'd1 - 3'(wb_untracked_done);
      end else if (wb_untracked_done && (unheld_ahead != 3'd0)) begin
        unheld_ahead <= unheld_ahead - 3'd1;
      end
    end
  end

  assign own_blocked = (snoop_valid && !snoop_hit && (own_addr == snoop_line)) || (unheld_ahead != 3'd0);
  assign own_valid = ((request_due & ~entry_in_table) != '0) && !own_blocked && !queue_rst;
  assign own_id = index_of(own_pick);

  // slot table
  always_ff @(posedge clk) begin
    if (d2_enqueue || d2_alloc) begin
      slot_kind[d2_slot] <= kind_of(d2_class);
      slot_half[d2_slot] <= d2_half;
    end
  end

  logic [DEPTH-1:0] last_waiter;
  logic [5:0]       join_tail;

  always_comb begin
    join_tail = '0;
    for (int e = 0; e < DEPTH; e++) begin
      last_waiter[e] = (head[e] == tail[e]);
      join_tail = join_tail | (d2_match[e] ? tail[e] : 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    // linking a waiter whose predecessor leaves in the same cycle is harmless, so the pop is not looked at
    if (d2_enqueue && (|(d2_match & waiting))) begin
      next_slot[join_tail] <= d2_slot;
    end
  end

  // a completed fill goes to the reserved head, or leaves the line owned when a link reset took it
  logic [DEPTH-1:0] granted;

  assign granted = queue_rst ? '0 : (waiting & head_reserved_q);

  // entry updates
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      logic alloc_here;
      logic join_here;
      logic direct_here;
      logic pop_here;
      logic empties;
      alloc_here = d2_alloc && free_pick[e];
      join_here = d2_enqueue && d2_match[e];
      direct_here = issue_valid && issue_direct && issue_onehot[e];
      pop_here = pop_onehot[e];
      empties = pop_here && last_waiter[e];

      // line state
      if (rst) begin
        state[e] <= STATE_FREE;
      end else if (alloc_here) begin
        state[e] <= STATE_PENDING;
      end else if (issue_onehot[e]) begin
        state[e] <= STATE_BUSY;
      end else if (fill_written_valid && (fill_written_entry == ENTRY_WIDTH'(e)) && fill_seen[e] && !granted[e]) begin
        state[e] <= STATE_OWNED;
      end else if (queue_rst && is_pending[e] && filled[e]) begin
        state[e] <= STATE_OWNED;
      end else if (queue_rst && is_pending[e] && request_due[e]) begin
        state[e] <= STATE_FREE;
      end else if (evict_fire && victim[e]) begin
        state[e] <= STATE_EVICTING;
      end else if (is_busy[e] && (busy_count[e] == 3'd1)) begin
        state[e] <= STATE_OWNED;
      end else if (snoop_fire && snoop_invalidate && snoop_hit_vector[e]) begin
        state[e] <= STATE_EVICTING;
      end else if (becoming_free[e]) begin
        state[e] <= STATE_FREE;
      end else if (rerequest_reserve && regrant_pick[e]) begin
        state[e] <= STATE_PENDING;
      end

      if (rst) begin
        released[e] <= 1'b0;
      end else if (done_onehot[e] && is_evicting[e] && waiting[e]) begin
        released[e] <= 1'b1;
      end else if (becoming_free[e] || (rerequest_reserve && regrant_pick[e])) begin
        released[e] <= 1'b0;
      end

      if (rst) begin
        busy_count[e] <= 3'd0;
      end else if (issue_onehot[e]) begin
        busy_count[e] <= 3'(BUSY_CYCLES - 1);
      end else if (busy_count[e] != 3'd0) begin
        busy_count[e] <= busy_count[e] - 3'd1;
      end

      if (rst) begin
        request_due[e] <= 1'b0;
      end else if (queue_rst && is_pending[e]) begin
        request_due[e] <= 1'b0;
      end else if (alloc_here || (rerequest_reserve && regrant_pick[e])) begin
        request_due[e] <= 1'b1;
      end else if (own_valid && own_ready && own_pick[e]) begin
        request_due[e] <= 1'b0;
      end

      if (rst) begin
        fill_seen[e] <= 1'b0;
        filled[e] <= 1'b0;
      end else if (alloc_here) begin
        fill_seen[e] <= 1'b0;
        filled[e] <= 1'b0;
      end else if (fill_written_valid && (fill_written_entry == ENTRY_WIDTH'(e))) begin
        fill_seen[e] <= !fill_seen[e];
        filled[e] <= fill_seen[e] && granted[e];
      end else if (issue_onehot[e] || queue_rst) begin
        filled[e] <= 1'b0;
      end

      if (rst || alloc_here) begin
        dirty[e] <= 1'b0;
      end else if (w0_valid && w0_modified && (w0_entry == ENTRY_WIDTH'(e))) begin
        dirty[e] <= 1'b1;
      end else if (snoop_fire && snoop_hit_vector[e] && snoop_data) begin
        dirty[e] <= 1'b0;
      end

      if (rst) begin
        used[e] <= 1'b0;
      end else if (issue_onehot[e]) begin
        used[e] <= 1'b1;
      end else if (unused_seen == '0) begin
        used[e] <= used[e] && !candidate_seen[e];
      end

      if (alloc_here) begin
        line[e] <= d2_line;
      end

      // a line asked for again takes the kind of its head waiter
      if (alloc_here) begin
        own_kind[e] <= kind_of(d2_class);
      end else if (rerequest_reserve && regrant_pick[e]) begin
        own_kind[e] <= head_kind[e];
      end

      // waiter list
      if (rst || queue_rst) begin
        waiting[e] <= 1'b0;
        head_reserved_q[e] <= 1'b0;
      end else if (alloc_here || (join_here && (!waiting[e] || empties) && !direct_here)) begin
        waiting[e] <= 1'b1;
        head_reserved_q[e] <= alloc_here || d2_join_reserve;
      end else if (empties) begin
        waiting[e] <= 1'b0;
        head_reserved_q[e] <= 1'b0;
      end else if (pop_here) begin
        head_reserved_q[e] <= 1'b0;
      end else if (rerequest_reserve && regrant_pick[e]) begin
        head_reserved_q[e] <= 1'b1;
      end

      // a snoop held on the line ends the claim on the half, so that the fabric
      // holds back only the requests to that line
      if (rst || queue_rst) begin
        urgent[e] <= 1'b0;
      end else if (d2_direct[e] && !direct_here) begin
        urgent[e] <= 1'b1;
      end else if (pop_here || !issuable[e]) begin
        urgent[e] <= 1'b0;
      end

      // list registers with and without a pop, chosen last by the issue decision
      begin
        logic [8:0] new_word;
        logic [8:0] head_word;
        logic [8:0] ahead_word;
        logic [8:0] refill_word;
        logic [8:0] successor;
        logic       next_is_tail;
        logic [8:0] head_keep;
        logic [8:0] head_taken;
        logic [8:0] ahead_keep;
        logic [8:0] ahead_taken;
        new_word = {d2_slot, kind_of(d2_class), d2_half};
        head_word = {head[e], head_kind[e], head_half_q[e]};
        ahead_word = {ahead[e], ahead_kind[e], ahead_half[e]};
        refill_word = {refill_slot, refill_kind, refill_half};
        successor = refill[e] ? refill_word : ahead_word;
        next_is_tail = refill[e] ? (refill_slot == tail[e]) : (ahead[e] == tail[e]);
        head_keep = (alloc_here || (join_here && !waiting[e])) ? new_word : head_word;
        head_taken = (join_here && last_waiter[e]) ? new_word : successor;
        ahead_keep = (join_here && last_waiter[e]) ? new_word : (refill[e] ? refill_word : ahead_word);
        ahead_taken = (join_here && next_is_tail) ? new_word : ahead_word;
        {head[e], head_kind[e], head_half_q[e]} <= pop_here ? head_taken : head_keep;
        {ahead[e], ahead_kind[e], ahead_half[e]} <= pop_here ? ahead_taken : ahead_keep;
        if (rst || queue_rst) begin
          refill[e] <= 1'b0;
        end else begin
          refill[e] <= pop_here && !last_waiter[e] && !next_is_tail;
        end
      end

      if (alloc_here || join_here) begin
        tail[e] <= d2_slot;
      end
    end
  end

  assign stat_entries_used = 6'(DEPTH) - free_count;
  assign tracker_busy = |(~is_free & ~is_owned) || (released != '0) || (waiting != '0) || snoop_valid || (request_due != '0) || answer_active || evict_want || evict_started || (evictions_out != 3'd0) || (untracked_count != 3'd0);

endmodule
