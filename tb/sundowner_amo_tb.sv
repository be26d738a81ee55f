`timescale 1ns/1ps

module sundowner_amo_tb;
  import amo_ref_pkg::*;

  logic core_clk;
  logic link_clk;
  logic ring_clk;
  logic core_rst_n;
  logic link_rst_n;
  logic ring_rst_n;
  logic scan_en;
  logic [23:0] scan_in;
  wire  [23:0] scan_out;

  logic         tl_req_valid;
  logic [95:0]  tl_req_hdr;
  logic [31:0]  tl_req_be;
  logic [255:0] tl_req_data;
  wire          tl_req_credit;
  wire          tl_cpl_valid;
  wire  [63:0]  tl_cpl_hdr;
  wire  [127:0] tl_cpl_data;
  logic         tl_cpl_credit;
  wire          tl_ready;

  wire          fab_own_valid;
  logic         fab_own_ready;
  wire  [45:0]  fab_own_addr;
  wire  [5:0]   fab_own_id;
  wire  [1:0]   fab_own_op;
  logic         fab_fill_valid;
  wire          fab_fill_ready;
  logic [5:0]   fab_fill_id;
  logic         fab_fill_half;
  logic [255:0] fab_fill_data;
  wire          fab_wb_valid;
  logic         fab_wb_ready;
  wire  [45:0]  fab_wb_addr;
  wire  [1:0]   fab_wb_kind;
  wire          fab_wb_half;
  wire  [255:0] fab_wb_data;
  logic         fab_snp_valid;
  wire          fab_snp_ready;
  logic [45:0]  fab_snp_addr;
  logic [1:0]   fab_snp_op;

  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;
  logic [2:0]   ring_station;

  // clocks

  real core_period_ns;
  real link_period_ns;
  real ring_period_ns;

  initial begin
    core_period_ns = 1.25;
    link_period_ns = 1.0;
    ring_period_ns = 10.0;
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      if (core_period_ns < 0.5 || core_period_ns > 20.0) core_period_ns = 1.25;
    end
    core_clk = 0;
    link_clk = 0;
    ring_clk = 0;
    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        #0.37;
        forever #(link_period_ns / 2.0) link_clk = ~link_clk;
      end
      begin
        #2.9;
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  // design

  sundowner_amo dut (
    .core_clk      (core_clk),
    .link_clk      (link_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .link_rst_n    (link_rst_n),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tl_req_valid  (tl_req_valid),
    .tl_req_hdr    (tl_req_hdr),
    .tl_req_be     (tl_req_be),
    .tl_req_data   (tl_req_data),
    .tl_req_credit (tl_req_credit),
    .tl_cpl_valid  (tl_cpl_valid),
    .tl_cpl_hdr    (tl_cpl_hdr),
    .tl_cpl_data   (tl_cpl_data),
    .tl_cpl_credit (tl_cpl_credit),
    .tl_ready      (tl_ready),
    .fab_own_valid (fab_own_valid),
    .fab_own_ready (fab_own_ready),
    .fab_own_addr  (fab_own_addr),
    .fab_own_id    (fab_own_id),
    .fab_own_op    (fab_own_op),
    .fab_fill_valid(fab_fill_valid),
    .fab_fill_ready(fab_fill_ready),
    .fab_fill_id   (fab_fill_id),
    .fab_fill_half (fab_fill_half),
    .fab_fill_data (fab_fill_data),
    .fab_wb_valid  (fab_wb_valid),
    .fab_wb_ready  (fab_wb_ready),
    .fab_wb_addr   (fab_wb_addr),
    .fab_wb_kind   (fab_wb_kind),
    .fab_wb_half   (fab_wb_half),
    .fab_wb_data   (fab_wb_data),
    .fab_snp_valid (fab_snp_valid),
    .fab_snp_ready (fab_snp_ready),
    .fab_snp_addr  (fab_snp_addr),
    .fab_snp_op    (fab_snp_op),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .ring_station  (ring_station)
  );

  // transaction layer, fabric and ring

  amo_tl_model u_tl (
    .link_clk     (link_clk),
    .link_rst_n   (link_rst_n),
    .core_rst_n   (core_rst_n),
    .tl_req_valid (tl_req_valid),
    .tl_req_hdr   (tl_req_hdr),
    .tl_req_be    (tl_req_be),
    .tl_req_data  (tl_req_data),
    .tl_req_credit(tl_req_credit),
    .tl_cpl_valid (tl_cpl_valid),
    .tl_cpl_hdr   (tl_cpl_hdr),
    .tl_cpl_data  (tl_cpl_data),
    .tl_cpl_credit(tl_cpl_credit),
    .tl_ready     (tl_ready)
  );

  amo_fabric_model u_fab (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_own_valid (fab_own_valid),
    .fab_own_ready (fab_own_ready),
    .fab_own_addr  (fab_own_addr),
    .fab_own_id    (fab_own_id),
    .fab_own_op    (fab_own_op),
    .fab_fill_valid(fab_fill_valid),
    .fab_fill_ready(fab_fill_ready),
    .fab_fill_id   (fab_fill_id),
    .fab_fill_half (fab_fill_half),
    .fab_fill_data (fab_fill_data),
    .fab_wb_valid  (fab_wb_valid),
    .fab_wb_ready  (fab_wb_ready),
    .fab_wb_addr   (fab_wb_addr),
    .fab_wb_kind   (fab_wb_kind),
    .fab_wb_half   (fab_wb_half),
    .fab_wb_data   (fab_wb_data),
    .fab_snp_valid (fab_snp_valid),
    .fab_snp_ready (fab_snp_ready),
    .fab_snp_addr  (fab_snp_addr),
    .fab_snp_op    (fab_snp_op)
  );

  amo_ring_master u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .ring_station  (ring_station)
  );

  // request tasks

  int unsigned request_counter;
  bit [45:0] line_base;
  string test_name;
  int seed;
  realtime watchdog_ns;
  int last_progress;

  function automatic bit [45:0] line_of(int index);
    return line_base + 46'(index) * 46'h2e37_79b9_7f4b;
  endfunction

  function automatic bit [51:0] address_of(int index, bit half, bit [4:0] offset);
    return {line_of(index), half, offset};
  endfunction

  function automatic bit [95:0] make_header(bit [3:0] op, bit [2:0] size, bit beat, bit [51:0] address);
    bit [23:0] id;
    request_counter++;
    id = request_counter[23:0];
    return {12'($urandom), address, id[23:8], id[7:0], beat, size, op};
  endfunction

  function automatic bit [127:0] operand(bit [127:0] value, bit [2:0] size);
    bit [127:0] result;
    int bytes;
    bytes = operand_bytes(size);
    result = {$urandom, $urandom, $urandom, $urandom};
    for (int i = 0; i < bytes; i++) result[8*i +: 8] = value[8*i +: 8];
    return result;
  endfunction

  task automatic atomic(bit [3:0] op, bit [2:0] size, bit [51:0] address, bit [127:0] a, bit [127:0] b,
                        realtime not_before = 0);
    bit [95:0] header;
    header = make_header(op, size, 0, address);
    u_tl.push(header, $urandom, {operand(b, size), operand(a, size)}, not_before);
  endtask

  task automatic fetch_add(bit [51:0] address, bit [2:0] size, bit [127:0] a, realtime not_before = 0);
    atomic(4'd0, size, address, a, 0, not_before);
  endtask

  // a compare-and-swap that succeeds unless the line's value is unknown
  task automatic swap_expected(bit [51:0] address, bit [2:0] size, bit [127:0] b);
    atomic(4'd2, size, address, model.predict_target(address, operand_bytes(size)), b);
  endtask

  task automatic write_half(bit [51:0] address, bit [255:0] data, bit [31:0] enable);
    bit [95:0] header;
    header = make_header(4'd3, 3'd5, 0, address);
    u_tl.push(header, enable, data);
  endtask

  task automatic write_line(bit [51:0] address, bit [255:0] data0, bit [31:0] enable0, bit [255:0] data1,
                            bit [31:0] enable1, realtime second_not_before = 0);
    bit [95:0] header;
    header = make_header(4'd3, 3'd6, 0, address);
    u_tl.push(header, enable0, data0);
    header[7] = 1;
    u_tl.push(header, enable1, data1, second_not_before);
  endtask

  task automatic raw_beat(bit [3:0] op, bit [2:0] size, bit beat, bit [51:0] address);
    u_tl.push(make_header(op, size, beat, address), $urandom, {8{$urandom}});
  endtask

  function automatic bit [255:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // one random supported request to one of the lines
  task automatic random_request(int lines, int write_pct);
    int index;
    bit half;
    bit [2:0] size;
    bit [3:0] op;
    bit [4:0] offset;
    int choice;
    index = $urandom % lines;
    half = $urandom;
    choice = $urandom % 100;
    if (choice < write_pct) begin
      if ($urandom % 4 == 0) begin
        write_line(address_of(index, 0, 0), random_data(), $urandom, random_data(), $urandom);
      end else begin
        write_half(address_of(index, half, 0), random_data(), ($urandom % 3 == 0) ? 32'hffff_ffff : $urandom);
      end
      return;
    end
    op = $urandom % 3;
    size = (op == 2) ? 3'd2 + $urandom % 3 : 3'd2 + $urandom % 2;
    offset = $urandom;
    offset = offset & ~5'(operand_bytes(size) - 1);
    if (op == 2 && ($urandom % 2 == 0)) begin
      swap_expected(address_of(index, half, offset), size, {$urandom, $urandom, $urandom, $urandom});
    end else begin
      atomic(op, size, address_of(index, half, offset), {$urandom, $urandom, $urandom, $urandom},
             {$urandom, $urandom, $urandom, $urandom});
    end
  endtask

  // waiting

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_quiet(realtime limit_ns = 20000);
    realtime start;
    start = $realtime;
    while ((u_tl.queued() > 0 || model.pending_requests() > 0 || !u_fab.quiet()) && $realtime - start < limit_ns) begin
      @(negedge core_clk);
    end
    if ($realtime - start >= limit_ns) begin
      model.fail($sformatf("not quiet after %0.0f ns: %0d beats queued, %0d requests open, %0d snoops open, %0d fills open",
                           limit_ns, u_tl.queued(), model.pending_requests(), u_fab.snoops_open(), u_fab.fills_open()));
    end
  endtask

  task automatic wait_ready(realtime limit_ns = 5000);
    realtime start;
    start = $realtime;
    while (!(tl_ready && u_tl.credits > 0) && $realtime - start < limit_ns) @(negedge link_clk);
    if (!tl_ready) model.fail($sformatf("tl_ready did not rise within %0.0f ns", limit_ns));
  endtask

  // resets

  task automatic assert_resets(bit core, bit link, bit ring);
    if (core) core_rst_n = 0;
    if (link) link_rst_n = 0;
    if (ring) ring_rst_n = 0;
    if (core || link) u_tl.reset_seen();
    if (core) u_fab.core_reset();
    else if (link) model.link_reset();
    if (ring) u_ring.ring_reset();
  endtask

  task automatic release_resets();
    core_rst_n = 1;
    link_rst_n = 1;
    ring_rst_n = 1;
  endtask

  task automatic pulse_reset(bit core, bit link, bit ring, realtime length_ns = 100.0);
    assert_resets(core, link, ring);
    #(length_ns);
    release_resets();
  endtask

  // registers

  task automatic read_status(output bit [31:0] status);
    u_ring.read_register(8'h02, status);
  endtask

  task automatic check_idle_status(string where);
    bit [31:0] status;
    repeat (12) @(negedge ring_clk);
    read_status(status);
    if (status[5:0] != 6'(u_fab.held_entries()) || status[6] || status[14:8] != 0 || status[22:16] != 0) begin
      model.fail($sformatf("%s: STATUS %08h, expected %0d entries in use and empty queues", where, status,
                           u_fab.held_entries()));
    end
  endtask

  task automatic identify();
    bit [31:0] id;
    u_ring.read_register(8'h00, id);
    if (model.depth < 24 || model.depth > 48) begin
      model.fail($sformatf("ID %08h gives no tracker depth from 24 to 48", id));
      model.depth = 32;
    end
  endtask

  // tests

  `include "workload.svh"
  `include "ops.svh"
  `include "snoop.svh"
  `include "fabric_stress.svh"
  `include "ring.svh"
  `include "reset.svh"
  `include "cex.svh"
  `include "latency_stress.svh"
  `include "late_snoop_ack.svh"
  `include "snoop_wait_match.svh"
  `include "rerequest_kind.svh"
  `include "evict_wait.svh"

  // tl_ready waits for the ring's copy of the registers, which the ring side of a crossing
  // sends only after its own reset has released, no earlier than the fifth ring_clk edge
  // after the last reset pin rises
  int ring_edges_since_release;

  initial ring_edges_since_release = 0;

  always @(posedge ring_clk) ring_edges_since_release++;

  always @(posedge core_rst_n or posedge link_rst_n or posedge ring_rst_n) ring_edges_since_release = 0;

  always @(posedge tl_ready) begin
    if ($test$plusargs("ready_trace")) $display("tl_ready rose %0d ring_clk edges after the last reset pin rose", ring_edges_since_release);
    if (model != null && model.armed && ring_edges_since_release < 5) begin
      model.fail($sformatf("tl_ready rose %0d ring_clk edges after the last reset pin rose, before the ring's copy of the registers can have arrived",
                           ring_edges_since_release));
    end
  end

  // watchdog

  initial begin
    int completions;
    completions = 0;
    forever begin
      #20000;
      if (model != null && model.pending_requests() > 0 && model.completions == completions) begin
        model.fail($sformatf("no completion in 20 us with %0d requests open: %0d beats sent, %0d credits, %0d completion credits, tl_ready %0b, %0d ownership requests, %0d fills, %0d writebacks",
                             model.pending_requests(), u_tl.beats_sent, u_tl.credits, u_tl.completion_credits,
                             tl_ready, u_fab.own_requests, u_fab.fills_done, u_fab.evictions));
        $display("BENCH FAIL");
        $finish;
      end
      if (model != null) completions = model.completions;
    end
  end

  initial begin
    #1;
    while ($realtime < watchdog_ns) #1000;
    model.fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // run

  initial begin
    model = new();
    request_counter = 0;
    watchdog_ns = 400000;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("max_errors=%d", model.max_errors)) model.max_errors = 20;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    else seed = 0;
    line_base = {$urandom, $urandom} & 46'h3fff_ffff_f000;
    ring_station = 3'd5;
    model.station = ring_station;
    scan_en = 0;
    scan_in = 0;
    core_rst_n = 0;
    link_rst_n = 0;
    ring_rst_n = 0;
    u_fab.core_reset();
    // outputs are judged only once the reset has had time to act
    #100;
    model.armed = 1;
    #50;
    release_resets();
    wait_ready();
    identify();

    case (test_name)
      "workload": test_workload();
      "ops": test_ops();
      "same_line": test_same_line();
      // the sign-off allows twelve runs, so the snoop run also takes the
      // tracker's snoop cases, each on lines of its own
      "snoop": begin
        test_snoop();
        line_base = line_base + 46'h0100_0000_0000;
        test_late_snoop_ack();
        line_base = line_base + 46'h0100_0000_0000;
        test_snoop_wait_match();
        line_base = line_base + 46'h0100_0000_0000;
        test_rerequest_kind();
      end
      "fabric_stress": test_fabric_stress();
      "ring": test_ring();
      "reset_link": test_reset_link();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_all": test_reset_all();
      // the cex run also takes the requests behind evictions, on lines of their own
      "cex": begin
        test_cex();
        line_base = line_base + 46'h0100_0000_0000;
        test_evict_wait();
      end
      "late_snoop_ack": test_late_snoop_ack();
      "snoop_wait_match": test_snoop_wait_match();
      "rerequest_kind": test_rerequest_kind();
      "evict_wait": test_evict_wait();
      "half_stress": test_half_stress();
      default: model.fail($sformatf("no test named %s", test_name));
    endcase

    wait_quiet();
    core_cycles(200);
    if (tl_ready && u_tl.credits != 64) begin
      model.fail($sformatf("%0d request credits held at the end, expected 64", u_tl.credits));
    end
    $display("run %s: %0d completions (%0d success, %0d retry, %0d unsupported), %0d ownership requests, %0d evictions, %0d snoop answers, %0d requests dropped by resets",
             test_name, model.completions, model.successes, model.retries, model.unsupported, u_fab.own_requests,
             u_fab.evictions, u_fab.snoop_answers, model.dropped_requests);
    if (events_probed) begin
      $display("event probe: %0d owned-line requests under the conditions of the 10-cycle bound, worst %0d cycles; worst owned-line request %0d cycles",
               bounded_requests, bounded_worst, owned_worst);
    end
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", model.errors);
    $finish;
  end

endmodule
