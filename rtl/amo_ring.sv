module amo_ring #(
  parameter int TRACKER_DEPTH = 24
) (
  // ring domain
  input  logic        ring_clk,
  input  logic        ring_port_rst,
  input  logic        ring_rst,
  input  logic        ring_core_rst,
  input  logic        ring_link_rst,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  input  logic [2:0]  ring_station,
  input  logic        scan_en,

  // core domain, ungated
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        core_queue_rst,
  input  logic        core_ring_rst,
  output logic        ctrl_dispatch_en,
  output logic        ctrl_gate_en,
  output logic [3:0]  ctrl_free_target,
  output logic [9:0]  ctrl_completer_id,
  input  logic [5:0]  stat_entries_used,
  input  logic        stat_snoop_held,
  input  logic        ev_cpl_written,
  input  logic [1:0]  ev_cpl_status,
  input  logic [6:0]  iq_used,
  input  logic [6:0]  cq_free,

  // link domain
  input  logic        link_clk,
  input  logic        link_rst,
  input  logic        link_ring_rst,
  output logic        ctrl_link_gate_en,
  output logic        copies_ready
);

  localparam logic [7:0] REGISTER_ID = 8'h00;
  localparam logic [7:0] REGISTER_CONTROL = 8'h01;
  localparam logic [7:0] REGISTER_STATUS = 8'h02;
  localparam logic [7:0] REGISTER_COMPLETIONS = 8'h03;
  localparam logic [7:0] REGISTER_RETRIES = 8'h04;
  localparam logic [7:0] REGISTER_UNSUPPORTED = 8'h05;
  localparam logic [15:0] CORE_DEFAULT = {10'd0, 4'd2, 1'b1, 1'b1};

  // ring domain state
  logic        frame_valid;
  logic [47:0] frame;
  logic [2:0]  station;
  logic        frame_answered;
  logic        frame_write;
  logic        frame_read;
  logic [7:0]  frame_register;
  logic [31:0] read_value;
  logic        control_write;
  logic        control_dispatch_en;
  logic        control_gate_en;
  logic        control_link_gate_en;
  logic [3:0]  control_free_target;
  logic [9:0]  control_completer_id;
  logic [31:0] control_value;

  // control copy to the core domain
  logic        core_copy_request;
  logic        core_copy_pending;
  logic [15:0] core_copy_held;
  logic        core_copy_acknowledge;
  logic        core_copy_acknowledge_ring;
  logic        core_copy_launch;
  logic        core_copy_request_core;
  logic        core_copy_wanted;
  logic        core_ready;

  // control copy to the link domain
  logic        link_copy_request;
  logic        link_copy_pending;
  logic        link_copy_held;
  logic        link_copy_acknowledge;
  logic        link_copy_acknowledge_ring;
  logic        link_copy_launch;
  logic        link_copy_request_link;
  logic        link_copy_wanted;
  logic        core_ready_link;

  // status copy from the core domain
  logic [31:0]  count_completions;
  logic [31:0]  count_retries;
  logic [31:0]  count_unsupported;
  logic         event_written;
  logic [1:0]   event_status;
  logic [116:0] status_held;
  logic         status_request;
  logic         status_acknowledge;
  logic         status_acknowledge_core;
  logic         status_request_ring;
  logic [20:0]  status_copy;
  logic [31:0]  completions_copy;
  logic [31:0]  retries_copy;
  logic [31:0]  unsupported_copy;
  logic [6:0]   cq_used;

  // local clock gates
  logic         frame_clk;
  logic         answer_clk;
  logic         counter_gate_open;
  logic         counter_clk;
  logic         snapshot_gate_open;
  logic         snapshot_clk;
  logic         copy_gate_open;
  logic         copy_clk;

  // ring port registers
  always_ff @(posedge ring_clk) begin
    if (ring_port_rst) begin
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= ring_in_valid;
    end
  end

  // The valid pin drives the gate enable of the frame register, so the frame
  // clocks only when one arrives and the data pins still reach flops directly.
  amo_clock_gate u_gate_frame (
    .clk(ring_clk),
    .enable(ring_in_valid),
    .test_enable(scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame <= ring_in_data;
  end

  always_ff @(posedge ring_clk) begin
    station <= ring_station;
  end

  // decode
  assign frame_answered = frame_valid && !frame[47] && (frame[45:43] == station);
  assign frame_write = frame_answered && frame[46];
  assign frame_read = frame_answered && !frame[46];
  assign frame_register = frame[39:32];
  assign control_write = frame_write && (frame_register == REGISTER_CONTROL);

  assign control_value = {14'd0, control_completer_id, control_free_target, 1'b0, control_link_gate_en, control_gate_en, control_dispatch_en};

  always_comb begin
    case (frame_register)
      REGISTER_ID: read_value = {16'h5341, 8'(TRACKER_DEPTH), 5'd0, station};
      REGISTER_CONTROL: read_value = control_value;
      REGISTER_STATUS: read_value = {9'd0, status_copy[20:14], 1'b0, status_copy[13:7], 1'b0, status_copy[6:0]};
      REGISTER_COMPLETIONS: read_value = completions_copy;
      REGISTER_RETRIES: read_value = retries_copy;
      REGISTER_UNSUPPORTED: read_value = unsupported_copy;
      default: read_value = 32'd0;
    endcase
  end

  // forward or answer
  always_ff @(posedge ring_clk) begin
    if (ring_port_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= frame_valid;
    end
  end

  amo_clock_gate u_gate_answer (
    .clk(ring_clk),
    .enable(frame_valid),
    .test_enable(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (frame_read) begin
      ring_out_data <= {1'b1, frame[46:32], read_value};
    end else if (frame_write) begin
      ring_out_data <= {1'b1, frame[46:0]};
    end else begin
      ring_out_data <= frame;
    end
  end

  // control register
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      control_dispatch_en <= 1'b1;
      control_gate_en <= 1'b1;
      control_link_gate_en <= 1'b1;
      control_free_target <= 4'd2;
      control_completer_id <= 10'd0;
    end else if (control_write) begin
      control_dispatch_en <= frame[0];
      control_gate_en <= frame[1];
      control_link_gate_en <= frame[2];
      control_free_target <= frame[7:4];
      control_completer_id <= frame[17:8];
    end
  end

  // core copy, ring side: held data launched by a request toggle
  amo_sync u_sync_core_acknowledge (
    .clk(ring_clk),
    .data_in(core_copy_acknowledge),
    .data_out(core_copy_acknowledge_ring)
  );

  // both sides of the crossing leave reset together, and the ring side then sends a full copy
  assign core_copy_launch = (core_copy_acknowledge_ring == core_copy_request) && core_copy_pending;

  always_ff @(posedge ring_clk) begin
    if (ring_core_rst) begin
      core_copy_request <= 1'b0;
      core_copy_pending <= 1'b1;
    end else begin
      core_copy_request <= core_copy_request ^ core_copy_launch;
      core_copy_pending <= control_write || (core_copy_pending && !core_copy_launch);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_core_rst && core_copy_launch) begin
      core_copy_held <= {control_completer_id, control_free_target, control_gate_en, control_dispatch_en};
    end
  end

  // core copy, core side
  amo_sync u_sync_core_request (
    .clk(core_clk),
    .data_in(core_copy_request),
    .data_out(core_copy_request_core)
  );

  always_ff @(posedge core_clk) begin
    if (core_ring_rst) begin
      core_copy_acknowledge <= 1'b0;
    end else begin
      core_copy_acknowledge <= core_copy_request_core;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_copy_wanted <= 1'b1;
      {ctrl_completer_id, ctrl_free_target, ctrl_gate_en, ctrl_dispatch_en} <= CORE_DEFAULT;
    end else if (!core_ring_rst && core_copy_request_core != core_copy_acknowledge) begin
      core_copy_wanted <= 1'b0;
      {ctrl_completer_id, ctrl_free_target, ctrl_gate_en, ctrl_dispatch_en} <= core_copy_held;
    end
  end

  always_ff @(posedge core_clk) begin
    core_ready <= !core_queue_rst && !core_copy_wanted;
  end

  // link copy, ring side
  amo_sync u_sync_link_acknowledge (
    .clk(ring_clk),
    .data_in(link_copy_acknowledge),
    .data_out(link_copy_acknowledge_ring)
  );

  assign link_copy_launch = (link_copy_acknowledge_ring == link_copy_request) && link_copy_pending;

  always_ff @(posedge ring_clk) begin
    if (ring_link_rst) begin
      link_copy_request <= 1'b0;
      link_copy_pending <= 1'b1;
    end else begin
      link_copy_request <= link_copy_request ^ link_copy_launch;
      link_copy_pending <= control_write || (link_copy_pending && !link_copy_launch);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_link_rst && link_copy_launch) begin
      link_copy_held <= control_link_gate_en;
    end
  end

  // link copy, link side
  amo_sync u_sync_link_request (
    .clk(link_clk),
    .data_in(link_copy_request),
    .data_out(link_copy_request_link)
  );

  always_ff @(posedge link_clk) begin
    if (link_ring_rst) begin
      link_copy_acknowledge <= 1'b0;
    end else begin
      link_copy_acknowledge <= link_copy_request_link;
    end
  end

  always_ff @(posedge link_clk) begin
    if (link_rst) begin
      link_copy_wanted <= 1'b1;
      ctrl_link_gate_en <= 1'b1;
    end else if (!link_ring_rst && link_copy_request_link != link_copy_acknowledge) begin
      link_copy_wanted <= 1'b0;
      ctrl_link_gate_en <= link_copy_held;
    end
  end

  amo_sync u_sync_core_ready (
    .clk(link_clk),
    .data_in(core_ready),
    .data_out(core_ready_link)
  );

  always_ff @(posedge link_clk) begin
    copies_ready <= core_ready_link && !link_copy_wanted;
  end

  // completion counters
  always_ff @(posedge core_clk) begin
    if (core_ring_rst) begin
      event_written <= 1'b0;
    end else begin
      event_written <= ev_cpl_written;
    end
  end

  always_ff @(posedge core_clk) begin
    event_status <= ev_cpl_status;
  end

  assign counter_gate_open = event_written || core_ring_rst;

  amo_clock_gate u_gate_counter (
    .clk(core_clk),
    .enable(counter_gate_open),
    .test_enable(scan_en),
    .gated_clk(counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (core_ring_rst) begin
      count_completions <= 32'd0;
      count_retries <= 32'd0;
      count_unsupported <= 32'd0;
    end else if (event_written) begin
      count_completions <= count_completions + 32'd1;
      if (event_status == 2'd1) begin
        count_retries <= count_retries + 32'd1;
      end
      if (event_status == 2'd2) begin
        count_unsupported <= count_unsupported + 32'd1;
      end
    end
  end

  // status copy, core side: a new snapshot once the last one was taken
  assign cq_used = 7'd64 - cq_free;

  amo_sync u_sync_status_acknowledge (
    .clk(core_clk),
    .data_in(status_acknowledge),
    .data_out(status_acknowledge_core)
  );

  always_ff @(posedge core_clk) begin
    if (core_ring_rst) begin
      status_request <= 1'b0;
    end else if (status_acknowledge_core == status_request) begin
      status_request <= !status_request;
    end
  end

  assign snapshot_gate_open = !core_ring_rst && status_acknowledge_core == status_request;

  amo_clock_gate u_gate_snapshot (
    .clk(core_clk),
    .enable(snapshot_gate_open),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!core_ring_rst && status_acknowledge_core == status_request) begin
      status_held <= {count_unsupported, count_retries, count_completions, cq_used, iq_used, stat_snoop_held, stat_entries_used};
    end
  end

  // status copy, ring side
  amo_sync u_sync_status_request (
    .clk(ring_clk),
    .data_in(status_request),
    .data_out(status_request_ring)
  );

  assign copy_gate_open = ring_core_rst || status_request_ring != status_acknowledge;

  amo_clock_gate u_gate_copy (
    .clk(ring_clk),
    .enable(copy_gate_open),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (ring_core_rst) begin
      status_acknowledge <= 1'b0;
      status_copy <= 21'd0;
      completions_copy <= 32'd0;
      retries_copy <= 32'd0;
      unsupported_copy <= 32'd0;
    end else if (status_request_ring != status_acknowledge) begin
      status_acknowledge <= status_request_ring;
      {unsupported_copy, retries_copy, completions_copy, status_copy} <= status_held;
    end
  end

endmodule
