module sundowner_amo
  import amo_pkg::*;
#(
  parameter int TRACKER_DEPTH = 24
) (
  // clocks, resets and test
  input  logic         core_clk,
  input  logic         link_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         link_rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]  scan_out,

  // transaction layer
  input  logic         tl_req_valid,
  input  logic [95:0]  tl_req_hdr,
  input  logic [31:0]  tl_req_be,
  input  logic [255:0] tl_req_data,
  output logic         tl_req_credit,
  output logic         tl_cpl_valid,
  output logic [63:0]  tl_cpl_hdr,
  output logic [127:0] tl_cpl_data,
  input  logic         tl_cpl_credit,
  output logic         tl_ready,

  // fabric mesh stop
  output logic         fab_own_valid,
  input  logic         fab_own_ready,
  output logic [45:0]  fab_own_addr,
  output logic [5:0]   fab_own_id,
  output logic [1:0]   fab_own_op,
  input  logic         fab_fill_valid,
  output logic         fab_fill_ready,
  input  logic [5:0]   fab_fill_id,
  input  logic         fab_fill_half,
  input  logic [255:0] fab_fill_data,
  output logic         fab_wb_valid,
  input  logic         fab_wb_ready,
  output logic [45:0]  fab_wb_addr,
  output logic [1:0]   fab_wb_kind,
  output logic         fab_wb_half,
  output logic [255:0] fab_wb_data,
  input  logic         fab_snp_valid,
  output logic         fab_snp_ready,
  input  logic [45:0]  fab_snp_addr,
  input  logic [1:0]   fab_snp_op,

  // register ring
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  input  logic [2:0]   ring_station
);

  // reset chains, one per pin and receiving domain
  logic       core_reset_sync_n;
  logic       link_reset_core_sync_n;
  logic       ring_reset_core_sync_n;
  logic       link_reset_sync_n;
  logic       core_reset_link_sync_n;
  logic       ring_reset_link_sync_n;
  logic       ring_reset_sync_n;
  logic       core_reset_ring_sync_n;
  logic       link_reset_ring_sync_n;
  logic [1:0] core_reset_stage_n;
  logic [1:0] link_reset_core_stage_n;
  logic [1:0] ring_reset_core_stage_n;
  logic [1:0] link_reset_stage_n;
  logic [1:0] core_reset_link_stage_n;
  logic [1:0] ring_reset_link_stage_n;
  logic [1:0] ring_reset_stage_n;
  logic [1:0] core_reset_ring_stage_n;
  logic [1:0] link_reset_ring_stage_n;

  // domain resets
  logic core_rst;
  logic core_port_hold;
  logic core_port_rst;
  logic core_queue_rst;
  logic core_ring_rst;
  logic link_rst;
  logic link_queue_rst;
  logic link_port_hold;
  logic link_port_rst;
  logic link_ring_rst;
  logic ring_rst;
  logic ring_port_hold;
  logic ring_port_rst;
  logic ring_core_rst;
  logic ring_link_rst;
  logic core_queue_rst_link;
  logic link_queue_rst_core;
  logic core_clear;
  logic link_clear;

  // regional clocks
  logic clk_ingress;
  logic clk_tracker;
  logic clk_linebuf;
  logic clk_cpl;
  logic linebuf_enable_next;

  // control shadows and status
  logic       ctrl_dispatch_en;
  logic       ctrl_gate_en;
  logic [3:0] ctrl_free_target;
  logic [9:0] ctrl_completer_id;
  logic       ctrl_link_gate_en;
  logic       copies_ready;
  logic [5:0] stat_entries_used;
  logic       stat_snoop_held;
  logic       ev_cpl_written;
  logic [1:0] ev_cpl_status;

  // link band
  logic         ready;
  logic         ready_delayed;
  logic         iq_write_valid;
  logic [63:0]  iq_write_header;
  logic [319:0] iq_write_operand;
  logic [6:0]   iq_link_retire_pointer;
  logic         cq_read_available;
  logic         cq_read_valid;
  logic [191:0] cq_read_data;

  // ingress queue core side
  logic [6:0]   iq_wptr;
  logic         iq_hdr_ren;
  logic [5:0]   iq_hdr_raddr;
  logic [63:0]  iq_hdr_rdata;
  logic         iq_opd_ren;
  logic [5:0]   iq_opd_raddr;
  logic [319:0] iq_opd_rdata;
  logic         iq_done_valid;
  logic [5:0]   iq_done_slot;
  logic         iq_done_pair;
  logic         iq_retire_busy;
  logic [6:0]   iq_used;

  // completion queue core side
  logic         cq_wr_en;
  logic [191:0] cq_wr_data;
  logic [6:0]   cq_free;

  // dispatch to tracker and issue
  logic                     issue_backlog;
  logic [LINE_WIDTH-1:0]    d1_line;
  logic                     d1_advance;
  logic                     d2_valid;
  logic [LINE_WIDTH-1:0]    d2_line;
  logic [5:0]               d2_slot;
  logic [1:0]               d2_class;
  logic [3:0]               d2_op;
  logic [2:0]               d2_size;
  logic [5:0]               d2_offset;
  logic [3:0]               d2_tag;
  logic                     d2_pair;
  logic                     d2_accept;
  logic                     d2_noline;
  logic [1:0]               d2_status;
  logic [TRACKER_DEPTH-1:0] d2_direct;
  logic                     dispatch_busy;

  // tracker heads and issue
  logic [TRACKER_DEPTH-1:0]   head_ready;
  logic [TRACKER_DEPTH-1:0]   head_half;
  logic [TRACKER_DEPTH-1:0]   head_pair;
  logic [TRACKER_DEPTH-1:0]   head_reserved;
  logic [TRACKER_DEPTH-1:0]   head_grant;
  logic [TRACKER_DEPTH*6-1:0] head_slot;
  logic [TRACKER_DEPTH-1:0]   head_urgent;
  logic                       urgent_upper_first;
  logic                       issue_valid;
  logic [ENTRY_WIDTH-1:0]     issue_entry;
  logic                       issue_pop;
  logic                       issue_direct;
  logic                       reserve_d2;
  logic                       reserve_issue;
  logic                       cpl_avail_one;
  logic                       cpl_avail_two;
  logic                       tracker_busy;
  logic                       issue_busy;

  // alu and line buffer
  logic [1:0]                xfer_wait;
  logic                      lb_rd_en;
  logic                      lb_rd_half;
  logic                      lb_rd_second;
  logic [ENTRY_WIDTH-1:0]    lb_rd_entry;
  logic                      x0_valid;
  logic                      x1_half;
  logic [1:0]                x1_pick;
  logic [1:0]                x1_op;
  logic [2:0]                x1_size;
  logic [4:2]                x1_offset;
  logic                      x2_feedback;
  logic                      w0_valid;
  logic                      w0_half;
  logic [ENTRY_WIDTH-1:0]    w0_entry;
  logic [HALF_WIDTH-1:0]     w0_data;
  logic [CPL_DATA_WIDTH-1:0] w0_old;
  logic                      w0_modified;
  logic                      w0_cpl_valid;
  logic [1:0]                w0_status;
  logic [3:0]                w0_op;
  logic [2:0]                w0_size;
  logic [5:0]                w0_offset;
  logic [3:0]                w0_tag;
  logic [5:0]                w0_slot;
  logic                      w0_pair;
  logic                      w0_fields_x2;
  logic [HALF_WIDTH-1:0]     lb_rdata_h0;
  logic [HALF_WIDTH-1:0]     lb_rdata_h1;
  logic                      line_buffer_busy;

  // fabric side
  logic                   own_valid;
  logic [LINE_WIDTH-1:0]  own_addr;
  logic [ENTRY_WIDTH-1:0] own_id;
  logic [1:0]             own_op;
  logic                   own_ready;
  logic                   fill_valid;
  logic [ENTRY_WIDTH-1:0] fill_id;
  logic                   fill_half;
  logic [HALF_WIDTH-1:0]  fill_data;
  logic                   fill_ready;
  logic                   fill_written_valid;
  logic [ENTRY_WIDTH-1:0] fill_written_entry;
  logic                   wbm_valid;
  logic [1:0]             wbm_kind;
  logic [LINE_WIDTH-1:0]  wbm_addr;
  logic [ENTRY_WIDTH-1:0] wbm_entry;
  logic                   wbm_tracked;
  logic                   wbm_ready;
  logic                   wb_done_valid;
  logic [ENTRY_WIDTH-1:0] wb_done_entry;
  logic                   wb_done_evict;
  logic                   wb_untracked_done;
  logic                   wb_free_valid;
  logic [ENTRY_WIDTH-1:0] wb_free_entry;
  logic [LINE_WIDTH-1:0]  wb_free_line;
  logic                   wbr_valid;
  logic                   wbr_half;
  logic [ENTRY_WIDTH-1:0] wbr_entry;
  logic                   wbr_grant;
  logic                   snp_valid;
  logic [LINE_WIDTH-1:0]  snp_addr;
  logic [1:0]             snp_op;
  logic                   snp_take;
  logic                   fabric_busy;
  logic                   fabric_ready_high;
  logic                   completion_busy;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // reset synchronizers in the core domain
  amo_reset_sync u_core_reset (
    .clk(core_clk),
    .reset_in_n(core_rst_n),
    .reset_out_n(core_reset_sync_n)
  );

  amo_reset_sync u_link_reset_core (
    .clk(core_clk),
    .reset_in_n(link_rst_n),
    .reset_out_n(link_reset_core_sync_n)
  );

  amo_reset_sync u_ring_reset_core (
    .clk(core_clk),
    .reset_in_n(ring_rst_n),
    .reset_out_n(ring_reset_core_sync_n)
  );

  // two plain flops make the assertion synchronous too
  always_ff @(posedge core_clk) begin
    core_reset_stage_n <= {core_reset_stage_n[0], core_reset_sync_n};
    link_reset_core_stage_n <= {link_reset_core_stage_n[0], link_reset_core_sync_n};
    ring_reset_core_stage_n <= {ring_reset_core_stage_n[0], ring_reset_core_sync_n};
  end

  // the port step leads the domain reset by one edge and trails it by one
  always_ff @(posedge core_clk) begin
    core_rst <= !core_reset_stage_n[1];
    core_port_hold <= core_rst;
    core_queue_rst <= !core_reset_stage_n[1] || !link_reset_core_stage_n[1];
    core_ring_rst <= !core_reset_stage_n[1] || !ring_reset_core_stage_n[1];
  end

  assign core_port_rst = !core_reset_stage_n[1] || core_port_hold;

  // reset synchronizers in the link domain
  amo_reset_sync u_link_reset (
    .clk(link_clk),
    .reset_in_n(link_rst_n),
    .reset_out_n(link_reset_sync_n)
  );

  amo_reset_sync u_core_reset_link (
    .clk(link_clk),
    .reset_in_n(core_rst_n),
    .reset_out_n(core_reset_link_sync_n)
  );

  amo_reset_sync u_ring_reset_link (
    .clk(link_clk),
    .reset_in_n(ring_rst_n),
    .reset_out_n(ring_reset_link_sync_n)
  );

  always_ff @(posedge link_clk) begin
    link_reset_stage_n <= {link_reset_stage_n[0], link_reset_sync_n};
    core_reset_link_stage_n <= {core_reset_link_stage_n[0], core_reset_link_sync_n};
    ring_reset_link_stage_n <= {ring_reset_link_stage_n[0], ring_reset_link_sync_n};
  end

  always_ff @(posedge link_clk) begin
    link_rst <= !link_reset_stage_n[1];
    link_queue_rst <= !link_reset_stage_n[1] || !core_reset_link_stage_n[1];
    link_port_hold <= link_queue_rst;
    link_ring_rst <= !link_reset_stage_n[1] || !ring_reset_link_stage_n[1];
  end

  assign link_port_rst = !link_reset_stage_n[1] || !core_reset_link_stage_n[1] || link_port_hold;

  // reset synchronizers in the ring domain
  amo_reset_sync u_ring_reset (
    .clk(ring_clk),
    .reset_in_n(ring_rst_n),
    .reset_out_n(ring_reset_sync_n)
  );

  amo_reset_sync u_core_reset_ring (
    .clk(ring_clk),
    .reset_in_n(core_rst_n),
    .reset_out_n(core_reset_ring_sync_n)
  );

  amo_reset_sync u_link_reset_ring (
    .clk(ring_clk),
    .reset_in_n(link_rst_n),
    .reset_out_n(link_reset_ring_sync_n)
  );

  always_ff @(posedge ring_clk) begin
    ring_reset_stage_n <= {ring_reset_stage_n[0], ring_reset_sync_n};
    core_reset_ring_stage_n <= {core_reset_ring_stage_n[0], core_reset_ring_sync_n};
    link_reset_ring_stage_n <= {link_reset_ring_stage_n[0], link_reset_ring_sync_n};
  end

  always_ff @(posedge ring_clk) begin
    ring_rst <= !ring_reset_stage_n[1];
    ring_port_hold <= ring_rst;
    ring_core_rst <= !ring_reset_stage_n[1] || !core_reset_ring_stage_n[1];
    ring_link_rst <= !ring_reset_stage_n[1] || !link_reset_ring_stage_n[1];
  end

  assign ring_port_rst = !ring_reset_stage_n[1] || ring_port_hold;

  // a queue side clears its pointers only once both sides are in reset
  amo_sync u_sync_core_queue_reset (
    .clk(link_clk),
    .data_in(core_queue_rst),
    .data_out(core_queue_rst_link)
  );

  amo_sync u_sync_link_queue_reset (
    .clk(core_clk),
    .data_in(link_queue_rst),
    .data_out(link_queue_rst_core)
  );

  assign core_clear = core_queue_rst && link_queue_rst_core;
  assign link_clear = link_queue_rst && core_queue_rst_link;

  // link band
  amo_link_rx u_link_rx (
    .link_clk(link_clk),
    .link_port_rst(link_port_rst),
    .link_queue_rst(link_queue_rst),
    .scan_en(scan_en),
    .link_gate_en(ctrl_link_gate_en),
    .ready(ready),
    .ready_delayed(ready_delayed),
    .tl_req_valid(tl_req_valid),
    .tl_req_hdr(tl_req_hdr),
    .tl_req_be(tl_req_be),
    .tl_req_data(tl_req_data),
    .tl_req_credit(tl_req_credit),
    .retire_pointer(iq_link_retire_pointer),
    .write_valid(iq_write_valid),
    .write_header(iq_write_header),
    .write_operand(iq_write_operand)
  );

  amo_ingress_queue u_ingress_queue (
    .link_clk(link_clk),
    .link_queue_rst(link_queue_rst),
    .link_clear(link_clear),
    .write_valid(iq_write_valid),
    .write_header(iq_write_header),
    .write_operand(iq_write_operand),
    .link_retire_pointer(iq_link_retire_pointer),
    .core_clk(core_clk),
    .clk_ingress(clk_ingress),
    .core_queue_rst(core_queue_rst),
    .core_clear(core_clear),
    .iq_wptr(iq_wptr),
    .iq_hdr_ren(iq_hdr_ren),
    .iq_hdr_raddr(iq_hdr_raddr),
    .iq_hdr_rdata(iq_hdr_rdata),
    .iq_opd_ren(iq_opd_ren),
    .iq_opd_raddr(iq_opd_raddr),
    .iq_opd_rdata(iq_opd_rdata),
    .iq_done_valid(iq_done_valid),
    .iq_done_slot(iq_done_slot),
    .iq_done_pair(iq_done_pair),
    .iq_retire_busy(iq_retire_busy),
    .iq_used(iq_used)
  );

  amo_cpl_queue u_cpl_queue (
    .core_clk(core_clk),
    .clk_cpl(clk_cpl),
    .core_queue_rst(core_queue_rst),
    .core_clear(core_clear),
    .cq_wr_en(cq_wr_en),
    .cq_wr_data(cq_wr_data),
    .cq_free(cq_free),
    .link_clk(link_clk),
    .link_queue_rst(link_queue_rst),
    .link_clear(link_clear),
    .read_available(cq_read_available),
    .read_valid(cq_read_valid),
    .read_data(cq_read_data)
  );

  amo_link_tx u_link_tx (
    .link_clk(link_clk),
    .link_port_rst(link_port_rst),
    .link_queue_rst(link_queue_rst),
    .scan_en(scan_en),
    .link_gate_en(ctrl_link_gate_en),
    .copies_ready(copies_ready),
    .ready(ready),
    .ready_delayed(ready_delayed),
    .tl_ready(tl_ready),
    .tl_cpl_credit(tl_cpl_credit),
    .tl_cpl_valid(tl_cpl_valid),
    .tl_cpl_hdr(tl_cpl_hdr),
    .tl_cpl_data(tl_cpl_data),
    .read_available(cq_read_available),
    .read_valid(cq_read_valid),
    .read_data(cq_read_data)
  );

  // register ring
  amo_ring #(
    .TRACKER_DEPTH(TRACKER_DEPTH)
  ) u_ring (
    .ring_clk(ring_clk),
    .ring_port_rst(ring_port_rst),
    .ring_rst(ring_rst),
    .ring_core_rst(ring_core_rst),
    .ring_link_rst(ring_link_rst),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_station(ring_station),
    .scan_en(scan_en),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .core_queue_rst(core_queue_rst),
    .core_ring_rst(core_ring_rst),
    .ctrl_dispatch_en(ctrl_dispatch_en),
    .ctrl_gate_en(ctrl_gate_en),
    .ctrl_free_target(ctrl_free_target),
    .ctrl_completer_id(ctrl_completer_id),
    .stat_entries_used(stat_entries_used),
    .stat_snoop_held(stat_snoop_held),
    .ev_cpl_written(ev_cpl_written),
    .ev_cpl_status(ev_cpl_status),
    .iq_used(iq_used),
    .cq_free(cq_free),
    .link_clk(link_clk),
    .link_rst(link_rst),
    .link_ring_rst(link_ring_rst),
    .ctrl_link_gate_en(ctrl_link_gate_en),
    .copies_ready(copies_ready)
  );

  // regional clock gates
  amo_clock_ctrl u_clock_ctrl (
    .core_clk(core_clk),
    .port_rst(core_port_rst),
    .queue_rst(core_queue_rst),
    .scan_en(scan_en),
    .ctrl_gate_en(ctrl_gate_en),
    .fab_snp_valid(fab_snp_valid),
    .fab_fill_valid(fab_fill_valid),
    .dispatch_busy(dispatch_busy),
    .iq_retire_busy(iq_retire_busy),
    .tracker_busy(tracker_busy),
    .issue_busy(issue_busy),
    .line_buffer_busy(line_buffer_busy),
    .fabric_busy(fabric_busy),
    .fabric_ready_high(fabric_ready_high),
    .completion_busy(completion_busy),
    .clk_ingress(clk_ingress),
    .clk_tracker(clk_tracker),
    .clk_linebuf(clk_linebuf),
    .clk_cpl(clk_cpl),
    .linebuf_enable_next(linebuf_enable_next)
  );

  // ingress region
  amo_dispatch u_dispatch (
    .clk(clk_ingress),
    .queue_rst(core_queue_rst),
    .ctrl_dispatch_en(ctrl_dispatch_en),
    .iq_wptr(iq_wptr),
    .iq_hdr_ren(iq_hdr_ren),
    .iq_hdr_raddr(iq_hdr_raddr),
    .iq_hdr_rdata(iq_hdr_rdata),
    .issue_backlog(issue_backlog),
    .d1_line(d1_line),
    .d1_advance(d1_advance),
    .d2_valid(d2_valid),
    .d2_line(d2_line),
    .d2_slot(d2_slot),
    .d2_class(d2_class),
    .d2_op(d2_op),
    .d2_size(d2_size),
    .d2_offset(d2_offset),
    .d2_tag(d2_tag),
    .d2_pair(d2_pair),
    .d2_accept(d2_accept),
    .dispatch_busy(dispatch_busy)
  );

  // tracker region
  amo_tracker #(
    .TRACKER_DEPTH(TRACKER_DEPTH)
  ) u_tracker (
    .clk(clk_tracker),
    .rst(core_rst),
    .queue_rst(core_queue_rst),
    .ctrl_free_target(ctrl_free_target),
    .d1_line(d1_line),
    .d1_advance(d1_advance),
    .d2_valid(d2_valid),
    .d2_line(d2_line),
    .d2_slot(d2_slot),
    .d2_class(d2_class),
    .d2_upper_half(d2_offset[5]),
    .d2_accept(d2_accept),
    .d2_noline(d2_noline),
    .d2_status(d2_status),
    .d2_direct(d2_direct),
    .head_ready(head_ready),
    .head_half(head_half),
    .head_pair(head_pair),
    .head_reserved(head_reserved),
    .head_grant(head_grant),
    .head_slot(head_slot),
    .head_urgent(head_urgent),
    .urgent_upper_first(urgent_upper_first),
    .issue_valid(issue_valid),
    .issue_entry(issue_entry),
    .issue_pop(issue_pop),
    .issue_direct(issue_direct),
    .w0_valid(w0_valid),
    .w0_entry(w0_entry),
    .w0_modified(w0_modified),
    .cpl_avail_one(cpl_avail_one),
    .reserve_d2(reserve_d2),
    .own_valid(own_valid),
    .own_addr(own_addr),
    .own_id(own_id),
    .own_op(own_op),
    .own_ready(own_ready),
    .fill_written_valid(fill_written_valid),
    .fill_written_entry(fill_written_entry),
    .snp_valid(snp_valid),
    .snp_addr(snp_addr),
    .snp_op(snp_op),
    .snp_take(snp_take),
    .wbm_valid(wbm_valid),
    .wbm_kind(wbm_kind),
    .wbm_addr(wbm_addr),
    .wbm_entry(wbm_entry),
    .wbm_tracked(wbm_tracked),
    .wbm_ready(wbm_ready),
    .wb_done_valid(wb_done_valid),
    .wb_done_entry(wb_done_entry),
    .wb_done_evict(wb_done_evict),
    .wb_untracked_done(wb_untracked_done),
    .wb_free_valid(wb_free_valid),
    .wb_free_entry(wb_free_entry),
    .wb_free_line(wb_free_line),
    .stat_entries_used(stat_entries_used),
    .stat_snoop_held(stat_snoop_held),
    .tracker_busy(tracker_busy)
  );

  amo_issue #(
    .TRACKER_DEPTH(TRACKER_DEPTH)
  ) u_issue (
    .clk(clk_tracker),
    .rst(core_rst),
    .queue_rst(core_queue_rst),
    .d2_valid(d2_valid),
    .d2_slot(d2_slot),
    .d2_class(d2_class),
    .d2_op(d2_op),
    .d2_size(d2_size),
    .d2_offset(d2_offset),
    .d2_tag(d2_tag),
    .d2_pair(d2_pair),
    .d2_accept(d2_accept),
    .d2_noline(d2_noline),
    .d2_status(d2_status),
    .d2_direct(d2_direct),
    .head_ready(head_ready),
    .head_half(head_half),
    .head_pair(head_pair),
    .head_reserved(head_reserved),
    .head_grant(head_grant),
    .head_slot(head_slot),
    .head_urgent(head_urgent),
    .urgent_upper_first(urgent_upper_first),
    .issue_valid(issue_valid),
    .issue_entry(issue_entry),
    .issue_pop(issue_pop),
    .issue_direct(issue_direct),
    .issue_backlog(issue_backlog),
    .cpl_avail_one(cpl_avail_one),
    .cpl_avail_two(cpl_avail_two),
    .reserve_d2(reserve_d2),
    .reserve_issue(reserve_issue),
    .iq_opd_ren(iq_opd_ren),
    .iq_opd_raddr(iq_opd_raddr),
    .xfer_wait(xfer_wait),
    .lb_rd_en(lb_rd_en),
    .lb_rd_half(lb_rd_half),
    .lb_rd_entry(lb_rd_entry),
    .lb_rd_second(lb_rd_second),
    .x0_valid(x0_valid),
    .x1_half(x1_half),
    .x1_pick(x1_pick),
    .x1_op(x1_op),
    .x1_size(x1_size),
    .x1_offset(x1_offset),
    .x2_feedback(x2_feedback),
    .w0_valid(w0_valid),
    .w0_half(w0_half),
    .w0_entry(w0_entry),
    .w0_cpl_valid(w0_cpl_valid),
    .w0_status(w0_status),
    .w0_op(w0_op),
    .w0_size(w0_size),
    .w0_offset(w0_offset),
    .w0_tag(w0_tag),
    .w0_slot(w0_slot),
    .w0_pair(w0_pair),
    .w0_fields_x2(w0_fields_x2),
    .issue_busy(issue_busy)
  );

  amo_alu u_alu (
    .clk(clk_tracker),
    .x0_valid(x0_valid),
    .opd_data(iq_opd_rdata[OPD_ATTR_LSB-1:0]),
    .lb_rdata_h0(lb_rdata_h0),
    .lb_rdata_h1(lb_rdata_h1),
    .x1_half(x1_half),
    .x1_pick(x1_pick),
    .x1_op(x1_op),
    .x1_size(x1_size),
    .x1_offset(x1_offset),
    .x2_feedback(x2_feedback),
    .w0_data(w0_data),
    .w0_old(w0_old),
    .w0_modified(w0_modified)
  );

  // line buffer region
  amo_line_buffer u_line_buffer (
    .clk(clk_linebuf),
    .rst(core_rst),
    .w0_valid(w0_valid),
    .w0_half(w0_half),
    .w0_entry(w0_entry),
    .w0_data(w0_data),
    .lb_rd_en(lb_rd_en),
    .lb_rd_half(lb_rd_half),
    .lb_rd_entry(lb_rd_entry),
    .lb_rd_second(lb_rd_second),
    .fill_valid(fill_valid),
    .fill_id(fill_id),
    .fill_half(fill_half),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
    .fill_written_valid(fill_written_valid),
    .fill_written_entry(fill_written_entry),
    .wbr_valid(wbr_valid),
    .wbr_half(wbr_half),
    .wbr_entry(wbr_entry),
    .wbr_grant(wbr_grant),
    .lb_rdata_h0(lb_rdata_h0),
    .lb_rdata_h1(lb_rdata_h1),
    .xfer_wait(xfer_wait),
    .line_buffer_busy(line_buffer_busy)
  );

  amo_fabric u_fabric (
    .clk(clk_linebuf),
    .rst(core_rst),
    .port_rst(core_port_rst),
    .linebuf_enable_next(linebuf_enable_next),
    .fab_own_valid(fab_own_valid),
    .fab_own_ready(fab_own_ready),
    .fab_own_addr(fab_own_addr),
    .fab_own_id(fab_own_id),
    .fab_own_op(fab_own_op),
    .fab_fill_valid(fab_fill_valid),
    .fab_fill_ready(fab_fill_ready),
    .fab_fill_id(fab_fill_id),
    .fab_fill_half(fab_fill_half),
    .fab_fill_data(fab_fill_data),
    .fab_wb_valid(fab_wb_valid),
    .fab_wb_ready(fab_wb_ready),
    .fab_wb_addr(fab_wb_addr),
    .fab_wb_kind(fab_wb_kind),
    .fab_wb_half(fab_wb_half),
    .fab_wb_data(fab_wb_data),
    .fab_snp_valid(fab_snp_valid),
    .fab_snp_ready(fab_snp_ready),
    .fab_snp_addr(fab_snp_addr),
    .fab_snp_op(fab_snp_op),
    .own_valid(own_valid),
    .own_addr(own_addr),
    .own_id(own_id),
    .own_op(own_op),
    .own_ready(own_ready),
    .fill_valid(fill_valid),
    .fill_id(fill_id),
    .fill_half(fill_half),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
    .wbm_valid(wbm_valid),
    .wbm_kind(wbm_kind),
    .wbm_addr(wbm_addr),
    .wbm_entry(wbm_entry),
    .wbm_tracked(wbm_tracked),
    .wbm_ready(wbm_ready),
    .wb_done_valid(wb_done_valid),
    .wb_done_entry(wb_done_entry),
    .wb_done_evict(wb_done_evict),
    .wb_untracked_done(wb_untracked_done),
    .wb_free_valid(wb_free_valid),
    .wb_free_entry(wb_free_entry),
    .wb_free_line(wb_free_line),
    .wbr_valid(wbr_valid),
    .wbr_half(wbr_half),
    .wbr_entry(wbr_entry),
    .wbr_grant(wbr_grant),
    .lb_rdata_h0(lb_rdata_h0),
    .lb_rdata_h1(lb_rdata_h1),
    .snp_valid(snp_valid),
    .snp_addr(snp_addr),
    .snp_op(snp_op),
    .snp_take(snp_take),
    .fabric_busy(fabric_busy),
    .fabric_ready_high(fabric_ready_high)
  );

  // completion region
  amo_completion u_completion (
    .clk(clk_cpl),
    .rst(core_rst),
    .queue_rst(core_queue_rst),
    .ring_station(ring_station),
    .ctrl_completer_id(ctrl_completer_id),
    .cq_free(cq_free),
    .reserve_d2(reserve_d2),
    .reserve_issue(reserve_issue),
    .cpl_avail_one(cpl_avail_one),
    .cpl_avail_two(cpl_avail_two),
    .x0_valid(x0_valid),
    .opd_fields(iq_opd_rdata[OPERAND_WIDTH-1:OPD_ATTR_LSB]),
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
    .cq_wr_en(cq_wr_en),
    .cq_wr_data(cq_wr_data),
    .iq_done_valid(iq_done_valid),
    .iq_done_slot(iq_done_slot),
    .iq_done_pair(iq_done_pair),
    .ev_cpl_written(ev_cpl_written),
    .ev_cpl_status(ev_cpl_status),
    .completion_busy(completion_busy)
  );

endmodule
