module amo_tracker
  import amo_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          queue_rst,
  input  logic [3:0]                    ctrl_free_target,

  // d1 compare
  input  logic                          d1_valid,
  input  logic [LINE_WIDTH-1:0]         d1_line,
  input  logic                          d1_advance,

  // d2 request
  input  logic                          d2_valid,
  input  logic [LINE_WIDTH-1:0]         d2_line,
  input  logic [5:0]                    d2_slot,
  input  logic [1:0]                    d2_class,
  input  logic [5:0]                    d2_offset,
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
  input  logic                          cpl_avail_two,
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

  // status
  output logic [5:0]                    stat_entries_used,
  output logic                          stat_snoop_held,
  output logic                          tracker_busy
);

  assign d2_accept = '0;
  assign d2_noline = '0;
  assign d2_status = '0;
  assign d2_direct = '0;
  assign head_ready = '0;
  assign head_half = '0;
  assign head_pair = '0;
  assign head_reserved = '0;
  assign head_grant = '0;
  assign head_slot = '0;
  assign reserve_d2 = '0;
  assign own_valid = '0;
  assign own_addr = '0;
  assign own_id = '0;
  assign own_op = '0;
  assign snp_take = '0;
  assign wbm_valid = '0;
  assign wbm_kind = '0;
  assign wbm_addr = '0;
  assign wbm_entry = '0;
  assign wbm_tracked = '0;
  assign stat_entries_used = '0;
  assign stat_snoop_held = '0;
  assign tracker_busy = '0;

endmodule
