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

// a reset at a random point of the traffic, with an access waiting for the first cycle after it
task automatic reset_in_traffic(bit core, bit link, bit ring, int lines);
  start_traffic(lines, 25);
  #(200.0 + ($urandom % 4000) / 10.0);
  stop_traffic();
  #(($urandom % 100) / 10.0);
  assert_resets(core, link, ring);
  if (core) u_fab.snoop(line_of($urandom % lines), 2'($urandom));
  if (ring) u_ring.pass({1'b0, 1'b0, ring_station, 3'd0, 8'h01, 32'h0});
  fetch_add(address_of($urandom % lines, 0, 0), 3'd3, 64'd1);
  #100.0;
  release_resets();
  wait_quiet();
endtask

task automatic test_reset();
  bit [31:0] control;
  bit [31:0] status;
  int lines;
  longint start;

  lines = 12;
  control = 32'h0001_c331;

  // each reset alone in mid-traffic, with non-default control values
  for (int which = 0; which < 3; which++) begin
    for (int trial = 0; trial < 2; trial++) begin
      u_ring.write_control(control);
      reset_in_traffic(which == 0, which == 1, which == 2, lines);
      if (which == 2) begin
        check_register(8'h01, 32'h0000_0027, "CONTROL after a ring reset");
        u_ring.write_control(control);
      end
      for (int i = 0; i < 20; i++) random_request(lines, 25);
      wait_quiet();
      core_cycles(200);
      if (u_fab.held_entries() > model.depth - 3) begin
        model.fail($sformatf("FREE_TARGET 3 not kept after reset %0d: %0d entries held", which,
                             u_fab.held_entries()));
      end
      check_idle_status("after a reset in traffic");
    end
  end

  // L3: a core reset of an idle block holding dirty lines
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

  // review case 5: a link reset while a line waits for its fill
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
      for (int i = 0; i < 64; i++) fetch_add(address_of(40 + i % 4, 1, 5'(8 * (i % 4))), 3'd3, 64'(i));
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

  // resets together and in pairs, at the minimum length, from traffic
  for (int which = 0; which < 4; which++) begin
    reset_in_traffic(which != 2, which != 1, which != 0, lines);
    if (which != 0) u_ring.write_control(control);
    wait_quiet();
  end
  u_ring.write_control(32'h0000_0027);
  for (int i = 0; i < 20; i++) random_request(lines, 25);
  wait_quiet();
  check_idle_status("after resets together");
endtask
