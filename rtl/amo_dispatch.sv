module amo_dispatch
  import amo_pkg::*;
(
  input  logic                  clk,
  input  logic                  queue_rst,
  input  logic                  ctrl_dispatch_en,

  // ingress queue header port
  input  logic [6:0]            iq_wptr,
  output logic                  iq_hdr_ren,
  output logic [5:0]            iq_hdr_raddr,
  input  logic [63:0]           iq_hdr_rdata,

  // header reads wait while issue has a backlog
  input  logic                  issue_backlog,

  // d1 line for the tracker compare
  output logic                  d1_valid,
  output logic [LINE_WIDTH-1:0] d1_line,
  output logic                  d1_advance,

  // d2 request
  output logic                  d2_valid,
  output logic [LINE_WIDTH-1:0] d2_line,
  output logic [5:0]            d2_slot,
  output logic [1:0]            d2_class,
  output logic [3:0]            d2_op,
  output logic [2:0]            d2_size,
  output logic [5:0]            d2_offset,
  output logic [3:0]            d2_tag,
  input  logic                  d2_accept,

  output logic                  dispatch_busy
);

  assign iq_hdr_ren = '0;
  assign iq_hdr_raddr = '0;
  assign d1_valid = '0;
  assign d1_line = '0;
  assign d1_advance = '0;
  assign d2_valid = '0;
  assign d2_line = '0;
  assign d2_slot = '0;
  assign d2_class = '0;
  assign d2_op = '0;
  assign d2_size = '0;
  assign d2_offset = '0;
  assign d2_tag = '0;
  assign dispatch_busy = '0;

endmodule
