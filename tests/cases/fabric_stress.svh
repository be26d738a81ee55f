task automatic random_control(bit dispatch);
  bit [31:0] control;
  control = 0;
  control[0] = dispatch;
  control[1] = $urandom;
  control[2] = $urandom;
  control[7:4] = $urandom % 5;
  control[17:8] = $urandom;
  u_ring.write_control(control);
endtask

// a request to the line that eviction picks, and to a line that a snoop frees
task automatic eviction_pick_sweep();
  int depth;
  depth = model.depth;
  u_ring.write_control(32'h0000_0027);
  for (int i = 0; i < depth; i++) write_half(address_of(200 + i, i % 2, 0), random_data(), '1);
  wait_quiet();
  for (int gap = 0; gap < 12; gap++) begin
    realtime base;
    core_cycles(60);
    base = $realtime + 5.0;
    fetch_add(address_of(300 + gap, 0, 0), 3'd3, 64'd1, base);
    fetch_add(address_of(202 + gap, 0, 5'd8), 3'd3, 64'd1, base + gap * 1.0);
    atomic(4'd1, 3'd2, address_of(202 + gap, 1, 5'd4), 32'(gap), 0, base + gap * 1.0);
    wait_quiet();
  end
  for (int gap = 0; gap < 12; gap++) begin
    realtime base;
    core_cycles(60);
    base = $realtime + 2.0;
    u_fab.snoop(line_of(220 + gap % 8), 2'(gap % 4));
    fetch_add(address_of(220 + gap % 8, 1, 5'd8), 3'd3, 64'd3, base + gap * 1.0);
    wait_quiet();
  end
endtask

// requests to owned lines in half 0, one every two core cycles, with cold misses among them
task automatic half_stream_with_fills();
  realtime base;
  for (int i = 0; i < 8; i++) fetch_add(address_of(600 + i, 0, 0), 3'd3, 64'd0);
  wait_quiet();
  core_cycles(20);
  base = $realtime + 5.0;
  for (int i = 0; i < 200; i++) begin
    if (i % 25 == 10) fetch_add(address_of(700 + i, 0, 0), 3'd3, 64'd1, base + i * 2.0 * core_period_ns);
    else fetch_add(address_of(600 + i % 8, 0, 5'(8 * (i % 4))), 3'd3, 64'(i), base + i * 2.0 * core_period_ns);
  end
  wait_quiet();
endtask

// cold misses into a full tracker of dirty lines while the fabric takes writeback beats slowly,
// so entries are taken again while their evictions are still leaving
task automatic slow_writeback_churn();
  u_ring.write_control(32'h0000_0027);
  for (int i = 0; i < model.depth; i++) write_half(address_of(800 + i, i % 2, 0), random_data(), '1);
  wait_quiet();
  u_fab.wb_ready_pct = 5;
  for (int i = 0; i < 3 * model.depth; i++) fetch_add(address_of(900 + i, i % 2, 5'd8), 3'd3, 64'(i));
  wait_quiet(60000);
  u_fab.wb_ready_pct = 100;
  wait_quiet();
endtask

// the entries below the chosen one wait for held fills and the ones above it are FREE; with the
// fabric taking no writeback beat, background eviction retires the chosen entry into the writeback
// table, and two cold misses take it and the next entry. The next entry must ask first: the fabric
// model fails an ownership request from an entry whose eviction has not fully left.
task automatic reuse_while_evicting();
  int keep;
  longint start;
  for (int trial = 0; trial < 3; trial++) begin
    keep = model.depth - 5 - 4 * trial;
    pulse_reset(1, 0, 0);
    wait_ready();
    u_ring.write_control(32'h0000_0007);
    u_fab.hold_below = keep;
    for (int i = 0; i <= keep; i++) write_half(address_of(1200 + 40 * trial + i, i % 2, 0), random_data(), '1);
    start = u_fab.cycle;
    while ((u_tl.queued() > 0 || model.pending_requests() > keep) && u_fab.cycle - start < 3000) @(negedge core_clk);
    if (model.pending_requests() != keep) begin
      model.fail($sformatf("%0d writes open with fills held for %0d entries", model.pending_requests(), keep));
    end
    u_fab.wb_ready_pct = 0;
    u_ring.write_control({24'd0, 4'(model.depth - keep), 4'h7});
    core_cycles(100);
    fetch_add(address_of(1230 + 40 * trial, 1, 5'd8), 3'd3, 64'd1);
    fetch_add(address_of(1231 + 40 * trial, 0, 5'd8), 3'd3, 64'd2);
    core_cycles(300);
    u_fab.wb_ready_pct = 100;
    u_fab.hold_below = 0;
    wait_quiet();
  end
  u_ring.write_control(32'h0000_0027);
endtask

task automatic test_fabric_stress();
  int lines;
  int requests;

  if (!$value$plusargs("lines=%d", lines)) lines = 40;
  if (!$value$plusargs("requests=%d", requests)) requests = 3000;
  reuse_while_evicting();
  eviction_pick_sweep();
  half_stream_with_fills();
  slow_writeback_churn();

  for (int i = 0; i < lines; i++) u_fab.snoop_pool.push_back(line_of(i));
  u_fab.snoop_pool.push_back(line_of(lines + 7));
  u_fab.own_ready_pct = 70;
  u_fab.wb_ready_pct = 70;
  u_fab.fill_gap_max = 8;
  u_fab.fill_random_order = 1;
  u_fab.snoop_pct = 15;
  u_fab.modify_pct = 20;
  u_tl.gap_pct = 20;
  u_tl.credit_pct = 60;
  u_tl.credit_limit = 1 + $urandom % 64;
  for (int i = 0; i < requests; i++) begin
    if (i % 500 == 250) begin
      random_control(1);
      u_tl.credit_limit = 1 + $urandom % 64;
    end
    if ($urandom % 100 < 3) begin
      raw_beat(4'($urandom), 3'($urandom), $urandom, address_of($urandom % lines, $urandom, $urandom));
    end else begin
      random_request(lines, 25);
    end
    while (u_tl.queued() > 16) @(negedge link_clk);
  end
  raw_beat(4'd0, 3'd2, 0, address_of(0, 0, 0));
  wait_quiet(60000);
  u_fab.snoop_pct = 0;
  u_fab.modify_pct = 0;
  u_tl.gap_pct = 0;
  u_tl.credit_pct = 100;
  u_tl.credit_limit = 64;
  u_fab.own_ready_pct = 100;
  u_fab.wb_ready_pct = 100;
  wait_quiet();
  u_ring.write_control(32'h0000_0027);
  check_idle_status("after random traffic");
endtask
