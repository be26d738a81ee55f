// wait for every snoop sent so far to be answered, and give the longest answer time
task automatic wait_snoops(int limit_cycles = 3000);
  longint start;
  start = u_fab.cycle;
  while (u_fab.snoops_open() > 0 && u_fab.cycle - start < limit_cycles) @(negedge core_clk);
  if (u_fab.snoops_open() > 0) model.fail($sformatf("%0d snoops unanswered after %0d cycles", u_fab.snoops_open(),
                                                    limit_cycles));
endtask

task automatic check_snoop_bound(string where, longint bound);
  if (u_fab.max_snoop_latency > bound) begin
    model.fail($sformatf("%s: a snoop took %0d core cycles to answer, bound %0d", where, u_fab.max_snoop_latency,
                         bound));
  end
  u_fab.max_snoop_latency = 0;
endtask

task automatic test_snoop();
  int owns;
  longint start;
  bit [31:0] status;
  realtime base;

  // every snoop kind against lines not held, clean and dirty
  for (int op = 0; op < 4; op++) begin
    u_fab.snoop(line_of(900 + op), 2'(op));
    fetch_add(address_of(10 + op, 0, 0), 3'd2, 32'd0);
    fetch_add(address_of(20 + op, 1, 0), 3'd3, 64'd5);
  end
  wait_quiet();
  for (int op = 0; op < 4; op++) begin
    u_fab.snoop(line_of(10 + op), 2'(op));
    u_fab.snoop(line_of(20 + op), 2'(op));
  end
  wait_snoops();
  owns = u_fab.own_requests;
  for (int op = 0; op < 4; op++) begin
    fetch_add(address_of(10 + op, 1, 4), 3'd2, 32'd1);
    fetch_add(address_of(20 + op, 0, 4), 3'd2, 32'd1);
  end
  wait_quiet();
  if (u_fab.own_requests - owns != 4) begin
    model.fail($sformatf("after two snoops of each kind, %0d lines were asked for again, expected 4",
                         u_fab.own_requests - owns));
  end
  check_snoop_bound("snoops to idle lines", 40);

  // O2: a snoop during a chain of atomics to one line
  for (int trial = 0; trial < 6; trial++) begin
    fetch_add(address_of(30, 0, 0), 3'd3, 64'd1);
    wait_quiet();
    for (int i = 0; i < 40; i++) fetch_add(address_of(30, trial % 2, 5'd8), 3'd3, 64'(i + 1));
    while (u_tl.queued() > 36 - 4 * trial) @(negedge link_clk);
    u_fab.snoop(line_of(30), 2'(trial % 4));
    wait_quiet();
    check_snoop_bound("snoop during a same-line chain", 40);
  end

  // O3 and R3: a snoop and a fill during a stream of atomics to one half
  for (int i = 0; i < 8; i++) write_half(address_of(40 + i, 0, 0), random_data(), '1);
  wait_quiet();
  for (int trial = 0; trial < 2; trial++) begin
    for (int i = 0; i < 240; i++) begin
      if (trial == 0) fetch_add(address_of(40, 0, 5'd0), 3'd3, 64'(i));
      else fetch_add(address_of(41 + i % 6, 0, 5'(8 * (i % 4))), 3'd3, 64'(i));
    end
    while (u_tl.queued() > 200) @(negedge link_clk);
    u_fab.snoop(line_of(47), 2'd2);
    u_fab.snoop(line_of(46), 2'd1);
    fetch_add(address_of(50 + trial, 0, 0), 3'd3, 64'd1);
    for (int i = 0; i < 40; i++) fetch_add(address_of(40, 0, 5'd0), 3'd3, 64'(i));
    wait_snoops();
    check_snoop_bound("snoop during a one-half stream", 48);
    wait_quiet();
  end

  // L2: a snoop in the cycle after a fill completes, also with the completion queue full
  for (int delay = 0; delay < 4; delay++) begin
    u_fab.snoop_after_fill(line_of(60 + delay), 2'(delay % 4), delay);
    fetch_add(address_of(60 + delay, delay % 2, 5'd16), 3'd3, 64'h100 + delay);
    fetch_add(address_of(60 + delay, 0, 5'd0), 3'd2, 32'd2);
    wait_quiet();
  end
  for (int i = 0; i < 4; i++) fetch_add(address_of(40 + i, 1, 0), 3'd2, 32'd1);
  wait_quiet();
  // the block spends the credits it holds, then fills its completion queue
  u_tl.credit_limit = 0;
  core_cycles(40);
  for (int i = 0; i < 64 + u_tl.completion_credits; i++) begin
    fetch_add(address_of(40 + i % 4, 1, 5'(4 * (i % 8))), 3'd2, 32'(i));
  end
  core_cycles(400);
  u_fab.snoop_after_fill(line_of(70), 2'd0, 0);
  fetch_add(address_of(70, 0, 0), 3'd3, 64'd77);
  core_cycles(300);
  read_status(status);
  if (status[22:16] != 64) model.fail($sformatf("STATUS %08h with 64 completions waiting for credits", status));
  u_tl.credit_limit = 1;
  u_tl.credit_pct = 5;
  wait_quiet();
  u_tl.credit_limit = 64;
  u_tl.credit_pct = 100;

  // a snoop to a pending line is held until the fill and the first operation
  u_fab.hold_line = line_of(80);
  u_fab.hold_line_enable = 1;
  fetch_add(address_of(80, 1, 5'd24), 3'd3, 64'd11);
  swap_expected(address_of(80, 1, 5'd24), 3'd3, 64'd12);
  core_cycles(200);
  u_fab.snoop(line_of(80), 2'd0);
  core_cycles(50);
  read_status(status);
  if (!status[6] || status[5:0] == 0) model.fail($sformatf("STATUS %08h while a snoop to a pending line is held", status));
  u_fab.hold_line_enable = 0;
  wait_quiet();
  read_status(status);
  if (status[6]) model.fail($sformatf("STATUS %08h shows a held snoop after every answer", status));

  // a snoop that meets an eviction in progress
  for (int i = 0; i < model.depth + 2; i++) write_half(address_of(100 + i, i % 2, 0), random_data(), '1);
  wait_quiet();
  u_fab.wb_ready_pct = 0;
  fetch_add(address_of(150, 0, 0), 3'd3, 64'd1);
  start = u_fab.cycle;
  while (!fab_wb_valid && u_fab.cycle - start < 1000) @(negedge core_clk);
  if (fab_wb_valid) begin
    u_fab.snoop(fab_wb_addr, 2'd0);
    core_cycles(30);
  end else begin
    model.fail("no eviction started with the tracker full");
  end
  u_fab.wb_ready_pct = 100;
  wait_quiet();

  // snoops with backpressure on the writeback channel and random fills
  u_fab.wb_ready_pct = 40;
  u_fab.own_ready_pct = 50;
  u_fab.fill_random_order = 1;
  u_fab.fill_gap_max = 6;
  for (int i = 0; i < 300; i++) begin
    random_request(12, 30);
    if (i % 10 == 0) u_fab.snoop(line_of(($urandom % 12)), 2'($urandom));
  end
  wait_quiet();
  u_fab.wb_ready_pct = 100;
  u_fab.own_ready_pct = 100;
endtask
