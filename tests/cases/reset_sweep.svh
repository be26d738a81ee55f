// one reset pulse at a time offset from now, with an access waiting for the first cycle after it
task automatic reset_at(bit core, bit link, bit ring, realtime offset_ns, int lines);
  #(offset_ns);
  assert_resets(core, link, ring);
  fetch_add(address_of($urandom % lines, $urandom, 5'd8), 3'd3, 64'd1);
  if (core) u_fab.snoop(line_of($urandom % lines), 2'($urandom));
  if (ring) u_ring.pass({1'b0, 1'b0, ring_station, 3'd0, 8'h00, 32'h0});
  #100.0;
  release_resets();
  wait_quiet();
endtask

task automatic warm(int lines);
  for (int i = 0; i < lines; i++) fetch_add(address_of(i, 0, 0), 3'd2, 32'd0);
  wait_quiet();
  core_cycles(20);
endtask

task automatic test_reset_sweep();
  int lines;
  int steps;
  realtime edge_ns;
  bit [31:0] control;
  longint start;

  lines = 8;
  if (!$value$plusargs("steps=%d", steps)) steps = 24;
  warm(lines);

  // a request crossing from the link into the core, each reset in each cycle of it
  for (int which = 0; which < 4; which++) begin
    for (int step = 0; step < steps; step++) begin
      real period;
      period = (which == 1) ? link_period_ns : core_period_ns;
      @(negedge link_clk);
      fetch_add(address_of(step % lines, step % 2, 5'd16), 3'd3, 64'(step));
      while (u_tl.queued() > 0) @(negedge link_clk);
      reset_at(which == 0 || which == 3, which == 1 || which == 3, which == 2 || which == 3,
               step * period + 0.3, lines);
      warm(lines);
    end
  end

  // L5: each reset around the edge that takes a fill beat, a snoop or a ring frame
  for (int offset = -2; offset < 3; offset++) begin
    fetch_add(address_of(100 + offset + 2, 0, 0), 3'd3, 64'd1);
    start = u_fab.cycle;
    while (u_fab.last_own_cycle < start && u_fab.cycle - start < 500) @(negedge core_clk);
    core_cycles(118 + offset);
    reset_at(1, 0, 0, 0.4, lines);
    warm(lines);
    u_fab.snoop(line_of(offset + 2), 2'd0);
    reset_at(1, 0, 0, (offset + 2) * core_period_ns + 0.2, lines);
    warm(lines);
    u_ring.pass({1'b0, 1'b0, ring_station, 3'd0, 8'h00, 32'h0});
    @(negedge ring_clk);
    reset_at(0, 0, 1, (offset + 2) * ring_period_ns + 3.0, lines);
  end

  // a register write crossing into the core and link, each reset in each cycle of it
  for (int which = 0; which < 3; which++) begin
    for (int step = -2; step < 12; step += 2) begin
      control = {14'd0, 10'($urandom), 8'h27};
      u_ring.write_register(8'h01, control);
      reset_at(which == 0, which == 1, which == 2, (step + 2) * ring_period_ns + 1.0, lines);
      u_ring.write_control(which == 2 ? 32'h0000_0027 : control);
      for (int i = 0; i < 4; i++) random_request(lines, 30);
      wait_quiet();
    end
  end
  u_ring.write_control(32'h0000_0027);
  check_idle_status("after the reset sweep");
endtask
