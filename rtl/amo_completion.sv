module amo_completion
  import amo_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      queue_rst,
  input  logic [2:0]                ring_station,
  input  logic [9:0]                ctrl_completer_id,

  // reservations
  input  logic [6:0]                cq_free,
  input  logic                      reserve_d2,
  input  logic                      reserve_issue,
  output logic                      cpl_avail_one,
  output logic                      cpl_avail_two,

  // x0 completion fields from the operand word
  input  logic                      x0_valid,
  input  logic [OPERAND_WIDTH-1:0]  iq_opd_rdata,

  // w0 completion
  input  logic                      w0_cpl_valid,
  input  logic [1:0]                w0_status,
  input  logic [3:0]                w0_op,
  input  logic [2:0]                w0_size,
  input  logic [5:0]                w0_offset,
  input  logic [3:0]                w0_tag,
  input  logic [5:0]                w0_slot,
  input  logic                      w0_pair,
  input  logic [CPL_DATA_WIDTH-1:0] w0_old,

  // completion queue write side
  output logic                      cq_wr_en,
  output logic [CPL_WIDTH-1:0]      cq_wr_data,

  // ingress slots done
  output logic                      iq_done_valid,
  output logic [5:0]                iq_done_slot,
  output logic                      iq_done_pair,

  // events for the counters
  output logic                      ev_cpl_written,
  output logic [1:0]                ev_cpl_status,

  output logic                      completion_busy
);

  assign cpl_avail_one = '0;
  assign cpl_avail_two = '0;
  assign cq_wr_en = '0;
  assign cq_wr_data = '0;
  assign iq_done_valid = '0;
  assign iq_done_slot = '0;
  assign iq_done_pair = '0;
  assign ev_cpl_written = '0;
  assign ev_cpl_status = '0;
  assign completion_busy = '0;

endmodule
