module amo_issue
  import amo_pkg::*;
#(
  parameter int TRACKER_DEPTH = 24
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          queue_rst,

  // d2 request
  input  logic                          d2_valid,
  input  logic [5:0]                    d2_slot,
  input  logic [1:0]                    d2_class,
  input  logic                          d2_pair,
  input  logic [3:0]                    d2_op,
  input  logic [2:0]                    d2_size,
  input  logic [5:0]                    d2_offset,
  input  logic [3:0]                    d2_tag,
  input  logic                          d2_accept,
  input  logic                          d2_noline,
  input  logic [1:0]                    d2_status,
  input  logic [TRACKER_DEPTH-1:0]      d2_direct,

  // line heads
  input  logic [TRACKER_DEPTH-1:0]      head_ready,
  input  logic [TRACKER_DEPTH-1:0]      head_half,
  input  logic [TRACKER_DEPTH-1:0]      head_pair,
  input  logic [TRACKER_DEPTH-1:0]      head_reserved,
  input  logic [TRACKER_DEPTH-1:0]      head_grant,
  input  logic [TRACKER_DEPTH*6-1:0]    head_slot,
  input  logic [TRACKER_DEPTH-1:0]      head_urgent,
  input  logic                          urgent_upper_first,

  // issue to the tracker
  output logic                          issue_valid,
  output logic [ENTRY_WIDTH-1:0]        issue_entry,
  output logic                          issue_pop,
  output logic                          issue_direct,
  output logic                          issue_backlog,

  // completion reservations
  input  logic                          cpl_avail_one,
  input  logic                          cpl_avail_two,
  input  logic                          reserve_d2,
  output logic                          reserve_issue,

  // ingress operand port
  output logic                          iq_opd_ren,
  output logic [5:0]                    iq_opd_raddr,

  // line buffer read port
  input  logic [1:0]                    xfer_wait,
  output logic                          lb_rd_en,
  output logic                          lb_rd_second,
  output logic                          lb_rd_half,
  output logic [ENTRY_WIDTH-1:0]        lb_rd_entry,

  // alu control
  output logic                          x0_valid,
  output logic                          x1_half,
  output logic [1:0]                    x1_pick,
  output logic [1:0]                    x1_op,
  output logic [2:0]                    x1_size,
  output logic [4:2]                    x1_offset,
  output logic                          x2_feedback,

  // w0 line write
  output logic                          w0_valid,
  output logic                          w0_half,
  output logic [ENTRY_WIDTH-1:0]        w0_entry,

  // w0 completion
  output logic                          w0_cpl_valid,
  output logic [1:0]                    w0_status,
  output logic [3:0]                    w0_op,
  output logic [2:0]                    w0_size,
  output logic [5:0]                    w0_offset,
  output logic [3:0]                    w0_tag,
  output logic [5:0]                    w0_slot,
  output logic                          w0_pair,
  output logic                          w0_fields_x2,

  output logic                          issue_busy
);

  localparam int DEPTH = TRACKER_DEPTH;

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

  // operation pipeline, x0 to w0, and the tags of w1 and w2
  logic                   x0_line;
  logic                   x0_cpl;
  logic                   x0_any;
  logic [ENTRY_WIDTH-1:0] x0_entry;
  logic                   x0_half;
  logic [1:0]             x0_status;
  logic                   x0_upper;
  logic [5:0]             x0_slot;
  logic                   x0_pair;

  logic                   x1_line;
  logic                   x1_cpl;
  logic                   x1_any;
  logic [ENTRY_WIDTH-1:0] x1_entry;
  logic [1:0]             x1_status;
  logic [3:0]             x1_op_full;
  logic [5:0]             x1_offset_full;
  logic [3:0]             x1_tag;
  logic [5:0]             x1_slot;
  logic                   x1_pair;

  logic                   x2_line;
  logic                   x2_cpl;
  logic                   x2_any;
  logic [ENTRY_WIDTH-1:0] x2_entry;
  logic                   x2_half;
  logic [1:0]             x2_status;
  logic [3:0]             x2_op;
  logic [2:0]             x2_size;
  logic [5:0]             x2_offset;
  logic [3:0]             x2_tag;
  logic [5:0]             x2_slot;
  logic                   x2_pair;

  logic                   w0_any;
  logic                   w1_line;
  logic [ENTRY_WIDTH-1:0] w1_entry;
  logic                   w1_half;
  logic                   w2_line;

  // half-line ports this cycle
  logic [1:0] w0_on;
  logic       x2_upper;
  logic       x2_lower;
  logic [DEPTH-1:0] covered [2];

  assign x2_upper = x2_line && x2_half;
  assign x2_lower = x2_line && !x2_half;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      w0_on[half] = w0_valid && (w0_half == half[0]);
      for (int e = 0; e < DEPTH; e++) begin
        covered[half][e] = (x0_line && (x0_half == half[0]) && (x0_entry == ENTRY_WIDTH'(e))) || (x1_line && (x1_half == half[0]) && (x1_entry == ENTRY_WIDTH'(e))) || (x2_line && (x2_half == half[0]) && (x2_entry == ENTRY_WIDTH'(e))) || (w0_valid && (w0_half == half[0]) && (w0_entry == ENTRY_WIDTH'(e)));
      end
    end
  end

  // candidates: line heads and the d2 request when its line is free to issue
  logic             d2_half;
  logic             d2_line_write;
  logic [DEPTH-1:0] ready;
  logic [DEPTH-1:0] half_of;
  logic [DEPTH-1:0] pair_of;
  logic [DEPTH-1:0] reserved_of;
  logic             reserve_free;
  logic [DEPTH-1:0] eligible;
  logic [DEPTH-1:0] low_first;
  logic [DEPTH-1:0] allowed;

  assign d2_half = (d2_class == CLASS_LINE) ? 1'b0 : d2_offset[5];
  assign d2_line_write = (d2_class == CLASS_LINE);
  assign ready = head_ready | d2_direct;
  assign half_of = (head_half & ~d2_direct) | (d2_half ? d2_direct : '0);
  assign pair_of = (head_pair & ~d2_direct) | (d2_line_write ? d2_direct : '0);
  assign reserved_of = head_reserved & ~d2_direct;
  assign reserve_free = cpl_avail_two || (cpl_avail_one && !reserve_d2);

  // other heads wait while an urgent head or a d2 request could take their issue cycle
  // or their half
  assign allowed = head_urgent | d2_direct | (((head_urgent | d2_direct) != '0) ? '0 : '1);

  // a waiting fabric transfer holds back every operation on its half; the beats
  // of a line write go in either order, whichever finds both halves free
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      logic single_ok;
      logic high_first;
      single_ok = half_of[e] ? (!xfer_wait[1] && (covered[1][e] || !w0_on[1])) : (!xfer_wait[0] && (covered[0][e] || !w0_on[0]));
      low_first[e] = (xfer_wait == 2'b00) && (covered[0][e] || !w0_on[0]) && !x2_upper;
      high_first = (xfer_wait == 2'b00) && (covered[1][e] || !w0_on[1]) && !x2_lower;
      eligible[e] = ready[e] && allowed[e] && (reserved_of[e] || reserve_free) && (pair_of[e] ? (low_first[e] || high_first) : single_ok);
    end
  end

  logic                   second_pending;
  logic [ENTRY_WIDTH-1:0] second_entry;
  logic [5:0]             second_slot;
  logic                   second_flip;
  logic [DEPTH-1:0]       head_eligible;
  logic [DEPTH-1:0]       urgent_upper;
  logic [DEPTH-1:0]       urgent_lower;
  logic [DEPTH-1:0]       pick;
  logic                   fire;

  assign head_eligible = eligible & ~d2_direct;
  assign urgent_upper = eligible & head_urgent & half_of & ~pair_of;
  assign urgent_lower = eligible & head_urgent & ~(half_of & ~pair_of);

  // urgent heads first, the older of two; then granted heads, the other heads by entry,
  // and the d2 request, which no other head meets
  always_comb begin
    if ((urgent_upper != '0) && (urgent_lower != '0)) begin
      pick = lowest(urgent_upper_first ? urgent_upper : urgent_lower);
    end else if ((urgent_upper | urgent_lower) != '0) begin
      pick = lowest(urgent_upper | urgent_lower);
    end else if ((eligible & head_grant) != '0) begin
      pick = lowest(eligible & head_grant);
    end else if (head_eligible != '0) begin
      pick = lowest(head_eligible);
    end else begin
      pick = d2_direct;
    end
  end

  assign fire = !second_pending && !d2_noline && (eligible != '0);

  // chosen operation
  logic [ENTRY_WIDTH-1:0] chosen_entry;
  logic                   chosen_direct;
  logic [5:0]             chosen_slot;
  logic                   chosen_half;
  logic                   chosen_pair;
  logic                   chosen_covered;
  logic                   chosen_flip;
  logic [16:0]            slot_info [64];

  assign chosen_entry = index_of(pick);
  assign chosen_direct = |(pick & d2_direct);
  assign chosen_pair = |(pick & pair_of);
  assign chosen_flip = fire && chosen_pair && !(|(pick & low_first));
  assign chosen_half = (|(pick & half_of)) || chosen_flip;
  assign chosen_covered = |(pick & (chosen_half ? covered[1] : covered[0]));

  always_comb begin
    logic [5:0] head_pick;
    head_pick = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_pick = head_pick | (pick[e] ? head_slot[6*e +: 6] : 6'd0);
    end
    chosen_slot = chosen_direct ? d2_slot : head_pick;
  end

  always_ff @(posedge clk) begin
    if (d2_valid && d2_accept) begin
      slot_info[d2_slot] <= {d2_op, d2_size, d2_offset, d2_tag};
    end
  end

  // second beat of a line write, forced in the next cycle
  logic second_covered;

  logic second_half;

  assign second_half = !second_flip;
  assign second_covered = (x0_line && (x0_half == second_half) && (x0_entry == second_entry)) || (x1_line && (x1_half == second_half) && (x1_entry == second_entry)) || (x2_line && (x2_half == second_half) && (x2_entry == second_entry)) || (w0_valid && (w0_half == second_half) && (w0_entry == second_entry));

  always_ff @(posedge clk) begin
    if (rst) begin
      second_pending <= 1'b0;
    end else begin
      second_pending <= fire && chosen_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      second_entry <= chosen_entry;
      second_slot <= chosen_slot;
      second_flip <= chosen_flip;
    end
  end

  // issue outputs
  assign issue_valid = fire || second_pending;
  assign issue_entry = second_pending ? second_entry : chosen_entry;
  assign issue_pop = fire;
  assign issue_direct = fire && chosen_direct;
  assign reserve_issue = fire && !(|(pick & reserved_of));

  // the operand read is registered and reaches the macro in x0, so its data arrives in x1
  always_ff @(posedge clk) begin
    if (rst) begin
      iq_opd_ren <= 1'b0;
    end else begin
      iq_opd_ren <= fire || second_pending || d2_noline;
    end
  end

  always_ff @(posedge clk) begin
    if (second_pending) begin
      iq_opd_raddr <= second_flip ? second_slot : second_slot + 6'd1;
    end else if (d2_noline) begin
      iq_opd_raddr <= d2_slot;
    end else begin
      iq_opd_raddr <= chosen_flip ? chosen_slot + 6'd1 : chosen_slot;
    end
  end

  assign lb_rd_en = (fire && !chosen_covered) || (second_pending && !second_covered);
  assign lb_rd_second = second_pending && !second_covered;
  assign lb_rd_half = second_pending ? second_half : chosen_half;
  assign lb_rd_entry = issue_entry;

  // requests left waiting slow the header reads, except those held back for a fabric transfer
  logic [DEPTH-1:0] transfer_held;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      transfer_held[e] = pair_of[e] ? (xfer_wait != 2'b00) : xfer_wait[half_of[e]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_backlog <= 1'b0;
    end else begin
      issue_backlog <= (ready & ~transfer_held & ~(fire ? pick : '0)) != '0;
    end
  end

  // x0
  always_ff @(posedge clk) begin
    if (rst) begin
      x0_line <= 1'b0;
      x0_any <= 1'b0;
    end else begin
      x0_line <= fire || second_pending;
      x0_any <= fire || second_pending || d2_noline;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || queue_rst) begin
      x0_cpl <= 1'b0;
    end else begin
      x0_cpl <= !second_pending && (fire || d2_noline);
    end
  end

  always_ff @(posedge clk) begin
    if (second_pending && second_flip) begin
      x0_entry <= second_entry;
      x0_half <= 1'b0;
      x0_status <= STATUS_SUCCESS;
      x0_upper <= 1'b0;
      x0_slot <= second_slot;
      x0_pair <= 1'b1;
    end else if (second_pending) begin
      x0_entry <= second_entry;
      x0_half <= 1'b1;
      x0_status <= STATUS_SUCCESS;
      x0_upper <= 1'b1;
      x0_slot <= second_slot + 6'd1;
      x0_pair <= 1'b0;
    end else if (chosen_flip) begin
      x0_entry <= chosen_entry;
      x0_half <= 1'b1;
      x0_status <= STATUS_SUCCESS;
      x0_upper <= 1'b0;
      x0_slot <= chosen_slot;
      x0_pair <= 1'b1;
    end else if (d2_noline) begin
      x0_entry <= '0;
      x0_half <= 1'b0;
      x0_status <= d2_status;
      x0_upper <= 1'b0;
      x0_slot <= d2_slot;
      x0_pair <= d2_pair;
    end else begin
      x0_entry <= chosen_entry;
      x0_half <= chosen_half;
      x0_status <= STATUS_SUCCESS;
      x0_upper <= 1'b0;
      x0_slot <= chosen_slot;
      x0_pair <= chosen_pair;
    end
  end

  // A line write whose upper beat goes first completes with that beat, so its
  // requester fields, read with the lower beat's operand a cycle later, are taken
  // from the completion unit's x2 stage.
  logic x0_fields_x2;
  logic x1_fields_x2;
  logic x2_fields_x2;

  always_ff @(posedge clk) begin
    if (rst) begin
      x0_fields_x2 <= 1'b0;
      x1_fields_x2 <= 1'b0;
      x2_fields_x2 <= 1'b0;
      w0_fields_x2 <= 1'b0;
    end else begin
      x0_fields_x2 <= chosen_flip;
      x1_fields_x2 <= x0_fields_x2;
      x2_fields_x2 <= x1_fields_x2;
      w0_fields_x2 <= x2_fields_x2;
    end
  end

  // request fields from the slot table, read in x0 off the critical issue cycle
  logic [3:0] x0_op;
  logic [2:0] x0_size;
  logic [5:0] x0_offset;
  logic [3:0] x0_tag;

  always_comb begin
    {x0_op, x0_size, x0_offset, x0_tag} = slot_info[x0_slot];
    if (x0_upper) begin
      x0_op = OP_WRITE;
      x0_size = SIZE_LINE;
      x0_offset = 6'h20;
    end
  end

  // bypass choice for x1, newest result first
  logic [1:0] pick_next;

  always_comb begin
    if (x2_line && (x2_entry == x0_entry) && (x2_half == x0_half)) begin
      pick_next = 2'd1;
    end else if (w0_valid && (w0_entry == x0_entry) && (w0_half == x0_half)) begin
      pick_next = 2'd2;
    end else if (w1_line && (w1_entry == x0_entry) && (w1_half == x0_half)) begin
      pick_next = 2'd3;
    end else begin
      pick_next = 2'd0;
    end
  end

  // x1
  logic [2:0] x1_size_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      x1_line <= 1'b0;
      x1_any <= 1'b0;
    end else begin
      x1_line <= x0_line;
      x1_any <= x0_any;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || queue_rst) begin
      x1_cpl <= 1'b0;
    end else begin
      x1_cpl <= x0_cpl;
    end
  end

  always_ff @(posedge clk) begin
    x1_entry <= x0_entry;
    x1_half <= x0_half;
    x1_status <= x0_status;
    x1_op_full <= x0_op;
    x1_size_full <= x0_size;
    x1_offset_full <= x0_offset;
    x1_tag <= x0_tag;
    x1_slot <= x0_slot;
    x1_pair <= x0_pair;
    x1_pick <= x0_line ? pick_next : 2'd0;
  end

  assign x1_op = x1_op_full[1:0];
  assign x1_size = x1_size_full;
  assign x1_offset = x1_offset_full[4:2];

  // x2, the previous result feeds the alu directly
  always_ff @(posedge clk) begin
    if (rst) begin
      x2_line <= 1'b0;
      x2_any <= 1'b0;
    end else begin
      x2_line <= x1_line;
      x2_any <= x1_any;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || queue_rst) begin
      x2_cpl <= 1'b0;
    end else begin
      x2_cpl <= x1_cpl;
    end
  end

  always_ff @(posedge clk) begin
    x2_entry <= x1_entry;
    x2_half <= x1_half;
    x2_status <= x1_status;
    x2_op <= x1_op_full;
    x2_size <= x1_size_full;
    x2_offset <= x1_offset_full;
    x2_tag <= x1_tag;
    x2_slot <= x1_slot;
    x2_pair <= x1_pair;
    x2_feedback <= x1_line && x2_line && (x2_entry == x1_entry) && (x2_half == x1_half);
  end

  // w0
  always_ff @(posedge clk) begin
    if (rst) begin
      w0_valid <= 1'b0;
      w0_any <= 1'b0;
    end else begin
      w0_valid <= x2_line;
      w0_any <= x2_any;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || queue_rst) begin
      w0_cpl_valid <= 1'b0;
    end else begin
      w0_cpl_valid <= x2_cpl;
    end
  end

  always_ff @(posedge clk) begin
    w0_entry <= x2_entry;
    w0_half <= x2_half;
    w0_status <= x2_status;
    w0_op <= x2_op;
    w0_size <= x2_size;
    w0_offset <= x2_offset;
    w0_tag <= x2_tag;
    w0_slot <= x2_slot;
    w0_pair <= x2_pair;
  end

  // w1 and w2 tags
  always_ff @(posedge clk) begin
    if (rst) begin
      w1_line <= 1'b0;
      w2_line <= 1'b0;
    end else begin
      w1_line <= w0_valid;
      w2_line <= w1_line;
    end
  end

  always_ff @(posedge clk) begin
    w1_entry <= w0_entry;
    w1_half <= w0_half;
  end

  assign x0_valid = x0_any;
  assign issue_busy = second_pending || x0_any || x1_any || x2_any || w0_any || w1_line || w2_line;

endmodule
