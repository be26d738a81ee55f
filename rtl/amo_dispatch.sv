module amo_dispatch
  import amo_pkg::*;
(
  input  logic                  clk,
  input  logic                  queue_rst,
  input  logic                  ctrl_dispatch_en,

  // ingress queue header port
  input  logic [6:0]            iq_wptr,
  output logic                  iq_hdr_ren,
  output logic [5:0]            iq_hdr_raddr,
  input  logic [63:0]           iq_hdr_rdata,

  // header reads wait while issue has a backlog
  input  logic                  issue_backlog,

  // d1 line for the tracker compare
  output logic [LINE_WIDTH-1:0] d1_line,
  output logic                  d1_advance,

  // d2 request
  output logic                  d2_valid,
  output logic [LINE_WIDTH-1:0] d2_line,
  output logic [5:0]            d2_slot,
  output logic [1:0]            d2_class,
  output logic                  d2_pair,
  output logic [3:0]            d2_op,
  output logic [2:0]            d2_size,
  output logic [5:0]            d2_offset,
  output logic [3:0]            d2_tag,
  input  logic                  d2_accept,

  output logic                  dispatch_busy
);

  // header reads at the queue head
  logic [6:0] read_pointer;
  logic       queue_nonempty;
  logic       live_valid;
  logic [5:0] live_slot;
  logic [1:0] hold_valid;
  logic [HEADER_WIDTH-1:0] hold_word [2];
  logic [5:0] hold_slot [2];
  logic       read_now;
  logic       front_waits;

  assign queue_nonempty = (iq_wptr != read_pointer);

  // at most two headers wait in d1, so a read needs one of them free whether or not d1 moves;
  // the second beat of a line write is read even while issue has a backlog
  assign read_now = queue_nonempty && ctrl_dispatch_en && (!issue_backlog || front_waits) && ((2'(hold_valid[0]) + 2'(hold_valid[1]) + 2'(live_valid)) < 2'd2);

  assign iq_hdr_ren = read_now;
  assign iq_hdr_raddr = read_pointer[5:0];

  always_ff @(posedge clk) begin
    if (queue_rst) begin
      read_pointer <= 7'd0;
    end else if (read_now) begin
      read_pointer <= read_pointer + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_rst) begin
      live_valid <= 1'b0;
    end else begin
      live_valid <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      live_slot <= read_pointer[5:0];
    end
  end

  // d1 front and the header behind it
  logic                    front_valid;
  logic [HEADER_WIDTH-1:0] front_word;
  logic [5:0]              front_slot;
  logic                    second_valid;
  logic [HEADER_WIDTH-1:0] second_word;

  always_comb begin
    if (hold_valid[0]) begin
      front_valid = 1'b1;
      front_word = hold_word[0];
      front_slot = hold_slot[0];
      second_valid = hold_valid[1] || live_valid;
      second_word = hold_valid[1] ? hold_word[1] : iq_hdr_rdata;
    end else begin
      front_valid = live_valid;
      front_word = iq_hdr_rdata;
      front_slot = live_slot;
      second_valid = 1'b0;
      second_word = iq_hdr_rdata;
    end
  end

  // decode
  logic [51:0] front_addr;
  logic [3:0]  front_op;
  logic [2:0]  front_size;
  logic        front_beat;
  logic        front_first;
  logic        front_pair;
  logic        front_supported;
  logic [1:0]  front_class;

  assign front_addr = front_word[HDR_ADDR_LSB +: 52];
  assign front_op = front_word[HDR_OP_LSB +: 4];
  assign front_size = front_word[HDR_SIZE_LSB +: 3];
  assign front_beat = front_word[HDR_BEAT_BIT];

  // a first beat of a line write waits in d1 until the next header is read
  assign front_first = (front_size == SIZE_LINE) && !front_beat;
  assign front_pair = front_first && second_valid && second_word[HDR_BEAT_BIT];
  assign front_waits = front_first && !second_valid;

  always_comb begin
    front_supported = 1'b0;
    if (!front_beat) begin
      case (front_op)
        OP_ADD, OP_SWAP: begin
          front_supported = ((front_size == SIZE_WORD) && (front_addr[1:0] == 2'd0)) || ((front_size == SIZE_DOUBLE) && (front_addr[2:0] == 3'd0));
        end
        OP_CAS: begin
          front_supported = ((front_size == SIZE_WORD) && (front_addr[1:0] == 2'd0)) || ((front_size == SIZE_DOUBLE) && (front_addr[2:0] == 3'd0)) || ((front_size == SIZE_QUAD) && (front_addr[3:0] == 4'd0));
        end
        OP_WRITE: begin
          front_supported = ((front_size == SIZE_HALF) && (front_addr[4:0] == 5'd0)) || (front_pair && (front_addr[5:0] == 6'd0));
        end
        default: begin
          front_supported = 1'b0;
        end
      endcase
    end
  end

  always_comb begin
    if (!front_supported) begin
      front_class = CLASS_UNSUPPORTED;
    end else if (front_op != OP_WRITE) begin
      front_class = CLASS_ATOMIC;
    end else if (front_size == SIZE_HALF) begin
      front_class = CLASS_HALF;
    end else begin
      front_class = CLASS_LINE;
    end
  end

  assign d1_line = front_addr[51:6];
  assign d1_advance = front_valid && !front_waits && (!d2_valid || d2_accept);

  // d1 headers leave in order, two at once for a line write
  logic [1:0] taken;
  logic [1:0] remaining;

  assign taken = d1_advance ? (front_pair ? 2'd2 : 2'd1) : 2'd0;
  assign remaining = 2'(hold_valid[0]) + 2'(hold_valid[1]) + 2'(live_valid) - taken;

  always_ff @(posedge clk) begin
    if (queue_rst) begin
      hold_valid <= 2'b00;
    end else begin
      hold_valid <= {remaining == 2'd2, remaining != 2'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (taken == 2'd2) begin
      hold_word[0] <= iq_hdr_rdata;
      hold_slot[0] <= live_slot;
    end else if (taken == 2'd1) begin
      hold_word[0] <= hold_valid[1] ? hold_word[1] : iq_hdr_rdata;
      hold_slot[0] <= hold_valid[1] ? hold_slot[1] : live_slot;
      hold_word[1] <= iq_hdr_rdata;
      hold_slot[1] <= live_slot;
    end else if (!hold_valid[0]) begin
      hold_word[0] <= iq_hdr_rdata;
      hold_slot[0] <= live_slot;
    end else begin
      hold_word[1] <= iq_hdr_rdata;
      hold_slot[1] <= live_slot;
    end
  end

  // d2 register
  always_ff @(posedge clk) begin
    if (queue_rst) begin
      d2_valid <= 1'b0;
    end else if (d1_advance) begin
      d2_valid <= 1'b1;
    end else if (d2_accept) begin
      d2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (d1_advance) begin
      d2_line <= front_addr[51:6];
      d2_slot <= front_slot;
      d2_class <= front_class;
      d2_pair <= front_pair;
      d2_op <= front_op;
      d2_size <= front_size;
      d2_offset <= front_addr[5:0];
      d2_tag <= front_word[HDR_TAG_LSB +: 4];
    end
  end

  assign dispatch_busy = (queue_nonempty && ctrl_dispatch_en) || live_valid || hold_valid[0] || d2_valid;

endmodule
