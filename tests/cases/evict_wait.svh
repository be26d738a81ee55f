// Requests to every held line while evictions wait on the stopped writeback channel, the
// oldest at the pins and later ones behind it. A line whose eviction has started is asked
// for again only after the eviction's last beat has been taken.
task automatic requests_behind_evictions(int index, int beats);
  int lines;
  bit [45:0] line;
  bit [45:0] pin_line;
  longint start;
  longint stopped;
  longint reopened;

  // an empty tracker, then dirty lines that leave eight entries FREE
  wait_quiet();
  for (int i = 0; i < 64; i++) if (u_fab.entry_state[i] != LINE_FREE) u_fab.snoop(u_fab.entry_line[i], 2'd0);
  wait_snoops();
  wait_quiet();
  lines = model.depth - 8;
  for (int i = 0; i < lines; i++) write_half(address_of(index + i, i % 2, 0), random_data(), '1);
  wait_quiet();

  // evictions for a FREE_TARGET of 15 stand on the channel
  u_fab.wb_beats_allowed = beats;
  u_ring.write_control(32'h0000_00f7);
  start = u_fab.cycle;
  while (!(fab_wb_valid && fab_wb_half == 1'(beats)) && u_fab.cycle - start < 1000) @(negedge core_clk);
  core_cycles(50);
  if (!fab_wb_valid || fab_wb_kind != 2'd1 || fab_wb_half != 1'(beats)) begin
    model.fail($sformatf("no dirty eviction waits at the pins with %0d of its beats taken", beats));
  end
  pin_line = fab_wb_addr;
  stopped = u_fab.cycle;

  // misses to other lines take the entries that the evictions have freed
  for (int i = 0; i < 4; i++) fetch_add(address_of(index + 100 + i, 0, 5'd0), 3'd3, 64'd1);
  core_cycles(50);
  for (int i = 0; i < lines; i++) fetch_add(address_of(index + i, 1, 5'd8), 3'd3, 64'(i));
  core_cycles(400);

  for (int i = 0; i < lines; i++) begin
    line = line_of(index + i);
    if (u_fab.own_cycle.exists(line) && u_fab.own_cycle[line] >= stopped) begin
      model.fail($sformatf("line %012h asked for at cycle %0d while the writeback channel stood from cycle %0d",
                           line, u_fab.own_cycle[line], stopped));
    end
  end

  // the line at the pins is handled as a miss once its eviction is done
  reopened = u_fab.cycle;
  u_fab.wb_beats_allowed = -1;
  wait_quiet();
  if (!u_fab.own_cycle.exists(pin_line) || u_fab.own_cycle[pin_line] < reopened) begin
    model.fail($sformatf("line %012h was not asked for again after its eviction", pin_line));
  end
  u_ring.write_control(32'h0000_0027);
  wait_quiet();
endtask

task automatic test_evict_wait();
  requests_behind_evictions(0, 0);
  requests_behind_evictions(200, 1);
endtask
