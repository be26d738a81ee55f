`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 24;
  localparam int MAX_LENGTH = 500;
  localparam int EXTRA = 96;
  localparam int CYCLES = MAX_LENGTH + EXTRA;
  localparam real PERIOD_NS = 10.0;

  logic clock;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  int length [CHAINS];
  string domain [CHAINS];
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  // all three clock pins at 100 MHz, resets inactive
  initial clock = 0;
  always #(PERIOD_NS / 2.0) clock = ~clock;

  sundowner_amo dut (
    .core_clk      (clock),
    .link_clk      (clock),
    .ring_clk      (clock),
    .core_rst_n    (1'b1),
    .link_rst_n    (1'b1),
    .ring_rst_n    (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tl_req_valid  (1'b0),
    .tl_req_hdr    ('0),
    .tl_req_be     ('0),
    .tl_req_data   ('0),
    .tl_req_credit (),
    .tl_cpl_valid  (),
    .tl_cpl_hdr    (),
    .tl_cpl_data   (),
    .tl_cpl_credit (1'b0),
    .tl_ready      (),
    .fab_own_valid (),
    .fab_own_ready (1'b0),
    .fab_own_addr  (),
    .fab_own_id    (),
    .fab_own_op    (),
    .fab_fill_valid(1'b0),
    .fab_fill_ready(),
    .fab_fill_id   ('0),
    .fab_fill_half (1'b0),
    .fab_fill_data ('0),
    .fab_wb_valid  (),
    .fab_wb_ready  (1'b0),
    .fab_wb_addr   (),
    .fab_wb_kind   (),
    .fab_wb_half   (),
    .fab_wb_data   (),
    .fab_snp_valid (1'b0),
    .fab_snp_ready (),
    .fab_snp_addr  ('0),
    .fab_snp_op    ('0),
    .ring_in_valid (1'b0),
    .ring_in_data  ('0),
    .ring_out_valid(),
    .ring_out_data (),
    .ring_station  (3'd5)
  );

  // chain report: a header, then chain, clock, flops, first, last
  task automatic read_chains(string path);
    int file;
    string line;
    int chain;
    string name;
    int flops;
    int lines;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan_shift: cannot read chain report %s", path);
    for (int i = 0; i < CHAINS; i++) length[i] = -1;
    lines = 0;
    while ($fgets(line, file)) begin
      lines++;
      if (lines == 1) begin
        if (line.substr(0, 4) != "chain") $fatal(1, "scan_shift: %s has no header line", path);
        continue;
      end
      if (line == "\n" || line == "") continue;
      if ($sscanf(line, "%d %s %d", chain, name, flops) != 3 || chain < 0 || chain >= CHAINS || flops < 1 || flops > MAX_LENGTH)
        $fatal(1, "scan_shift: unparsed line in %s: %s", path, line);
      if (length[chain] != -1) $fatal(1, "scan_shift: chain %0d listed twice", chain);
      length[chain] = flops;
      domain[chain] = name;
    end
    $fclose(file);
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] == -1) $fatal(1, "scan_shift: chain %0d missing from %s", i, path);
    end
  endtask

  // bit sent before edge c leaves after edge c + latency - 1, inverted if flipped
  function automatic bit arrives(int chain, int latency, bit flipped);
    for (int k = latency - 1; k < CYCLES; k++) begin
      if (seen[k][chain] !== (sent[k - latency + 1][chain] ^ flipped)) return 0;
    end
    return 1;
  endfunction

  initial begin
    string path;
    int seed;
    int failures;
    int flops;
    int found;
    bit found_flip;
    bit flipped;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan_shift: no +chains=REPORT");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    read_chains(path);
    void'($urandom(seed));

    scan_en = 1;
    scan_in = '0;
    for (int c = 0; c < CYCLES; c++) sent[c] = CHAINS'({$urandom, $urandom});

    // drive on the falling edge, sample before the next rising edge
    for (int c = 0; c < CYCLES; c++) begin
      @(negedge clock);
      scan_in = sent[c];
      @(posedge clock);
      #(PERIOD_NS / 4.0);
      seen[c] = scan_out;
    end

    // every SDFH flop has only QN, so a chain of odd length inverts
    failures = 0;
    flops = 0;
    for (int i = 0; i < CHAINS; i++) begin
      flipped = length[i] % 2;
      flops += length[i];
      if (arrives(i, length[i], flipped)) begin
        $display("chain %0d %s: %0d flops, out after %0d edges%s", i, domain[i], length[i], length[i],
                 flipped ? ", inverted" : "");
        continue;
      end
      failures++;
      found = 0;
      for (int latency = 1; latency <= MAX_LENGTH && found == 0; latency++) begin
        for (int f = 0; f < 2; f++) begin
          if (found == 0 && arrives(i, latency, f)) begin
            found = latency;
            found_flip = f;
          end
        end
      end
      if (found) $error("chain %0d %s: report gives %0d flops, pattern leaves after %0d edges%s", i, domain[i],
                        length[i], found, found_flip ? ", inverted" : "");
      else $error("chain %0d %s: report gives %0d flops, pattern never leaves scan_out[%0d] (last %b)", i,
                  domain[i], length[i], i, seen[CYCLES-1][i]);
    end

    if (failures == 0) $display("scan_shift: pass, %0d chains, %0d flops, each out after its length", CHAINS, flops);
    else $error("scan_shift: FAIL, %0d of %0d chains wrong", failures, CHAINS);
    $finish;
  end
endmodule
