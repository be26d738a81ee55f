task automatic check_register(bit [7:0] number, bit [31:0] expected, string what);
  bit [31:0] value;
  u_ring.read_register(number, value);
  if (value != expected) model.fail($sformatf("%s: register %02h reads %08h, expected %08h", what, number, value,
                                              expected));
endtask

task automatic read_counters(output bit [31:0] counters[3]);
  repeat (12) @(negedge ring_clk);
  for (int i = 0; i < 3; i++) u_ring.read_register(8'(3 + i), counters[i]);
endtask

// CONTROL written in every ring cycle, so that each crossing launches a copy as soon as
// its handshake allows
bit control_streaming;

task automatic stream_control();
  int written;
  written = 0;
  while (control_streaming) begin
    while (u_ring.queue.size() < 4) begin
      u_ring.pass({1'b0, 1'b1, ring_station, 3'd0, 8'h01, (written % 2 == 0) ? 32'h0000_0023 : 32'h0000_0027});
      written++;
    end
    @(negedge ring_clk);
  end
endtask

// A link reset under that stream, at other clock periods. The link domain's copy must
// arrive while the writes go on, or tl_ready stays low. The second trial releases the
// reset one ring_clk period later against link_clk, so that copies launched in every ring
// cycle meet the link side's samples at both parities.
task automatic link_reset_at_ratio(real ring_ns, real link_ns);
  realtime start;
  ring_period_ns = ring_ns;
  link_period_ns = link_ns;
  repeat (4) @(negedge ring_clk);
  for (int shift = 0; shift < 2; shift++) begin
    control_streaming = 1;
    fork
      stream_control();
    join_none
    repeat (20) @(negedge ring_clk);
    assert_resets(0, 1, 0);
    #100;
    @(negedge link_clk);
    #(0.1 + shift * ring_ns);
    release_resets();
    start = $realtime;
    while (!(tl_ready && u_tl.credits > 0) && $realtime - start < 1000) @(negedge link_clk);
    if (!tl_ready) begin
      model.fail($sformatf("tl_ready still low 1000 ns after a link reset with ring_clk at %0.2f ns and link_clk at %0.2f ns",
                           ring_ns, link_ns));
    end
    control_streaming = 0;
    while (u_ring.queue.size() > 0) @(negedge ring_clk);
    repeat (4) @(negedge ring_clk);
  end
  ring_period_ns = 10.0;
  link_period_ns = 1.0;
  u_ring.write_control(32'h0000_0027);
  check_register(8'h01, 32'h0000_0027, $sformatf("CONTROL after the stream at %0.2f ns", ring_ns));
  every_operation(8, 1);
  wait_quiet();
endtask

task automatic test_ring();
  bit [31:0] value;
  bit [31:0] start_count[3];
  bit [31:0] end_count[3];
  int completions;
  int retries;
  int unsupported;
  longint start;
  int evictions;

  // forwarding: other stations, answered frames, back to back
  for (int i = 0; i < 40; i++) begin
    bit [2:0] station;
    station = $urandom;
    if (i % 4 == 0) u_ring.pass({1'b1, 1'($urandom), ring_station, 3'($urandom), 8'($urandom), $urandom});
    else if (station != ring_station) u_ring.pass({1'b0, 1'($urandom), station, 3'($urandom), 8'($urandom), $urandom});
    else u_ring.pass({1'b0, 1'b0, station, 3'($urandom), 8'h00, $urandom});
  end
  repeat (50) @(negedge ring_clk);

  // every register
  check_register(8'h00, {16'h5341, 8'(model.depth), 5'd0, ring_station}, "ID");
  check_register(8'h01, 32'h0000_0027, "CONTROL at reset");
  check_register(8'h02, 32'h0, "STATUS at reset");
  for (int number = 3; number < 6; number++) check_register(8'(number), 32'h0, "counter at reset");
  for (int number = 6; number < 256; number += 37) check_register(8'(number), 32'h0, "unused register");
  u_ring.write_register(8'h01, 32'hffff_ffff);
  check_register(8'h01, 32'h0003_fff7, "CONTROL after writing ones");
  u_ring.write_register(8'h01, 32'h0000_0000);
  check_register(8'h01, 32'h0000_0000, "CONTROL after writing zeros");
  u_ring.write_register(8'h01, 32'h0000_0027);
  for (int number = 0; number < 8; number++) begin
    if (number != 1) u_ring.write_register(8'(number), $urandom);
  end
  check_register(8'h00, {16'h5341, 8'(model.depth), 5'd0, ring_station}, "ID after a write");
  check_register(8'h02, 32'h0, "STATUS after a write");
  for (int number = 3; number < 8; number++) check_register(8'(number), 32'h0, "read-only register after a write");
  check_register(8'h01, 32'h0000_0027, "CONTROL after writes elsewhere");

  // counters and COMPLETER_ID
  u_ring.write_control(32'h0002_a527);
  read_counters(start_count);
  completions = model.completions;
  retries = model.retries;
  unsupported = model.unsupported;
  every_operation(0, 2);
  unsupported_requests(3);
  wait_quiet();
  read_counters(end_count);
  completions = model.completions - completions;
  retries = model.retries - retries;
  unsupported = model.unsupported - unsupported;
  if (end_count[0] - start_count[0] != completions || end_count[1] - start_count[1] != retries
      || end_count[2] - start_count[2] != unsupported) begin
    model.fail($sformatf("counters moved by %0d, %0d, %0d for %0d completions, %0d retries, %0d unsupported",
                         end_count[0] - start_count[0], end_count[1] - start_count[1], end_count[2] - start_count[2], completions,
                         retries, unsupported));
  end
  check_idle_status("after every operation");

  // DISPATCH_EN holds requests in the queue
  u_ring.write_control(32'h0001_5a26);
  completions = model.completions;
  for (int i = 0; i < 10; i++) fetch_add(address_of(i % 2, i % 2, 0), 3'd2, 32'd1);
  repeat (60) @(negedge ring_clk);
  if (model.completions != completions) model.fail("a request completed with DISPATCH_EN at 0");
  u_ring.read_register(8'h02, value);
  if (value[14:8] != 10) model.fail($sformatf("STATUS %08h with 10 requests held in the queue", value));
  u_ring.write_control(32'h0001_5a27);
  wait_quiet();

  // the gate controls change no result
  u_ring.write_control(32'h0000_0021);
  every_operation(4, 2);
  wait_quiet();
  u_ring.write_control(32'h0000_0023);
  every_operation(4, 1);
  wait_quiet();
  u_ring.write_control(32'h0000_0025);
  every_operation(6, 1);
  wait_quiet();

  // FREE_TARGET 0: eviction on demand only
  u_ring.write_control(32'h0000_0007);
  evictions = u_fab.evictions;
  for (int i = 0; i < model.depth; i++) fetch_add(address_of(100 + i, 0, 0), 3'd2, 32'd1);
  wait_quiet();
  core_cycles(300);
  check_idle_status("with FREE_TARGET 0");
  if (u_fab.held_entries() != model.depth) begin
    model.fail($sformatf("FREE_TARGET 0 left %0d of %0d entries held", u_fab.held_entries(), model.depth));
  end

  // each bit of FREE_TARGET, from a full tracker
  for (int target = 1; target <= 8; target = target * 2) begin
    u_ring.write_control(32'h0000_0007);
    for (int i = 0; i < model.depth; i++) fetch_add(address_of(1000 + 100 * target + i, 1, 0), 3'd2, 32'd1);
    wait_quiet();
    core_cycles(300);
    if (u_fab.held_entries() != model.depth) begin
      model.fail($sformatf("FREE_TARGET 0 left %0d of %0d entries held", u_fab.held_entries(), model.depth));
    end
    u_ring.write_control({24'd0, 4'(target), 4'h7});
    core_cycles(300);
    if (u_fab.held_entries() > model.depth - target) begin
      model.fail($sformatf("FREE_TARGET %0d left %0d of %0d entries held", target, u_fab.held_entries(), model.depth));
    end
    check_idle_status($sformatf("with FREE_TARGET %0d", target));
  end
  u_ring.write_control(32'h0000_0027);

  // the crossings at ring_clk equal to, twice and four times link_clk, and with link_clk slowed
  link_reset_at_ratio(1.0, 1.0);
  link_reset_at_ratio(0.5, 1.0);
  link_reset_at_ratio(0.25, 1.0);
  link_reset_at_ratio(1.0, 2.0);
endtask
