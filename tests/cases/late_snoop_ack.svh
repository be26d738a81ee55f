// a write performed on a line asked for again while a snoop held on its give-up waits
task automatic test_late_snoop_ack();
  bit [45:0] line;
  int unsigned write_id;
  longint start;

  for (int trial = 0; trial < 2; trial++) begin
    line = line_of(40 + trial);

    // dirty lines for background eviction, enough to keep it going past the answer
    for (int i = 0; i < 18; i++) fetch_add(address_of(100 + 20 * trial + i, i % 2, 0), 3'd3, 64'd1);
    wait_quiet();

    // a half write waits behind the first write to the line, whose fill is held
    u_fab.wb_beats_allowed = 0;
    u_fab.hold_line = line;
    u_fab.hold_line_enable = 1;
    write_half(address_of(40 + trial, 0, 0), random_data(), '1);
    write_half(address_of(40 + trial, 1, 0), random_data(), '1);
    write_id = request_counter;
    start = u_fab.cycle;
    while (!u_fab.own_cycle.exists(line) && u_fab.cycle - start < 1000) @(negedge core_clk);
    core_cycles(60);

    // the invalidating snoop is held on the pending line, the second waits behind it
    u_fab.snoop(line, 2'd2);
    u_fab.snoop(line, 2'd3);
    core_cycles(20);

    // evictions stand on the stopped channel ahead of the answer
    u_ring.write_control(32'h0000_00f7);
    core_cycles(100);
    u_fab.hold_line_enable = 0;
    core_cycles(40);

    // The channel takes one beat at a time up to the answer's last beat, so evictions stay
    // queued behind it and the SNOOP_ACK of the second snoop waits past the write.
    start = u_fab.cycle;
    while (!u_fab.answer_cycle.exists(line) && u_fab.cycle - start < 2000) begin
      u_fab.wb_beats_allowed = 1;
      while (u_fab.wb_beats_allowed > 0 && u_fab.cycle - start < 2000) @(negedge core_clk);
      core_cycles(6);
    end

    // the line is asked for again and the write performs
    start = u_fab.cycle;
    while (!u_tl.completion_time.exists(write_id) && u_fab.cycle - start < 2000) @(negedge core_clk);
    if (!(u_fab.answer_cycle.exists(line) && u_tl.completion_time.exists(write_id) && u_fab.snoops_open() == 1)) begin
      model.fail($sformatf("line %012h: the second snoop was answered before the write completed", line));
    end
    core_cycles(20);

    // the line is given up to background eviction or to a snoop, with the write's bytes
    if (trial == 1) u_ring.write_control(32'h0000_0027);
    u_fab.wb_beats_allowed = -1;
    wait_snoops();
    u_fab.snoop(line, 2'd0);
    wait_quiet();
    u_ring.write_control(32'h0000_0027);
    wait_quiet();
  end
endtask
