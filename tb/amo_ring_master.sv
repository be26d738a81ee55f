module amo_ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [47:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [47:0] ring_out_data,
  input  logic [2:0]  ring_station
);
  import amo_ref_pkg::*;

  localparam bit [31:0] CONTROL_RESET = 32'h0000_0027;
  localparam bit [31:0] CONTROL_MASK = 32'h0003_fff7;
  localparam real ring_period_ns = 10.0;

  typedef struct {
    bit valid;
    bit may_be_lost;
    bit [47:0] frame;
    int sequence_number;
  } slot_t;

  slot_t queue[$];
  slot_t sent[$];
  bit [31:0] control;
  bit [31:0] answer[int];
  bit lost[int];
  int next_sequence;
  int frames_out;
  int frames_lost;
  int reset_age;
  int since_release;
  longint cycle;
  realtime last_response_ns;

  initial begin
    control = CONTROL_RESET;
    next_sequence = 0;
    frames_out = 0;
    frames_lost = 0;
    reset_age = 0;
    since_release = 0;
    cycle = 0;
    last_response_ns = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
  end

  function bit [31:0] register_value(bit [7:0] number, bit [31:0] seen, output bit exact);
    exact = 1;
    case (number)
      8'h00: begin
        if (model.depth == 0 && seen[15:8] >= 24 && seen[15:8] <= 48) model.depth = seen[15:8];
        return {16'h5341, 8'(model.depth), 5'd0, ring_station};
      end
      8'h01: return control;
      8'h02, 8'h03, 8'h04, 8'h05: begin
        exact = 0;
        return seen;
      end
      default: return 0;
    endcase
  endfunction

  function bit [47:0] expected_frame(bit [47:0] frame, bit [47:0] seen, int sequence_number);
    bit [47:0] result;
    bit exact;
    result = frame;
    if (!frame[47] && frame[45:43] == ring_station) begin
      result[47] = 1;
      if (frame[46]) begin
        if (frame[39:32] == 8'h01) begin
          control = frame[31:0] & CONTROL_MASK;
          model.completer_changed(control[17:8], $realtime - 3.0 * ring_period_ns);
        end
      end else begin
        result[31:0] = register_value(frame[39:32], seen[31:0], exact);
      end
      last_response_ns = $realtime;
      if (sequence_number >= 0) answer[sequence_number] = frame[46] ? frame[31:0] : seen[31:0];
    end
    return result;
  endfunction

  always @(negedge ring_clk) begin
    slot_t slot;
    slot_t oldest;
    bit [47:0] expected;
    cycle++;
    if (!model.armed) begin
      ring_in_valid = 0;
    end else if (!ring_rst_n) begin
      reset_age++;
      since_release = 0;
      if (reset_age >= 6 && ring_out_valid) model.fail("ring_out_valid is 1 in ring reset");
      ring_in_valid = 0;
      ring_in_data = {$urandom, $urandom};
      sent.delete();
    end else begin
      reset_age = 0;
      since_release++;

      // frame leaving at the coming edge, two cycles after it was taken
      if (sent.size() >= 2) begin
        oldest = sent.pop_front();
        if (oldest.valid) begin
          // a lost frame records no answer and changes no register, so the command is sent again
          if (!ring_out_valid) begin
            if (oldest.may_be_lost) begin
              frames_lost++;
              if (oldest.sequence_number >= 0) lost[oldest.sequence_number] = 1;
            end else begin
              model.fail($sformatf("ring frame %012h did not leave two cycles after it was taken", oldest.frame));
            end
          end else begin
            expected = expected_frame(oldest.frame, ring_out_data, oldest.sequence_number);
            if (ring_out_data != expected) begin
              model.fail($sformatf("ring frame %012h left as %012h, expected %012h", oldest.frame, ring_out_data,
                                   expected));
            end else begin
              frames_out++;
            end
          end
        end else if (ring_out_valid) begin
          model.fail($sformatf("ring frame %012h left with no frame taken two cycles before", ring_out_data));
        end
      end else if (ring_out_valid) begin
        model.fail($sformatf("ring frame %012h left too soon after reset", ring_out_data));
      end

      // frame for the coming edge
      if (queue.size() > 0) begin
        slot = queue.pop_front();
        slot.valid = 1;
        // a ring reset takes frames again from the eighth edge after its release
        slot.may_be_lost = since_release <= 8;
        ring_in_valid = 1;
        ring_in_data = slot.frame;
      end else begin
        slot.valid = 0;
        slot.may_be_lost = 0;
        slot.frame = 0;
        slot.sequence_number = -1;
        ring_in_valid = 0;
        ring_in_data = {$urandom, $urandom};
      end
      sent.push_back(slot);
    end
  end

  function void ring_reset();
    control = CONTROL_RESET;
    model.completer_changed(control[17:8], $realtime);
  endfunction

  // commands

  function int post(bit [47:0] frame);
    slot_t slot;
    slot.valid = 1;
    slot.may_be_lost = 0;
    slot.frame = frame;
    slot.sequence_number = next_sequence++;
    queue.push_back(slot);
    return slot.sequence_number;
  endfunction

  function void pass(bit [47:0] frame);
    slot_t slot;
    slot.valid = 1;
    slot.may_be_lost = 0;
    slot.frame = frame;
    slot.sequence_number = -1;
    queue.push_back(slot);
  endfunction

  task automatic transact(bit write, bit [2:0] station, bit [7:0] number, bit [31:0] data, output bit [31:0] result);
    int sequence_number;
    int waited;
    result = 32'hdead_0000;
    for (int attempt = 0; attempt < 3; attempt++) begin
      sequence_number = post({1'b0, write, station, 3'($urandom), number, data});
      waited = 0;
      while (!answer.exists(sequence_number) && !lost.exists(sequence_number) && waited < 400) begin
        @(negedge ring_clk);
        waited++;
      end
      if (answer.exists(sequence_number)) begin
        result = answer[sequence_number];
        answer.delete(sequence_number);
        return;
      end
      if (!lost.exists(sequence_number)) begin
        model.fail($sformatf("ring command to register %02h got no answer", number));
        return;
      end
      lost.delete(sequence_number);
    end
    model.fail($sformatf("ring command to register %02h lost three times after a ring reset", number));
  endtask

  task automatic write_register(bit [7:0] number, bit [31:0] data);
    bit [31:0] result;
    transact(1, ring_station, number, data, result);
  endtask

  task automatic read_register(bit [7:0] number, output bit [31:0] data);
    transact(0, ring_station, number, 0, data);
  endtask

  // a new control value reaches the core and link domains within 10 ring cycles of the response
  task automatic write_control(bit [31:0] data);
    write_register(8'h01, data);
    repeat (12) @(negedge ring_clk);
  endtask

endmodule
