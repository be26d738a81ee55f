module amo_ingress_queue (
  // link side
  input  logic         link_clk,
  input  logic         link_queue_rst,
  input  logic         link_clear,
  input  logic         write_valid,
  input  logic [63:0]  write_header,
  input  logic [319:0] write_operand,
  output logic [6:0]   link_retire_pointer,

  // core side
  input  logic         core_clk,
  input  logic         clk_ingress,
  input  logic         core_queue_rst,
  input  logic         core_clear,
  output logic [6:0]   iq_wptr,
  input  logic         iq_hdr_ren,
  input  logic [5:0]   iq_hdr_raddr,
  output logic [63:0]  iq_hdr_rdata,
  input  logic         iq_opd_ren,
  input  logic [5:0]   iq_opd_raddr,
  output logic [319:0] iq_opd_rdata,
  input  logic         iq_done_valid,
  input  logic [5:0]   iq_done_slot,
  input  logic         iq_done_pair,
  output logic         iq_retire_busy,
  output logic [6:0]   iq_used
);

  logic [6:0]  write_pointer;
  logic [6:0]  write_pointer_gray;
  logic [6:0]  write_pointer_gray_core;
  logic [6:0]  retire_pointer;
  logic [6:0]  retire_pointer_gray;
  logic [6:0]  retire_pointer_gray_link;
  logic [63:0] done;
  logic [63:0] done_mark;
  logic [63:0] done_clear;
  logic [5:0]  done_slot_next;
  logic        retire_now;
  logic [6:0]  write_pointer_next;
  logic [6:0]  retire_pointer_next;

  // link side write pointer
  assign write_pointer_next = write_pointer + 7'd1;

  always_ff @(posedge link_clk) begin
    if (link_clear) begin
      write_pointer <= 7'd0;
      write_pointer_gray <= 7'd0;
    end else if (!link_queue_rst && write_valid) begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end


  // retire pointer into the link domain
  amo_sync #(
    .WIDTH(7)
  ) u_sync_retire (
    .clk(link_clk),
    .data_in(retire_pointer_gray),
    .data_out(retire_pointer_gray_link)
  );

  always_ff @(posedge link_clk) begin
    for (int i = 0; i < 7; i++) begin
      link_retire_pointer[i] <= ^(retire_pointer_gray_link >> i);
    end
  end

  // write pointer into the core domain
  amo_sync #(
    .WIDTH(7)
  ) u_sync_write (
    .clk(core_clk),
    .data_in(write_pointer_gray),
    .data_out(write_pointer_gray_core)
  );

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 7; i++) begin
      iq_wptr[i] <= ^(write_pointer_gray_core >> i);
    end
  end

  // retire in arrival order
  assign done_slot_next = iq_done_slot + 6'd1;
  assign retire_now = done[retire_pointer[5:0]];
  assign retire_pointer_next = retire_pointer + 7'd1;

  always_comb begin
    done_mark = '0;
    done_clear = '0;
    if (iq_done_valid) begin
      done_mark[iq_done_slot] = 1'b1;
    end
    if (iq_done_valid && iq_done_pair) begin
      done_mark[done_slot_next] = 1'b1;
    end
    if (retire_now) begin
      done_clear[retire_pointer[5:0]] = 1'b1;
    end
  end

  always_ff @(posedge clk_ingress) begin
    if (core_clear) begin
      done <= '0;
      retire_pointer <= 7'd0;
      retire_pointer_gray <= 7'd0;
    end else if (!core_queue_rst) begin
      done <= (done & ~done_clear) | done_mark;
      if (retire_now) begin
        retire_pointer <= retire_pointer_next;
        retire_pointer_gray <= retire_pointer_next ^ (retire_pointer_next >> 1);
      end
    end
  end

  assign iq_retire_busy = |done;
  assign iq_used = iq_wptr - retire_pointer;

  // header macro and five operand macros
  amo_sram_2clk_64x64 u_header (
    .write_clk(link_clk),
    .write_enable(write_valid),
    .write_address(write_pointer[5:0]),
    .write_data(write_header),
    .read_clk(clk_ingress),
    .read_enable(iq_hdr_ren),
    .read_address(iq_hdr_raddr),
    .read_data(iq_hdr_rdata)
  );

  for (genvar m = 0; m < 5; m++) begin : g_operand
    amo_sram_2clk_64x64 u_operand (
      .write_clk(link_clk),
      .write_enable(write_valid),
      .write_address(write_pointer[5:0]),
      .write_data(write_operand[64*m +: 64]),
      .read_clk(clk_ingress),
      .read_enable(iq_opd_ren),
      .read_address(iq_opd_raddr),
      .read_data(iq_opd_rdata[64*m +: 64])
    );
  end

endmodule
