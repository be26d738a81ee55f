package amo_ref_pkg;

  localparam int STATUS_SUCCESS = 0;
  localparam int STATUS_RETRY = 1;
  localparam int STATUS_UNSUPPORTED = 2;

  localparam int LINE_FREE = 0;
  localparam int LINE_GRANTED = 1;
  localparam int LINE_HELD = 2;

  function automatic bit [511:0] byte_mask_bits(bit [63:0] mask);
    bit [511:0] bits;
    for (int i = 0; i < 64; i++) begin
      bits[8*i +: 8] = {8{mask[i]}};
    end
    return bits;
  endfunction

  function automatic int operand_bytes(bit [2:0] size);
    case (size)
      3'd2: return 4;
      3'd3: return 8;
      3'd4: return 16;
      default: return 0;
    endcase
  endfunction

  function automatic bit header_supported(bit [95:0] header);
    bit [3:0] op;
    bit [2:0] size;
    bit [51:0] address;
    op = header[3:0];
    size = header[6:4];
    address = header[83:32];
    if (header[7]) return 0;
    case (op)
      4'd0, 4'd1: return (size == 3'd2 && address[1:0] == 0) || (size == 3'd3 && address[2:0] == 0);
      4'd2: return (size == 3'd2 && address[1:0] == 0) || (size == 3'd3 && address[2:0] == 0)
                   || (size == 3'd4 && address[3:0] == 0);
      4'd3: return (size == 3'd5 && address[4:0] == 0) || (size == 3'd6 && address[5:0] == 0);
      default: return 0;
    endcase
  endfunction

  class amo_request;
    int unsigned id;
    bit [95:0] header;
    bit [31:0] enable0;
    bit [31:0] enable1;
    bit [255:0] data0;
    bit [255:0] data1;
    bit two_beat;
    bit supported;
    bit [45:0] line;
    realtime sent_ns;
    realtime done_ns;
    int status;
    bit [127:0] old_value;

    // retry window, fabric view
    int lower_min;
    int upper_max;
    bit line_always_held;
    bit line_ever_held;

    function bit [3:0] op();
      return header[3:0];
    endfunction

    function bit [2:0] size();
      return header[6:4];
    endfunction

    function bit [51:0] address();
      return header[83:32];
    endfunction

    function bit is_write();
      return header[3:0] == 4'd3;
    endfunction

    function bit [1:0] own_kind_of();
      if (!is_write()) return 2'd0;
      return (size() == 3'd6) ? 2'd3 : 2'd1;
    endfunction

    function bit [63:0] touched_bytes();
      bit [63:0] mask;
      int offset;
      mask = 0;
      offset = header[37:32];
      if (header[3:0] == 4'd3) begin
        if (header[6:4] == 3'd6) begin
          mask = {enable1, enable0};
        end else if (header[37]) begin
          mask[63:32] = enable0;
        end else begin
          mask[31:0] = enable0;
        end
      end else begin
        for (int i = 0; i < operand_bytes(header[6:4]); i++) begin
          mask[offset + i] = 1;
        end
      end
      return mask;
    endfunction
  endclass

  class amo_line;
    bit [45:0] address;
    bit [511:0] memory;
    bit [511:0] value;
    bit [63:0] known;
    amo_request pending[$];
    int state;
    int entry;
    int ops_since_grant;
    bit waiter_at_grant;
    bit phantom;
    longint phantom_cycle;
    bit [3:0] dropped_kinds;
  endclass

  class amo_ref_model;
    amo_line lines[bit [45:0]];
    amo_request outstanding[int unsigned];
    amo_request dropped[int unsigned];
    amo_request framing_head;
    int depth;
    int errors;
    int max_errors;
    bit [2:0] station;
    longint core_cycle;
    int busy_entries;
    bit armed;

    int completions;
    int successes;
    int retries;
    int unsupported;
    int unchecked_writebacks;
    int dropped_requests;

    int status_of[int unsigned];
    int last_matched;
    int last_pending;
    realtime completer_time[$];
    bit [9:0] completer_value[$];
    realtime completer_grace_ns;

    function new();
      depth = 0;
      errors = 0;
      max_errors = 20;
      station = 0;
      core_cycle = 0;
      busy_entries = 0;
      armed = 0;
      completions = 0;
      successes = 0;
      retries = 0;
      unsupported = 0;
      unchecked_writebacks = 0;
      dropped_requests = 0;
      framing_head = null;
      completer_grace_ns = 300.0;
      completer_time.push_back(0.0);
      completer_value.push_back(10'd0);
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH ERROR t=%0.3f ns: %s", $realtime, message);
      if (errors >= max_errors) begin
        $display("BENCH FAIL: %0d errors, stopping", errors);
        $finish;
      end
    endfunction

    // lines and their contents

    function bit [511:0] initial_contents(bit [45:0] address);
      bit [511:0] contents;
      bit [63:0] word;
      word = {18'h2b1d5, address} ^ 64'h9e37_79b9_7f4a_7c15;
      for (int i = 0; i < 8; i++) begin
        word = word * 64'h5851_f42d_4c95_7f2d + 64'h1405_7b7e_f767_814f;
        contents[64*i +: 64] = word;
      end
      return contents;
    endfunction

    function amo_line get_line(bit [45:0] address);
      amo_line line;
      if (lines.exists(address)) return lines[address];
      line = new();
      line.address = address;
      line.memory = initial_contents(address);
      line.value = line.memory;
      line.known = '1;
      line.state = LINE_FREE;
      line.entry = -1;
      line.ops_since_grant = 0;
      line.waiter_at_grant = 0;
      line.phantom = 0;
      line.dropped_kinds = 0;
      lines[address] = line;
      return line;
    endfunction

    function void set_memory(bit [45:0] address, bit [511:0] contents);
      amo_line line;
      line = get_line(address);
      line.memory = contents;
      line.value = contents;
      line.known = '1;
    endfunction

    function bit line_quiet(bit [45:0] address);
      amo_line line;
      line = get_line(address);
      return line.state == LINE_FREE && line.pending.size() == 0 && !line.phantom;
    endfunction

    // operations

    function void apply(amo_request request, inout bit [511:0] value, inout bit [63:0] known,
                        output bit [127:0] old, output bit [15:0] old_known);
      int bytes;
      int offset;
      bit [127:0] mask;
      bit [127:0] operand_a;
      bit [127:0] operand_b;
      bit [127:0] result;
      bit all_known;
      bit result_known;
      old = 0;
      old_known = 0;
      if (request.is_write()) begin
        if (request.size() == 3'd6) begin
          for (int i = 0; i < 32; i++) begin
            if (request.enable0[i]) begin
              value[8*i +: 8] = request.data0[8*i +: 8];
              known[i] = 1;
            end
            if (request.enable1[i]) begin
              value[256 + 8*i +: 8] = request.data1[8*i +: 8];
              known[32 + i] = 1;
            end
          end
        end else begin
          offset = request.header[37] ? 32 : 0;
          for (int i = 0; i < 32; i++) begin
            if (request.enable0[i]) begin
              value[8*(offset + i) +: 8] = request.data0[8*i +: 8];
              known[offset + i] = 1;
            end
          end
        end
        return;
      end
      bytes = operand_bytes(request.size());
      offset = request.header[37:32];
      mask = (bytes == 16) ? '1 : ((128'd1 << (8 * bytes)) - 1);
      all_known = 1;
      for (int i = 0; i < bytes; i++) begin
        old[8*i +: 8] = value[8*(offset + i) +: 8];
        old_known[i] = known[offset + i];
        all_known &= known[offset + i];
      end
      operand_a = request.data0[127:0] & mask;
      operand_b = request.data0[255:128] & mask;
      result_known = 1;
      case (request.op())
        4'd0: begin
          result = (old + operand_a) & mask;
          result_known = all_known;
        end
        4'd1: begin
          result = operand_a;
        end
        default: begin
          if (all_known) begin
            result = (old == operand_a) ? operand_b : old;
          end else if (operand_a == operand_b) begin
            result = old;
          end else begin
            result = old;
            result_known = 0;
          end
        end
      endcase
      for (int i = 0; i < bytes; i++) begin
        value[8*(offset + i) +: 8] = result[8*i +: 8];
        if (!result_known) known[offset + i] = 0;
      end
    endfunction

    function bit [127:0] predict_target(bit [51:0] address, int bytes);
      amo_line line;
      bit [511:0] value;
      bit [63:0] known;
      bit [127:0] old;
      bit [15:0] old_known;
      bit [127:0] target;
      line = get_line(address[51:6]);
      value = line.value;
      known = line.known;
      foreach (line.pending[i]) begin
        apply(line.pending[i], value, known, old, old_known);
      end
      target = 0;
      for (int i = 0; i < bytes; i++) begin
        target[8*i +: 8] = value[8*(address[5:0] + i) +: 8];
      end
      return target;
    endfunction

    // requests, in queue order

    function void register_request(amo_request request);
      amo_line line;
      if (outstanding.exists(request.id)) begin
        fail($sformatf("bench reused request id %06h", request.id));
      end
      outstanding[request.id] = request;
      if (request.supported) begin
        line = get_line(request.line);
        line.pending.push_back(request);
        request.lower_min = 1 << 30;
        request.upper_max = 0;
        request.line_always_held = 1;
        request.line_ever_held = 0;
      end
    endfunction

    function void beat_sent(bit [95:0] header, bit [31:0] enable, bit [255:0] data, realtime now);
      amo_request request;
      if (framing_head != null) begin
        if (header[7]) begin
          request = framing_head;
          framing_head = null;
          request.data1 = data;
          request.enable1 = enable;
          request.two_beat = 1;
          request.supported = request.header[3:0] == 4'd3 && request.header[37:32] == 0;
          register_request(request);
          return;
        end
        framing_head.supported = 0;
        register_request(framing_head);
        framing_head = null;
      end
      request = new();
      request.header = header;
      request.id = {header[31:16], header[15:8]};
      request.enable0 = enable;
      request.data0 = data;
      request.enable1 = 0;
      request.data1 = 0;
      request.two_beat = 0;
      request.line = header[83:38];
      request.sent_ns = now;
      request.status = -1;
      if (header[7]) begin
        request.supported = 0;
        register_request(request);
      end else if (header[6:4] == 3'd6) begin
        framing_head = request;
      end else begin
        request.supported = header_supported(header);
        register_request(request);
      end
    endfunction

    function int pending_requests();
      return outstanding.size() + (framing_head != null ? 1 : 0);
    endfunction

    // completer field

    function void completer_changed(bit [9:0] value, realtime now);
      if (completer_value[completer_value.size() - 1] != value) begin
        completer_time.push_back(now);
        completer_value.push_back(value);
      end
    endfunction

    function bit completer_allowed(bit [9:0] value, realtime from_ns, realtime to_ns);
      realtime start;
      realtime stop;
      for (int i = 0; i < completer_value.size(); i++) begin
        start = completer_time[i];
        stop = (i + 1 < completer_value.size()) ? completer_time[i + 1] + completer_grace_ns : to_ns + 1.0;
        if (completer_value[i] == value && start <= to_ns && stop >= from_ns) return 1;
      end
      return 0;
    endfunction

    // completions

    function void complete(bit [63:0] header, bit [127:0] data, realtime now);
      int unsigned id;
      amo_request request;
      amo_line line;
      int status;
      int position;
      bit [127:0] old;
      bit [15:0] old_known;
      bit [127:0] expected;
      bit [127:0] compare_mask;
      bit from_dropped;
      id = {header[23:8], header[7:0]};
      status = header[37:36];
      from_dropped = 0;
      completions++;
      if (outstanding.exists(id)) begin
        request = outstanding[id];
        outstanding.delete(id);
      end else if (dropped.exists(id)) begin
        request = dropped[id];
        dropped.delete(id);
        from_dropped = 1;
      end else begin
        fail($sformatf("completion for no outstanding request: tag %02h requester %04h status %0d",
                       header[7:0], header[23:8], status));
        return;
      end
      request.done_ns = now;
      request.status = status;
      status_of[id] = status;
      request.old_value = data;
      if (header[35:24] != request.header[95:84] || header[40:38] != request.header[6:4]
          || header[44:41] != request.header[3:0] || header[50:45] != request.header[37:32]) begin
        fail($sformatf("completion %06h echoes wrong fields: %016h for header %024h", id, header, request.header));
      end
      if (header[53:51] != station
          || !completer_allowed(header[63:54], request.sent_ns, now)) begin
        string history;
        history = "";
        foreach (completer_value[i]) history = {history, $sformatf(" %03h from %0.0f", completer_value[i], completer_time[i])};
        fail($sformatf("completion %06h sent at %0.0f carries completer %03h, station %0d; CONTROL held%s", id,
                       request.sent_ns, header[63:54], header[53:51], history));
      end
      if (status == STATUS_RETRY) retries++;
      if (status == STATUS_UNSUPPORTED) unsupported++;
      if (status == STATUS_SUCCESS) successes++;
      if (!request.supported) begin
        if (status != STATUS_UNSUPPORTED || data != 0) begin
          fail($sformatf("request %06h header %024h is unsupported, completed with status %0d data %032h",
                         id, request.header, status, data));
        end
        return;
      end
      if (from_dropped) return;
      line = get_line(request.line);
      position = -1;
      foreach (line.pending[i]) begin
        if (line.pending[i] == request && position < 0) position = i;
      end
      if (position != 0) begin
        fail($sformatf("request %06h to line %012h completed ahead of %0d older requests on its line",
                       id, request.line, position));
        if (position > 0) line.pending.delete(position);
        line.known = 0;
        return;
      end
      if (status == STATUS_RETRY) begin
        if (!request.is_write()) begin
          fail($sformatf("atomic %06h completed with RETRY", id));
        end else if (depth > 0 && request.line_always_held) begin
          fail($sformatf("write %06h retried although its line %012h was tracked throughout", id, request.line));
        end else if (depth > 0 && request.upper_max <= depth - 2) begin
          fail($sformatf("write %06h retried while at most %0d of %0d entries were in use", id,
                         request.upper_max, depth));
        end
        line.pending.pop_front();
        return;
      end
      if (status != STATUS_SUCCESS) begin
        fail($sformatf("supported request %06h header %024h completed with status %0d", id, request.header, status));
        line.pending.pop_front();
        return;
      end
      if (request.is_write()) begin
        if (data != 0) fail($sformatf("write %06h completed with data %032h", id, data));
        apply(request, line.value, line.known, old, old_known);
      end else begin
        for (int i = 0; i < operand_bytes(request.size()); i++) begin
          if (!line.known[request.header[37:32] + i]) begin
            line.value[8*(request.header[37:32] + i) +: 8] = data[8*i +: 8];
            line.known[request.header[37:32] + i] = 1;
          end
        end
        apply(request, line.value, line.known, old, old_known);
        compare_mask = 0;
        for (int i = 0; i < operand_bytes(request.size()); i++) begin
          compare_mask[8*i +: 8] = 8'hff;
        end
        expected = old & compare_mask;
        if (data != expected) begin
          fail($sformatf("atomic %06h op %0d size %0d at %013h: old value %032h, expected %032h",
                         id, request.op(), request.size(), request.address(), data, expected));
        end
      end
      line.ops_since_grant++;
      line.pending.pop_front();
    endfunction

    // writebacks against the values that the line can hold

    function bit match_line(amo_line line, bit [511:0] data, bit [63:0] bytes, bit force_first,
                            output int matched);
      int optional_count;
      int optional_slot[$];
      bit [511:0] value;
      bit [63:0] known;
      bit [127:0] old;
      bit [15:0] old_known;
      bit [511:0] compare;
      int applied;
      bit skip;
      optional_slot.delete();
      optional_count = 0;
      foreach (line.pending[i]) begin
        if (line.pending[i].is_write() && optional_count < 5) begin
          optional_slot.push_back(i);
          optional_count++;
        end else begin
          optional_slot.push_back(-1);
        end
      end
      for (int choice = 0; choice < (1 << optional_count); choice++) begin
        value = line.value;
        known = line.known;
        applied = 0;
        if (force_first && line.pending.size() > 0 && optional_slot[0] == 0 && choice[0]) continue;
        compare = byte_mask_bits(known & bytes);
        if ((!force_first || line.pending.size() == 0) && ((value ^ data) & compare) == 0) begin
          matched = 0;
          return 1;
        end
        foreach (line.pending[i]) begin
          skip = 0;
          for (int j = 0; j < optional_count; j++) begin
            if (optional_slot[i] == j && choice[j]) skip = 1;
          end
          if (!skip) begin
            apply(line.pending[i], value, known, old, old_known);
            applied++;
          end
          compare = byte_mask_bits(known & bytes);
          if (applied > 0 && ((value ^ data) & compare) == 0) begin
            matched = i + 1;
            return 1;
          end
        end
      end
      matched = -1;
      return 0;
    endfunction

    function bit check_data(bit [45:0] address, bit [511:0] data, bit force_first, string what);
      amo_line line;
      int matched;
      line = get_line(address);
      last_pending = line.pending.size();
      last_matched = -1;
      if (!match_line(line, data, '1, force_first, matched)) begin
        fail($sformatf("%s of line %012h: data %0128h matches no value the line can hold (value %0128h, %0d pending%s)",
                       what, address, data, line.value, line.pending.size(),
                       force_first ? ", after the first waiter" : ""));
        return 0;
      end
      last_matched = matched;
      if (line.pending.size() == 0) begin
        line.value = (line.value & byte_mask_bits(line.known)) | (data & ~byte_mask_bits(line.known));
        line.known = '1;
      end
      return 1;
    endfunction

    // resets

    function void link_reset();
      amo_line line;
      foreach (lines[address]) begin
        line = lines[address];
        line.waiter_at_grant = 0;
        if (line.pending.size() > 0) begin
          foreach (line.pending[i]) begin
            line.known &= ~line.pending[i].touched_bytes();
          end
          if (line.state == LINE_FREE) begin
            line.phantom = 1;
            line.phantom_cycle = core_cycle;
            foreach (line.pending[i]) begin
              if (line.pending[i].supported) line.dropped_kinds[line.pending[i].own_kind_of()] = 1;
            end
          end
          line.pending.delete();
        end
      end
      drop_all();
    endfunction

    function void core_reset();
      amo_line line;
      foreach (lines[address]) begin
        line = lines[address];
        line.pending.delete();
        line.value = line.memory;
        line.known = '1;
        line.state = LINE_FREE;
        line.entry = -1;
        line.phantom = 0;
        line.dropped_kinds = 0;
      end
      busy_entries = 0;
      drop_all();
    endfunction

    function void drop_all();
      foreach (outstanding[id]) begin
        dropped[id] = outstanding[id];
        dropped_requests++;
      end
      outstanding.delete();
      framing_head = null;
    endfunction

    function void forget_dropped();
      dropped.delete();
    endfunction

    // retry windows, once a core cycle

    function void core_tick();
      int upper;
      amo_line line;
      bit any_write;
      core_cycle++;
      any_write = 0;
      foreach (outstanding[id]) begin
        if (outstanding[id].supported && outstanding[id].is_write()) any_write = 1;
      end
      if (!any_write) return;
      upper = 0;
      foreach (lines[address]) begin
        line = lines[address];
        if (line.phantom && core_cycle - line.phantom_cycle > 2000) line.phantom = 0;
        if (line.state != LINE_FREE || line.pending.size() > 0 || line.phantom) upper++;
      end
      foreach (outstanding[id]) begin
        if (outstanding[id].supported && outstanding[id].is_write()) begin
          line = get_line(outstanding[id].line);
          if (busy_entries < outstanding[id].lower_min) outstanding[id].lower_min = busy_entries;
          if (upper > outstanding[id].upper_max) outstanding[id].upper_max = upper;
          if (line.state == LINE_FREE) outstanding[id].line_always_held = 0;
          else outstanding[id].line_ever_held = 1;
        end
      end
    endfunction
  endclass

  amo_ref_model model;

  // header read to completion-queue write in core cycles, by request id, kept only where
  // the event probe is bound
  bit events_probed;
  int event_latency[int unsigned];
  bit event_owned[int unsigned];
  bit event_older[int unsigned];
  int bounded_requests;
  int bounded_worst;
  int owned_worst;
  longint gated_edges[4];

endpackage
