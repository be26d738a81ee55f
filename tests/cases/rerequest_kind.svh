// an atomic left behind by a snoop asks for its line with its own kind, from every entry
task automatic test_rerequest_kind();
  bit [45:0] line;
  int unsigned write_id;
  longint start;
  bit [63:0] entries_seen;
  amo_line state;

  // Every line is given up and none is evicted, so that each trial takes the
  // lowest free entry and the request made again comes from every entry in turn.
  wait_quiet();
  for (int i = 0; i < 64; i++) if (u_fab.entry_state[i] != LINE_FREE) u_fab.snoop(u_fab.entry_line[i], 2'd0);
  wait_snoops();
  wait_quiet();
  u_ring.write_control(32'h0000_0007);
  entries_seen = 0;

  for (int trial = 0; trial < model.depth; trial++) begin
    line = line_of(60 + trial);

    // a write and an atomic to a line whose fill is held
    u_fab.hold_line = line;
    u_fab.hold_line_enable = 1;
    if (trial % 2 == 0) write_line(address_of(60 + trial, 0, 0), random_data(), '1, random_data(), '1);
    else write_half(address_of(60 + trial, 1, 0), random_data(), '1);
    write_id = request_counter;
    fetch_add(address_of(60 + trial, 0, 5'd8), 3'd3, 64'd5);
    start = u_fab.cycle;
    while (!u_fab.own_cycle.exists(line) && u_fab.cycle - start < 1000) @(negedge core_clk);
    core_cycles(60);

    // snoop while pending, then the fill
    u_fab.wb_beats_allowed = 0;
    u_fab.snoop(line, 2'd0);
    core_cycles(20);
    u_fab.hold_line_enable = 0;

    // The answer waits on the channel until the write's completion has been seen, so the
    // atomic is the only request that waits for the line when it is asked for again.
    start = u_fab.cycle;
    while (!u_tl.completion_time.exists(write_id) && u_fab.cycle - start < 2000) @(negedge core_clk);
    if (!u_tl.completion_time.exists(write_id)) model.fail($sformatf("write %06h to line %012h did not complete", write_id, line));
    core_cycles(10);
    u_fab.wb_beats_allowed = -1;
    wait_quiet();
    if (u_fab.own_cycle[line] <= u_fab.answer_cycle[line]) begin
      model.fail($sformatf("line %012h was not asked for again after the snoop took it", line));
    end
    state = model.get_line(line);
    if (state.state != LINE_FREE) entries_seen[state.entry] = 1;
  end

  // the case must have asked again from each entry of the tracker
  if ($countones(entries_seen) != model.depth) begin
    model.fail($sformatf("requests made again from %0d of %0d entries (%h)", $countones(entries_seen), model.depth, entries_seen));
  end
  u_ring.write_control(32'h0000_0027);
  wait_quiet();
endtask
