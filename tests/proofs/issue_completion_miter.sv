module issue_completion_miter
  import amo_pkg::*;
#(
  parameter int TRACKER_DEPTH = 24
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      queue_rst,
  input  logic                      d2_valid,
  input  logic [5:0]                d2_slot,
  input  logic [1:0]                d2_class,
  input  logic                      d2_pair,
  input  logic [3:0]                d2_op,
  input  logic [2:0]                d2_size,
  input  logic [5:0]                d2_offset,
  input  logic [3:0]                d2_tag,
  input  logic                      d2_accept,
  input  logic                      d2_noline,
  input  logic [1:0]                d2_status,
  input  logic [TRACKER_DEPTH-1:0]  d2_direct,
  input  logic [TRACKER_DEPTH-1:0]  head_ready,
  input  logic [TRACKER_DEPTH-1:0]  head_half,
  input  logic [TRACKER_DEPTH-1:0]  head_pair,
  input  logic [TRACKER_DEPTH-1:0]  head_reserved,
  input  logic [TRACKER_DEPTH-1:0]  head_grant,
  input  logic [TRACKER_DEPTH*6-1:0] head_slot,
  input  logic [TRACKER_DEPTH-1:0]  head_urgent,
  input  logic                      urgent_upper_first,
  input  logic                      cpl_avail_one,
  input  logic                      cpl_avail_two,
  input  logic                      reserve_d2,
  input  logic [1:0]                xfer_wait,
  input  logic [2:0]                ring_station,
  input  logic [9:0]                ctrl_completer_id,
  input  logic [6:0]                cq_free,
  input  logic [31:0]               opd_fields,
  input  logic [CPL_DATA_WIDTH-1:0] w0_old
);

  logic                   issue_valid;
  logic [ENTRY_WIDTH-1:0] issue_entry;
  logic                   issue_pop;
  logic                   issue_direct;
  logic                   issue_backlog;
  logic                   reserve_issue;
  logic                   iq_opd_ren;
  logic [5:0]             iq_opd_raddr;
  logic                   lb_rd_en;
  logic                   lb_rd_second;
  logic                   lb_rd_half;
  logic [ENTRY_WIDTH-1:0] lb_rd_entry;
  logic                   x0_valid;
  logic                   x1_half;
  logic [1:0]             x1_pick;
  logic [1:0]             x1_op;
  logic [2:0]             x1_size;
  logic [4:2]             x1_offset;
  logic                   x2_feedback;
  logic                   w0_valid;
  logic                   w0_half;
  logic [ENTRY_WIDTH-1:0] w0_entry;
  logic                   w0_cpl_valid;
  logic [1:0]             w0_status;
  logic [3:0]             w0_op;
  logic [2:0]             w0_size;
  logic [5:0]             w0_offset;
  logic [3:0]             w0_tag;
  logic [5:0]             w0_slot;
  logic                   w0_pair;
  logic                   w0_fields_x2;
  logic                   issue_busy;

  // the completion credits come back as free inputs, which covers every value the
  // completion unit can give them
  amo_issue #(
    .TRACKER_DEPTH(TRACKER_DEPTH)
  ) u_issue (
    .*
  );

  // both units on one clock and one reset, as while an operation is in flight
  completion_miter #(
    .WRITTEN_ONLY(1'b1),
    .ISSUE_ORDER(1'b0)
  ) u_completion (
    .clk(clk),
    .rst(rst),
    .queue_rst(queue_rst),
    .ring_station(ring_station),
    .ctrl_completer_id(ctrl_completer_id),
    .cq_free(cq_free),
    .reserve_d2(reserve_d2),
    .reserve_issue(reserve_issue),
    .x0_valid(x0_valid),
    .opd_fields(opd_fields),
    .w0_cpl_valid(w0_cpl_valid),
    .w0_status(w0_status),
    .w0_op(w0_op),
    .w0_size(w0_size),
    .w0_offset(w0_offset),
    .w0_tag(w0_tag),
    .w0_slot(w0_slot),
    .w0_pair(w0_pair),
    .w0_fields_x2(w0_fields_x2),
    .w0_old(w0_old)
  );

endmodule
