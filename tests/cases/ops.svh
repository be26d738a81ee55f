// every operation and size on the lines given
task automatic every_operation(int first_line, int count);
  for (int i = 0; i < count; i++) begin
    for (int half = 0; half < 2; half++) begin
      fetch_add(address_of(first_line + i, half, 5'd4), 3'd2, 32'hffff_fff0 + i);
      fetch_add(address_of(first_line + i, half, 5'd24), 3'd3, 64'hffff_ffff_ffff_fff8 + i);
      atomic(4'd1, 3'd2, address_of(first_line + i, half, 5'd28), 32'h1234_0000 + i, 0);
      atomic(4'd1, 3'd3, address_of(first_line + i, half, 5'd8), 64'h0bad_cafe_0000_0000 + i, 0);
      swap_expected(address_of(first_line + i, half, 5'd0), 3'd2, 32'h5a5a_0000 + i);
      atomic(4'd2, 3'd2, address_of(first_line + i, half, 5'd0), 32'h0000_0001, 32'h7777_7777);
      swap_expected(address_of(first_line + i, half, 5'd8), 3'd3, {$urandom, $urandom});
      atomic(4'd2, 3'd3, address_of(first_line + i, half, 5'd24), 64'h1, 64'h2);
      swap_expected(address_of(first_line + i, half, 5'd16), 3'd4, {$urandom, $urandom, $urandom, $urandom});
      atomic(4'd2, 3'd4, address_of(first_line + i, half, 5'd0), 128'h1, 128'h2);
      write_half(address_of(first_line + i, half, 0), random_data(), $urandom);
      write_half(address_of(first_line + i, half, 0), random_data(), 32'h0);
      write_half(address_of(first_line + i, half, 0), random_data(), '1);
    end
    write_line(address_of(first_line + i, 0, 0), random_data(), $urandom, random_data(), $urandom);
    write_line(address_of(first_line + i, 0, 0), random_data(), '1, random_data(), '1);
  end
endtask

// every unsupported combination, with framing errors
task automatic unsupported_requests(int line);
  for (int op = 4; op < 16; op++) raw_beat(4'(op), 3'd2, 0, address_of(line, 0, 0));
  for (int size = 0; size < 8; size++) begin
    if (size != 2 && size != 3) begin
      raw_beat(4'd0, 3'(size), 0, address_of(line, 0, 0));
      raw_beat(4'd1, 3'(size), 0, address_of(line, 1, 0));
    end
    if (size < 2 || size > 4) raw_beat(4'd2, 3'(size), 0, address_of(line, 0, 0));
    if (size != 5 && size != 6) raw_beat(4'd3, 3'(size), 0, address_of(line, 0, 0));
  end
  raw_beat(4'd0, 3'd2, 0, address_of(line, 0, 5'd2));
  raw_beat(4'd1, 3'd3, 0, address_of(line, 1, 5'd4));
  raw_beat(4'd2, 3'd2, 0, address_of(line, 0, 5'd1));
  raw_beat(4'd2, 3'd3, 0, address_of(line, 0, 5'd12));
  raw_beat(4'd2, 3'd4, 0, address_of(line, 1, 5'd8));
  raw_beat(4'd3, 3'd5, 0, address_of(line, 0, 5'd16));
  raw_beat(4'd0, 3'd2, 1, address_of(line, 0, 0));
  raw_beat(4'd3, 3'd5, 1, address_of(line, 0, 0));

  // line write framing
  raw_beat(4'd3, 3'd6, 1, address_of(line, 0, 0));
  raw_beat(4'd3, 3'd6, 0, address_of(line, 0, 0));
  fetch_add(address_of(line, 0, 0), 3'd2, 32'd5);
  raw_beat(4'd3, 3'd6, 0, address_of(line, 0, 0));
  raw_beat(4'd3, 3'd6, 0, address_of(line, 1, 0));
  write_line(address_of(line, 0, 0), random_data(), '1, random_data(), $urandom);
  write_line({line_of(line), 6'd32}, random_data(), '1, random_data(), '1);
  write_line(address_of(line, 0, 0), random_data(), $urandom, random_data(), $urandom, $realtime + 80.0);
  fetch_add(address_of(line, 1, 0), 3'd3, 64'd9);
endtask

task automatic test_ops();
  int depth;
  int unsigned id;
  int unsigned write_id;
  int unsigned tracked_id;
  int unsigned atomic_id;
  int answers;
  longint start;
  bit [31:0] status;

  depth = model.depth;

  // every operation, cold lines then owned ones
  every_operation(0, 4);
  wait_quiet();
  every_operation(0, 4);
  unsupported_requests(2);
  wait_quiet();

  // a line write whose second beat waits for a credit behind a cold miss
  for (int i = 0; i < 8; i++) fetch_add(address_of(120 + i, 0, 0), 3'd2, 32'd1);
  wait_quiet();
  core_cycles(100);
  fetch_add(address_of(130, 0, 0), 3'd3, 64'd7);
  for (int i = 0; i < 62; i++) fetch_add(address_of(121 + i % 7, i % 2, 5'(4 * (i % 8))), 3'd2, 32'(i));
  write_line(address_of(120, 0, 0), random_data(), '1, random_data(), '1);
  while (u_tl.queued() > 1) @(negedge link_clk);
  core_cycles(4);
  answers = u_fab.snoop_answers;
  u_fab.snoop(line_of(120), 2'd0);
  start = u_fab.cycle;
  while (u_fab.snoop_answers == answers || u_fab.snoops_open() > 0) begin
    @(negedge core_clk);
    if (u_fab.cycle - start > 2000) break;
  end
  if (u_tl.queued() == 0) begin
    model.fail("line write case not reached: the second beat went before the snoop was answered");
  end else if (u_fab.last_snoop_latency > 60) begin
    model.fail($sformatf("snoop to a line with a half-received line write answered after %0d cycles",
                         u_fab.last_snoop_latency));
  end
  wait_quiet();

  // retry: every entry waits for a fill
  u_fab.hold_fills = 1;
  for (int i = 0; i < depth; i++) fetch_add(address_of(400 + i, 0, 0), 3'd2, 32'd1);
  start = u_fab.cycle;
  while (u_fab.granted_entries() < depth && u_fab.cycle - start < 4000) @(negedge core_clk);
  if (u_fab.granted_entries() != depth) model.fail($sformatf("only %0d of %0d entries asked for ownership",
                                                             u_fab.granted_entries(), depth));
  core_cycles(20);
  write_id = request_counter + 1;
  write_half(address_of(500, 1, 0), random_data(), '1);
  tracked_id = request_counter + 1;
  write_half(address_of(401, 1, 0), random_data(), '1);
  atomic_id = request_counter + 1;
  fetch_add(address_of(501, 0, 0), 3'd3, 64'd1);
  write_line(address_of(502, 0, 0), random_data(), '1, random_data(), '1);
  start = u_fab.cycle;
  while (!model.status_of.exists(write_id) && u_fab.cycle - start < 2000) @(negedge core_clk);
  read_status(status);
  if (status[5:0] != 6'(depth)) model.fail($sformatf("STATUS %08h with every entry pending", status));
  if (!model.status_of.exists(write_id) || model.status_of[write_id] != STATUS_RETRY) begin
    model.fail("write to an untracked line with no FREE entry was not retried");
  end
  if (model.status_of.exists(tracked_id) || model.status_of.exists(atomic_id)) begin
    model.fail("a request to a pending line or an atomic completed before any fill");
  end
  u_fab.hold_fills = 0;
  wait_quiet();
  if (model.status_of[tracked_id] != STATUS_SUCCESS || model.status_of[atomic_id] != STATUS_SUCCESS) begin
    model.fail("write to a tracked line or an atomic was not performed");
  end
  check_idle_status("after the retry case");
endtask

// a request that meets the writes of up to four requests ahead of it on its half waits as an
// urgent head, and a line write, a request for the other half or one for its own half follows
// it. Dispatch is held off while each group is queued, so that its headers are read back to back
task automatic urgent_head_cases();
  int unsigned urgent_id;
  int waited;
  for (int i = 0; i < 8; i++) fetch_add(address_of(130 + i, 0, 0), 3'd3, 64'd0);
  wait_quiet();
  waited = 0;
  for (int writes = 1; writes <= 4; writes++) begin
    for (int half = 0; half < 2; half++) begin
      for (int behind = 0; behind < 3; behind++) begin
        u_ring.write_control(32'h0000_0026);
        for (int k = 0; k < writes; k++) fetch_add(address_of(130 + k, half, 5'd8), 3'd3, 64'(k + 1));
        urgent_id = request_counter + 1;
        fetch_add(address_of(134, half, 5'd16), 3'd3, 64'd1);
        case (behind)
          0: write_line(address_of(135, 0, 0), random_data(), $urandom, random_data(), $urandom);
          1: fetch_add(address_of(136, !half, 5'd0), 3'd3, 64'd2);
          default: fetch_add(address_of(137, half, 5'd0), 3'd3, 64'd3);
        endcase
        while (u_tl.queued() > 0) @(negedge link_clk);
        core_cycles(10);
        u_ring.write_control(32'h0000_0027);
        wait_quiet();
        if (event_latency.exists(urgent_id) && event_latency[urgent_id] > 6) waited++;
      end
    end
  end
  if (events_probed && waited == 0) model.fail("urgent head case not reached: no request waited for the writes ahead of it");
endtask

task automatic test_same_line();
  urgent_head_cases();

  for (int i = 0; i < 8; i++) fetch_add(address_of(i, 0, 0), 3'd2, 32'd1);
  wait_quiet();
  // back-to-back misses to one line
  for (int i = 0; i < 4; i++) begin
    fetch_add(address_of(100 + i, 0, 0), 3'd3, 64'd1);
    fetch_add(address_of(100 + i, 0, 0), 3'd3, 64'd2);
    atomic(4'd1, 3'd2, address_of(100 + i, 1, 4), 32'd3, 0);
    if (i > 1) write_line(address_of(100 + i, 0, 0), random_data(), $urandom, random_data(), $urandom);
  end
  wait_quiet();

  // same-half operations at distances 1 to 4, released together
  for (int i = 0; i < 6; i++) fetch_add(address_of(110 + i, 0, 0), 3'd3, 64'd0);
  wait_quiet();
  u_ring.write_control(32'h0000_0026);
  for (int distance = 1; distance <= 4; distance++) begin
    for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
      fetch_add(address_of(110, 0, 5'd8), 3'd3, 64'(distance * 16 + repeat_count));
      for (int k = 1; k < distance; k++) begin
        atomic(4'd1, 3'd2, address_of(110 + k, 0, 5'(4 * k)), 32'(k), 0);
      end
      if (repeat_count == 1) swap_expected(address_of(110, 0, 5'd8), 3'd3, 64'(distance));
      else if (repeat_count == 2) write_half(address_of(110, 0, 0), random_data(), 32'h0000_ff00);
    end
  end
  for (int distance = 1; distance <= 4; distance++) begin
    atomic(4'd2, 3'd4, address_of(111, 1, 5'd16), 128'(distance), 128'(distance + 1));
    for (int k = 1; k < distance; k++) fetch_add(address_of(111, 1, 5'(4 * k)), 3'd2, 32'(k));
    fetch_add(address_of(111, 1, 5'd16), 3'd3, 64'(distance));
  end
  while (u_tl.queued() > 0) @(negedge link_clk);
  core_cycles(30);
  u_ring.write_control(32'h0000_0027);
  wait_quiet();


  // chains on one target of every size, with line writes between
  u_ring.write_control(32'h0000_0026);
  for (int i = 0; i < 24; i++) begin
    case (i % 6)
      0: fetch_add(address_of(112, 1, 5'd16), 3'd2, 32'hffff_ffff);
      1: fetch_add(address_of(112, 1, 5'd16), 3'd3, 64'hffff_ffff);
      2: swap_expected(address_of(112, 1, 5'd16), 3'd4, {$urandom, $urandom, $urandom, $urandom});
      3: atomic(4'd1, 3'd2, address_of(112, 1, 5'd20), 32'(i), 0);
      4: write_line(address_of(112, 0, 0), random_data(), $urandom, random_data(), $urandom);
      default: atomic(4'd2, 3'd3, address_of(112, 1, 5'd16), 64'd0, 64'(i));
    endcase
  end
  while (u_tl.queued() > 0) @(negedge link_clk);
  core_cycles(30);
  u_ring.write_control(32'h0000_0027);
  wait_quiet();
endtask
