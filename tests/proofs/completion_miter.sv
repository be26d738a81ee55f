module completion_miter
  import amo_pkg::*;
#(
  parameter bit WRITTEN_ONLY = 1'b1,
  parameter bit ISSUE_ORDER = 1'b1
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      queue_rst,
  input  logic [2:0]                ring_station,
  input  logic [9:0]                ctrl_completer_id,
  input  logic [6:0]                cq_free,
  input  logic                      reserve_d2,
  input  logic                      reserve_issue,
  input  logic                      x0_valid,
  input  logic [31:0]               opd_fields,
  input  logic                      w0_cpl_valid,
  input  logic [1:0]                w0_status,
  input  logic [3:0]                w0_op,
  input  logic [2:0]                w0_size,
  input  logic [5:0]                w0_offset,
  input  logic [3:0]                w0_tag,
  input  logic [5:0]                w0_slot,
  input  logic                      w0_pair,
  input  logic                      w0_fields_x2,
  input  logic [CPL_DATA_WIDTH-1:0] w0_old
);

  logic                 design_avail_one;
  logic                 design_avail_two;
  logic                 design_wr_en;
  logic [CPL_WIDTH-1:0] design_wr_data;
  logic                 design_done_valid;
  logic [5:0]           design_done_slot;
  logic                 design_done_pair;
  logic                 design_written;
  logic [1:0]           design_status;
  logic                 design_busy;

  logic                 mutant_avail_one;
  logic                 mutant_avail_two;
  logic                 mutant_wr_en;
  logic [CPL_WIDTH-1:0] mutant_wr_data;
  logic                 mutant_done_valid;
  logic [5:0]           mutant_done_slot;
  logic                 mutant_done_pair;
  logic                 mutant_written;
  logic [1:0]           mutant_status;
  logic                 mutant_busy;

  amo_completion u_design (
    .clk(clk),
    .rst(rst),
    .queue_rst(queue_rst),
    .ring_station(ring_station),
    .ctrl_completer_id(ctrl_completer_id),
    .cq_free(cq_free),
    .reserve_d2(reserve_d2),
    .reserve_issue(reserve_issue),
    .cpl_avail_one(design_avail_one),
    .cpl_avail_two(design_avail_two),
    .x0_valid(x0_valid),
    .opd_fields(opd_fields),
    .w0_cpl_valid(w0_cpl_valid),
    .w0_status(w0_status),
    .w0_op(w0_op),
    .w0_size(w0_size),
    .w0_offset(w0_offset),
    .w0_tag(w0_tag),
    .w0_slot(w0_slot),
    .w0_pair(w0_pair),
    .w0_fields_x2(w0_fields_x2),
    .w0_old(w0_old),
    .cq_wr_en(design_wr_en),
    .cq_wr_data(design_wr_data),
    .iq_done_valid(design_done_valid),
    .iq_done_slot(design_done_slot),
    .iq_done_pair(design_done_pair),
    .ev_cpl_written(design_written),
    .ev_cpl_status(design_status),
    .completion_busy(design_busy)
  );

  amo_completion_mutant u_mutant (
    .clk(clk),
    .rst(rst),
    .queue_rst(queue_rst),
    .ring_station(ring_station),
    .ctrl_completer_id(ctrl_completer_id),
    .cq_free(cq_free),
    .reserve_d2(reserve_d2),
    .reserve_issue(reserve_issue),
    .cpl_avail_one(mutant_avail_one),
    .cpl_avail_two(mutant_avail_two),
    .x0_valid(x0_valid),
    .opd_fields(opd_fields),
    .w0_cpl_valid(w0_cpl_valid),
    .w0_status(w0_status),
    .w0_op(w0_op),
    .w0_size(w0_size),
    .w0_offset(w0_offset),
    .w0_tag(w0_tag),
    .w0_slot(w0_slot),
    .w0_pair(w0_pair),
    .w0_fields_x2(w0_fields_x2),
    .w0_old(w0_old),
    .cq_wr_en(mutant_wr_en),
    .cq_wr_data(mutant_wr_data),
    .iq_done_valid(mutant_done_valid),
    .iq_done_slot(mutant_done_slot),
    .iq_done_pair(mutant_done_pair),
    .ev_cpl_written(mutant_written),
    .ev_cpl_status(mutant_status),
    .completion_busy(mutant_busy)
  );

  // The issue pipeline raises w0_cpl_valid three cycles after x0_valid, with the same reset
  // on both units, so a completion that reads fields_w0 comes in the cycle after x2 held a
  // valid operation. One that reads fields_x2 needs no assumption.
  logic x1_seen;
  logic x2_seen;
  logic x2_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      x1_seen <= 1'b0;
      x2_seen <= 1'b0;
    end else begin
      x1_seen <= x0_valid;
      x2_seen <= x1_seen;
    end
  end

  always_ff @(posedge clk) begin
    x2_taken <= x2_seen;
  end

  always_comb begin
    if (ISSUE_ORDER) assume (!w0_cpl_valid || w0_fields_x2 || x2_taken);
  end

  // the queue takes the data only with the write enable
  always_comb begin
    assert (design_avail_one == mutant_avail_one);
    assert (design_avail_two == mutant_avail_two);
    assert (design_wr_en == mutant_wr_en);
    assert ((WRITTEN_ONLY && !design_wr_en) || (design_wr_data == mutant_wr_data));
    assert (design_done_valid == mutant_done_valid);
    assert (design_done_slot == mutant_done_slot);
    assert (design_done_pair == mutant_done_pair);
    assert (design_written == mutant_written);
    assert (design_status == mutant_status);
    assert (design_busy == mutant_busy);
  end

endmodule
