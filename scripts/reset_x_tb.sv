`timescale 1ns/1ps

module reset_x_tb;
  localparam real RESET_NS = 100.0;
  localparam real SETTLE_NS = 400.0;

  logic core_clk;
  logic link_clk;
  logic ring_clk;
  logic core_rst_n;
  logic link_rst_n;
  logic ring_rst_n;

  wire tl_req_credit;
  wire tl_cpl_valid;
  wire tl_ready;
  wire fab_own_valid;
  wire fab_fill_ready;
  wire fab_wb_valid;
  wire fab_snp_ready;
  wire ring_out_valid;

  // functional clocks at unrelated phases
  initial begin
    core_clk = 0;
    link_clk = 0;
    ring_clk = 0;
  end
  always #0.625 core_clk = ~core_clk;
  initial begin
    #0.37;
    forever #0.5 link_clk = ~link_clk;
  end
  initial begin
    #2.9;
    forever #5.0 ring_clk = ~ring_clk;
  end

  sundowner_amo dut (
    .core_clk      (core_clk),
    .link_clk      (link_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .link_rst_n    (link_rst_n),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (),
    .tl_req_valid  (1'b0),
    .tl_req_hdr    ('0),
    .tl_req_be     ('0),
    .tl_req_data   ('0),
    .tl_req_credit (tl_req_credit),
    .tl_cpl_valid  (tl_cpl_valid),
    .tl_cpl_hdr    (),
    .tl_cpl_data   (),
    .tl_cpl_credit (1'b0),
    .tl_ready      (tl_ready),
    .fab_own_valid (fab_own_valid),
    .fab_own_ready (1'b0),
    .fab_own_addr  (),
    .fab_own_id    (),
    .fab_own_op    (),
    .fab_fill_valid(1'b0),
    .fab_fill_ready(fab_fill_ready),
    .fab_fill_id   ('0),
    .fab_fill_half (1'b0),
    .fab_fill_data ('0),
    .fab_wb_valid  (fab_wb_valid),
    .fab_wb_ready  (1'b0),
    .fab_wb_addr   (),
    .fab_wb_kind   (),
    .fab_wb_half   (),
    .fab_wb_data   (),
    .fab_snp_valid (1'b0),
    .fab_snp_ready (fab_snp_ready),
    .fab_snp_addr  ('0),
    .fab_snp_op    ('0),
    .ring_in_valid (1'b0),
    .ring_in_data  ('0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (),
    .ring_station  (3'd5)
  );

  wire [7:0] controls = {tl_req_credit, tl_cpl_valid, tl_ready, fab_own_valid, fab_fill_ready, fab_wb_valid,
                         fab_snp_ready, ring_out_valid};
  string names [8] = '{"tl_req_credit", "tl_cpl_valid", "tl_ready", "fab_own_valid", "fab_fill_ready",
                       "fab_wb_valid", "fab_snp_ready", "ring_out_valid"};

  bit checking;
  string phase;
  int samples;
  int unknown;
  int ready_after;

  // sampled on every edge of the fastest clock once the first reset has been released
  always @(posedge link_clk or negedge link_clk) begin
    if (checking) begin
      samples++;
      for (int i = 0; i < 8; i++) begin
        if ($isunknown(controls[7 - i])) begin
          unknown++;
          if (unknown <= 10) $error("reset_x: %s is %b at %0.2f ns, %s", names[i], controls[7 - i], $realtime, phase);
        end
      end
    end
  end

  task automatic pulse(bit core, bit link, bit ring, string name);
    phase = {"during ", name};
    if (core) core_rst_n = 0;
    if (link) link_rst_n = 0;
    if (ring) ring_rst_n = 0;
    #(RESET_NS);
    core_rst_n = 1;
    link_rst_n = 1;
    ring_rst_n = 1;
    phase = {"after ", name};
    checking = 1;
    #(SETTLE_NS);
    if (tl_ready === 1'b1) ready_after++;
    else $error("reset_x: tl_ready is %b %0.0f ns after %s", tl_ready, SETTLE_NS, name);
  endtask

  // every flop starts unknown; the resets run together first, then each alone
  initial begin
    checking = 0;
    samples = 0;
    unknown = 0;
    ready_after = 0;
    core_rst_n = 1;
    link_rst_n = 1;
    ring_rst_n = 1;
    #7.3;
    pulse(1, 1, 1, "all resets");
    pulse(1, 0, 0, "core_rst_n alone");
    pulse(0, 1, 0, "link_rst_n alone");
    pulse(0, 0, 1, "ring_rst_n alone");

    if (unknown == 0 && ready_after == 4) begin
      $display("reset_x: pass, 8 control outputs known in %0d samples after 4 resets of %0.0f ns, tl_ready up after each",
               samples, RESET_NS);
    end else if (unknown == 0) begin
      $error("reset_x: FAIL, tl_ready up after %0d of 4 resets", ready_after);
    end else begin
      $error("reset_x: FAIL, %0d unknown control samples of %0d", unknown, samples * 8);
    end
    $finish;
  end
endmodule
