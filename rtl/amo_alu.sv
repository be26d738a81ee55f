module amo_alu
  import amo_pkg::*;
(
  input  logic                      clk,

  // x0 operands from the ingress queue
  input  logic                      x0_valid,
  input  logic [OPERAND_WIDTH-1:0]  iq_opd_rdata,

  // x1 half-lines from the line buffer
  input  logic [HALF_WIDTH-1:0]     lb_rdata_h0,
  input  logic [HALF_WIDTH-1:0]     lb_rdata_h1,

  // control
  input  logic                      x1_half,
  input  logic [1:0]                x1_pick,
  input  logic [1:0]                x1_op,
  input  logic [2:0]                x1_size,
  input  logic [4:0]                x1_offset,
  input  logic                      x2_feedback,

  // w0 result
  output logic [HALF_WIDTH-1:0]     w0_data,
  output logic [CPL_DATA_WIDTH-1:0] w0_old,
  output logic                      w0_modified
);

  assign w0_data = '0;
  assign w0_old = '0;
  assign w0_modified = '0;

endmodule
