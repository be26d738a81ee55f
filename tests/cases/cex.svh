// the protocol models' counterexamples, as port sequences, and the races whose outcome is fixed

task automatic own_cycle_of(bit [45:0] line, longint since, output longint taken);
  while (!(u_fab.last_own_line == line && u_fab.last_own_cycle >= since) && u_fab.cycle - since < 2000) begin
    @(negedge core_clk);
  end
  taken = u_fab.last_own_cycle;
endtask

// tracker full of dirty lines, the line of index first the least recently used
task automatic fill_tracker(int first);
  for (int i = 0; i < model.depth; i++) write_half(address_of(first + i, i % 2, 0), random_data(), '1);
  wait_quiet();
  core_cycles(50);
endtask

task automatic test_cex();
  longint start;
  longint taken;
  realtime base;
  int owns;
  int answers;

  // 1: a request joins an entry that a snoop frees
  for (int gap = 0; gap < 10; gap++) begin
    fetch_add(address_of(10, 1, 5'd0), 3'd3, 64'd1);
    wait_quiet();
    base = $realtime + 4.0;
    fetch_add(address_of(11 + gap, 0, 5'd0), 3'd3, 64'd2, base);
    fetch_add(address_of(10, 0, 5'd8), 3'd3, 64'd3, base);
    u_fab.snoop(line_of(10), 2'd0);
    wait_quiet();
  end

  // 2 and 5: a request meets the eviction of its line, the victim chosen while it is in D1
  fill_tracker(100);
  for (int gap = 0; gap < 10; gap++) begin
    core_cycles(40);
    base = $realtime + 4.0;
    fetch_add(address_of(200 + gap, 1, 5'd0), 3'd3, 64'd1, base);
    fetch_add(address_of(102 + gap, 0, 5'd8), 3'd3, 64'd4, base + gap * 1.0);
    wait_quiet();
  end

  // 3: a snoop crosses an eviction and a new ownership request for the line
  fill_tracker(300);
  u_fab.stall_after_first_beat = 1;
  fetch_add(address_of(400, 0, 0), 3'd3, 64'd1);
  start = u_fab.cycle;
  while (!(u_fab.wb_open && u_fab.wb_open_kind == 2'd1) && u_fab.cycle - start < 1000) @(negedge core_clk);
  if (u_fab.wb_open) begin
    fetch_add({u_fab.wb_open_address, 6'd16}, 3'd3, 64'd5);
    core_cycles(20);
    u_fab.snoop(u_fab.wb_open_address, 2'd0);
    core_cycles(20);
  end else begin
    model.fail("counterexample 3 not reached: no dirty eviction started");
  end
  u_fab.stall_after_first_beat = 0;
  u_fab.wb_ready_pct = 100;
  wait_quiet();

  // 4: back-to-back misses to one line into an empty tracker
  for (int trial = 0; trial < 2; trial++) begin
    pulse_reset(1, 0, 0);
    wait_ready();
    fetch_add(address_of(500 + trial, 0, 5'd0), 3'd3, 64'd1);
    fetch_add(address_of(500 + trial, 1, 5'd0), 3'd3, 64'd2);
    fetch_add(address_of(500 + trial, 0, 5'd0), 3'd3, 64'd3);
    wait_quiet();
  end

  // 6: an operation four cycles behind an older one on its half, swept around that distance
  for (int delay = 0; delay < 16; delay++) begin
    start = u_fab.cycle;
    fetch_add(address_of(600 + delay, 1, 5'd8), 3'd3, 64'd1);
    fetch_add(address_of(700 + delay, 0, 5'd8), 3'd3, 64'd1);
    own_cycle_of(line_of(600 + delay), start, taken);
    base = $realtime + (taken + 106 + delay - u_fab.cycle) * core_period_ns;
    fetch_add(address_of(600 + delay, 1, 5'd8), 3'd3, 64'd2, base);
    wait_quiet();
  end

  // 7: an operation right behind an older one on its half, the fill high half first
  u_fab.fill_high_first = 1;
  for (int trial = 0; trial < 2; trial++) begin
    fetch_add(address_of(800 + trial, 0, 5'd0), 3'd3, 64'd1);
    fetch_add(address_of(800 + trial, 1, 5'd0), 3'd3, 64'd2);
    fetch_add(address_of(800 + trial, 1, 5'd0), 3'd3, 64'd3);
    wait_quiet();
  end
  u_fab.fill_high_first = 0;

  // 8: a snoop in the cycle after the fill, before the grant's first operation
  for (int delay = 0; delay < 3; delay++) begin
    u_fab.snoop_after_fill(line_of(900 + delay), 2'(delay), delay);
    fetch_add(address_of(900 + delay, 1, 5'd8), 3'd3, 64'd9);
    fetch_add(address_of(900 + delay, 1, 5'd8), 3'd3, 64'd10);
    wait_quiet();
  end

  // a snoop invalidates a line with waiters, which ask for ownership again
  for (int trial = 0; trial < 3; trial++) begin
    fetch_add(address_of(1000, 0, 0), 3'd3, 64'd1);
    wait_quiet();
    owns = u_fab.own_requests;
    answers = u_fab.snoop_answers;
    for (int i = 0; i < 48; i++) fetch_add(address_of(1000, 0, 5'(8 * (i % 4))), 3'd3, 64'(i));
    while (u_tl.queued() > 40 - 8 * trial) @(negedge link_clk);
    u_fab.snoop(line_of(1000), 2'(2 * (trial % 2)));
    start = u_fab.cycle;
    while (u_fab.snoop_answers == answers && u_fab.cycle - start < 3000) @(negedge core_clk);
    if (model.last_matched >= 0 && model.last_matched < model.last_pending) begin
      wait_quiet();
      if (u_fab.own_requests == owns) model.fail("no ownership request again for waiters left behind by a snoop");
    end
    wait_quiet();
  end

  // a snoop between the beats of a line write, and while both are in
  fetch_add(address_of(1010, 0, 0), 3'd3, 64'd1);
  wait_quiet();
  for (int trial = 0; trial < 4; trial++) begin
    write_line(address_of(1010, 0, 0), random_data(), '1, random_data(), '1, trial == 0 ? $realtime + 60.0 : 0);
    core_cycles(trial * 4 + 4);
    u_fab.snoop(line_of(1010), 2'(trial));
    wait_quiet();
  end

  // snoop answers and evictions ready together on the writeback channel
  fill_tracker(1100);
  u_fab.wb_ready_pct = 0;
  for (int i = 0; i < 4; i++) fetch_add(address_of(1200 + i, 0, 0), 3'd2, 32'd1);
  for (int i = 0; i < 4; i++) u_fab.snoop(line_of(1100 + model.depth - 1 - i), 2'(i));
  core_cycles(150);
  u_fab.wb_ready_pct = 100;
  wait_quiet();
endtask
