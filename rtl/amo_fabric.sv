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
  output logic                   wb_done_evict,
  output logic                   wb_untracked_done,
  output logic                   wb_free_valid,
  output logic [ENTRY_WIDTH-1:0] wb_free_entry,
  output logic [LINE_WIDTH-1:0]  wb_free_line,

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

  // ownership requests: pin register behind a two-entry skid
  logic                   own_skid_valid [2];
  logic [LINE_WIDTH-1:0]  own_skid_addr [2];
  logic [ENTRY_WIDTH-1:0] own_skid_id [2];
  logic [1:0]             own_skid_op [2];
  logic                   own_push;
  logic                   own_pin_load;
  logic [1:0]             own_count;

  assign own_push = own_valid && own_ready;

  // the pin ready only enables the pin register, which must refill in the cycle of a transfer
  assign own_pin_load = !fab_own_valid || fab_own_ready;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      fab_own_valid <= 1'b0;
    end else if (own_pin_load) begin
      fab_own_valid <= own_skid_valid[0] || own_push;
    end
  end

  always_ff @(posedge clk) begin
    if (own_pin_load) begin
      if (own_skid_valid[0]) begin
        fab_own_addr <= own_skid_addr[0];
        fab_own_id <= own_skid_id[0];
        fab_own_op <= own_skid_op[0];
      end else begin
        fab_own_addr <= own_addr;
        fab_own_id <= own_id;
        fab_own_op <= own_op;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      own_skid_valid[0] <= 1'b0;
      own_skid_valid[1] <= 1'b0;
    end else if (own_pin_load) begin
      own_skid_valid[0] <= own_skid_valid[1] || (own_skid_valid[0] && own_push);
      own_skid_valid[1] <= own_skid_valid[1] && own_push;
    end else begin
      own_skid_valid[0] <= own_skid_valid[0] || own_push;
      own_skid_valid[1] <= own_skid_valid[1] || (own_skid_valid[0] && own_push);
    end
  end

  always_ff @(posedge clk) begin
    if (own_pin_load) begin
      own_skid_addr[0] <= own_skid_valid[1] ? own_skid_addr[1] : own_addr;
      own_skid_id[0] <= own_skid_valid[1] ? own_skid_id[1] : own_id;
      own_skid_op[0] <= own_skid_valid[1] ? own_skid_op[1] : own_op;
      own_skid_addr[1] <= own_addr;
      own_skid_id[1] <= own_id;
      own_skid_op[1] <= own_op;
    end else if (own_push && !own_skid_valid[0]) begin
      own_skid_addr[0] <= own_addr;
      own_skid_id[0] <= own_id;
      own_skid_op[0] <= own_op;
    end else if (own_push) begin
      own_skid_addr[1] <= own_addr;
      own_skid_id[1] <= own_id;
      own_skid_op[1] <= own_op;
    end
  end

  // one request a cycle while at least one place stays free after this cycle
  assign own_count = 2'(fab_own_valid) + 2'(own_skid_valid[0]) + 2'(own_skid_valid[1]) + 2'(own_push);

  always_ff @(posedge clk) begin
    if (rst) begin
      own_ready <= 1'b0;
    end else begin
      own_ready <= (own_count < 2'd3);
    end
  end

  // fill pins, registered with no logic
  logic                   fill_pin_valid;
  logic [ENTRY_WIDTH-1:0] fill_pin_id;
  logic                   fill_pin_half;
  logic [HALF_WIDTH-1:0]  fill_pin_data;
  logic                   fill_ready_sampled;

  always_ff @(posedge clk) begin
    fill_pin_valid <= fab_fill_valid;
    fill_pin_id <= fab_fill_id;
    fill_pin_half <= fab_fill_half;
    fill_pin_data <= fab_fill_data;
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      fill_ready_sampled <= 1'b0;
    end else begin
      fill_ready_sampled <= fab_fill_ready;
    end
  end

  // fill skid
  logic                   fill_taken;
  logic                   fill_skid_valid [2];
  logic [ENTRY_WIDTH-1:0] fill_skid_id [2];
  logic                   fill_skid_half [2];
  logic [HALF_WIDTH-1:0]  fill_skid_data [2];
  logic                   fill_pop;
  logic [2:0]             fill_count;

  // a beat goes straight from the pin register to the line buffer when the skid is empty
  logic fill_direct;
  logic fill_push;

  assign fill_taken = fill_pin_valid && fill_ready_sampled;
  assign fill_direct = !fill_skid_valid[0] && fill_taken;
  assign fill_pop = fill_skid_valid[0] && fill_ready;
  assign fill_push = fill_taken && !(fill_direct && fill_ready);

  assign fill_valid = fill_skid_valid[0] || fill_direct;
  assign fill_id = fill_skid_valid[0] ? fill_skid_id[0] : fill_pin_id;
  assign fill_half = fill_skid_valid[0] ? fill_skid_half[0] : fill_pin_half;
  assign fill_data = fill_skid_valid[0] ? fill_skid_data[0] : fill_pin_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_skid_valid[0] <= 1'b0;
      fill_skid_valid[1] <= 1'b0;
    end else if (fill_pop) begin
      fill_skid_valid[0] <= fill_skid_valid[1] || fill_push;
      fill_skid_valid[1] <= fill_skid_valid[1] && fill_push;
    end else begin
      fill_skid_valid[0] <= fill_skid_valid[0] || fill_push;
      fill_skid_valid[1] <= fill_skid_valid[1] || (fill_skid_valid[0] && fill_push);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_pop) begin
      if (fill_skid_valid[1]) begin
        fill_skid_id[0] <= fill_skid_id[1];
        fill_skid_half[0] <= fill_skid_half[1];
        fill_skid_data[0] <= fill_skid_data[1];
      end else begin
        fill_skid_id[0] <= fill_pin_id;
        fill_skid_half[0] <= fill_pin_half;
        fill_skid_data[0] <= fill_pin_data;
      end
      fill_skid_id[1] <= fill_pin_id;
      fill_skid_half[1] <= fill_pin_half;
      fill_skid_data[1] <= fill_pin_data;
    end else if (fill_push) begin
      if (!fill_skid_valid[0]) begin
        fill_skid_id[0] <= fill_pin_id;
        fill_skid_half[0] <= fill_pin_half;
        fill_skid_data[0] <= fill_pin_data;
      end else begin
        fill_skid_id[1] <= fill_pin_id;
        fill_skid_half[1] <= fill_pin_half;
        fill_skid_data[1] <= fill_pin_data;
      end
    end
  end

  // the beat that the present ready may take is not in the pin register yet, so it is counted
  assign fill_count = 3'(fill_skid_valid[0]) + 3'(fill_skid_valid[1]) + 3'(fill_push) + 3'(fab_fill_ready) - 3'(fill_pop);

  always_ff @(posedge clk) begin
    if (port_rst) begin
      fab_fill_ready <= 1'b0;
    end else begin
      fab_fill_ready <= (fill_count < 3'd2) && linebuf_enable_next;
    end
  end

  // snoop pins, registered with no logic
  logic                   snp_pin_valid;
  logic [LINE_WIDTH-1:0]  snp_pin_addr;
  logic [1:0]             snp_pin_op;
  logic                   snp_ready_sampled;

  always_ff @(posedge clk) begin
    snp_pin_valid <= fab_snp_valid;
    snp_pin_addr <= fab_snp_addr;
    snp_pin_op <= fab_snp_op;
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      snp_ready_sampled <= 1'b0;
    end else begin
      snp_ready_sampled <= fab_snp_ready;
    end
  end

  // snoop skid; a snoop goes straight from the pin register to the tracker when the skid is
  // empty, so issue to its line stops in the next cycle
  logic                   snp_taken;
  logic                   snp_direct;
  logic                   snp_push;
  logic                   snp_skid_valid [2];
  logic [LINE_WIDTH-1:0]  snp_skid_addr [2];
  logic [1:0]             snp_skid_op [2];
  logic                   snp_pop;
  logic [2:0]             snp_count;

  assign snp_taken = snp_pin_valid && snp_ready_sampled;
  assign snp_direct = !snp_skid_valid[0] && snp_taken;
  assign snp_pop = snp_skid_valid[0] && snp_take;
  assign snp_push = snp_taken && !(snp_direct && snp_take);

  assign snp_valid = snp_skid_valid[0] || snp_direct;
  assign snp_addr = snp_skid_valid[0] ? snp_skid_addr[0] : snp_pin_addr;
  assign snp_op = snp_skid_valid[0] ? snp_skid_op[0] : snp_pin_op;

  always_ff @(posedge clk) begin
    if (rst) begin
      snp_skid_valid[0] <= 1'b0;
      snp_skid_valid[1] <= 1'b0;
    end else if (snp_pop) begin
      snp_skid_valid[0] <= snp_skid_valid[1] || snp_push;
      snp_skid_valid[1] <= snp_skid_valid[1] && snp_push;
    end else begin
      snp_skid_valid[0] <= snp_skid_valid[0] || snp_push;
      snp_skid_valid[1] <= snp_skid_valid[1] || (snp_skid_valid[0] && snp_push);
    end
  end

  always_ff @(posedge clk) begin
    if (snp_pop) begin
      snp_skid_addr[0] <= snp_skid_valid[1] ? snp_skid_addr[1] : snp_pin_addr;
      snp_skid_op[0] <= snp_skid_valid[1] ? snp_skid_op[1] : snp_pin_op;
      snp_skid_addr[1] <= snp_pin_addr;
      snp_skid_op[1] <= snp_pin_op;
    end else if (snp_push) begin
      if (!snp_skid_valid[0]) begin
        snp_skid_addr[0] <= snp_pin_addr;
        snp_skid_op[0] <= snp_pin_op;
      end else begin
        snp_skid_addr[1] <= snp_pin_addr;
        snp_skid_op[1] <= snp_pin_op;
      end
    end
  end

  assign snp_count = 3'(snp_skid_valid[0]) + 3'(snp_skid_valid[1]) + 3'(snp_push) + 3'(fab_snp_ready) - 3'(snp_pop);

  always_ff @(posedge clk) begin
    if (port_rst) begin
      fab_snp_ready <= 1'b0;
    end else begin
      fab_snp_ready <= (snp_count < 3'd2) && linebuf_enable_next;
    end
  end

  // writeback message sequencer
  logic                   message_valid;
  logic [1:0]             message_kind;
  logic [LINE_WIDTH-1:0]  message_addr;
  logic [ENTRY_WIDTH-1:0] message_entry;
  logic                   message_tracked;
  logic                   message_data;

  assign message_data = (message_kind == WB_EVICT_DIRTY) || (message_kind == WB_SNOOP_DATA);

  // beats of read data in flight from the line buffer, two cycles from grant to register
  logic                   read_stage_valid [2];
  logic                   read_stage_half [2];
  logic                   read_stage_tracked [2];
  logic [1:0]             read_stage_kind [2];
  logic [LINE_WIDTH-1:0]  read_stage_addr [2];
  logic [ENTRY_WIDTH-1:0] read_stage_entry [2];

  // beats queued for the pins: the register at the line buffer end and the two-entry skid
  localparam int QUEUE_DEPTH = 3;
  localparam int BEAT_WIDTH = LINE_WIDTH + 2 + 1 + HALF_WIDTH + 1 + 1 + ENTRY_WIDTH;

  logic [QUEUE_DEPTH-1:0] wb_queue_valid;
  logic [BEAT_WIDTH-1:0]  wb_queue [QUEUE_DEPTH];
  logic                   wb_pin_last;
  logic                   wb_pin_tracked;
  logic [ENTRY_WIDTH-1:0] wb_pin_entry;

  logic [2:0]             wb_held;
  logic [2:0]             wb_inflight;
  logic                   wb_room;
  logic                   wb_room_after_single;
  logic                   single_push;

  assign wb_held = 3'(fab_wb_valid) + 3'($countones(wb_queue_valid));
  assign wb_inflight = 3'(wbr_valid) + 3'(read_stage_valid[0]) + 3'(read_stage_valid[1]);
  assign wb_room = (wb_held + wb_inflight) < 3'(QUEUE_DEPTH + 1);

  // a data message taken as a one-beat message leaves must also find room after that beat
  assign wb_room_after_single = (wb_held + wb_inflight + 3'(single_push)) < 3'(QUEUE_DEPTH + 1);

  // beat offered for the queue in this cycle
  logic                   beat_valid;
  logic [LINE_WIDTH-1:0]  beat_addr;
  logic [1:0]             beat_kind;
  logic                   beat_half;
  logic [HALF_WIDTH-1:0]  beat_data;
  logic                   beat_last;
  logic                   beat_tracked;
  logic [ENTRY_WIDTH-1:0] beat_entry;

  assign single_push = message_valid && !message_data && !wbr_valid && !read_stage_valid[0] && !read_stage_valid[1] && wb_room;

  always_comb begin
    if (read_stage_valid[1]) begin
      beat_valid = 1'b1;
      beat_addr = read_stage_addr[1];
      beat_kind = read_stage_kind[1];
      beat_half = read_stage_half[1];
      beat_data = read_stage_half[1] ? lb_rdata_h1 : lb_rdata_h0;
      beat_last = read_stage_half[1];
      beat_tracked = read_stage_tracked[1];
      beat_entry = read_stage_entry[1];
    end else begin
      beat_valid = single_push;
      beat_addr = message_addr;
      beat_kind = message_kind;
      beat_half = 1'b0;
      beat_data = '0;
      beat_last = 1'b1;
      beat_tracked = message_tracked;
      beat_entry = message_entry;
    end
  end

  // read requests, half 0 then half 1; a new message starts its reads as it is taken
  logic message_done;
  logic message_take;
  logic take_data;

  assign message_done = single_push || (wbr_valid && wbr_grant && wbr_half);
  assign wbm_ready = !message_valid || message_done;

  // an eviction has read its data once its message is done, so its entry may be reused
  assign wb_free_valid = message_valid && message_done && !message_kind[1];
  assign wb_free_entry = message_entry;
  assign wb_free_line = message_addr;
  assign message_take = wbm_valid && wbm_ready;
  assign take_data = (wbm_kind == WB_EVICT_DIRTY) || (wbm_kind == WB_SNOOP_DATA);

  always_ff @(posedge clk) begin
    if (rst) begin
      wbr_valid <= 1'b0;
    end else if (wbr_valid && !wbr_grant) begin
      wbr_valid <= 1'b1;
    end else if (wbr_valid && !wbr_half) begin
      wbr_valid <= wb_room;
    end else if (message_take) begin
      wbr_valid <= take_data && wb_room_after_single;
    end else begin
      wbr_valid <= message_valid && !message_done && message_data && wb_room;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wbr_half <= 1'b0;
    end else if (wbr_valid && wbr_grant) begin
      wbr_half <= !wbr_half;
    end
  end

  always_ff @(posedge clk) begin
    if (message_take) begin
      wbr_entry <= wbm_entry;
    end
  end

  // message register
  always_ff @(posedge clk) begin
    if (rst) begin
      message_valid <= 1'b0;
    end else begin
      message_valid <= message_take || (message_valid && !message_done);
    end
  end

  always_ff @(posedge clk) begin
    if (message_take) begin
      message_kind <= wbm_kind;
      message_addr <= wbm_addr;
      message_entry <= wbm_entry;
      message_tracked <= wbm_tracked;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage_valid[0] <= 1'b0;
      read_stage_valid[1] <= 1'b0;
    end else begin
      read_stage_valid[0] <= wbr_valid && wbr_grant;
      read_stage_valid[1] <= read_stage_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    read_stage_half[0] <= wbr_half;
    read_stage_kind[0] <= message_kind;
    read_stage_addr[0] <= message_addr;
    read_stage_entry[0] <= message_entry;
    read_stage_tracked[0] <= message_tracked;
    read_stage_half[1] <= read_stage_half[0];
    read_stage_kind[1] <= read_stage_kind[0];
    read_stage_addr[1] <= read_stage_addr[0];
    read_stage_entry[1] <= read_stage_entry[0];
    read_stage_tracked[1] <= read_stage_tracked[0];
  end

  // writeback pin register and queue
  logic                  wb_pin_load;
  logic [BEAT_WIDTH-1:0] beat_word;
  logic                  queue_pop;
  logic                  queue_push;

  // as on the ownership channel, the pin ready enables the pin register
  assign wb_pin_load = !fab_wb_valid || fab_wb_ready;
  assign beat_word = {beat_addr, beat_kind, beat_half, beat_data, beat_last, beat_tracked, beat_entry};
  assign queue_pop = wb_pin_load && wb_queue_valid[0];
  assign queue_push = beat_valid && !(wb_pin_load && !wb_queue_valid[0]);

  always_ff @(posedge clk) begin
    if (port_rst) begin
      fab_wb_valid <= 1'b0;
    end else if (wb_pin_load) begin
      fab_wb_valid <= wb_queue_valid[0] || beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_pin_load) begin
      {fab_wb_addr, fab_wb_kind, fab_wb_half, fab_wb_data, wb_pin_last, wb_pin_tracked, wb_pin_entry} <= wb_queue_valid[0] ? wb_queue[0] : beat_word;
    end
  end

  // entries shift toward the pins; a pushed beat lands behind the last valid one
  always_ff @(posedge clk) begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      logic stays;
      logic shifts;
      logic lands;
      stays = queue_pop ? ((k + 1 < QUEUE_DEPTH) && wb_queue_valid[(k + 1) % QUEUE_DEPTH]) : wb_queue_valid[k];
      shifts = queue_pop && (k + 1 < QUEUE_DEPTH) && wb_queue_valid[(k + 1) % QUEUE_DEPTH];
      lands = queue_push && !stays && ((k == 0) || (queue_pop ? wb_queue_valid[k] : wb_queue_valid[(k + QUEUE_DEPTH - 1) % QUEUE_DEPTH]));
      if (rst) begin
        wb_queue_valid[k] <= 1'b0;
      end else begin
        wb_queue_valid[k] <= stays || lands;
      end
      if (shifts) begin
        wb_queue[k] <= wb_queue[(k + 1) % QUEUE_DEPTH];
      end else if (lands) begin
        wb_queue[k] <= beat_word;
      end
    end
  end

  // last beat of a message about a tracked line taken at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_done_valid <= 1'b0;
    end else begin
      wb_done_valid <= fab_wb_valid && fab_wb_ready && wb_pin_last && wb_pin_tracked;
    end
  end

  always_ff @(posedge clk) begin
    wb_done_entry <= wb_pin_entry;
    wb_done_evict <= !fab_wb_kind[1];
  end

  // a message about no tracked line taken at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_untracked_done <= 1'b0;
    end else begin
      wb_untracked_done <= fab_wb_valid && fab_wb_ready && wb_pin_last && !wb_pin_tracked;
    end
  end

  assign fabric_busy = fab_own_valid || own_skid_valid[0] || fill_pin_valid || fill_skid_valid[0] || snp_pin_valid || snp_skid_valid[0] || message_valid || (wb_inflight != 3'd0) || (wb_held != 3'd0) || wb_done_valid;
  assign fabric_ready_high = fab_fill_ready || fab_snp_ready;

endmodule
