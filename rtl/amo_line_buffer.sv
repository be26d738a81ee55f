module amo_line_buffer
  import amo_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // w0 write
  input  logic                   w0_valid,
  input  logic                   w0_half,
  input  logic [ENTRY_WIDTH-1:0] w0_entry,
  input  logic [HALF_WIDTH-1:0]  w0_data,

  // operation read
  input  logic                   lb_rd_en,
  input  logic                   lb_rd_half,
  input  logic [ENTRY_WIDTH-1:0] lb_rd_entry,

  // fill beats
  input  logic                   fill_valid,
  input  logic [ENTRY_WIDTH-1:0] fill_id,
  input  logic                   fill_half,
  input  logic [HALF_WIDTH-1:0]  fill_data,
  output logic                   fill_ready,
  output logic                   fill_written_valid,
  output logic [ENTRY_WIDTH-1:0] fill_written_entry,

  // writeback reads
  input  logic                   wbr_valid,
  input  logic                   wbr_half,
  input  logic [ENTRY_WIDTH-1:0] wbr_entry,
  output logic                   wbr_grant,

  // registered read data of both macros
  output logic [HALF_WIDTH-1:0]  lb_rdata_h0,
  output logic [HALF_WIDTH-1:0]  lb_rdata_h1,

  // fabric transfers waiting for a macro
  output logic [1:0]             xfer_wait,
  output logic                   line_buffer_busy
);

  assign fill_ready = '0;
  assign fill_written_valid = '0;
  assign fill_written_entry = '0;
  assign wbr_grant = '0;
  assign lb_rdata_h0 = '0;
  assign lb_rdata_h1 = '0;
  assign xfer_wait = '0;
  assign line_buffer_busy = '0;

endmodule
