-- owned-line pipeline D0 to W2, one rule firing per core cycle

const
  LINES: 2;
  ENTRIES: 2;
  SLOTS: 3;
  SNOOPS: 1;
  TRANSFER_WAIT: 4;

type
  Line: 0..LINES-1;
  Entry: 0..ENTRIES-1;
  Half: 0..1;
  Slot: 0..SLOTS-1;
  Value: 0..SLOTS;

  EntryState: enum { FREE, PENDING, OWNED, BUSY, EVICTING };
  Transfer: enum { NONE, FILL_WRITE, WB_READ };

  Request: record
    valid: boolean;
    slot: Slot;
  end;

  Operation: record
    valid: boolean;
    slot: Slot;
    entry: Entry;
    half: Half;
    covered: boolean;
    value: Value;
    expect: Value;
  end;

  TrackerEntry: record
    state: EntryState;
    line: Line;
    dirty: boolean;
    asked: boolean;
    got: array [Half] of boolean;
    fresh: boolean;
    waiters: 0..SLOTS;
    head: Slot;
    tail: Slot;
    inflight: 0..4;
    answering: boolean;
    wb_next: 0..2;
  end;

  Port: record
    kind: Transfer;
    entry: Entry;
    data: Value;
    waited: 0..TRANSFER_WAIT;
    held_back: boolean;
  end;

  Snoop: record
    valid: boolean;
    line: Line;
    invalidate: boolean;
  end;

  Fill: record
    valid: boolean;
    entry: Entry;
    half: Half;
  end;

var
  -- ingress queue contents, written in slot order
  arrived: 0..SLOTS;
  dispatched: 0..SLOTS;
  request_line: array [Slot] of Line;
  request_half: array [Slot] of Half;
  next_slot: array [Slot] of Slot;

  d0: Request;
  d1: Request;
  d2: Request;
  d2_match: array [Entry] of boolean;
  x0: Operation;
  x1: Operation;
  x2: Operation;
  w0: Operation;
  w1: Operation;
  w2: Operation;

  tracker: array [Entry] of TrackerEntry;
  macro: array [Half] of array [Entry] of Value;
  port: array [Half] of Port;

  -- fabric side
  memory: array [Line] of array [Half] of Value;
  fill_in: Fill;
  snoop_in: Snoop;
  snoop_held: Snoop;
  snoops_left: 0..SNOOPS;
  victim_valid: boolean;
  victim: Entry;
  wb_active: boolean;
  wb_entry: Entry;
  wb_placed: boolean;

  -- reference
  latest: array [Line] of array [Half] of Value;
  last_issued: array [Line] of 0..SLOTS;

function holds_line(l: Line): boolean;
begin
  return exists e: Entry do tracker[e].state != FREE & tracker[e].line = l endexists;
end;

procedure free_entry(e: Entry);
begin
  undefine tracker[e];
  undefine macro[0][e];
  undefine macro[1][e];
  tracker[e].state := FREE;
  tracker[e].waiters := 0;
  tracker[e].inflight := 0;
  tracker[e].answering := false;
  tracker[e].fresh := false;
end;

procedure clear_operation(var o: Operation);
begin
  undefine o;
  o.valid := false;
end;

procedure clear_port(h: Half);
begin
  undefine port[h];
  port[h].kind := NONE;
end;

startstate
  arrived := 0;
  dispatched := 0;
  wb_active := false;
  undefine wb_entry;
  wb_placed := false;
  undefine request_line;
  undefine request_half;
  undefine next_slot;
  undefine d0;
  d0.valid := false;
  undefine d1;
  d1.valid := false;
  undefine d2;
  d2.valid := false;
  for e: Entry do
    d2_match[e] := false;
    free_entry(e);
  endfor;
  clear_operation(x0);
  clear_operation(x1);
  clear_operation(x2);
  clear_operation(w0);
  clear_operation(w1);
  clear_operation(w2);
  undefine macro;
  for h: Half do
    clear_port(h);
  endfor;
  for l: Line do
    memory[l][0] := 0;
    memory[l][1] := 0;
    latest[l][0] := 0;
    latest[l][1] := 0;
    last_issued[l] := 0;
  endfor;
  undefine fill_in;
  fill_in.valid := false;
  undefine snoop_in;
  snoop_in.valid := false;
  undefine snoop_held;
  snoop_held.valid := false;
  snoops_left := SNOOPS;
  victim_valid := false;
  undefine victim;
endstartstate;

-- inputs, each registered for the next clock edge

ruleset l: Line; h: Half do
  rule "request enters the queue"
    arrived < SLOTS
  ==>
  begin
    request_line[arrived] := l;
    request_half[arrived] := h;
    arrived := arrived + 1;
  endrule;
endruleset;

ruleset e: Entry; h: Half do
  rule "fill beat"
    !fill_in.valid & tracker[e].state = PENDING & tracker[e].asked &
    !tracker[e].got[h] &
    !(port[h].kind = FILL_WRITE & port[h].entry = e)
  ==>
  begin
    fill_in.valid := true;
    fill_in.entry := e;
    fill_in.half := h;
  endrule;
endruleset;

ruleset l: Line; i: boolean do
  rule "snoop"
    !snoop_in.valid & snoops_left > 0
  ==>
  begin
    snoops_left := snoops_left - 1;
    snoop_in.valid := true;
    snoop_in.line := l;
    snoop_in.invalidate := i;
  endrule;
endruleset;

ruleset e: Entry do
  rule "victim chosen"
    !victim_valid & tracker[e].state = OWNED & tracker[e].waiters = 0
  ==>
  begin
    victim_valid := true;
    victim := e;
  endrule;
endruleset;

-- one core cycle

function covered(e: Entry; h: Half): boolean;
begin
  return (x0.valid & x0.entry = e & x0.half = h) |
         (x1.valid & x1.entry = e & x1.half = h) |
         (x2.valid & x2.entry = e & x2.half = h) |
         (w0.valid & w0.entry = e & w0.half = h);
end;

function may_issue(e: Entry; h: Half; busy: boolean): boolean;
begin
  alias t: tracker[e] do
    if !(t.state = OWNED | t.state = BUSY) | t.answering then
      return false;
    endif;
    if snoop_held.valid & snoop_held.line = t.line & !t.fresh then
      return false;
    endif;
    if port[h].kind != NONE & !port[h].held_back then
      return false;
    endif;
    return t.fresh | covered(e, h) | !busy;
  endalias;
end;

rule "clock"
  true
==>
var
  macro_busy: array [Half] of boolean;
  compare: array [Entry] of boolean;
  freed: array [Entry] of boolean;
  new_match: array [Entry] of boolean;
  issued: Operation;
  issue_found: boolean;
  issue_from_d2: boolean;
  issue_entry: Entry;
  oldest: 0..SLOTS;
  slot: Slot;
  line: Line;
  half: Half;
  input: Value;
  bypass: Value;
  bypass_found: boolean;
  d2_hit: boolean;
  d2_wait: boolean;
  hit_entry: Entry;
  d2_advance: boolean;
  d2_alloc: boolean;
  alloc_entry: Entry;
begin
  -- D1 compares with the entries as they are in this cycle
  for e: Entry do
    freed[e] := false;
    compare[e] := d1.valid & tracker[e].state != FREE &
                  tracker[e].line = request_line[d1.slot];
  endfor;

  -- W0 writes first
  macro_busy[0] := false;
  macro_busy[1] := false;
  if w0.valid then
    macro[w0.half][w0.entry] := w0.value;
    macro_busy[w0.half] := true;
  endif;

  -- a waiting fill write or writeback read takes the next free cycle
  for h: Half do
    if port[h].kind != NONE & !macro_busy[h] then
      macro_busy[h] := true;
      alias p: port[h] do
      alias t: tracker[p.entry] do
        if p.kind = FILL_WRITE then
          macro[h][p.entry] := p.data;
          t.got[h] := true;
        else
          assert macro[h][p.entry] = latest[t.line][h] "writeback read a stale value";
          memory[t.line][h] := macro[h][p.entry];
          t.wb_next := t.wb_next + 1;
          wb_placed := false;
        endif;
      endalias;
      endalias;
      clear_port(h);
    elsif port[h].kind != NONE then
      assert port[h].waited < TRANSFER_WAIT "fabric transfer starved by operations";
      port[h].waited := port[h].waited + 1;
    endif;
  endfor;

  -- D2 match vector, checked against the tracker
  d2_hit := false;
  if d2.valid then
    for e: Entry do
      if d2_match[e] then
        assert tracker[e].state != FREE & tracker[e].line = request_line[d2.slot]
          "match vector names the wrong entry";
        d2_hit := true;
        hit_entry := e;
      endif;
    endfor;
    if !d2_hit then
      assert !holds_line(request_line[d2.slot]) "match vector missed a tracked line";
    endif;
  endif;
  d2_wait := d2.valid & d2_hit & tracker[hit_entry].state = EVICTING;

  -- issue the oldest head that may go
  issue_found := false;
  issue_from_d2 := false;
  oldest := SLOTS;
  for e: Entry do
    if tracker[e].waiters > 0 then
      if tracker[e].head < oldest &
         may_issue(e, request_half[tracker[e].head], macro_busy[request_half[tracker[e].head]]) then
        oldest := tracker[e].head;
        issue_entry := e;
        issue_found := true;
      endif;
    endif;
  endfor;
  if !issue_found & d2.valid & d2_hit then
    if tracker[hit_entry].waiters = 0 &
       may_issue(hit_entry, request_half[d2.slot], macro_busy[request_half[d2.slot]]) then
      issue_found := true;
      issue_from_d2 := true;
      issue_entry := hit_entry;
    endif;
  endif;

  -- a waiting transfer holds back one whole operation on its half
  for h: Half do
    if port[h].kind != NONE then
      port[h].held_back := true;
    endif;
  endfor;

  clear_operation(issued);
  if issue_found then
    alias t: tracker[issue_entry] do
      if issue_from_d2 then
        slot := d2.slot;
      else
        slot := t.head;
      endif;
      line := t.line;
      half := request_half[slot];
      assert request_line[slot] = line "issue to another line's entry";
      assert last_issued[line] <= slot "requests to one line out of order";
      last_issued[line] := slot + 1;
      issued.valid := true;
      issued.slot := slot;
      issued.entry := issue_entry;
      issued.half := half;
      issued.covered := covered(issue_entry, half);
      if t.fresh then
        -- first waiter after a fill takes its half from the fill beat
        issued.value := macro[half][issue_entry];
      elsif !issued.covered then
        assert !macro_busy[half] "read on a busy macro";
        macro_busy[half] := true;
        issued.value := macro[half][issue_entry];
      endif;
      issued.expect := latest[line][half];
      latest[line][half] := slot + 1;
      undefine request_line[slot];
      undefine request_half[slot];
      if !issue_from_d2 then
        t.waiters := t.waiters - 1;
        if t.waiters > 0 then
          t.head := next_slot[slot];
          undefine next_slot[slot];
        else
          undefine t.head;
          undefine t.tail;
        endif;
      endif;
      t.state := BUSY;
      t.fresh := false;
      t.inflight := t.inflight + 1;
    endalias;
  endif;

  -- X2: the ALU takes the previous result directly
  if x2.valid then
    if w0.valid & w0.entry = x2.entry & w0.half = x2.half then
      input := w0.value;
    else
      input := x2.value;
    endif;
    assert input = x2.expect "operation read a stale value";
  endif;

  -- X1 picks the newest older result of the same entry and half
  bypass_found := false;
  if x1.valid then
    if w0.valid & w0.entry = x1.entry & w0.half = x1.half then
      bypass := w0.value;
      bypass_found := true;
    elsif w1.valid & w1.entry = x1.entry & w1.half = x1.half then
      bypass := w1.value;
      bypass_found := true;
    elsif w2.valid & w2.entry = x1.entry & w2.half = x1.half then
      bypass := w2.value;
      bypass_found := true;
    endif;
  endif;

  -- the line is released after its last write
  if w0.valid then
    alias t: tracker[w0.entry] do
      t.inflight := t.inflight - 1;
      t.dirty := true;
      if t.inflight = 0 & t.state = BUSY & !t.fresh then
        t.state := OWNED;
      endif;
    endalias;
  endif;

  -- execute stages advance, never stall
  w2 := w1;
  w1 := w0;
  if x2.valid then
    w0 := x2;
    w0.value := x2.slot + 1;
    undefine w0.expect;
    undefine w0.covered;
  else
    clear_operation(w0);
  endif;
  x2 := x1;
  if bypass_found then
    x2.value := bypass;
  endif;
  x1 := x0;
  x0 := issued;

  -- D2: hit, allocate or enqueue, before a line given up in this cycle picks FREE or PENDING
  d2_advance := true;
  d2_alloc := false;
  if d2.valid then
    if d2_hit then
      alias t: tracker[hit_entry] do
        if d2_wait then
          d2_advance := false;
        elsif !issue_from_d2 then
          if t.waiters = 0 then
            t.head := d2.slot;
          else
            next_slot[t.tail] := d2.slot;
          endif;
          t.tail := d2.slot;
          t.waiters := t.waiters + 1;
        endif;
      endalias;
    else
      for e: Entry do
        if !d2_alloc & tracker[e].state = FREE & !freed[e] then
          d2_alloc := true;
          alloc_entry := e;
        endif;
      endfor;
      if d2_alloc then
        alias t: tracker[alloc_entry] do
          t.state := PENDING;
          t.line := request_line[d2.slot];
          t.dirty := false;
          t.asked := false;
          t.fresh := false;
          t.answering := false;
          t.waiters := 1;
          t.head := d2.slot;
          t.tail := d2.slot;
          t.inflight := 0;
        endalias;
      else
        d2_advance := false;
      endif;
    endif;
  endif;

  -- fill beat into the port of its half
  if fill_in.valid & port[fill_in.half].kind = NONE then
    alias p: port[fill_in.half] do
      p.kind := FILL_WRITE;
      p.entry := fill_in.entry;
      p.data := memory[tracker[fill_in.entry].line][fill_in.half];
      p.waited := 0;
      p.held_back := false;
    endalias;
    undefine fill_in;
    fill_in.valid := false;
  endif;

  -- fill complete: straight to BUSY for the head waiter
  for e: Entry do
    alias t: tracker[e] do
      if t.state = PENDING & t.asked then
        if t.got[0] & t.got[1] then
          assert t.waiters > 0 "fill with no waiter";
          t.state := BUSY;
          t.fresh := true;
          t.dirty := false;
          t.asked := false;
          undefine t.got;
        endif;
      endif;
    endalias;
  endfor;

  -- ownership request taken by the fabric
  for e: Entry do
    if tracker[e].state = PENDING & !tracker[e].asked then
      tracker[e].asked := true;
      tracker[e].got[0] := false;
      tracker[e].got[1] := false;
    endif;
  endfor;

  -- last writeback beat taken
  if wb_active then
    alias t: tracker[wb_entry] do
      if t.wb_next = 2 then
        wb_active := false;
        if t.state = EVICTING then
          freed[wb_entry] := true;
          free_entry(wb_entry);
        else
          assert t.inflight = 0 "snoop answered with an operation in flight";
          t.answering := false;
          t.dirty := false;
          undefine t.wb_next;
          if snoop_held.invalidate then
            if t.waiters > 0 then
              t.state := PENDING;
              t.asked := false;
            else
              freed[wb_entry] := true;
              free_entry(wb_entry);
            endif;
          endif;
          undefine snoop_held;
          snoop_held.valid := false;
        endif;
        undefine wb_entry;
      endif;
    endalias;
  endif;

  -- held snoop answered once its line is quiet
  if snoop_held.valid & !(exists e: Entry do tracker[e].answering endexists) then
    if !holds_line(snoop_held.line) then
      undefine snoop_held;
      snoop_held.valid := false;
    else
      for e: Entry do
        alias t: tracker[e] do
          if t.state = OWNED & t.line = snoop_held.line then
            if t.dirty then
              t.answering := true;
              t.wb_next := 0;
            else
              if snoop_held.invalidate then
                if t.waiters > 0 then
                  t.state := PENDING;
                  t.asked := false;
                else
                  freed[e] := true;
                  free_entry(e);
                endif;
              endif;
              undefine snoop_held;
              snoop_held.valid := false;
            endif;
          endif;
        endalias;
      endfor;
    endif;
  endif;

  -- snoop taken
  if snoop_in.valid & !snoop_held.valid then
    snoop_held := snoop_in;
    undefine snoop_in;
    snoop_in.valid := false;
  endif;

  -- eviction starts, never of the entry that D2 hits
  if victim_valid then
    alias t: tracker[victim] do
      if t.state = OWNED & t.waiters = 0 &
         !(snoop_held.valid & snoop_held.line = t.line) &
         !(d2.valid & d2_hit & hit_entry = victim) then
        t.state := EVICTING;
        if t.dirty then
          t.wb_next := 0;
        else
          freed[victim] := true;
          free_entry(victim);
        endif;
      endif;
    endalias;
    victim_valid := false;
    undefine victim;
  endif;

  -- writeback beats, half 0 then half 1, one message at a time
  if !wb_active then
    for e: Entry do
      if !wb_active & (tracker[e].state = EVICTING | tracker[e].answering) &
         tracker[e].wb_next = 0 then
        wb_active := true;
        wb_entry := e;
        wb_placed := false;
      endif;
    endfor;
  endif;
  if wb_active & !wb_placed & tracker[wb_entry].wb_next < 2 then
    alias p: port[tracker[wb_entry].wb_next] do
      if p.kind = NONE then
        p.kind := WB_READ;
        p.entry := wb_entry;
        p.waited := 0;
        p.held_back := false;
        wb_placed := true;
      endif;
    endalias;
  endif;

  -- match vector registered: set the entry D2 allocates, clear entries that became FREE
  for e: Entry do
    if d2_advance then
      new_match[e] := compare[e];
      if d1.valid & d2_alloc & e = alloc_entry &
         request_line[d1.slot] = request_line[d2.slot] then
        new_match[e] := true;
      endif;
    else
      new_match[e] := d2_match[e];
    endif;
    if freed[e] then
      new_match[e] := false;
    endif;
  endfor;
  d2_match := new_match;

  -- D0 D1 D2 advance together
  if d2_advance then
    d2 := d1;
    d1 := d0;
    undefine d0;
    d0.valid := false;
  endif;
  if !d0.valid & dispatched < arrived then
    d0.valid := true;
    d0.slot := dispatched;
    dispatched := dispatched + 1;
  endif;
endrule;

-- properties

invariant "one entry per line"
  forall e: Entry do
    forall f: Entry do
      e = f | tracker[e].state = FREE | tracker[f].state = FREE |
      tracker[e].line != tracker[f].line
    endforall
  endforall;

invariant "no operation in flight on a line that is not BUSY"
  forall e: Entry do
    tracker[e].inflight = 0 | tracker[e].state = BUSY
  endforall;

liveness "every request completes"
  dispatched = arrived & !d0.valid & !d1.valid & !d2.valid &
  !x0.valid & !x1.valid & !x2.valid & !w0.valid &
  (forall e: Entry do tracker[e].waiters = 0 endforall);
