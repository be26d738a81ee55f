task automatic random_control(bit dispatch);
  bit [31:0] control;
  control = 0;
  control[0] = dispatch;
  control[1] = $urandom;
  control[2] = $urandom;
  control[7:4] = $urandom % 5;
  control[17:8] = $urandom;
  u_ring.write_control(control);
endtask

task automatic test_random();
  int lines;
  int requests;

  if (!$value$plusargs("lines=%d", lines)) lines = 40;
  if (!$value$plusargs("requests=%d", requests)) requests = 3000;
  for (int i = 0; i < lines; i++) u_fab.snoop_pool.push_back(line_of(i));
  u_fab.snoop_pool.push_back(line_of(lines + 7));
  u_fab.own_ready_pct = 70;
  u_fab.wb_ready_pct = 70;
  u_fab.fill_gap_max = 8;
  u_fab.fill_random_order = 1;
  u_fab.snoop_pct = 15;
  u_fab.modify_pct = 20;
  u_tl.gap_pct = 20;
  u_tl.credit_pct = 60;
  u_tl.credit_limit = 1 + $urandom % 64;

  for (int i = 0; i < requests; i++) begin
    if (i % 500 == 250) begin
      random_control(1);
      u_tl.credit_limit = 1 + $urandom % 64;
    end
    if ($urandom % 100 < 3) begin
      raw_beat(4'($urandom), 3'($urandom), $urandom, address_of($urandom % lines, $urandom, $urandom));
    end else begin
      random_request(lines, 25);
    end
    while (u_tl.queued() > 16) @(negedge link_clk);
  end
  raw_beat(4'd0, 3'd2, 0, address_of(0, 0, 0));
  wait_quiet(60000);
  u_fab.snoop_pct = 0;
  u_fab.modify_pct = 0;
  wait_quiet();
  check_idle_status("after random traffic");
endtask
