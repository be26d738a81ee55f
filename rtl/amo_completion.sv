module amo_completion
  import amo_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      queue_rst,
  input  logic [2:0]                ring_station,
  input  logic [9:0]                ctrl_completer_id,

  // reservations
  input  logic [6:0]                cq_free,
  input  logic                      reserve_d2,
  input  logic                      reserve_issue,
  output logic                      cpl_avail_one,
  output logic                      cpl_avail_two,

  // requester fields from the operand word, valid in x1
  input  logic                      x0_valid,
  input  logic [31:0]               opd_fields,

  // w0 completion
  input  logic                      w0_cpl_valid,
  input  logic [1:0]                w0_status,
  input  logic [3:0]                w0_op,
  input  logic [2:0]                w0_size,
  input  logic [5:0]                w0_offset,
  input  logic [3:0]                w0_tag,
  input  logic [5:0]                w0_slot,
  input  logic                      w0_pair,
  input  logic                      w0_fields_x2,
  input  logic [CPL_DATA_WIDTH-1:0] w0_old,

  // completion queue write side
  output logic                      cq_wr_en,
  output logic [CPL_WIDTH-1:0]      cq_wr_data,

  // ingress slots done
  output logic                      iq_done_valid,
  output logic [5:0]                iq_done_slot,
  output logic                      iq_done_pair,

  // events for the counters
  output logic                      ev_cpl_written,
  output logic [1:0]                ev_cpl_status,

  output logic                      completion_busy
);

  // reservations, released two cycles after the write so that cq_free has caught up
  logic [6:0] reserved;
  logic [1:0] release_delay;

  always_ff @(posedge clk) begin
    if (queue_rst) begin
      release_delay <= 2'b00;
    end else begin
      release_delay <= {release_delay[0], cq_wr_en};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_rst) begin
      reserved <= 7'd0;
    end else begin
      reserved <= reserved + 7'(reserve_d2) + 7'(reserve_issue) - 7'(release_delay[1]);
    end
  end

  // the free-entry flags are registered from the next count, so issue sees a flop. the
  // reservations of this cycle arrive late and only choose among compares made ahead
  logic [7:0] base_next;
  logic [1:0] taking;
  logic [3:0] above;

  assign base_next = queue_rst ? {1'b0, cq_free} : ({1'b0, cq_free} - {1'b0, reserved} + 8'(release_delay[1]));
  assign taking = queue_rst ? 2'd0 : (2'(reserve_d2) + 2'(reserve_issue));

  always_comb begin
    for (int count = 0; count < 4; count++) begin
      above[count] = !base_next[7] && (base_next[6:0] > 7'(count));
    end
  end

  always_ff @(posedge clk) begin
    cpl_avail_one <= above[taking];
    cpl_avail_two <= above[taking + 2'd1];
  end

  // requester fields follow the operation from x0 to w0
  logic [31:0] fields_x1;
  logic [31:0] fields_x2;
  logic [31:0] fields_w0;
  logic        valid_x1;
  logic        valid_x2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_x1 <= 1'b0;
      valid_x2 <= 1'b0;
    end else begin
      valid_x1 <= x0_valid;
      valid_x2 <= valid_x1;
    end
  end

  // the operand word is the macro output in x1
  assign fields_x1 = opd_fields;

  always_ff @(posedge clk) begin
    if (valid_x1) begin
      fields_x2 <= fields_x1;
    end
    if (valid_x2) begin
      fields_w0 <= fields_x2;
    end
  end

  // completion word
  logic [11:0] attr;
  logic [15:0] requester;
  logic [7:0]  tag;
  logic        returns_data;
  logic [63:0] header;

  // field places in the operand word, counted from its attr field
  localparam int REQUESTER_AT = OPD_REQUESTER_LSB - OPD_ATTR_LSB;
  localparam int TAG_AT = OPD_TAG_LSB - OPD_ATTR_LSB;

  logic [31:0] fields;

  assign fields = w0_fields_x2 ? fields_x2 : fields_w0;
  assign attr = fields[REQUESTER_AT-1:0];
  assign requester = fields[TAG_AT-1:REQUESTER_AT];
  assign tag = {fields[31:TAG_AT], w0_tag};
  assign returns_data = (w0_status == STATUS_SUCCESS) && (w0_op != OP_WRITE);

  assign header = {ctrl_completer_id, ring_station, w0_offset, w0_op, w0_size, w0_status, attr, requester, tag};

  assign cq_wr_en = w0_cpl_valid;
  assign cq_wr_data = {header, returns_data ? w0_old : {CPL_DATA_WIDTH{1'b0}}};

  assign iq_done_valid = w0_cpl_valid;
  assign iq_done_slot = w0_slot;
  assign iq_done_pair = w0_pair;

  assign ev_cpl_written = w0_cpl_valid;
  assign ev_cpl_status = w0_status;

  assign completion_busy = (reserved != 7'd0) || (release_delay != 2'b00) || valid_x1 || valid_x2;

endmodule
