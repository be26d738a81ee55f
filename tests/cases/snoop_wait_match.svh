// a line that its snoop found not held is asked for only after that snoop's answer
task automatic check_ask_after_answer(bit [45:0] line);
  if (!u_fab.answer_cycle.exists(line) || !u_fab.own_cycle.exists(line)) begin
    model.fail($sformatf("line %012h: no snoop answer or no ownership request", line));
  end else if (u_fab.own_cycle[line] < u_fab.answer_cycle[line]) begin
    model.fail($sformatf("line %012h asked for at cycle %0d, before the answer to its snoop at cycle %0d", line,
                         u_fab.own_cycle[line], u_fab.answer_cycle[line]));
  end
endtask

// a snoop that finds its line not held waits behind a data answer to another line, and an
// atomic to its line arrives meanwhile
task automatic snoop_behind_answer(int index, bit [1:0] op);
  bit [45:0] line;
  longint start;
  line = line_of(index + 1);
  fetch_add(address_of(index, 0, 0), 3'd3, 64'd1);
  wait_quiet();

  u_fab.wb_beats_allowed = 0;
  u_fab.snoop(line_of(index), 2'd3);
  u_fab.snoop(line, op);
  start = u_fab.cycle;
  while (!(u_fab.snoops_taken.size() == 2 && u_fab.snoops_taken[1].judged) && u_fab.cycle - start < 500) begin
    @(negedge core_clk);
  end
  if (!(u_fab.snoops_taken.size() == 2 && u_fab.snoops_taken[1].unheld)) begin
    model.fail($sformatf("snoop kind %0d to line %012h did not wait behind the answer to line %012h", op, line,
                         line_of(index)));
  end

  fetch_add(address_of(index + 1, 1, 5'd8), 3'd3, 64'd7);
  core_cycles(400);
  u_fab.wb_beats_allowed = -1;
  wait_quiet();
  check_ask_after_answer(line);
endtask

// the same behind evictions that stand on the stopped writeback channel
task automatic snoop_behind_evictions(int index, bit [1:0] op);
  bit [45:0] line;
  line = line_of(index + 20);
  for (int i = 0; i < 14; i++) write_half(address_of(index + i, i % 2, 0), random_data(), '1);
  wait_quiet();

  u_fab.wb_beats_allowed = 0;
  u_ring.write_control(32'h0000_00f7);
  core_cycles(100);
  if (!fab_wb_valid || fab_wb_kind[1]) model.fail("no eviction waits on the stopped writeback channel");
  u_fab.snoop(line, op);
  core_cycles(30);

  fetch_add(address_of(index + 20, 0, 5'd16), 3'd3, 64'd9);
  core_cycles(400);
  u_fab.wb_beats_allowed = -1;
  wait_quiet();
  check_ask_after_answer(line);
  u_ring.write_control(32'h0000_0027);
  wait_quiet();
endtask

task automatic test_snoop_wait_match();
  for (int op = 0; op < 4; op++) snoop_behind_answer(10 * op, 2'(op));
  snoop_behind_evictions(100, 2'd0);
  snoop_behind_evictions(200, 2'd3);
endtask
