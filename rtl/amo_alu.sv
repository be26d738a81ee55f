module amo_alu
  import amo_pkg::*;
(
  input  logic                      clk,

  // operands from the ingress queue, read in x0 and valid in x1
  input  logic                      x0_valid,
  input  logic [OPD_ATTR_LSB-1:0]   opd_data,

  // x1 half-lines from the line buffer
  input  logic [HALF_WIDTH-1:0]     lb_rdata_h0,
  input  logic [HALF_WIDTH-1:0]     lb_rdata_h1,

  // control
  input  logic                      x1_half,
  input  logic [1:0]                x1_pick,
  input  logic [1:0]                x1_op,
  input  logic [2:0]                x1_size,
  input  logic [4:2]                x1_offset,
  input  logic                      x2_feedback,

  // w0 result
  output logic [HALF_WIDTH-1:0]     w0_data,
  output logic [CPL_DATA_WIDTH-1:0] w0_old,
  output logic                      w0_modified
);

  // operands arrive from the ingress macros in x1
  logic                  x1_valid;
  logic [HALF_WIDTH-1:0] x1_data;
  logic [BYTE_COUNT-1:0] x1_enables;

  always_ff @(posedge clk) begin
    x1_valid <= x0_valid;
  end

  assign x1_data = opd_data[HALF_WIDTH-1:0];
  assign x1_enables = opd_data[OPD_BE_LSB +: BYTE_COUNT];

  // x1 half-line source
  logic [HALF_WIDTH-1:0] w1_data;
  logic [HALF_WIDTH-1:0] w2_data;
  logic [HALF_WIDTH-1:0] x1_line;

  always_comb begin
    case (x1_pick)
      2'd1:    x1_line = w0_data;
      2'd2:    x1_line = w1_data;
      2'd3:    x1_line = w2_data;
      default: x1_line = x1_half ? lb_rdata_h1 : lb_rdata_h0;
    endcase
  end

  // x1 operand lanes
  logic [HALF_WIDTH-1:0] x1_first;
  logic [HALF_WIDTH-1:0] x1_second;
  logic [BYTE_COUNT-1:0] x1_field;

  always_comb begin
    case (x1_size)
      SIZE_WORD: begin
        x1_first = {8{x1_data[31:0]}};
        x1_second = {8{x1_data[159:128]}};
        x1_field = 32'hF << {x1_offset[4:2], 2'b00};
      end
      SIZE_DOUBLE: begin
        x1_first = {4{x1_data[63:0]}};
        x1_second = {4{x1_data[191:128]}};
        x1_field = 32'hFF << {x1_offset[4:3], 3'b000};
      end
      default: begin
        x1_first = {2{x1_data[127:0]}};
        x1_second = {2{x1_data[255:128]}};
        x1_field = 32'hFFFF << {x1_offset[4], 4'b0000};
      end
    endcase
  end

  logic [HALF_WIDTH-1:0] x1_value;
  logic [BYTE_COUNT-1:0] x1_mask;

  always_comb begin
    case (x1_op)
      OP_CAS[1:0]: begin
        x1_value = x1_second;
        x1_mask = x1_field;
      end
      OP_WRITE[1:0]: begin
        x1_value = x1_data;
        x1_mask = x1_enables;
      end
      default: begin
        x1_value = x1_first;
        x1_mask = x1_field;
      end
    endcase
  end

  // x1 to x2 registers
  logic                  x2_valid;
  logic [HALF_WIDTH-1:0] x2_line;
  logic [HALF_WIDTH-1:0] x2_first;
  logic [HALF_WIDTH-1:0] x2_value;
  logic [BYTE_COUNT-1:0] x2_mask;
  logic [1:0]            x2_op;
  logic [2:0]            x2_size;
  logic [4:2]            x2_offset;

  always_ff @(posedge clk) begin
    x2_valid <= x1_valid;
    if (x1_valid) begin
      x2_line <= x1_line;
      x2_first <= x1_first;
      x2_value <= x1_value;
      x2_mask <= x1_mask;
      x2_op <= x1_op;
      x2_size <= x1_size;
      x2_offset <= x1_offset;
    end
  end

  // x2 operation, the one-cycle loop through the result register
  logic [HALF_WIDTH-1:0] x2_old_line;
  logic                  x2_word;

  assign x2_old_line = x2_feedback ? w0_data : x2_line;
  assign x2_word = (x2_size == SIZE_WORD);

  logic [HALF_WIDTH-1:0] x2_sum;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [32:0] low;
      logic [31:0] high;
      low = {1'b0, x2_old_line[64*lane +: 32]} + {1'b0, x2_first[64*lane +: 32]};
      high = x2_old_line[64*lane+32 +: 32] + x2_first[64*lane+32 +: 32] + {31'd0, low[32] & !x2_word};
      x2_sum[64*lane +: 64] = {high, low[31:0]};
    end
  end

  logic [7:0] x2_lane_equal;
  logic [7:0] x2_lane_used;
  logic       x2_equal;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      x2_lane_equal[lane] = (x2_old_line[32*lane +: 32] == x2_first[32*lane +: 32]);
      x2_lane_used[lane] = x2_mask[4*lane];
    end
  end

  assign x2_equal = &(x2_lane_equal | ~x2_lane_used);

  logic                  x2_changes;
  logic [HALF_WIDTH-1:0] x2_new;
  logic [HALF_WIDTH-1:0] x2_merged;

  assign x2_changes = (x2_op != OP_CAS[1:0]) || x2_equal;
  assign x2_new = (x2_op == OP_ADD[1:0]) ? x2_sum : x2_value;

  always_comb begin
    for (int byte_index = 0; byte_index < BYTE_COUNT; byte_index++) begin
      if (x2_mask[byte_index] && x2_changes) begin
        x2_merged[8*byte_index +: 8] = x2_new[8*byte_index +: 8];
      end else begin
        x2_merged[8*byte_index +: 8] = x2_old_line[8*byte_index +: 8];
      end
    end
  end

  // old value of the target
  logic [CPL_DATA_WIDTH-1:0] x2_old;

  always_comb begin
    case (x2_size)
      SIZE_WORD:   x2_old = {96'd0, x2_old_line[32*x2_offset[4:2] +: 32]};
      SIZE_DOUBLE: x2_old = {64'd0, x2_old_line[64*x2_offset[4:3] +: 64]};
      default:     x2_old = x2_old_line[128*x2_offset[4] +: 128];
    endcase
  end

  // result registers
  logic w0_result_valid;
  logic w1_result_valid;

  always_ff @(posedge clk) begin
    w0_result_valid <= x2_valid;
    w1_result_valid <= w0_result_valid;
    if (x2_valid) begin
      w0_data <= x2_merged;
      w0_old <= x2_old;
      w0_modified <= x2_changes;
    end
    if (w0_result_valid) begin
      w1_data <= w0_data;
    end
    if (w1_result_valid) begin
      w2_data <= w1_data;
    end
  end

endmodule
