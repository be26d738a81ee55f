Protocol models
===============

The fabric protocol and the owned-line pipeline are checked by two Murphi
models, ``model/fabric.m`` and ``model/pipeline.m``. Each is built at the
smallest size at which requests collide: two lines, and two tracker entries
in the pipeline model or two completers in the fabric model. The models fixed the rules in
section Rules for the RTL, which the tracker, issue and line-buffer logic
follow. Each counterexample found on the way is listed as a sequence at the
ports and is a directed testbench case.

Running the models
------------------

``make model`` translates each model with rumur, compiles the verifier with
``gcc -O2 -mcx16`` and runs it on four threads. The build products and logs go
to ``build/model``. A run fails on any reported error, a crash or a run time
over 300 s. The target is not part of CI.

========= =============== ====================================== ============= ========
Model     Size            Checked                                States        Time
========= =============== ====================================== ============= ========
fabric    2 completers    see section Fabric model               4,786,846     143 s
          2 lines
          1 entry each
          2 requests each
pipeline  2 lines         see section Pipeline model             2,531,158     47 s
          2 entries
          3 requests
========= =============== ====================================== ============= ========

Times are wall-clock seconds on four threads. Deadlock detection is set to
stuck states, and every model has a state that stutters once all work is done,
so a deadlock shows as a failed liveness property.

Fabric model
------------

The fabric model holds two completers, each with one tracker entry, and one
home agent that keeps, for each line, the memory copy, the owner and one
transaction at a time. The channels are those of the interface, section Fabric
protocol. Each block has a fill channel and a snoop channel from the fabric,
and one channel towards the fabric that carries ownership requests and
writeback beats in the order in which they are taken at the pins, as the
ordering rules require. A two-beat message is sent half 0 then half 1 with no
other beat between.

========================= ===================================================
Element                   Modelled as
========================= ===================================================
request arrival           a request to either line at the queue head, two per
                          completer
dispatch                  hit and enqueue, miss and allocate, wait on an
                          EVICTING entry, wait for a FREE entry
ownership request         sent with the head waiter's completion entry
                          reserved, one outstanding per entry
fill                      two beats in either order, written as they arrive
operation                 issued to an OWNED or BUSY line with no held snoop,
                          with a completion entry; writes a new value to
                          either half
completion queue          two entries per completer, drained at any time
eviction                  any OWNED entry with no waiters, at any time, as
                          EVICT_DIRTY (two beats) or EVICT_CLEAN
snoops                    all four kinds; SNP_INV or SNP_INV_DATA to the
                          owner when the other completer asks, and one snoop
                          of any kind for another agent
held snoops               on BUSY, PENDING and EVICTING lines, as the
                          interface states
link reset                once, at any time, in either completer
========================= ===================================================

Every message that a state does not expect is an error: a fill for an entry
that asked for nothing or a second beat for one half, a snoop answer with no
snoop outstanding, an eviction from a block that does not own the line, and an
ownership request from the owner or a second one from one block for one line.

With two entries in each completer the model ran past five minutes, so it was
cut to one entry each. A completer then holds one line at a time, and a miss to
the other line evicts on demand. What is lost is a completer that holds both
lines, with a snoop of one held behind the other; the pipeline model holds two
entries but one snoop. The model also leaves out the pipeline timing, which the
pipeline model covers, the
retry of deferrable writes (it changes no line and sends no message), core
reset, and fabric back-pressure beyond the channel depths (three beats
towards the fabric, two fill beats and one snoop per completer). An operation
is performed when it writes its line; the order of reads inside the pipeline
is left to the pipeline model.

Properties
~~~~~~~~~~

============================ ================================================
Property                     Checked as
============================ ================================================
ownership                    no two completers hold one line OWNED or BUSY;
                             no completer holds one line in two entries
data                         every operation reads the latest value written
                             to its half; an OWNED or BUSY copy equals the
                             latest value; memory equals it when no block
                             holds the line. Each write inverts the value it
                             read, so a lost update is seen
order                        requests to one line in one completer join one
                             entry's FIFO in dispatch order, which the
                             invariant of one entry per line makes exact
deadlock                     from every reachable state a state with no
                             request waiting or in flight is reachable
grant performs an operation  an assertion at every give-up (snoop answer that
                             invalidates, or eviction): the grant performed
                             an operation, or a link reset removed its
                             waiters
============================ ================================================

The liveness property of the design review (every grant performs at least one
operation) is checked as an assertion over a per-entry flag that the fill
clears and an operation sets, at the points where a grant ends. This is a
safety check, so it needs no fairness.

Pipeline model
--------------

The pipeline model has one completer and steps the owned-line pipeline one
core cycle per firing of its clock rule. Requests, fill beats, one snoop and
the choice of a victim are inputs registered for the next edge.

========================= ===================================================
Element                   Modelled as
========================= ===================================================
D0, D1, D2                header read at the queue head, compare with every
                          entry as it stood at the start of the cycle,
                          registered match vector with its correction
tracker                   state, line, dirty, fill beats received, head and
                          tail slot and count of the waiter FIFO
next-slot table           one entry per queue slot
issue                     one operation a cycle, the oldest eligible head;
                          the request in D2 issues itself when its line has
                          no waiters
X0, X1, X2, W0, W1, W2    operation registers; X1 takes the newest result of
                          the same entry and half from W0, W1 and W2, and X2
                          takes the W0 result directly
line buffer               two half-line macros, one access each a cycle: the
                          W0 write first, then a waiting fill write or
                          writeback read, then an issue read; covered reads
                          are skipped
fabric transfers          one waiting transfer per macro; it holds back one
                          whole operation on its half
eviction                  background or on demand, any OWNED entry with no
                          waiters
snoop                     one, SNP_INV or SNP_CLEAN, held on BUSY, PENDING
                          and EVICTING lines
========================= ===================================================

Each operation writes the number of its queue slot, so a value read names the
operation that wrote it. The model leaves out the completion queue (each
operation is assumed to hold a completion entry, which the fabric model
checks), line writes of two beats, the operand lanes inside a half, and
snoops that ask for data from a clean line.

The line buffer follows the W0-first port order with one operation held back
for each waiting transfer. The write buffer of the plan, section Line-buffer
port rules (reads ahead of W0 writes, at most one read on a half in two
cycles, the buffered word as a bypass source, every operation on the half held
back until the transfer has had its cycle) is not in the model, so that
arrangement and its bounds are not yet checked. Dispatch pacing is not modelled
either; D0 reads a header whenever D0 is empty.

Neither model holds the writeback table or eviction from BUSY. In the RTL an
evicted entry becomes FREE once its data has been read, while its line waits
in the table for the last beat, and an entry with no waiters can be evicted in
the W0 cycle of its last operation. Neither is model-checked, and both rest on
the testbench (``+test=fabric_stress``, ``+test=cex``, and in ``+test=cex``
the requests behind evictions that stand on the stopped writeback channel).

Properties
~~~~~~~~~~

============================ ================================================
Property                     Checked as
============================ ================================================
data                         the ALU input of every operation is the value of
                             the last older operation on its line and half,
                             or the fill; every writeback read returns the
                             latest value
match vector                 in every cycle the D2 vector names exactly the
                             entry that holds the D2 line, or none
ownership                    one entry per line; an operation issues only to
                             an OWNED or BUSY entry; no operation is in
                             flight when a line is given up
order                        operations on one line issue in slot order
port rule                    a fill write or writeback read waits at most four
                             cycles for its macro
deadlock                     from every reachable state a state with every
                             request performed is reachable
============================ ================================================

Rules for the RTL
-----------------

These rules were forced by the models. The numbers are used by the testbench.

#. **Start-of-cycle state.** D2 decides hit, wait, enqueue or allocate from the
   tracker state at the start of the cycle, together with its registered match
   vector. A change made at the same edge (an entry freed, chosen as victim or
   given up) is seen in the next cycle.
#. **Match bit.** The bit of an entry stays set while the entry is EVICTING and
   is cleared at the edge at which the entry becomes FREE, whatever freed it.
   The bit of the entry that D2 allocates is set when the D1 line equals the D2
   line. While D2 holds a request, its own vector is corrected the same way.
#. **Victim.** The entry that the request in D2 hits is not chosen as victim in
   that cycle.
#. **Give-up counts new waiters.** When a line is given up (last beat of an
   invalidating snoop answer or of an eviction), the choice between FREE and
   PENDING counts a waiter that D2 adds at the same edge. Equivalently, an
   entry becomes FREE only from EVICTING, held for at least one cycle, so that
   a request in D2 waits instead of joining it.
#. **Held snoop and issue.** A snoop stops issue to its line from the cycle
   after it is taken, and is answered once every operation already issued has
   written the line. A snoop taken in a cycle in which an operation issues to
   its line is treated as a snoop to a BUSY line.
#. **First waiter after a fill.** The head waiter issues when the second fill
   beat has been written, even with a snoop held on the line, and the held
   snoop is answered after that operation has written the line.
#. **Completion entries.** An operation issues only with a completion entry.
   The head of a miss reserves one when the ownership request is sent. A
   request that becomes the head of a PENDING entry that has none (after a link
   reset) reserves one at dispatch, and dispatch waits while none is free.
#. **Link reset.** Entries keep their state and line. Waiters and reservations
   are cleared. A PENDING entry whose ownership request has not left becomes
   FREE. A fill that completes with no waiter makes the line OWNED and clean.
#. **Snoop give-up with waiters.** An entry that a snoop invalidates while it
   has waiters keeps its line and waiters, becomes PENDING and sends a new
   ownership request once its head holds a completion entry.
#. **Port rule.** A fill write or writeback read that waits for its macro
   holds back one whole operation on that half, covered or not, in the first
   cycle in which it waits. It then has its macro within four cycles.
#. **Snoop that crosses an eviction.** The fabric must serve this block's
   ownership request for a line, and send its fill, while its own snoop of that
   line to this block is unanswered, once it has taken this block's eviction of
   the line. The block holds a snoop to a PENDING line until the fill, and it
   cannot tell a snoop sent before the fabric took its eviction from one sent
   after a new grant. This is a requirement on the fabric, and the testbench's
   fabric model must meet it.

Issue model
-----------

``model/issue_latency.py`` checks the owned-line latency bound of the issue
rules (plan, sections Serialization and waiters and Dispatch pacing and
latency). It is a breadth-first search over every reachable state of one
cycle-level abstraction, written in Python because the property is a count of
cycles along a path, which a Murphi invariant would need a counter for in
every request. It models:

* header reads, the two headers of D1 and the request in D2, with the pacing
  rule and a line write's second beat,
* the last four issues on each half, which give the W0 writes and the X2
  stage that a line write's second beat meets,
* urgent heads, the wait in D2 for a kept half and for an urgent head, and
  the order of issue,
* other heads as a free choice in every cycle (any half, a line write, covered
  or not), and a request in D2 that joins a list, allocates, or completes
  there and takes the cycle's issue,
* one tracked owned-line request at a time, never covered.

It leaves out the causes outside the bound (fabric transfers, a full
completion queue, snoops, misses waiting for an entry) and resets, and takes
every request's line state as given by its route. ``make model-issue`` runs it
with the urgent rules, which must give at most 10 cycles, and with the rules
of release 1.1 and with a bound of 9, which must both fail:

=========== ====== ======= ==================================================
Rules       States Worst   Result
=========== ====== ======= ==================================================
urgent      42,121 10      pass
heads_first ..     20      fails: a waiting head goes ahead of the request
                           in D2 in every cycle (the search stops counting
                           at 16 cycles in a wait)
urgent, 9   42,121 10      fails, as it must
=========== ====== ======= ==================================================

The first version of the urgent rules let a request that completes in D2 as
UNSUPPORTED or RETRY take the issue cycle of an urgent head, and the search
found 13 cycles. Such a request now waits in D2 while an urgent head waits.
A line write that completed with its lower beat reached 11 cycles when its
upper beat had to go first, so a line write now completes with its first
beat.

Counterexamples
---------------

Each sequence is given at the ports, in order. Lines are X and Y, halves 0 and
1.

#. **Request joins an entry that a snoop frees** (pipeline model, rule 4).

   #. Atomic A to X, half 1. It misses and asks for X.
   #. Both fill beats of X. A performs and X is dirty.
   #. Atomic B to Y and atomic C to X, half 0, back to back.
   #. SNP_INV to X, taken while C is in D0.
   #. X is answered with SNOOP_DATA. Its last beat is taken in the cycle in
      which C stands in D2 and hits X's entry.

   Without rule 4, C joins an entry that becomes FREE at the same edge and
   never completes.

#. **Request acts on a state changed at the same edge** (pipeline model,
   rule 1).

   #. Atomic A to X, half 1, and atomic B to Y, half 1.
   #. Both fill beats of X. A performs and X is dirty.
   #. Atomic C to X, half 0. Fill beat of Y, half 0.
   #. X is chosen as victim while C is in D1.
   #. X's eviction ends (EVICT_DIRTY, last beat taken) while C waits in D2.

   When D2 reads the state after the edge, C joins X's entry in the cycle in
   which it becomes FREE and never completes. With rule 1 C waits one more
   cycle, misses and asks for X again after the eviction.

#. **Snoop that crosses an eviction** (fabric model, rule 11).

   #. Atomic A to X. The block asks for X, both fill beats arrive, A performs
      and X is dirty.
   #. The block evicts X. The first beat of EVICT_DIRTY is taken.
   #. Atomic B to X. The block allocates an entry for X again.
   #. The fabric, which still records the block as owner of X, sends SNP_INV
      for X. The block takes it and holds it, because X is PENDING.
   #. The fabric takes the second eviction beat and then the block's ownership
      request for X.

   A fabric that waits for the snoop answer before it serves the request never
   fills X, the block never answers, and ``fab_snp_ready`` stays low for every
   line. With rule 11 the fabric fills X, B performs, and the block answers
   with SNOOP_DATA.

#. **Back-to-back misses to one line** (pipeline model, rule 2, design review
   O1). Three atomics to X, halves 0, 1 and 0, in consecutive cycles into an
   empty tracker. Without the set-on-allocate correction the second request
   registers an empty vector while the first allocates, misses, and takes a
   second entry for X.

#. **Request meets an eviction of its line** (pipeline model, rule 2, second
   review case 1).

   #. Two atomics A and B to X, half 0, back to back. X is filled, both
      perform, and X is OWNED and dirty with no waiters.
   #. Atomic C to X, half 0.
   #. X is chosen as victim in the cycle in which C is in D1.

   If the bit is cleared when X turns EVICTING, C misses in D2, takes a second
   entry and asks for X before the EVICT_DIRTY beats have left.

#. **Operation four cycles behind on one half** (pipeline model, design review
   O2). Atomic A to X, half 1. Atomic B to Y. Fill of X, then of Y. Atomic C to
   X, half 1, timed so that it issues four cycles after A. C's read is covered
   and skipped, and without the W2 search its operand has no source (in the
   RTL it would be the stale macro data).

#. **Operation right behind on one half** (pipeline model, design review O2).
   Atomics A to X half 0, B to X half 1 and C to X half 1, with the fill of X
   in the order half 1, half 0. After the fill B and C issue in consecutive
   cycles, and without the X2 feedback C's operand has no source.

#. **Grant given up with no operation** (fabric model, design review L2). One
   block asks for X for an atomic. Both fill beats arrive, and SNP_INV for X
   follows at once. If the fill leaves the line OWNED instead of BUSY for the
   head waiter, the snoop takes the line before the atomic performs, and two
   such blocks can pass the line back and forth with no progress.

Checks seen to fail
-------------------

Each of the counterexamples 4 to 8 was produced by a model with the rule that
it names removed, so each check is seen to fail on a bad design. Removing the
hold-back of the port rule did not fail: three requests cannot keep a half busy
long enough to starve a transfer (second review case 3 needs an unbroken
stream on one half), so that case rests on the testbench with a sustained
stream on one half and a snoop answer bound.
