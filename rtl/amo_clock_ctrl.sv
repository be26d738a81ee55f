module amo_clock_ctrl (
  input  logic core_clk,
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

  // wake flops on the fabric inputs
  logic wake_snoop;
  logic wake_fill;

  always_ff @(posedge core_clk) begin
    wake_snoop <= fab_snp_valid;
    wake_fill <= fab_fill_valid;
  end

  // enables for the next edge. a region opens after any unit that can send it work is busy:
  // waiting heads read operands from the ingress macros, and every issue and reservation
  // reaches the completion unit
  logic force_open;
  logic line_activity;
  logic enable_ingress;
  logic enable_tracker;
  logic enable_linebuf;
  logic enable_cpl;

  assign force_open = port_rst || queue_rst || !ctrl_gate_en;
  assign line_activity = dispatch_busy || tracker_busy || issue_busy || line_buffer_busy || fabric_busy || wake_snoop || wake_fill;

  // the fabric ready flops drop before the gate closes, so they stay out of their own enable
  assign linebuf_enable_next = force_open || line_activity;

  always_ff @(posedge core_clk) begin
    enable_ingress <= force_open || dispatch_busy || iq_retire_busy || tracker_busy || issue_busy;
    enable_tracker <= force_open || line_activity || fabric_ready_high;
    enable_linebuf <= force_open || line_activity || fabric_ready_high;
    enable_cpl <= force_open || completion_busy || issue_busy || dispatch_busy || tracker_busy;
  end

  // the registered enables follow a reset one edge late, so the reset flops also open the
  // gates directly and every gated flop sees the first edge of each reset (port_rst covers core_rst)
  logic reset_open;

  assign reset_open = port_rst || queue_rst;

  // regional gates
  amo_clock_gate u_gate_ingress (
    .clk         (core_clk),
    .enable      (enable_ingress || reset_open),
    .test_enable (scan_en),
    .gated_clk   (clk_ingress)
  );

  amo_clock_gate u_gate_tracker (
    .clk         (core_clk),
    .enable      (enable_tracker || reset_open),
    .test_enable (scan_en),
    .gated_clk   (clk_tracker)
  );

  amo_clock_gate u_gate_linebuf (
    .clk         (core_clk),
    .enable      (enable_linebuf || reset_open),
    .test_enable (scan_en),
    .gated_clk   (clk_linebuf)
  );

  amo_clock_gate u_gate_cpl (
    .clk         (core_clk),
    .enable      (enable_cpl || reset_open),
    .test_enable (scan_en),
    .gated_clk   (clk_cpl)
  );

endmodule
