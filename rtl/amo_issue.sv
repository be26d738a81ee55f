module amo_issue
  import amo_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32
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

  output logic                          issue_busy
);

  assign issue_valid = '0;
  assign issue_entry = '0;
  assign issue_pop = '0;
  assign issue_direct = '0;
  assign issue_backlog = '0;
  assign reserve_issue = '0;
  assign iq_opd_ren = '0;
  assign iq_opd_raddr = '0;
  assign lb_rd_en = '0;
  assign lb_rd_second = '0;
  assign lb_rd_half = '0;
  assign lb_rd_entry = '0;
  assign x0_valid = '0;
  assign x1_half = '0;
  assign x1_pick = '0;
  assign x1_op = '0;
  assign x1_size = '0;
  assign x1_offset = '0;
  assign x2_feedback = '0;
  assign w0_valid = '0;
  assign w0_half = '0;
  assign w0_entry = '0;
  assign w0_cpl_valid = '0;
  assign w0_status = '0;
  assign w0_op = '0;
  assign w0_size = '0;
  assign w0_offset = '0;
  assign w0_tag = '0;
  assign w0_slot = '0;
  assign w0_pair = '0;
  assign issue_busy = '0;

endmodule
