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

  // operation read, forced for the second beat of a line write
  input  logic                   lb_rd_en,
  input  logic                   lb_rd_second,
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

  // fill register at the macros
  logic                   fill_held;
  logic [ENTRY_WIDTH-1:0] fill_held_entry;
  logic                   fill_held_half;
  logic [HALF_WIDTH-1:0]  fill_held_data;

  // port use in this cycle
  logic [1:0] write_use;
  logic [1:0] read_use;
  logic [1:0] fill_grant;
  logic [1:0] wb_grant;
  logic       wb_first;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      write_use[half] = w0_valid && (w0_half == half[0]);
      read_use[half] = lb_rd_en && (lb_rd_half == half[0]);
    end
  end

  // fills and writeback reads share a free cycle, taking turns when both wait. issue launches
  // no read on a half while a transfer waits for it, except the forced second beat of a line
  // write, so the grant does not wait for the issue decision of the same cycle
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic fill_wants;
      logic wb_wants;
      fill_wants = fill_held && (fill_held_half == half[0]) && !write_use[half] && !lb_rd_second;
      wb_wants = wbr_valid && (wbr_half == half[0]) && !write_use[half] && !lb_rd_second;
      fill_grant[half] = fill_wants && !(wb_wants && wb_first);
      wb_grant[half] = wb_wants && !fill_grant[half];
    end
  end

  assign wbr_grant = |wb_grant;
  assign fill_ready = !fill_held || (|fill_grant);

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_first <= 1'b0;
    end else if (|wb_grant) begin
      wb_first <= 1'b0;
    end else if (wbr_valid && (|fill_grant)) begin
      wb_first <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_held <= 1'b0;
    end else if (fill_ready) begin
      fill_held <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_ready && fill_valid) begin
      fill_held_entry <= fill_id;
      fill_held_half <= fill_half;
      fill_held_data <= fill_data;
    end
  end

  // the tracker counts the beat in the cycle of its write
  assign fill_written_valid = |fill_grant;
  assign fill_written_entry = fill_held_entry;

  // macros, one half-line each
  logic [1:0]             macro_enable;
  logic [1:0]             macro_write;
  logic [ENTRY_WIDTH-1:0] macro_address [2];
  logic [HALF_WIDTH-1:0]  macro_data [2];
  logic [HALF_WIDTH-1:0]  macro_read [2];
  logic [1:0]             read_issued;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      macro_enable[half] = write_use[half] || read_use[half] || fill_grant[half] || wb_grant[half];
      macro_write[half] = write_use[half] || fill_grant[half];
      if (write_use[half]) begin
        macro_address[half] = w0_entry;
      end else if (read_use[half]) begin
        macro_address[half] = lb_rd_entry;
      end else if (fill_grant[half]) begin
        macro_address[half] = fill_held_entry;
      end else begin
        macro_address[half] = wbr_entry;
      end
      macro_data[half] = write_use[half] ? w0_data : fill_held_data;
    end
  end

  amo_sram_1p_64x256 u_half0 (
    .clk   (clk),
    .ce    (macro_enable[0]),
    .we    (macro_write[0]),
    .addr  (macro_address[0]),
    .wdata (macro_data[0]),
    .rdata (macro_read[0])
  );

  amo_sram_1p_64x256 u_half1 (
    .clk   (clk),
    .ce    (macro_enable[1]),
    .we    (macro_write[1]),
    .addr  (macro_address[1]),
    .wdata (macro_data[1]),
    .rdata (macro_read[1])
  );

  // read data registers
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 2'b00;
    end else begin
      read_issued <= macro_enable & ~macro_write;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued[0]) begin
      lb_rdata_h0 <= macro_read[0];
    end
    if (read_issued[1]) begin
      lb_rdata_h1 <= macro_read[1];
    end
  end

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      xfer_wait[half] = (fill_held && (fill_held_half == half[0])) || (wbr_valid && (wbr_half == half[0]));
    end
  end

  assign line_buffer_busy = fill_held || (|read_issued);

endmodule
