// races whose outcome the specification fixes, as the protocol models found them

task automatic test_cex();
  longint start;
  int owns;
  bit [45:0] victim;

  // a snoop meets the fill of its line, in the cycle after each beat and while it is outstanding
  for (int delay = 0; delay < 3; delay++) begin
    u_fab.fill_random_order = delay == 1;
    u_fab.fill_gap_max = delay * 3;
    u_fab.snoop_after_fill(line_of(10 + delay), 2'(delay), delay);
    fetch_add(address_of(10 + delay, 1, 5'd8), 3'd3, 64'd9);
    fetch_add(address_of(10 + delay, 1, 5'd8), 3'd3, 64'd10);
    wait_quiet();
  end
  u_fab.fill_random_order = 0;
  u_fab.fill_gap_max = 0;
  for (int delay = 0; delay < 4; delay++) begin
    fetch_add(address_of(20 + delay, 0, 5'd0), 3'd2, 32'd3);
    start = u_fab.cycle;
    while (u_fab.last_own_cycle < start) @(negedge core_clk);
    core_cycles(30 * delay + 100);
    u_fab.snoop(line_of(20 + delay), 2'd2);
    wait_quiet();
  end

  // a snoop and a request meet an eviction of their line
  for (int i = 0; i < model.depth + 2; i++) write_half(address_of(100 + i, i % 2, 0), random_data(), '1);
  wait_quiet();
  for (int trial = 0; trial < 2; trial++) begin
    u_fab.wb_ready_pct = 0;
    fetch_add(address_of(200 + trial, 0, 0), 3'd3, 64'd1);
    start = u_fab.cycle;
    while (!fab_wb_valid && u_fab.cycle - start < 1000) @(negedge core_clk);
    victim = fab_wb_addr;
    if (!fab_wb_valid) model.fail("no eviction started with the tracker full");
    if (trial == 0) u_fab.snoop(victim, 2'd1);
    atomic(4'd1, 3'd3, {victim, 6'd8}, 64'd5, 0);
    core_cycles(60);
    u_fab.wb_ready_pct = 100;
    wait_quiet();
  end

  // a snoop invalidates a line with waiters, which ask for ownership again
  fetch_add(address_of(300, 0, 0), 3'd3, 64'd1);
  wait_quiet();
  owns = u_fab.own_requests;
  u_ring.write_control(32'h0000_0026);
  for (int i = 0; i < 16; i++) fetch_add(address_of(300, 0, 0), 3'd3, 64'(i));
  while (u_tl.queued() > 0) @(negedge link_clk);
  core_cycles(20);
  u_ring.write_control(32'h0000_0027);
  core_cycles(25);
  u_fab.snoop(line_of(300), 2'd0);
  wait_quiet();
  if (u_fab.own_requests == owns) begin
    model.fail("no ownership request again after a snoop in the middle of a chain");
  end

  // a snoop between the beats of a line write, and while both are in
  fetch_add(address_of(310, 0, 0), 3'd3, 64'd1);
  wait_quiet();
  for (int trial = 0; trial < 4; trial++) begin
    write_line(address_of(310, 0, 0), random_data(), '1, random_data(), '1, trial == 0 ? $realtime + 60.0 : 0);
    core_cycles(trial * 4 + 4);
    u_fab.snoop(line_of(310), 2'(trial));
    wait_quiet();
  end

  // snoop answers and evictions on the writeback channel at once
  for (int i = 0; i < model.depth; i++) write_half(address_of(400 + i, 0, 0), random_data(), '1);
  wait_quiet();
  u_fab.wb_ready_pct = 0;
  for (int i = 0; i < 4; i++) fetch_add(address_of(500 + i, 0, 0), 3'd2, 32'd1);
  for (int i = 0; i < 4; i++) u_fab.snoop(line_of(400 + model.depth - 1 - i), 2'(i));
  core_cycles(150);
  u_fab.wb_ready_pct = 100;
  wait_quiet();
endtask
