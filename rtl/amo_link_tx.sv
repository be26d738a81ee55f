module amo_link_tx (
  input  logic         link_clk,
  input  logic         link_port_rst,
  input  logic         link_queue_rst,
  input  logic         scan_en,
  input  logic         link_gate_en,
  input  logic         copies_ready,
  output logic         ready,
  output logic         ready_delayed,

  // transaction layer
  output logic         tl_ready,
  input  logic         tl_cpl_credit,
  output logic         tl_cpl_valid,
  output logic [63:0]  tl_cpl_hdr,
  output logic [127:0] tl_cpl_data,

  // completion queue link side
  input  logic         read_available,
  output logic         read_valid,
  input  logic [191:0] read_data
);

  logic       credit_granted;
  logic       credit_taken;
  logic [6:0] credit_count;
  logic       send;
  logic       send_delayed;
  logic       completion_gate_enable;
  logic       completion_gate_open;
  logic       completion_clk;

  // ready once the queues are out of reset and both copies have arrived
  always_ff @(posedge link_clk) begin
    if (link_port_rst) begin
      tl_ready <= 1'b0;
      ready_delayed <= 1'b0;
    end else begin
      tl_ready <= copies_ready;
      ready_delayed <= tl_ready;
    end
  end

  assign ready = tl_ready;

  // completion credits
  always_ff @(posedge link_clk) begin
    if (link_port_rst) begin
      credit_granted <= 1'b0;
    end else begin
      credit_granted <= tl_cpl_credit;
    end
  end

  assign credit_taken = credit_granted && ready_delayed;
  assign send = read_available && (credit_count != 7'd0);
  assign read_valid = send;

  always_ff @(posedge link_clk) begin
    if (link_queue_rst) begin
      credit_count <= 7'd0;
    end else if (credit_taken && !send) begin
      credit_count <= credit_count + 7'd1;
    end else if (send && !credit_taken) begin
      credit_count <= credit_count - 7'd1;
    end
  end

  // macro read, then the port registers
  always_ff @(posedge link_clk) begin
    if (link_queue_rst) begin
      send_delayed <= 1'b0;
    end else begin
      send_delayed <= send;
    end
  end

  always_ff @(posedge link_clk) begin
    if (link_port_rst) begin
      tl_cpl_valid <= 1'b0;
    end else begin
      tl_cpl_valid <= send_delayed;
    end
  end

  always_ff @(posedge link_clk) begin
    completion_gate_enable <= send || !link_gate_en;
  end

  // reset opens the gate for its own first edge
  assign completion_gate_open = completion_gate_enable || link_port_rst;

  amo_clock_gate u_gate_completion (
    .clk(link_clk),
    .enable(completion_gate_open),
    .test_enable(scan_en),
    .gated_clk(completion_clk)
  );

  always_ff @(posedge completion_clk) begin
    tl_cpl_hdr <= read_data[191:128];
    tl_cpl_data <= read_data[127:0];
  end

endmodule
