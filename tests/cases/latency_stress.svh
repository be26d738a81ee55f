// owned requests to half 0 at one every two core cycles while fills, victim reads and snoop
// answers wait for cycles of the same macro, at three densities of cold misses
task automatic test_half_stress();
  int owned_lines;
  int spacing[3];
  int unsigned first_id;
  int unsigned last_id;
  int worst;
  int owned;
  int over;
  int alone_worst;
  int alone;
  int alone_over;
  realtime base;

  spacing = '{25, 10, 5};
  owned_lines = 8;
  u_tl.credit_limit = 64;

  // stream lines and four dirty lines for the snoops
  for (int i = 0; i < owned_lines + 4; i++) fetch_add(address_of(i, 0, 0), 3'd3, 64'd0);
  wait_quiet();

  // rate of owned-line atomics that all need half 0, sent as fast as the credits allow
  first_id = request_counter + 1;
  for (int i = 0; i < 400; i++) fetch_add(address_of(i % owned_lines, 0, 5'(8 * ((i / owned_lines) % 4))), 3'd3, 64'(i));
  last_id = request_counter;
  wait_quiet(40000);
  begin
    realtime first_ns;
    realtime last_ns;
    first_ns = 1.0e12;
    last_ns = 0;
    for (int unsigned id = first_id; id <= last_id; id++) begin
      if (u_tl.completion_time.exists(id)) begin
        if (u_tl.completion_time[id] < first_ns) first_ns = u_tl.completion_time[id];
        if (u_tl.completion_time[id] > last_ns) last_ns = u_tl.completion_time[id];
      end
    end
    $display("FIGURE owned_one_half_cycles_per_request %0.3f", (last_ns - first_ns) / core_period_ns / (last_id - first_id));
    $display("owned_one_half_cycles_per_request is the rate of 400 atomics to 8 owned lines, all in half 0, with no fabric traffic");
  end

  worst = 0;
  owned = 0;
  over = 0;
  alone_worst = 0;
  alone = 0;
  alone_over = 0;
  foreach (spacing[round]) begin
    core_cycles(40);
    base = aligned_time(0);
    first_id = request_counter + 1;
    for (int i = 0; i < 200; i++) begin
      if (i % spacing[round] == 3) begin
        fetch_add(address_of(1000 + 200 * round + i, i % 2, 5'd8), 3'd3, 64'(i), base + i * 2.0 * core_period_ns);
      end else begin
        fetch_add(address_of(i % owned_lines, 0, 5'(8 * (i % 4))), 3'd3, 64'(i), base + i * 2.0 * core_period_ns);
      end
    end
    last_id = request_counter;
    for (int k = 0; k < 4; k++) begin
      #(100.0 * core_period_ns);
      u_fab.snoop(line_of(owned_lines + k), 2'd3);
      fetch_add(address_of(owned_lines + k, 0, 5'd16), 3'd3, 64'd1);
    end
    wait_quiet(40000);

    for (int unsigned id = first_id; id <= last_id; id++) begin
      if (event_latency.exists(id) && event_owned[id]) begin
        owned++;
        if (event_latency[id] > 10) over++;
        if (event_latency[id] > worst) worst = event_latency[id];
      end
      // requests that joined a cold miss wait for its fill, so they are counted apart
      if (event_latency.exists(id) && event_owned[id] && !event_older[id]) begin
        alone++;
        if (event_latency[id] > 10) alone_over++;
        if (event_latency[id] > alone_worst) alone_worst = event_latency[id];
      end
    end
    $display("half_stress round %0d, a cold miss every %0d requests: worst owned-line latency so far %0d cycles, %0d of %0d over 10",
             round, spacing[round], worst, over, owned);
  end

  if (events_probed) begin
    $display("FIGURE owned_latency_stress_cycles %0d", worst);
    $display("FIGURE owned_alone_latency_stress_cycles %0d", alone_worst);
    $display("owned_alone_latency_stress_cycles is the largest time over the %0d of them with no older request on their line, which leaves out those that joined a cold miss; %0d took more than 10",
             alone, alone_over);
    $display("owned_latency_stress_cycles is the largest time in core cycles from header read to completion-queue write over %0d owned-line requests to half 0 at one every two core cycles with fabric transfers on that half; %0d took more than 10",
             owned, over);
  end else begin
    $display("owned_latency_stress_cycles needs the event probe, which this build does not bind");
  end
endtask
