module tracker_env_miter
  import amo_pkg::*;
#(
  parameter int TRACKER_DEPTH = 24,
  parameter bit UNIQUE_SLOTS = 1'b1
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   queue_rst,
  input  logic [3:0]             ctrl_free_target,

  // d1 front of the dispatch unit
  input  logic                   front_valid,
  input  logic [LINE_WIDTH-1:0]  front_line,
  input  logic [5:0]             front_slot,
  input  logic                   front_pair,
  input  logic [1:0]             front_class,
  input  logic                   front_upper_half,

  // issue
  input  logic                   issue_valid,
  input  logic [ENTRY_WIDTH-1:0] issue_entry,
  input  logic                   issue_pop,
  input  logic                   issue_direct,

  // free side inputs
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

  // headers are read in slot order and a line write takes two; with UNIQUE_SLOTS off
  // the slot is a free input instead
  logic [5:0] read_slot;
  logic [5:0] d1_slot;
  logic       d1_advance;

  always_ff @(posedge clk) begin
    if (queue_rst) begin
      read_slot <= 6'd0;
    end else if (d1_advance) begin
      read_slot <= read_slot + (front_pair ? 6'd2 : 6'd1);
    end
  end

  assign d1_slot = UNIQUE_SLOTS ? read_slot : front_slot;

  // d2 register, as in the dispatch unit
  logic                  d2_valid;
  logic [LINE_WIDTH-1:0] d2_line;
  logic [5:0]            d2_slot;
  logic [1:0]            d2_class;
  logic                  d2_upper_half;
  logic                  d2_accept;

  assign d1_advance = front_valid && (!d2_valid || d2_accept);

  always_ff @(posedge clk) begin
    if (queue_rst) begin
      d2_valid <= 1'b0;
    end else if (d1_advance) begin
      d2_valid <= 1'b1;
    end else if (d2_accept) begin
      d2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (d1_advance) begin
      d2_line <= front_line;
      d2_slot <= d1_slot;
      d2_class <= front_class;
      d2_upper_half <= front_upper_half;
    end
  end

  // tracker outputs
  logic                       design_d2_noline;
  logic [1:0]                 design_d2_status;
  logic [DEPTH-1:0]           design_d2_direct;
  logic [DEPTH-1:0]           design_head_ready;
  logic [DEPTH-1:0]           design_head_half;
  logic [DEPTH-1:0]           design_head_pair;
  logic [DEPTH-1:0]           design_head_reserved;
  logic [DEPTH-1:0]           design_head_grant;
  logic [DEPTH*6-1:0]         design_head_slot;
  logic [DEPTH-1:0]           design_head_urgent;
  logic                       design_urgent_upper_first;
  logic                       design_reserve_d2;
  logic                       design_own_valid;
  logic [LINE_WIDTH-1:0]      design_own_addr;
  logic [ENTRY_WIDTH-1:0]     design_own_id;
  logic [1:0]                 design_own_op;
  logic                       design_snp_take;
  logic                       design_wbm_valid;
  logic [1:0]                 design_wbm_kind;
  logic [LINE_WIDTH-1:0]      design_wbm_addr;
  logic [ENTRY_WIDTH-1:0]     design_wbm_entry;
  logic                       design_wbm_tracked;
  logic [5:0]                 design_entries_used;
  logic                       design_snoop_held;
  logic                       design_busy;

  logic                       mutant_d2_accept;
  logic                       mutant_d2_noline;
  logic [1:0]                 mutant_d2_status;
  logic [DEPTH-1:0]           mutant_d2_direct;
  logic [DEPTH-1:0]           mutant_head_ready;
  logic [DEPTH-1:0]           mutant_head_half;
  logic [DEPTH-1:0]           mutant_head_pair;
  logic [DEPTH-1:0]           mutant_head_reserved;
  logic [DEPTH-1:0]           mutant_head_grant;
  logic [DEPTH*6-1:0]         mutant_head_slot;
  logic [DEPTH-1:0]           mutant_head_urgent;
  logic                       mutant_urgent_upper_first;
  logic                       mutant_reserve_d2;
  logic                       mutant_own_valid;
  logic [LINE_WIDTH-1:0]      mutant_own_addr;
  logic [ENTRY_WIDTH-1:0]     mutant_own_id;
  logic [1:0]                 mutant_own_op;
  logic                       mutant_snp_take;
  logic                       mutant_wbm_valid;
  logic [1:0]                 mutant_wbm_kind;
  logic [LINE_WIDTH-1:0]      mutant_wbm_addr;
  logic [ENTRY_WIDTH-1:0]     mutant_wbm_entry;
  logic                       mutant_wbm_tracked;
  logic [5:0]                 mutant_entries_used;
  logic                       mutant_snoop_held;
  logic                       mutant_busy;

  amo_tracker #(
    .TRACKER_DEPTH(DEPTH)
  ) u_design (
    .clk(clk),
    .rst(rst),
    .queue_rst(queue_rst),
    .ctrl_free_target(ctrl_free_target),
    .d1_line(front_line),
    .d1_advance(d1_advance),
    .d2_valid(d2_valid),
    .d2_line(d2_line),
    .d2_slot(d2_slot),
    .d2_class(d2_class),
    .d2_upper_half(d2_upper_half),
    .d2_accept(d2_accept),
    .d2_noline(design_d2_noline),
    .d2_status(design_d2_status),
    .d2_direct(design_d2_direct),
    .head_ready(design_head_ready),
    .head_half(design_head_half),
    .head_pair(design_head_pair),
    .head_reserved(design_head_reserved),
    .head_grant(design_head_grant),
    .head_slot(design_head_slot),
    .head_urgent(design_head_urgent),
    .urgent_upper_first(design_urgent_upper_first),
    .issue_valid(issue_valid),
    .issue_entry(issue_entry),
    .issue_pop(issue_pop),
    .issue_direct(issue_direct),
    .w0_valid(w0_valid),
    .w0_entry(w0_entry),
    .w0_modified(w0_modified),
    .cpl_avail_one(cpl_avail_one),
    .reserve_d2(design_reserve_d2),
    .own_valid(design_own_valid),
    .own_addr(design_own_addr),
    .own_id(design_own_id),
    .own_op(design_own_op),
    .own_ready(own_ready),
    .fill_written_valid(fill_written_valid),
    .fill_written_entry(fill_written_entry),
    .snp_valid(snp_valid),
    .snp_addr(snp_addr),
    .snp_op(snp_op),
    .snp_take(design_snp_take),
    .wbm_valid(design_wbm_valid),
    .wbm_kind(design_wbm_kind),
    .wbm_addr(design_wbm_addr),
    .wbm_entry(design_wbm_entry),
    .wbm_tracked(design_wbm_tracked),
    .wbm_ready(wbm_ready),
    .wb_done_valid(wb_done_valid),
    .wb_done_entry(wb_done_entry),
    .wb_done_evict(wb_done_evict),
    .wb_free_valid(wb_free_valid),
    .wb_free_entry(wb_free_entry),
    .wb_free_line(wb_free_line),
    .stat_entries_used(design_entries_used),
    .stat_snoop_held(design_snoop_held),
    .tracker_busy(design_busy)
  );

  amo_tracker_mutant #(
    .TRACKER_DEPTH(DEPTH)
  ) u_mutant (
    .clk(clk),
    .rst(rst),
    .queue_rst(queue_rst),
    .ctrl_free_target(ctrl_free_target),
    .d1_line(front_line),
    .d1_advance(d1_advance),
    .d2_valid(d2_valid),
    .d2_line(d2_line),
    .d2_slot(d2_slot),
    .d2_class(d2_class),
    .d2_upper_half(d2_upper_half),
    .d2_accept(mutant_d2_accept),
    .d2_noline(mutant_d2_noline),
    .d2_status(mutant_d2_status),
    .d2_direct(mutant_d2_direct),
    .head_ready(mutant_head_ready),
    .head_half(mutant_head_half),
    .head_pair(mutant_head_pair),
    .head_reserved(mutant_head_reserved),
    .head_grant(mutant_head_grant),
    .head_slot(mutant_head_slot),
    .head_urgent(mutant_head_urgent),
    .urgent_upper_first(mutant_urgent_upper_first),
    .issue_valid(issue_valid),
    .issue_entry(issue_entry),
    .issue_pop(issue_pop),
    .issue_direct(issue_direct),
    .w0_valid(w0_valid),
    .w0_entry(w0_entry),
    .w0_modified(w0_modified),
    .cpl_avail_one(cpl_avail_one),
    .reserve_d2(mutant_reserve_d2),
    .own_valid(mutant_own_valid),
    .own_addr(mutant_own_addr),
    .own_id(mutant_own_id),
    .own_op(mutant_own_op),
    .own_ready(own_ready),
    .fill_written_valid(fill_written_valid),
    .fill_written_entry(fill_written_entry),
    .snp_valid(snp_valid),
    .snp_addr(snp_addr),
    .snp_op(snp_op),
    .snp_take(mutant_snp_take),
    .wbm_valid(mutant_wbm_valid),
    .wbm_kind(mutant_wbm_kind),
    .wbm_addr(mutant_wbm_addr),
    .wbm_entry(mutant_wbm_entry),
    .wbm_tracked(mutant_wbm_tracked),
    .wbm_ready(wbm_ready),
    .wb_done_valid(wb_done_valid),
    .wb_done_entry(wb_done_entry),
    .wb_done_evict(wb_done_evict),
    .wb_free_valid(wb_free_valid),
    .wb_free_entry(wb_free_entry),
    .wb_free_line(wb_free_line),
    .stat_entries_used(mutant_entries_used),
    .stat_snoop_held(mutant_snoop_held),
    .tracker_busy(mutant_busy)
  );

  // reset first
  logic started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (started || rst);
    assume (!rst || queue_rst);
  end

  // issue picks
  logic       popped_ready;
  logic       direct_offered;
  logic [5:0] popped_slot;

  always_comb begin
    popped_ready = 1'b0;
    direct_offered = 1'b0;
    popped_slot = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (issue_entry == ENTRY_WIDTH'(e)) begin
        popped_ready = design_head_ready[e];
        direct_offered = design_d2_direct[e];
        popped_slot = design_head_slot[6*e +: 6];
      end
    end
  end

  always_comb begin
    assume (!issue_pop || issue_valid);
    assume (!issue_pop || issue_direct || popped_ready);
    assume (!issue_direct || (issue_pop && direct_offered));
  end

  // a slot is held from its list entry at d2 to its pop as a head; the ingress queue
  // reads it again only after its completion, which is later still
  logic [63:0] held;
  logic        enters_list;

  assign enters_list = d2_valid && d2_accept && !design_d2_noline && !issue_direct;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 64; s++) begin
      if (rst || queue_rst) begin
        held[s] <= 1'b0;
      end else if (enters_list && (d2_slot == 6'(s))) begin
        held[s] <= 1'b1;
      end else if (issue_pop && !issue_direct && (popped_slot == 6'(s))) begin
        held[s] <= 1'b0;
      end
    end
  end

  always_comb begin
    if (UNIQUE_SLOTS) assume (!d1_advance || !held[d1_slot]);
  end

  // ports
  always_comb begin
    assert (d2_accept == mutant_d2_accept);
    assert (design_d2_noline == mutant_d2_noline);
    assert (design_d2_status == mutant_d2_status);
    assert (design_d2_direct == mutant_d2_direct);
    assert (design_head_ready == mutant_head_ready);
    assert (design_head_half == mutant_head_half);
    assert (design_head_pair == mutant_head_pair);
    assert (design_head_reserved == mutant_head_reserved);
    assert (design_head_grant == mutant_head_grant);
    assert (design_head_slot == mutant_head_slot);
    assert (design_head_urgent == mutant_head_urgent);
    assert (design_urgent_upper_first == mutant_urgent_upper_first);
    assert (design_reserve_d2 == mutant_reserve_d2);
    assert (design_own_valid == mutant_own_valid);
    assert (design_own_addr == mutant_own_addr);
    assert (design_own_id == mutant_own_id);
    assert (design_own_op == mutant_own_op);
    assert (design_snp_take == mutant_snp_take);
    assert (design_wbm_valid == mutant_wbm_valid);
    assert (design_wbm_kind == mutant_wbm_kind);
    assert (design_wbm_addr == mutant_wbm_addr);
    assert (design_wbm_entry == mutant_wbm_entry);
    assert (design_wbm_tracked == mutant_wbm_tracked);
    assert (design_entries_used == mutant_entries_used);
    assert (design_snoop_held == mutant_snoop_held);
    assert (design_busy == mutant_busy);
  end

endmodule
