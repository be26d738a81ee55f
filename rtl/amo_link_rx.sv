module amo_link_rx (
  input  logic         link_clk,
  input  logic         link_port_rst,
  input  logic         link_queue_rst,
  input  logic         scan_en,
  input  logic         link_gate_en,
  input  logic         ready,
  input  logic         ready_delayed,

  // transaction layer
  input  logic         tl_req_valid,
  input  logic [95:0]  tl_req_hdr,
  input  logic [31:0]  tl_req_be,
  input  logic [255:0] tl_req_data,
  output logic         tl_req_credit,

  // ingress queue link side
  input  logic [6:0]   retire_pointer,
  output logic         write_valid,
  output logic [63:0]  write_header,
  output logic [319:0] write_operand
);

  logic         request_valid;
  logic [95:0]  request_header;
  logic [31:0]  request_enables;
  logic [255:0] request_data;
  logic         request_gate_open;
  logic         request_clk;
  logic [6:0]   credit_pointer;
  logic [6:0]   credit_limit;
  logic         credit_due;

  // port registers
  always_ff @(posedge link_clk) begin
    if (link_port_rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= tl_req_valid;
    end
  end

  always_ff @(posedge request_clk) begin
    request_header <= tl_req_hdr;
    request_enables <= tl_req_be;
    request_data <= tl_req_data;
  end

  // The valid pin drives the gate enable of the beat registers, so the data
  // registers clock only for a beat and the data pins still reach flops directly.
  assign request_gate_open = tl_req_valid || !link_gate_en || link_port_rst;

  amo_clock_gate u_gate_request (
    .clk(link_clk),
    .enable(request_gate_open),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  // beats sent while tl_ready was low are ignored
  assign write_valid = request_valid && ready_delayed;

  // queue words
  assign write_header = {request_header[11:8], request_header[7], request_header[6:4], request_header[3:0], request_header[83:32]};
  assign write_operand = {request_header[15:12], request_header[31:16], request_header[95:84], request_enables, request_data};

  // request credits: 64 more than the entries retired
  assign credit_limit = {~retire_pointer[6], retire_pointer[5:0]};
  assign credit_due = ready && (credit_pointer != credit_limit);

  always_ff @(posedge link_clk) begin
    if (link_port_rst) begin
      tl_req_credit <= 1'b0;
    end else begin
      tl_req_credit <= credit_due;
    end
  end

  always_ff @(posedge link_clk) begin
    if (link_queue_rst) begin
      credit_pointer <= 7'd0;
    end else if (credit_due) begin
      credit_pointer <= credit_pointer + 7'd1;
    end
  end

endmodule
