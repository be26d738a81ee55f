module amo_clock_ctrl (
  input  logic core_clk,
  input  logic rst,
  input  logic port_rst,
  input  logic queue_rst,
  input  logic scan_en,
  input  logic ctrl_gate_en,

  // wake on fabric inputs
  input  logic fab_snp_valid,
  input  logic fab_fill_valid,

  // region activity
  input  logic dispatch_busy,
  input  logic iq_retire_busy,
  input  logic tracker_busy,
  input  logic issue_busy,
  input  logic line_buffer_busy,
  input  logic fabric_busy,
  input  logic fabric_ready_high,
  input  logic completion_busy,

  // regional clocks
  output logic clk_ingress,
  output logic clk_tracker,
  output logic clk_linebuf,
  output logic clk_cpl,
  output logic linebuf_enable_next
);

  assign clk_ingress = '0;
  assign clk_tracker = '0;
  assign clk_linebuf = '0;
  assign clk_cpl = '0;
  assign linebuf_enable_next = '0;

endmodule
