module amo_cpl_queue (
  // core side
  input  logic         core_clk,
  input  logic         clk_cpl,
  input  logic         core_queue_rst,
  input  logic         core_clear,
  input  logic         cq_wr_en,
  input  logic [191:0] cq_wr_data,
  output logic [6:0]   cq_free,

  // link side
  input  logic         link_clk,
  input  logic         link_queue_rst,
  input  logic         link_clear,
  output logic         read_available,
  input  logic         read_valid,
  output logic [191:0] read_data
);

  logic [6:0] write_pointer;
  logic [6:0] write_pointer_next;
  logic [6:0] write_pointer_gray;
  logic [6:0] write_pointer_gray_link;
  logic [6:0] write_pointer_link;
  logic [6:0] read_pointer;
  logic [6:0] read_pointer_next;
  logic [6:0] read_pointer_gray;
  logic [6:0] read_pointer_gray_core;
  logic [6:0] read_pointer_core;
  logic       write_enable;

  // core side write pointer
  assign write_enable = cq_wr_en && !core_queue_rst;
  assign write_pointer_next = write_pointer + 7'd1;

  always_ff @(posedge clk_cpl) begin
    if (core_clear) begin
      write_pointer <= 7'd0;
      write_pointer_gray <= 7'd0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // read pointer into the core domain
  amo_sync #(
    .WIDTH(7)
  ) u_sync_read (
    .clk(core_clk),
    .data_in(read_pointer_gray),
    .data_out(read_pointer_gray_core)
  );

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 7; i++) begin
      read_pointer_core[i] <= ^(read_pointer_gray_core >> i);
    end
  end

  // the write of this cycle is counted at once, so the count never overstates
  always_ff @(posedge core_clk) begin
    cq_free <= 7'd64 - write_pointer + read_pointer_core - {6'd0, write_enable};
  end

  // write pointer into the link domain
  amo_sync #(
    .WIDTH(7)
  ) u_sync_write (
    .clk(link_clk),
    .data_in(write_pointer_gray),
    .data_out(write_pointer_gray_link)
  );

  always_ff @(posedge link_clk) begin
    for (int i = 0; i < 7; i++) begin
      write_pointer_link[i] <= ^(write_pointer_gray_link >> i);
    end
  end

  // link side read pointer
  assign read_available = read_pointer != write_pointer_link;
  assign read_pointer_next = read_pointer + 7'd1;

  always_ff @(posedge link_clk) begin
    if (link_clear) begin
      read_pointer <= 7'd0;
      read_pointer_gray <= 7'd0;
    end else if (!link_queue_rst && read_valid) begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // three macros side by side
  for (genvar m = 0; m < 3; m++) begin : g_macro
    amo_sram_2clk_64x64 u_macro (
      .write_clk(clk_cpl),
      .write_enable(write_enable),
      .write_address(write_pointer[5:0]),
      .write_data(cq_wr_data[64*m +: 64]),
      .read_clk(link_clk),
      .read_enable(read_valid),
      .read_address(read_pointer[5:0]),
      .read_data(read_data[64*m +: 64])
    );
  end

endmodule
