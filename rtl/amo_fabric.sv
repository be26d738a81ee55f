module amo_fabric
  import amo_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   port_rst,
  input  logic                   linebuf_enable_next,

  // ownership request pins
  output logic                   fab_own_valid,
  input  logic                   fab_own_ready,
  output logic [LINE_WIDTH-1:0]  fab_own_addr,
  output logic [ENTRY_WIDTH-1:0] fab_own_id,
  output logic [1:0]             fab_own_op,

  // fill pins
  input  logic                   fab_fill_valid,
  output logic                   fab_fill_ready,
  input  logic [ENTRY_WIDTH-1:0] fab_fill_id,
  input  logic                   fab_fill_half,
  input  logic [HALF_WIDTH-1:0]  fab_fill_data,

  // writeback pins
  output logic                   fab_wb_valid,
  input  logic                   fab_wb_ready,
  output logic [LINE_WIDTH-1:0]  fab_wb_addr,
  output logic [1:0]             fab_wb_kind,
  output logic                   fab_wb_half,
  output logic [HALF_WIDTH-1:0]  fab_wb_data,

  // snoop pins
  input  logic                   fab_snp_valid,
  output logic                   fab_snp_ready,
  input  logic [LINE_WIDTH-1:0]  fab_snp_addr,
  input  logic [1:0]             fab_snp_op,

  // ownership requests from the tracker
  input  logic                   own_valid,
  input  logic [LINE_WIDTH-1:0]  own_addr,
  input  logic [ENTRY_WIDTH-1:0] own_id,
  input  logic [1:0]             own_op,
  output logic                   own_ready,

  // fill beats to the line buffer
  output logic                   fill_valid,
  output logic [ENTRY_WIDTH-1:0] fill_id,
  output logic                   fill_half,
  output logic [HALF_WIDTH-1:0]  fill_data,
  input  logic                   fill_ready,

  // writeback messages from the tracker
  input  logic                   wbm_valid,
  input  logic [1:0]             wbm_kind,
  input  logic [LINE_WIDTH-1:0]  wbm_addr,
  input  logic [ENTRY_WIDTH-1:0] wbm_entry,
  input  logic                   wbm_tracked,
  output logic                   wbm_ready,
  output logic                   wb_done_valid,
  output logic [ENTRY_WIDTH-1:0] wb_done_entry,

  // writeback reads of the line buffer
  output logic                   wbr_valid,
  output logic                   wbr_half,
  output logic [ENTRY_WIDTH-1:0] wbr_entry,
  input  logic                   wbr_grant,
  input  logic [HALF_WIDTH-1:0]  lb_rdata_h0,
  input  logic [HALF_WIDTH-1:0]  lb_rdata_h1,

  // snoops to the tracker
  output logic                   snp_valid,
  output logic [LINE_WIDTH-1:0]  snp_addr,
  output logic [1:0]             snp_op,
  input  logic                   snp_take,

  output logic                   fabric_busy,
  output logic                   fabric_ready_high
);

  assign fab_own_valid = '0;
  assign fab_own_addr = '0;
  assign fab_own_id = '0;
  assign fab_own_op = '0;
  assign fab_fill_ready = '0;
  assign fab_wb_valid = '0;
  assign fab_wb_addr = '0;
  assign fab_wb_kind = '0;
  assign fab_wb_half = '0;
  assign fab_wb_data = '0;
  assign fab_snp_ready = '0;
  assign own_ready = '0;
  assign fill_valid = '0;
  assign fill_id = '0;
  assign fill_half = '0;
  assign fill_data = '0;
  assign wbm_ready = '0;
  assign wb_done_valid = '0;
  assign wb_done_entry = '0;
  assign wbr_valid = '0;
  assign wbr_half = '0;
  assign wbr_entry = '0;
  assign snp_valid = '0;
  assign snp_addr = '0;
  assign snp_op = '0;
  assign fabric_busy = '0;
  assign fabric_ready_high = '0;

endmodule
