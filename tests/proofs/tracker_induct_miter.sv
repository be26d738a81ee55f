module tracker_induct_miter
  import amo_pkg::*;
#(
  parameter int TRACKER_DEPTH = 24,
  parameter bit UNIQUE_SLOTS = 1'b1
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   queue_rst,
  input  logic [3:0]             ctrl_free_target,
  input  logic                   front_valid,
  input  logic [LINE_WIDTH-1:0]  front_line,
  input  logic [5:0]             front_slot,
  input  logic                   front_pair,
  input  logic [1:0]             front_class,
  input  logic                   front_upper_half,
  input  logic                   issue_valid,
  input  logic [ENTRY_WIDTH-1:0] issue_entry,
  input  logic                   issue_pop,
  input  logic                   issue_direct,
  input  logic                   w0_valid,
  input  logic [ENTRY_WIDTH-1:0] w0_entry,
  input  logic                   w0_modified,
  input  logic                   cpl_avail_one,
  input  logic                   own_ready,
  input  logic                   fill_written_valid,
  input  logic [ENTRY_WIDTH-1:0] fill_written_entry,
  input  logic                   snp_valid,
  input  logic [LINE_WIDTH-1:0]  snp_addr,
  input  logic [1:0]             snp_op,
  input  logic                   wbm_ready,
  input  logic                   wb_done_valid,
  input  logic [ENTRY_WIDTH-1:0] wb_done_entry,
  input  logic                   wb_done_evict,
  input  logic                   wb_free_valid,
  input  logic [ENTRY_WIDTH-1:0] wb_free_entry,
  input  logic [LINE_WIDTH-1:0]  wb_free_line
);

  localparam int DEPTH = TRACKER_DEPTH;

  tracker_env_miter #(
    .TRACKER_DEPTH(DEPTH),
    .UNIQUE_SLOTS(UNIQUE_SLOTS)
  ) u_env (
    .*
  );

  // second beat of a line write
  logic                   pair_pending;
  logic [ENTRY_WIDTH-1:0] pair_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_pending <= 1'b0;
    end else begin
      pair_pending <= issue_valid && issue_pop && (issue_direct ? (u_env.d2_class == CLASS_LINE) : u_env.u_design.head_pair[issue_entry]);
    end
  end

  always_ff @(posedge clk) begin
    pair_entry <= issue_entry;
  end

  // the issue unit sends an entry without a pop only as the forced second beat of a
  // line write. The fabric answers only what it was asked, and once: a fill goes to a
  // PENDING entry, a free to an evicting victim, which has no waiters, and a snoop
  // answer's done never to a released entry, which that done has released already.
  always_comb begin
    assume (!issue_valid || issue_pop || (pair_pending && (issue_entry == pair_entry)));
    for (int e = 0; e < DEPTH; e++) begin
      if (fill_written_valid && (fill_written_entry == ENTRY_WIDTH'(e))) begin
        assume (u_env.u_design.is_pending[e]);
      end
      if (wb_free_valid && (wb_free_entry == ENTRY_WIDTH'(e))) begin
        assume (u_env.u_design.is_evicting[e] && !u_env.u_design.waiting[e]);
      end
      if (wb_done_valid && !wb_done_evict && (wb_done_entry == ENTRY_WIDTH'(e))) begin
        assume (!u_env.u_design.released[e]);
      end
    end
  end

  // list of each held slot, its predecessor, and whether a successor was linked to it
  logic [63:0]            member;
  logic [63:0]            linked;
  logic [ENTRY_WIDTH-1:0] owner [64];
  logic [5:0]             predecessor [64];
  logic [ENTRY_WIDTH-1:0] join_entry;
  logic [ENTRY_WIDTH-1:0] alloc_entry;
  logic                   link_write;
  logic                   slot_popped;
  logic                   list_emptied;

  always_comb begin
    join_entry = '0;
    alloc_entry = '0;
    for (int e = 0; e < DEPTH; e++) begin
      join_entry = join_entry | (u_env.u_design.d2_match[e] ? ENTRY_WIDTH'(e) : '0);
      alloc_entry = alloc_entry | (u_env.u_design.free_pick[e] ? ENTRY_WIDTH'(e) : '0);
    end
  end

  assign link_write = u_env.u_design.d2_enqueue && (|(u_env.u_design.d2_match & u_env.u_design.waiting));
  assign slot_popped = issue_pop && !issue_direct;
  assign list_emptied = slot_popped && u_env.u_design.last_waiter[issue_entry];

  always_ff @(posedge clk) begin
    if (u_env.enters_list) begin
      owner[u_env.d2_slot] <= u_env.u_design.d2_alloc ? alloc_entry : join_entry;
      predecessor[u_env.d2_slot] <= u_env.u_design.join_tail;
    end
  end

  // an emptied list drops every slot that it owned, not only its head
  always_ff @(posedge clk) begin
    for (int s = 0; s < 64; s++) begin
      if (rst || queue_rst) begin
        member[s] <= 1'b0;
        linked[s] <= 1'b0;
      end else if (u_env.enters_list && (u_env.d2_slot == 6'(s))) begin
        member[s] <= 1'b1;
        linked[s] <= 1'b0;
      end else if ((slot_popped && (u_env.popped_slot == 6'(s))) || (list_emptied && (owner[s] == issue_entry))) begin
        member[s] <= 1'b0;
        linked[s] <= 1'b0;
      end else if (link_write && (u_env.u_design.join_tail == 6'(s))) begin
        linked[s] <= 1'b1;
      end
    end
  end

  // entries and the d2 match
  always_comb begin
    if (pair_pending) begin
      assert (pair_entry < ENTRY_WIDTH'(DEPTH));
      assert (u_env.u_design.is_busy[pair_entry] && (u_env.u_design.busy_count[pair_entry] == 3'(BUSY_CYCLES - 1)));
    end
    assert ((u_env.u_design.d2_match & (u_env.u_design.d2_match - DEPTH'(1))) == '0);
    assert ((u_env.u_design.victim & (u_env.u_design.victim - DEPTH'(1))) == '0);
    assert ((u_env.u_design.refill & (u_env.u_design.refill - DEPTH'(1))) == '0);
    for (int e = 0; e < DEPTH; e++) begin
      assert (u_env.u_design.state[e] <= STATE_EVICTING);
      assert (!u_env.u_design.waiting[e] || !u_env.u_design.is_free[e]);
      assert (!u_env.u_design.released[e] || u_env.u_design.is_evicting[e]);
      assert (!u_env.u_design.d2_match[e] || (u_env.u_design.line[e] == u_env.d2_line));
      assert (!u_env.d2_valid || !u_env.u_design.d2_match[e] || !u_env.u_design.is_free[e]);
      assert (!u_env.d2_valid || u_env.u_design.is_free[e] || (u_env.u_design.line[e] != u_env.d2_line) || u_env.u_design.d2_match[e]);
      for (int f = e + 1; f < DEPTH; f++) begin
        assert (u_env.u_design.is_free[e] || u_env.u_design.is_free[f] || (u_env.u_design.line[e] != u_env.u_design.line[f]));
      end
    end
  end

  // waiter lists
  always_comb begin
    assert (!u_env.d2_valid || !u_env.held[u_env.d2_slot]);
    if (UNIQUE_SLOTS && u_env.d2_valid) begin
      assert ((6'(u_env.read_slot - u_env.d2_slot) == 6'd1) || (6'(u_env.read_slot - u_env.d2_slot) == 6'd2));
    end
    for (int s = 0; s < 64; s++) begin
      logic [5:0] successor;
      successor = u_env.u_design.next_slot[s];
      if (member[s]) begin
        assert (u_env.held[s]);
        assert (owner[s] < ENTRY_WIDTH'(DEPTH));
        assert (u_env.u_design.waiting[owner[s]]);
      end
      if (linked[s]) begin
        assert (member[s]);
        assert (successor != 6'(s));
        assert (member[successor]);
        assert (owner[successor] == owner[s]);
        assert (predecessor[successor] == 6'(s));
        assert (successor != u_env.u_design.head[owner[s]]);
        assert (linked[successor] || (successor == u_env.u_design.tail[owner[s]]));
      end
    end
    for (int e = 0; e < DEPTH; e++) begin
      logic [5:0] first;
      logic [5:0] last;
      first = u_env.u_design.head[e];
      last = u_env.u_design.tail[e];
      if (u_env.u_design.waiting[e]) begin
        assert (member[first] && (owner[first] == ENTRY_WIDTH'(e)));
        assert (member[last] && (owner[last] == ENTRY_WIDTH'(e)));
        assert (!linked[last]);
        if (first != last) begin
          assert (linked[first]);
          assert (u_env.u_design.refill[e] || (u_env.u_design.next_slot[first] == u_env.u_design.ahead[e]));
        end
      end
      if (u_env.u_design.refill[e]) begin
        assert (u_env.u_design.waiting[e] && (first != last));
      end
    end
  end

  // design and mutant agree everywhere but in next-slot words with no linked successor
  always_comb begin
    for (int s = 0; s < 64; s++) begin
      assert (!linked[s] || (u_env.u_design.next_slot[s] == u_env.u_mutant.next_slot[s]));
      assert (u_env.u_design.slot_kind[s] == u_env.u_mutant.slot_kind[s]);
    end
    assert (u_env.u_design.slot_half == u_env.u_mutant.slot_half);
    for (int e = 0; e < DEPTH; e++) begin
      assert (u_env.u_design.state[e] == u_env.u_mutant.state[e]);
      assert (u_env.u_design.line[e] == u_env.u_mutant.line[e]);
      assert (u_env.u_design.own_kind[e] == u_env.u_mutant.own_kind[e]);
      assert (u_env.u_design.busy_count[e] == u_env.u_mutant.busy_count[e]);
      assert (u_env.u_design.head[e] == u_env.u_mutant.head[e]);
      assert (u_env.u_design.tail[e] == u_env.u_mutant.tail[e]);
      assert (u_env.u_design.head_kind[e] == u_env.u_mutant.head_kind[e]);
      assert (u_env.u_design.ahead[e] == u_env.u_mutant.ahead[e]);
      assert (u_env.u_design.ahead_kind[e] == u_env.u_mutant.ahead_kind[e]);
    end
    for (int k = 0; k < 4; k++) begin
      assert (u_env.u_design.table_line[k] == u_env.u_mutant.table_line[k]);
    end
    assert (u_env.u_design.dirty == u_env.u_mutant.dirty);
    assert (u_env.u_design.request_due == u_env.u_mutant.request_due);
    assert (u_env.u_design.fill_seen == u_env.u_mutant.fill_seen);
    assert (u_env.u_design.filled == u_env.u_mutant.filled);
    assert (u_env.u_design.used == u_env.u_mutant.used);
    assert (u_env.u_design.waiting == u_env.u_mutant.waiting);
    assert (u_env.u_design.head_half_q == u_env.u_mutant.head_half_q);
    assert (u_env.u_design.head_reserved_q == u_env.u_mutant.head_reserved_q);
    assert (u_env.u_design.urgent == u_env.u_mutant.urgent);
    assert (u_env.u_design.ahead_half == u_env.u_mutant.ahead_half);
    assert (u_env.u_design.refill == u_env.u_mutant.refill);
    assert (u_env.u_design.released == u_env.u_mutant.released);
    assert (u_env.u_design.entry_in_table == u_env.u_mutant.entry_in_table);
    assert (u_env.u_design.table_valid == u_env.u_mutant.table_valid);
    assert (u_env.u_design.table_push_pointer == u_env.u_mutant.table_push_pointer);
    assert (u_env.u_design.table_pop_pointer == u_env.u_mutant.table_pop_pointer);
    assert (u_env.u_design.d2_match == u_env.u_mutant.d2_match);
    assert (u_env.u_design.d2_table == u_env.u_mutant.d2_table);
    assert (u_env.u_design.snoop_valid == u_env.u_mutant.snoop_valid);
    assert (u_env.u_design.snoop_line == u_env.u_mutant.snoop_line);
    assert (u_env.u_design.snoop_op == u_env.u_mutant.snoop_op);
    assert (u_env.u_design.snoop_match == u_env.u_mutant.snoop_match);
    assert (u_env.u_design.snoop_table == u_env.u_mutant.snoop_table);
    assert (u_env.u_design.snoop_after_evict == u_env.u_mutant.snoop_after_evict);
    assert (u_env.u_design.answer_active == u_env.u_mutant.answer_active);
    assert (u_env.u_design.answer_entry == u_env.u_mutant.answer_entry);
    assert (u_env.u_design.urgent_first == u_env.u_mutant.urgent_first);
    assert (u_env.u_design.second_beat == u_env.u_mutant.second_beat);
    assert (u_env.u_design.victim_valid == u_env.u_mutant.victim_valid);
    assert (u_env.u_design.victim == u_env.u_mutant.victim);
    assert (u_env.u_design.free_count == u_env.u_mutant.free_count);
    assert (u_env.u_design.evicting_count == u_env.u_mutant.evicting_count);
    assert (u_env.u_design.evict_started == u_env.u_mutant.evict_started);
    assert (u_env.u_design.evictions_out == u_env.u_mutant.evictions_out);
  end

endmodule
