// port latency of one request, in core cycles
function automatic real port_latency(int unsigned id);
  if (!u_tl.sent_time.exists(id) || !u_tl.completion_time.exists(id)) return -1.0;
  return (u_tl.completion_time[id] - u_tl.sent_time[id]) / core_period_ns;
endfunction

// both clocks repeat their phases every 5 ns, so a beat sent at a fixed point of that
// period crosses both queues with the same delay
function automatic realtime aligned_time(int phase);
  realtime grid;
  grid = 5.0 * $ceil(($realtime + 10.0) / 5.0);
  return grid + 0.77 + phase;
endfunction

function automatic int phase_of(int unsigned id);
  real offset;
  offset = u_tl.sent_time[id] - 0.87;
  offset = offset - 5.0 * $floor(offset / 5.0);
  return int'(offset + 0.5) % 5;
endfunction

task automatic isolated_latency(bit [3:0] op, bit [2:0] size, bit [51:0] address, int phase, output int unsigned id);
  wait_quiet();
  core_cycles(40);
  id = request_counter + 1;
  if (op == 4'd3) u_tl.push(make_header(4'd3, 3'd5, 0, address), $urandom, random_data(), aligned_time(phase));
  else if (op > 4'd3) u_tl.push(make_header(op, size, 0, address), $urandom, random_data(), aligned_time(phase));
  else atomic(op, size, address, {$urandom, $urandom, $urandom, $urandom}, {$urandom, $urandom, $urandom, $urandom},
              aligned_time(phase));
  wait_quiet();
endtask

task automatic test_workload();
  int owned_lines;
  int unsigned first_id;
  int unsigned last_id;
  int unsigned id;
  real unsupported_at[5];
  real internal_max;
  int latency_samples;
  real unsupported_min;
  real owned_max;
  real stream_max;
  realtime first_ns;
  realtime last_ns;
  realtime idle_start_ns;
  realtime idle_end_ns;
  realtime load_start_ns;
  realtime load_end_ns;
  int requests;
  real owned_cycles;
  real same_line_cycles;
  real cold_pct;
  real cold_stream_pct;
  realtime cold_times[$];
  realtime cold_window;
  longint cold_start_cycle;
  realtime cold_start_ns;
  int cold_requests;
  int evictions_before;
  bit [31:0] status;
  int load_latency;
  int load_measured;
  longint idle_edges[4];

  owned_lines = 16;
  u_tl.credit_limit = 64;

  // warm lines, left dirty
  for (int i = 0; i < owned_lines; i++) begin
    write_line(address_of(i, 0, 0), random_data(), '1, random_data(), '1);
  end
  wait_quiet();

  // an unsupported request at each send phase gives the crossings' share, which
  // owned-line requests sent at the same phase share exactly
  for (int phase = 0; phase < 5; phase++) unsupported_at[phase] = 1.0e9;
  for (int i = 0; i < 10; i++) begin
    isolated_latency(4'd7, 3'd2, address_of(i, 0, 0), i % 5, id);
    if (port_latency(id) < unsupported_at[i % 5]) unsupported_at[i % 5] = port_latency(id);
  end
  unsupported_min = 1.0e9;
  for (int phase = 0; phase < 5; phase++) if (unsupported_at[phase] < unsupported_min) unsupported_min = unsupported_at[phase];

  // isolated owned-line requests, every operation and both halves
  owned_max = 0;
  internal_max = 0;
  latency_samples = 0;
  for (int i = 0; i < 15; i++) begin
    bit [3:0] op;
    bit [2:0] size;
    op = i % 4;
    size = (op == 4'd2) ? 3'd2 + i % 3 : 3'd2 + i % 2;
    isolated_latency(op, size, address_of(i, i % 2, (op == 4'd3) ? 5'd0 : 5'd16), i % 5, id);
    latency_samples++;
    if (port_latency(id) > owned_max) owned_max = port_latency(id);
    if (port_latency(id) - unsupported_at[phase_of(id)] > internal_max) internal_max = port_latency(id) - unsupported_at[phase_of(id)];
  end

  // one request every two core cycles, all in half 0 of different lines
  wait_quiet();
  core_cycles(40);
  first_id = request_counter + 1;
  first_ns = aligned_time(0);
  for (int i = 0; i < 24; i++) begin
    fetch_add(address_of(i % owned_lines, 0, 5'(8 * (i % 4))), 3'd3, 64'(i + 1), first_ns + i * 2.0 * core_period_ns);
  end
  last_id = request_counter;
  wait_quiet();
  stream_max = 0;
  for (int unsigned id = first_id; id <= last_id; id++) begin
    if (port_latency(id) > stream_max) stream_max = port_latency(id);
    latency_samples++;
    if (port_latency(id) - unsupported_at[phase_of(id)] > internal_max) internal_max = port_latency(id) - unsupported_at[phase_of(id)];
  end
  if (stream_max > owned_max) owned_max = stream_max;

  // owned-line throughput, mixed operations and halves, no fabric traffic
  core_cycles(100);
  evictions_before = u_fab.evictions;
  requests = 1200;
  first_id = request_counter + 1;
  for (int i = 0; i < requests; i++) random_request(owned_lines, 20);
  last_id = request_counter;
  wait_quiet(40000);
  first_ns = 1.0e12;
  last_ns = 0;
  for (int unsigned id = first_id; id <= last_id; id++) begin
    if (u_tl.completion_time.exists(id)) begin
      if (u_tl.completion_time[id] < first_ns) first_ns = u_tl.completion_time[id];
      if (u_tl.completion_time[id] > last_ns) last_ns = u_tl.completion_time[id];
    end
  end
  load_start_ns = first_ns;
  load_end_ns = last_ns;
  owned_cycles = (last_ns - first_ns) / core_period_ns / (requests - 1);
  load_latency = 0;
  load_measured = 0;
  for (int unsigned id = first_id; id <= last_id; id++) begin
    if (event_latency.exists(id)) begin
      load_measured++;
      if (event_owned[id] && !event_older[id] && event_latency[id] > load_latency) load_latency = event_latency[id];
    end
  end
  if (events_probed && load_measured != requests) begin
    model.fail($sformatf("full-load phase: %0d of %0d requests have a header read and a completion-queue write",
                         load_measured, requests));
  end
  if (u_fab.own_requests != owned_lines || u_fab.evictions != evictions_before) begin
    model.fail($sformatf("owned-line phase had fabric traffic: %0d ownership requests, %0d evictions",
                         u_fab.own_requests, u_fab.evictions - evictions_before));
  end

  // same-line burst: the atomics wait in the queue, then dispatch together
  u_ring.write_control(32'h0000_0026);
  first_id = request_counter + 1;
  // 61 atomics: 60 gaps of one core cycle span 75 ns, a whole number of both periods,
  // so the first and last completion cross into the link clock at the same phase
  for (int i = 0; i < 61; i++) fetch_add(address_of(3, 1, 5'd8), 3'd3, 64'(i * 3 + 1));
  last_id = request_counter;
  while (u_tl.queued() > 0) @(negedge link_clk);
  core_cycles(40);
  u_ring.write_control(32'h0000_0027);
  wait_quiet();
  first_ns = 1.0e12;
  last_ns = 0;
  for (int unsigned id = first_id; id <= last_id; id++) begin
    if (u_tl.completion_time.exists(id)) begin
      if (u_tl.completion_time[id] < first_ns) first_ns = u_tl.completion_time[id];
      if (u_tl.completion_time[id] > last_ns) last_ns = u_tl.completion_time[id];
    end
  end
  same_line_cycles = (last_ns - first_ns) / core_period_ns / (last_id - first_id);

  // idle window, lines held and nothing moving
  wait_quiet();
  core_cycles(200);
  idle_start_ns = $realtime;
  for (int region = 0; region < 4; region++) idle_edges[region] = gated_edges[region];
  core_cycles(1600);
  idle_end_ns = $realtime;
  if (u_fab.traffic_cycle > u_fab.cycle - 1600) model.fail("fabric traffic in the idle window");
  for (int region = 0; region < 4; region++) begin
    if (gated_edges[region] != idle_edges[region]) begin
      model.fail($sformatf("regional clock %0d ran %0d edges in the idle window", region, gated_edges[region] - idle_edges[region]));
    end
  end

  // cold lines: the tracker starts full of dirty lines
  for (int i = owned_lines; i < model.depth + 4; i++) begin
    write_half(address_of(i, 1, 0), random_data(), '1);
  end
  wait_quiet();
  core_cycles(50);
  cold_requests = 5 * model.depth;
  evictions_before = u_fab.dirty_evictions;
  first_id = request_counter + 1;
  for (int i = 0; i < cold_requests; i++) begin
    fetch_add(address_of(4096 + i, i % 2, 5'd0), 3'd3, 64'(i));
  end
  last_id = request_counter;
  cold_start_cycle = u_fab.cycle;
  while (u_fab.last_own_cycle < cold_start_cycle) @(negedge core_clk);
  cold_start_ns = $realtime - core_period_ns;
  wait_quiet(40000);
  last_ns = 0;
  for (int unsigned id = first_id; id <= last_id; id++) begin
    if (u_tl.completion_time.exists(id) && u_tl.completion_time[id] > last_ns) last_ns = u_tl.completion_time[id];
  end
  cold_stream_pct = 100.0 * (cold_requests / ((last_ns - cold_start_ns) / core_period_ns)) * 120.0 / model.depth;

  // rate in steady state: the first depth completions carry the pipeline fill
  // and the first round of dirty victims, so the window opens after them
  cold_times.delete();
  for (int unsigned id = first_id; id <= last_id; id++) begin
    if (u_tl.completion_time.exists(id)) cold_times.push_back(u_tl.completion_time[id]);
  end
  cold_times.sort();
  if (cold_times.size() != cold_requests) begin
    model.fail($sformatf("cold phase completed %0d of %0d requests", cold_times.size(), cold_requests));
    cold_pct = 0.0;
  end else begin
    cold_window = cold_times[cold_requests - 1] - cold_times[model.depth - 1];
    cold_pct = 100.0 * ((cold_requests - model.depth) / (cold_window / core_period_ns)) * 120.0 / model.depth;
  end
  if (u_fab.dirty_evictions - evictions_before < cold_requests - model.depth) begin
    model.fail($sformatf("cold phase had %0d dirty victims for %0d requests", u_fab.dirty_evictions - evictions_before,
                         cold_requests));
  end

  $display("FIGURE owned_cycles_per_request %0.3f", owned_cycles);
  $display("FIGURE same_line_cycles_per_atomic %0.3f", same_line_cycles);
  // The header read and the completion-queue write are seen only where the
  // event probe is bound, and the sign-off builds keep no internal names, so
  // the goal's figure there stays the port estimate of isolated requests.
  if (events_probed) begin
    $display("FIGURE owned_latency_events_cycles %0d", load_latency);
    $display("owned_latency_events_cycles is the largest time in core cycles from header read to completion-queue write over the owned-line requests with no older request on their line among the %0d requests of the full-load phase",
             requests);
  end else begin
    $display("owned_latency_events_cycles needs the event probe, which this build does not bind");
  end
  $display("FIGURE isolated_owned_port_estimate_cycles %0.1f", internal_max + 6.0);
  $display("isolated_owned_port_estimate_cycles is the largest port latency of %0d isolated owned-line requests, less the shortest port latency of an unsupported request sent at the same phase, plus 6; it is an estimate from the ports, not the latency bound",
           latency_samples);
  $display("FIGURE owned_port_latency_cycles %0.1f", owned_max);
  $display("FIGURE owned_stream_port_latency_cycles %0.1f", stream_max);
  $display("FIGURE unsupported_port_latency_cycles %0.1f", unsupported_min);
  $display("FIGURE cold_rate_pct %0.1f", cold_pct);
  $display("cold_rate_pct counts the last %0d of %0d cold requests, from the completion of request %0d to the last; over the whole stream from the first ownership request it is %0.1f",
           cold_requests - model.depth, cold_requests, model.depth, cold_stream_pct);
  $display("FIGURE cold_stream_rate_pct %0.1f", cold_stream_pct);
  $display("FIGURE tracker_depth %0d", model.depth);
  $display("FIGURE idle_start_ns %0.0f", idle_start_ns);
  $display("FIGURE idle_end_ns %0.0f", idle_end_ns);
  $display("FIGURE load_start_ns %0.0f", load_start_ns);
  $display("FIGURE load_end_ns %0.0f", load_end_ns);
endtask
