bit traffic_on;

task automatic start_traffic(int lines, int write_pct);
  traffic_on = 1;
  fork
    while (traffic_on) begin
      if (u_tl.queued() < 8) random_request(lines, write_pct);
      @(negedge link_clk);
    end
  join_none
endtask

task automatic stop_traffic();
  traffic_on = 0;
  @(negedge link_clk);
  @(negedge link_clk);
endtask

// a minimum-length pulse of the chosen resets, an access waiting for the first cycle after it
task automatic reset_pulse_with_access(bit core, bit link, bit ring, int lines);
  assert_resets(core, link, ring);
  fetch_add(address_of($urandom % lines, $urandom, 5'd8), 3'd3, 64'd1);
  if (core) u_fab.snoop(line_of($urandom % lines), 2'($urandom));
  if (ring) u_ring.pass({1'b0, 1'b0, ring_station, 3'd0, 8'h01, 32'h0});
  #100.0;
  release_resets();
  wait_quiet();
endtask

task automatic warm(int lines);
  for (int i = 0; i < lines; i++) fetch_add(address_of(i, 0, 0), 3'd2, 32'd0);
  wait_quiet();
  core_cycles(20);
endtask

task automatic after_reset_checks(bit ring, bit [31:0] control, int lines, string where);
  if (ring) begin
    check_register(8'h01, 32'h0000_0027, where);
    u_ring.write_control(control);
  end
  for (int i = 0; i < 20; i++) random_request(lines, 25);
  wait_quiet();
  core_cycles(200);
  if (u_fab.held_entries() > model.depth - int'(control[7:4])) begin
    model.fail($sformatf("%s: FREE_TARGET %0d not kept, %0d entries held", where, control[7:4], u_fab.held_entries()));
  end
  check_idle_status(where);
endtask

// each reset in mid-traffic, with non-default control values
task automatic reset_in_traffic(bit core, bit link, bit ring, int trials);
  bit [31:0] control;
  control = 32'h0001_c331;
  u_ring.write_control(control);
  for (int trial = 0; trial < trials; trial++) begin
    start_traffic(12, 25);
    #(200.0 + ($urandom % 4000) / 10.0);
    stop_traffic();
    #(($urandom % 100) / 10.0);
    reset_pulse_with_access(core, link, ring, 12);
    after_reset_checks(ring, control, 12, "after a reset in traffic");
  end
  u_ring.write_control(32'h0000_0027);
endtask

// a request crossing into the core and its completion crossing back, a reset in each cycle of them
task automatic crossing_sweep(bit core, bit link, bit ring, int steps, int stride);
  real period;
  period = link ? link_period_ns : core_period_ns;
  warm(8);
  for (int step = 0; step < steps; step += stride) begin
    @(negedge link_clk);
    if (step % 2 == 0) fetch_add(address_of(step % 8, step % 4 / 2, 5'd16), 3'd3, 64'(step));
    else fetch_add(address_of(1000 + step, 0, 0), 3'd3, 64'(step));
    while (u_tl.queued() > 0) @(negedge link_clk);
    #(step * period + 0.3);
    reset_pulse_with_access(core, link, ring, 8);
    if (core) warm(8);
  end
endtask

// a register write crossing into the core and link domains, a reset in each ring cycle of it
task automatic register_sweep(bit core, bit link, bit ring);
  bit [31:0] control;
  for (int step = -2; step < 12; step += 2) begin
    control = {14'd0, 10'($urandom), 8'h27};
    u_ring.write_register(8'h01, control);
    #((step + 2) * ring_period_ns + 1.0);
    reset_pulse_with_access(core, link, ring, 8);
    u_ring.write_control(ring ? 32'h0000_0027 : control);
    for (int i = 0; i < 4; i++) random_request(8, 30);
    wait_quiet();
  end
  u_ring.write_control(32'h0000_0027);
endtask

// every entry but four waits for its fill while requests stream to the four owned lines, and a
// link reset drops the waiters; the fills are let go at a swept time around the reset, so lines
// are filled before it, while the queues are in reset and after it. Every line must then be
// held clean: a snoop answers with its data and a request completes without a new ownership request.
bit stream_on;

task automatic fill_across_link_reset();
  int lines;
  int first;
  longint start;
  lines = model.depth - 4;
  for (int trial = 0; trial < 5; trial++) begin
    int offset;
    offset = -40 + 40 * trial;
    first = 1400 + 40 * trial;
    pulse_reset(1, 0, 0);
    wait_ready();
    warm(4);
    u_fab.hold_fills = 1;
    for (int i = 0; i < lines; i++) fetch_add(address_of(first + i, i % 2, 5'd8), 3'(2 + i % 2), 64'(i + 1));
    start = u_fab.cycle;
    while (u_fab.granted_entries() < lines && u_fab.cycle - start < 2000) @(negedge core_clk);
    if (u_fab.granted_entries() != lines) begin
      model.fail($sformatf("%0d of %0d cold lines asked for before the link reset", u_fab.granted_entries(), lines));
    end

    stream_on = 1;
    fork
      for (int k = 0; stream_on && k < 400; k++) begin
        if (u_tl.queued() < 4) fetch_add(address_of(k % 4, k % 2, 5'(8 * (k % 4))), 3'd3, 64'(k));
        @(negedge link_clk);
      end
    join_none
    core_cycles(20);
    if (offset < 0) begin
      u_fab.hold_fills = 0;
      core_cycles(-offset);
      pulse_reset(0, 1, 0);
    end else begin
      assert_resets(0, 1, 0);
      fork
        begin
          core_cycles(offset);
          u_fab.hold_fills = 0;
        end
      join_none
      #100.0;
      release_resets();
    end
    stream_on = 0;
    wait_ready();
    while (u_fab.hold_fills) @(negedge core_clk);
    wait_quiet();

    for (int i = 0; i < lines; i++) u_fab.snoop(line_of(first + i), 2'd3);
    wait_quiet();
    for (int i = 0; i < lines; i++) fetch_add(address_of(first + i, 1 - i % 2, 5'd16), 3'd3, 64'd9);
    wait_quiet();
    check_idle_status("after fills across a link reset");
  end
endtask

task automatic test_reset_link();
  longint start;
  bit [31:0] status;

  fill_across_link_reset();

  reset_in_traffic(0, 1, 0, 3);

  // a link reset while a line waits for its fill
  warm(4);
  for (int trial = 0; trial < 2; trial++) begin
    bit [45:0] line;
    line = line_of(60 + trial);
    u_fab.hold_line = line;
    u_fab.hold_line_enable = 1;
    fetch_add(address_of(60 + trial, 0, 0), 3'd3, 64'd5);
    start = u_fab.cycle;
    while (u_fab.granted_entries() == 0 && u_fab.cycle - start < 1000) @(negedge core_clk);
    core_cycles(10);
    pulse_reset(0, 1, 0);
    wait_ready();
    if (trial == 0) begin
      u_fab.hold_line_enable = 0;
      core_cycles(200);
      u_fab.snoop(line, 2'd0);
      wait_quiet();
      fetch_add(address_of(60 + trial, 1, 0), 3'd3, 64'd6);
    end else begin
      u_tl.credit_limit = 0;
      core_cycles(20);
      for (int i = 0; i < 64 + u_tl.completion_credits; i++) begin
        fetch_add(address_of(i % 4, 1, 5'(8 * (i % 4))), 3'd3, 64'(i));
      end
      core_cycles(400);
      fetch_add(address_of(60 + trial, 1, 0), 3'd3, 64'd6);
      core_cycles(100);
      u_fab.hold_line_enable = 0;
      core_cycles(200);
      u_fab.snoop(line, 2'd0);
      core_cycles(100);
      u_tl.credit_limit = 64;
    end
    wait_quiet();
  end

  // a link reset while the fabric takes no ownership request, so that the last of six
  // cold misses has not yet left its tracker entry
  for (int trial = 0; trial < 2; trial++) begin
    u_fab.own_ready_pct = 0;
    for (int i = 0; i < 6; i++) fetch_add(address_of(70 + 8 * trial + i, i % 2, 0), 3'd3, 64'd7);
    start = u_fab.cycle;
    while (!fab_own_valid && u_fab.cycle - start < 1000) @(negedge core_clk);
    if (!fab_own_valid) model.fail("no ownership request for a cold line");
    core_cycles(30 + 10 * trial);
    pulse_reset(0, 1, 0);
    wait_ready();
    u_fab.own_ready_pct = 100;
    wait_quiet();
    core_cycles(200);
    check_idle_status("after a link reset with ownership requests not taken");
    for (int i = 0; i < 6; i++) fetch_add(address_of(70 + 8 * trial + i, 1 - i % 2, 0), 3'd3, 64'd8);
    wait_quiet();
    check_idle_status("after requests to the lines whose ownership requests a link reset held");
  end

  // the same with a cold miss in every tracker entry, first from an empty tracker and then
  // with the lines of the requests that had left still held, so that other entries are
  // taken first
  pulse_reset(1, 0, 0);
  wait_ready();
  for (int round = 0; round < 2; round++) begin
    u_fab.own_ready_pct = 0;
    for (int i = 0; i < model.depth; i++) fetch_add(address_of(200 + 64 * round + i, i % 2, 5'd8), 3'd3, 64'd3);
    start = u_fab.cycle;
    do begin
      core_cycles(100);
      read_status(status);
    end while (status[5:0] != 6'(model.depth) && u_fab.cycle - start < 4000);
    core_cycles(200);
    read_status(status);
    if (status[5:0] != 6'(model.depth) || model.pending_requests() != model.depth) begin
      model.fail($sformatf("STATUS %08h with %0d requests open before the link reset, expected all %0d entries waiting for ownership",
                           status, model.pending_requests(), model.depth));
    end
    pulse_reset(0, 1, 0);
    wait_ready();
    u_fab.own_ready_pct = 100;
    wait_quiet();
    core_cycles(200);
    check_idle_status($sformatf("after a link reset with a cold miss in every entry, round %0d", round));
  end
  for (int round = 0; round < 2; round++) begin
    for (int i = 0; i < model.depth; i++) fetch_add(address_of(200 + 64 * round + i, 1 - i % 2, 5'd16), 3'd3, 64'd4);
  end
  wait_quiet();
  check_idle_status("after requests to the lines of those cold misses");

  crossing_sweep(0, 1, 0, 30, 1);
  register_sweep(0, 1, 0);
  check_idle_status("after the link resets");
endtask

task automatic test_reset_core();
  longint start;

  reset_in_traffic(1, 0, 0, 3);

  // a core reset of an idle block holding dirty lines
  for (int i = 0; i < 6; i++) write_line(address_of(40 + i, 0, 0), random_data(), '1, random_data(), '1);
  wait_quiet();
  core_cycles(600);
  pulse_reset(1, 0, 0);
  wait_ready();
  for (int i = 0; i < 6; i++) u_fab.snoop(line_of(40 + i), 2'd0);
  wait_quiet();
  for (int i = 0; i < 6; i++) atomic(4'd2, 3'd4, address_of(40 + i, i % 2, 5'd16), 128'd0, 128'd1);
  wait_quiet();
  check_idle_status("after a core reset of an idle block");

  // around the edges that take a fill beat and a snoop
  for (int offset = -2; offset < 3; offset++) begin
    fetch_add(address_of(100 + offset + 2, 0, 0), 3'd3, 64'd1);
    start = u_fab.cycle;
    while (u_fab.last_own_cycle < start && u_fab.cycle - start < 500) @(negedge core_clk);
    core_cycles(118 + offset);
    #0.4;
    reset_pulse_with_access(1, 0, 0, 8);
    warm(4);
    u_fab.snoop(line_of(offset + 2), 2'd0);
    #((offset + 2) * core_period_ns + 0.2);
    reset_pulse_with_access(1, 0, 0, 8);
  end

  crossing_sweep(1, 0, 0, 30, 1);
  register_sweep(1, 0, 0);
  check_idle_status("after the core resets");
endtask

task automatic test_reset_ring();
  reset_in_traffic(0, 0, 1, 3);

  // around the edge that takes a ring frame
  for (int offset = -2; offset < 4; offset++) begin
    u_ring.pass({1'b0, 1'b0, ring_station, 3'd0, 8'h00, 32'h0});
    u_ring.pass({1'b0, 1'b1, ring_station + 3'd1, 3'd0, 8'h01, 32'h0});
    @(negedge ring_clk);
    #((offset + 2) * ring_period_ns + 3.0);
    reset_pulse_with_access(0, 0, 1, 8);
    check_register(8'h01, 32'h0000_0027, "CONTROL after a ring reset");
  end

  register_sweep(0, 0, 1);
  check_idle_status("after the ring resets");
endtask

task automatic test_reset_all();
  bit [31:0] control;
  control = 32'h0001_c331;

  // together and in pairs, from random traffic
  for (int which = 0; which < 4; which++) begin
    u_ring.write_control(control);
    start_traffic(12, 25);
    #(300.0 + ($urandom % 6000) / 10.0);
    stop_traffic();
    reset_pulse_with_access(which != 2, which != 1, which != 0, 12);
    after_reset_checks(which != 0, control, 12, "after resets together");
  end
  crossing_sweep(1, 1, 1, 24, 3);
  u_ring.write_control(32'h0000_0027);
  check_idle_status("after resets together");
endtask
