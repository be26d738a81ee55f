-- fabric messages of two completers and one home agent

const
  COMPLETERS: 2;
  LINES: 2;
  ENTRIES: 1;
  WAITERS: 2;
  INFLIGHT: 1;
  CPL_SLOTS: 2;
  OUT_DEPTH: 3;
  FILL_DEPTH: 2;
  SNP_DEPTH: 1;
  REQUESTS: 2;
  OTHER_SNOOPS: 1;
  LINK_RESETS: 1;

type
  Completer: scalarset(COMPLETERS);
  Line: scalarset(LINES);
  Entry: scalarset(ENTRIES);
  Half: 0..1;
  Value: 0..1;

  EntryState: enum { FREE, PENDING, OWNED, BUSY, EVICTING };
  OutKind: enum { OWN, EVICT_CLEAN, EVICT_DIRTY, SNOOP_ACK, SNOOP_DATA };
  SnoopOp: enum { SNP_INV, SNP_CLEAN, SNP_INV_DATA, SNP_CLEAN_DATA };
  HomePhase: enum { IDLE, SNOOPING, FILLING };
  Purpose: enum { GRANT, EXTERNAL };

  TrackerEntry: record
    state: EntryState;
    line: Line;
    dirty: boolean;
    data: array [Half] of Value;
    got: array [Half] of boolean;
    asked: boolean;
    reserved: boolean;
    waiters: 0..WAITERS;
    inflight: 0..INFLIGHT;
    orphans: 0..INFLIGHT;
    performed: boolean;
    dropped: boolean;
  end;

  OutBeat: record
    kind: OutKind;
    line: Line;
    entry: Entry;
    half: Half;
    data: Value;
  end;

  FillBeat: record
    entry: Entry;
    half: Half;
    data: Value;
  end;

  Snoop: record
    line: Line;
    op: SnoopOp;
  end;

  Block: record
    entries: array [Entry] of TrackerEntry;
    head_valid: boolean;
    head: Line;
    requests_left: 0..REQUESTS;
    hold_valid: boolean;
    hold: Snoop;
    cpl_used: 0..CPL_SLOTS;
    cpl_done: 0..CPL_SLOTS;
    out: array [0..OUT_DEPTH-1] of OutBeat;
    out_count: 0..OUT_DEPTH;
    fill: array [0..FILL_DEPTH-1] of FillBeat;
    fill_count: 0..FILL_DEPTH;
    snp: array [0..SNP_DEPTH-1] of Snoop;
    snp_count: 0..SNP_DEPTH;
  end;

  Request: record
    valid: boolean;
    entry: Entry;
  end;

  HomeLine: record
    memory: array [Half] of Value;
    owner_valid: boolean;
    owner: Completer;
    phase: HomePhase;
    purpose: Purpose;
    snooped: Completer;
    snoop_op: SnoopOp;
    answer_half: 0..1;
    requester: Completer;
    first_half: Half;
    requests: array [Completer] of Request;
  end;

var
  blocks: array [Completer] of Block;
  home: array [Line] of HomeLine;
  latest: array [Line] of array [Half] of Value;
  link_resets_left: 0..LINK_RESETS;
  other_snoops_left: 0..OTHER_SNOOPS;

-- entry functions

function holds(c: Completer; l: Line): boolean;
begin
  return exists e: Entry do
    blocks[c].entries[e].state != FREE & blocks[c].entries[e].line = l
  endexists;
end;

procedure free_entry(var t: TrackerEntry);
begin
  undefine t;
  t.state := FREE;
  t.waiters := 0;
  t.inflight := 0;
  t.orphans := 0;
end;

procedure give_up(var t: TrackerEntry);
begin
  assert t.performed | t.dropped "grant given up without an operation";
  if t.waiters > 0 then
    t.state := PENDING;
    t.asked := false;
    t.reserved := false;
    t.dirty := false;
    undefine t.data;
    t.got[0] := false;
    t.got[1] := false;
    t.performed := false;
    t.dropped := false;
  else
    free_entry(t);
  endif;
end;

-- channel functions

procedure push_out(c: Completer; k: OutKind; l: Line; h: Half; d: Value);
begin
  assert blocks[c].out_count < OUT_DEPTH "writeback channel overflow";
  alias b: blocks[c] do
    b.out[b.out_count].kind := k;
    b.out[b.out_count].line := l;
    b.out[b.out_count].half := h;
    if k = EVICT_DIRTY | k = SNOOP_DATA then
      b.out[b.out_count].data := d;
    endif;
    b.out_count := b.out_count + 1;
  endalias;
end;

procedure pop_out(c: Completer);
begin
  alias b: blocks[c] do
    for i := 0 to OUT_DEPTH - 1 do
      if i < OUT_DEPTH - 1 then
        b.out[i] := b.out[i + 1];
      endif;
    endfor;
    undefine b.out[OUT_DEPTH - 1];
    b.out_count := b.out_count - 1;
  endalias;
end;

procedure pop_fill(c: Completer);
begin
  alias b: blocks[c] do
    for i := 0 to FILL_DEPTH - 1 do
      if i < FILL_DEPTH - 1 then
        b.fill[i] := b.fill[i + 1];
      endif;
    endfor;
    undefine b.fill[FILL_DEPTH - 1];
    b.fill_count := b.fill_count - 1;
  endalias;
end;

procedure pop_snoop(c: Completer);
begin
  alias b: blocks[c] do
    for i := 0 to SNP_DEPTH - 1 do
      if i < SNP_DEPTH - 1 then
        b.snp[i] := b.snp[i + 1];
      endif;
    endfor;
    undefine b.snp[SNP_DEPTH - 1];
    b.snp_count := b.snp_count - 1;
  endalias;
end;

procedure push_fill(c: Completer; e: Entry; h: Half; d: Value);
begin
  alias b: blocks[c] do
    b.fill[b.fill_count].entry := e;
    b.fill[b.fill_count].half := h;
    b.fill[b.fill_count].data := d;
    b.fill_count := b.fill_count + 1;
  endalias;
end;

procedure push_snoop(c: Completer; l: Line; o: SnoopOp);
begin
  alias b: blocks[c] do
    b.snp[b.snp_count].line := l;
    b.snp[b.snp_count].op := o;
    b.snp_count := b.snp_count + 1;
  endalias;
end;

procedure home_idle(l: Line);
begin
  alias h: home[l] do
    h.phase := IDLE;
    undefine h.purpose;
    undefine h.snooped;
    undefine h.snoop_op;
    undefine h.requester;
    undefine h.first_half;
    h.answer_half := 0;
  endalias;
end;

-- start state

startstate
  for c: Completer do
    for e: Entry do
      free_entry(blocks[c].entries[e]);
    endfor;
    undefine blocks[c].head;
    blocks[c].head_valid := false;
    blocks[c].requests_left := REQUESTS;
    undefine blocks[c].hold;
    blocks[c].hold_valid := false;
    blocks[c].cpl_used := 0;
    blocks[c].cpl_done := 0;
    undefine blocks[c].out;
    blocks[c].out_count := 0;
    undefine blocks[c].fill;
    blocks[c].fill_count := 0;
    undefine blocks[c].snp;
    blocks[c].snp_count := 0;
  endfor;
  link_resets_left := LINK_RESETS;
  other_snoops_left := OTHER_SNOOPS;
  for l: Line do
    home[l].memory[0] := 0;
    home[l].memory[1] := 0;
    latest[l][0] := 0;
    latest[l][1] := 0;
    home[l].owner_valid := false;
    undefine home[l].owner;
    home_idle(l);
    for c: Completer do
      home[l].requests[c].valid := false;
      undefine home[l].requests[c].entry;
    endfor;
  endfor;
endstartstate;

-- requests from the transaction layer

ruleset c: Completer; l: Line do
  rule "request arrives"
    !blocks[c].head_valid & blocks[c].requests_left > 0
  ==>
  begin
    blocks[c].requests_left := blocks[c].requests_left - 1;
    blocks[c].head_valid := true;
    blocks[c].head := l;
  endrule;
endruleset;

ruleset c: Completer do
  rule "dispatch"
    blocks[c].head_valid
  ==>
  var
    found: boolean;
    target: Entry;
  begin
    alias b: blocks[c] do
      found := false;
      for e: Entry do
        if b.entries[e].state != FREE & b.entries[e].line = b.head then
          found := true;
          target := e;
        endif;
      endfor;

      if found then
        alias t: b.entries[target] do
          if t.state = EVICTING | t.waiters = WAITERS then
            return;
          endif;
          -- a new head waiter on an entry left without one needs its own reservation
          if t.state = PENDING & t.waiters = 0 & !t.reserved then
            if b.cpl_used = CPL_SLOTS then
              return;
            endif;
            b.cpl_used := b.cpl_used + 1;
            t.reserved := true;
          endif;
          t.waiters := t.waiters + 1;
        endalias;
      else
        for e: Entry do
          if !found & b.entries[e].state = FREE then
            found := true;
            target := e;
          endif;
        endfor;
        if !found then
          return;
        endif;
        alias t: b.entries[target] do
          t.state := PENDING;
          t.line := b.head;
          t.dirty := false;
          t.got[0] := false;
          t.got[1] := false;
          t.asked := false;
          t.reserved := false;
          t.waiters := 1;
          t.inflight := 0;
          t.orphans := 0;
          t.performed := false;
          t.dropped := false;
        endalias;
      endif;
      b.head_valid := false;
      undefine b.head;
    endalias;
  endrule;
endruleset;

-- ownership request, sent with the head waiter's completion entry reserved

ruleset c: Completer; e: Entry do
  rule "send ownership request"
    blocks[c].entries[e].state = PENDING & !blocks[c].entries[e].asked &
    blocks[c].cpl_used < CPL_SLOTS & blocks[c].out_count < OUT_DEPTH
  ==>
  begin
    alias b: blocks[c] do
    alias t: b.entries[e] do
      b.cpl_used := b.cpl_used + 1;
      t.reserved := true;
      t.asked := true;
      b.out[b.out_count].kind := OWN;
      b.out[b.out_count].line := t.line;
      b.out[b.out_count].entry := e;
      b.out[b.out_count].half := 0;
      b.out_count := b.out_count + 1;
    endalias;
    endalias;
  endrule;
endruleset;

-- fill beats

ruleset c: Completer do
  rule "fill beat"
    blocks[c].fill_count > 0
  ==>
  var
    e: Entry;
    h: Half;
  begin
    alias b: blocks[c] do
      e := b.fill[0].entry;
      h := b.fill[0].half;
      alias t: b.entries[e] do
        if t.state != PENDING | !t.asked then
          error "fill for an entry that asked for nothing";
        endif;
        if t.got[h] then
          error "second fill beat for one half";
        endif;
        t.data[h] := b.fill[0].data;
        t.got[h] := true;
        pop_fill(c);

        if t.got[0] & t.got[1] then
          undefine t.got;
          t.asked := false;
          t.performed := false;
          t.dirty := false;
          if t.waiters > 0 then
            -- straight to BUSY for the head waiter
            assert t.reserved "head waiter without a completion entry at fill";
            t.state := BUSY;
            t.reserved := false;
            t.waiters := t.waiters - 1;
            t.inflight := 1;
          else
            if t.reserved then
              t.reserved := false;
              b.cpl_used := b.cpl_used - 1;
            endif;
            t.state := OWNED;
          endif;
          undefine t.asked;
          undefine t.got;
        endif;
      endalias;
    endalias;
  endrule;
endruleset;

-- issue and write of operations

ruleset c: Completer; e: Entry do
  rule "issue"
    (blocks[c].entries[e].state = OWNED | blocks[c].entries[e].state = BUSY) &
    blocks[c].entries[e].waiters > 0 &
    blocks[c].entries[e].inflight < INFLIGHT &
    !(blocks[c].hold_valid & blocks[c].hold.line = blocks[c].entries[e].line) &
    blocks[c].cpl_used < CPL_SLOTS
  ==>
  begin
    alias b: blocks[c] do
    alias t: b.entries[e] do
      b.cpl_used := b.cpl_used + 1;
      t.waiters := t.waiters - 1;
      t.inflight := t.inflight + 1;
      t.state := BUSY;
    endalias;
    endalias;
  endrule;
endruleset;

ruleset c: Completer; e: Entry; h: Half do
  rule "operation writes its line"
    blocks[c].entries[e].state = BUSY & blocks[c].entries[e].inflight > 0
  ==>
  begin
    alias b: blocks[c] do
    alias t: b.entries[e] do
      -- a new value differs from the one read, so a lost update is seen
      assert t.data[h] = latest[t.line][h] "operation read a stale value";
      t.data[h] := 1 - t.data[h];
      latest[t.line][h] := t.data[h];
      t.dirty := true;
      t.performed := true;
      t.inflight := t.inflight - 1;
      if t.orphans > 0 then
        t.orphans := t.orphans - 1;
      else
        b.cpl_done := b.cpl_done + 1;
      endif;
      if t.inflight = 0 then
        t.state := OWNED;
      endif;
    endalias;
    endalias;
  endrule;
endruleset;

ruleset c: Completer do
  rule "completion leaves"
    blocks[c].cpl_done > 0
  ==>
  begin
    blocks[c].cpl_done := blocks[c].cpl_done - 1;
    blocks[c].cpl_used := blocks[c].cpl_used - 1;
  endrule;
endruleset;

-- eviction, in the background or on demand

ruleset c: Completer; e: Entry do
  rule "choose victim"
    blocks[c].entries[e].state = OWNED & blocks[c].entries[e].waiters = 0 &
    !(blocks[c].hold_valid & blocks[c].hold.line = blocks[c].entries[e].line)
  ==>
  begin
    blocks[c].entries[e].state := EVICTING;
  endrule;

  rule "eviction beats taken"
    blocks[c].entries[e].state = EVICTING &
    blocks[c].out_count + 2 <= OUT_DEPTH
  ==>
  begin
    alias t: blocks[c].entries[e] do
      assert t.performed | t.dropped "grant evicted without an operation";
      if t.dirty then
        push_out(c, EVICT_DIRTY, t.line, 0, t.data[0]);
        push_out(c, EVICT_DIRTY, t.line, 1, t.data[1]);
      else
        push_out(c, EVICT_CLEAN, t.line, 0, 0);
      endif;
      free_entry(t);
    endalias;
  endrule;
endruleset;

-- snoops

ruleset c: Completer do
  rule "snoop taken"
    !blocks[c].hold_valid & blocks[c].snp_count > 0
  ==>
  begin
    blocks[c].hold := blocks[c].snp[0];
    blocks[c].hold_valid := true;
    pop_snoop(c);
  endrule;

  rule "snoop answered"
    blocks[c].hold_valid & blocks[c].out_count + 2 <= OUT_DEPTH
  ==>
  var
    found: boolean;
    target: Entry;
    op: SnoopOp;
  begin
    alias b: blocks[c] do
      op := b.hold.op;
      found := false;
      for e: Entry do
        if b.entries[e].state != FREE & b.entries[e].line = b.hold.line then
          found := true;
          target := e;
        endif;
      endfor;

      if !found then
        push_out(c, SNOOP_ACK, b.hold.line, 0, 0);
      else
        alias t: b.entries[target] do
          if t.state != OWNED then
            return;
          endif;
          if t.dirty | op = SNP_INV_DATA | op = SNP_CLEAN_DATA then
            push_out(c, SNOOP_DATA, t.line, 0, t.data[0]);
            push_out(c, SNOOP_DATA, t.line, 1, t.data[1]);
          else
            push_out(c, SNOOP_ACK, t.line, 0, 0);
          endif;
          if op = SNP_INV | op = SNP_INV_DATA then
            give_up(t);
          else
            t.dirty := false;
          endif;
        endalias;
      endif;
      b.hold_valid := false;
      undefine b.hold;
    endalias;
  endrule;
endruleset;

-- link reset alone: queues cleared, tracker entries and lines kept

ruleset c: Completer do
  rule "link reset"
    link_resets_left > 0
  ==>
  begin
    link_resets_left := link_resets_left - 1;
    alias b: blocks[c] do
      b.head_valid := false;
      undefine b.head;
      b.cpl_used := 0;
      b.cpl_done := 0;
      for e: Entry do
        alias t: b.entries[e] do
          if t.state != FREE then
            if t.state = PENDING & !t.asked then
              free_entry(t);
            else
              if t.waiters > 0 | t.reserved then
                t.dropped := true;
              endif;
              t.waiters := 0;
              t.reserved := false;
              t.orphans := t.inflight;
            endif;
          endif;
        endalias;
      endfor;
    endalias;
  endrule;
endruleset;

-- home agent

ruleset c: Completer do
  rule "home takes a beat"
    blocks[c].out_count > 0
  ==>
  var
    l: Line;
    k: OutKind;
  begin
    alias m: blocks[c].out[0] do
      l := m.line;
      k := m.kind;
      alias h: home[l] do
        switch k
        case OWN:
          if h.requests[c].valid then
            error "second ownership request from one block for one line";
          endif;
          if h.owner_valid & h.owner = c then
            error "ownership request from the owner";
          endif;
          h.requests[c].valid := true;
          h.requests[c].entry := m.entry;

        case EVICT_CLEAN, EVICT_DIRTY:
          if !(h.owner_valid & h.owner = c) then
            error "eviction from a block that does not own the line";
          endif;
          if k = EVICT_DIRTY then
            h.memory[m.half] := m.data;
          endif;
          if k = EVICT_CLEAN | m.half = 1 then
            h.owner_valid := false;
            undefine h.owner;
          endif;

        case SNOOP_ACK, SNOOP_DATA:
          if !(h.phase = SNOOPING & h.snooped = c) then
            error "snoop answer with no snoop outstanding";
          endif;
          if k = SNOOP_DATA then
            if m.half != h.answer_half then
              error "snoop data beats out of order";
            endif;
            h.memory[m.half] := m.data;
          endif;
          if k = SNOOP_ACK | m.half = 1 then
            if h.snoop_op = SNP_INV | h.snoop_op = SNP_INV_DATA then
              h.owner_valid := false;
              undefine h.owner;
            endif;
            if h.purpose = GRANT then
              h.phase := FILLING;
              undefine h.snooped;
              undefine h.snoop_op;
              h.answer_half := 0;
            else
              home_idle(l);
            endif;
          else
            h.answer_half := 1;
          endif;
        endswitch;
      endalias;
    endalias;
    pop_out(c);
  endrule;
endruleset;

ruleset l: Line; c: Completer do
  rule "home grants from memory"
    home[l].phase = IDLE & home[l].requests[c].valid & !home[l].owner_valid
  ==>
  begin
    home[l].requester := c;
    home[l].purpose := GRANT;
    home[l].phase := FILLING;
  endrule;
endruleset;

ruleset l: Line; c: Completer; o: SnoopOp do
  rule "home snoops the owner for a request"
    home[l].phase = IDLE & home[l].requests[c].valid & home[l].owner_valid &
    (o = SNP_INV | o = SNP_INV_DATA) &
    blocks[home[l].owner].snp_count < SNP_DEPTH
  ==>
  begin
    alias h: home[l] do
      if h.owner = c then
        error "ownership request from the owner";
      endif;
      h.requester := c;
      h.purpose := GRANT;
      push_snoop(h.owner, l, o);
      h.phase := SNOOPING;
      h.snooped := h.owner;
      h.snoop_op := o;
    endalias;
  endrule;

  rule "home snoops for another agent"
    home[l].phase = IDLE & home[l].owner_valid & home[l].owner = c &
    blocks[c].snp_count < SNP_DEPTH & other_snoops_left > 0
  ==>
  begin
    other_snoops_left := other_snoops_left - 1;
    alias h: home[l] do
      push_snoop(c, l, o);
      h.phase := SNOOPING;
      h.purpose := EXTERNAL;
      h.snooped := c;
      h.snoop_op := o;
    endalias;
  endrule;
endruleset;

-- the fabric fills a block whose eviction it took while its snoop to that block
-- is unanswered, because the block holds that snoop until the fill

ruleset l: Line; c: Completer do
  rule "home fills the snooped block after its eviction"
    home[l].phase = SNOOPING & !home[l].owner_valid & home[l].snooped = c &
    home[l].requests[c].valid & blocks[c].fill_count + 2 <= FILL_DEPTH
  ==>
  begin
    alias h: home[l] do
      push_fill(c, h.requests[c].entry, 0, h.memory[0]);
      push_fill(c, h.requests[c].entry, 1, h.memory[1]);
      h.owner_valid := true;
      h.owner := c;
      h.requests[c].valid := false;
      undefine h.requests[c].entry;
    endalias;
  endrule;
endruleset;

ruleset l: Line; first: Half do
  rule "home sends the fill"
    home[l].phase = FILLING &
    blocks[home[l].requester].fill_count + 2 <= FILL_DEPTH
  ==>
  var
    c: Completer;
  begin
    alias h: home[l] do
      c := h.requester;
      if h.owner_valid then
        error "fill of a line that another block owns";
      endif;
      push_fill(c, h.requests[c].entry, first, h.memory[first]);
      push_fill(c, h.requests[c].entry, 1 - first, h.memory[1 - first]);
      h.owner_valid := true;
      h.owner := c;
      h.requests[c].valid := false;
      undefine h.requests[c].entry;
      home_idle(l);
    endalias;
  endrule;
endruleset;

-- nothing left to do

rule "quiescent"
  forall c: Completer do
    blocks[c].requests_left = 0 & !blocks[c].head_valid &
    (forall e: Entry do
      blocks[c].entries[e].waiters = 0 & blocks[c].entries[e].inflight = 0
    endforall)
  endforall
==>
begin
endrule;

-- properties

invariant "one writer per line"
  forall l: Line do
    forall c: Completer do
      forall d: Completer do
        c = d |
        !(exists e: Entry do
            (blocks[c].entries[e].state = OWNED | blocks[c].entries[e].state = BUSY) &
            blocks[c].entries[e].line = l
          endexists &
          exists e: Entry do
            (blocks[d].entries[e].state = OWNED | blocks[d].entries[e].state = BUSY) &
            blocks[d].entries[e].line = l
          endexists)
      endforall
    endforall
  endforall;

invariant "one entry per line"
  forall c: Completer do
    forall e: Entry do
      forall f: Entry do
        e = f |
        blocks[c].entries[e].state = FREE |
        blocks[c].entries[f].state = FREE |
        blocks[c].entries[e].line != blocks[c].entries[f].line
      endforall
    endforall
  endforall;

invariant "owned copy is the latest value"
  forall c: Completer do
    forall e: Entry do
      !(blocks[c].entries[e].state = OWNED | blocks[c].entries[e].state = BUSY) |
      (blocks[c].entries[e].data[0] = latest[blocks[c].entries[e].line][0] &
       blocks[c].entries[e].data[1] = latest[blocks[c].entries[e].line][1])
    endforall
  endforall;

invariant "memory is the latest value when no block holds the line"
  forall l: Line do
    home[l].owner_valid | home[l].phase != IDLE |
    (home[l].memory[0] = latest[l][0] & home[l].memory[1] = latest[l][1])
  endforall;

liveness "every request can finish"
  forall c: Completer do
    !blocks[c].head_valid &
    (forall e: Entry do
      blocks[c].entries[e].waiters = 0 & blocks[c].entries[e].inflight = 0
    endforall)
  endforall;
