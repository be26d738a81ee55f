Plan of sundowner_amo
=====================

Design
------

``sundowner_amo`` completes AtomicOps and deferrable memory writes for one CXL 3
host bridge. Requests arrive from the transaction layer on a credit link at
link_clk. The block takes ownership of each target line from the coherent
fabric, performs the operation at a near-memory ALU on its own copy of the
line, and returns a tagged completion with the old value or a status. It is one
flat ASAP7 hard macro of about 48,000 cells and 11 SRAM macros, and the
processor places it eight times.

Requests wait in a 64-entry ingress queue of six two-clock 64x64 macros. An
ownership tracker of ``TRACKER_DEPTH`` entries holds each line's address,
state and waiting requests, keeps requests to one line in arrival order, and
holds a fabric snoop to a line until the operations already issued on it have
finished. Owned lines sit in two single-port 64x256 macros, one half-line
each, indexed by tracker entry. Completions leave through a 64-entry queue of
three two-clock 64x64 macros. Control and status registers hang on a
daisy-chained register ring.

What is seen at the ports and registers is defined in the interface (Interface
of sundowner_amo). This plan gives the structure behind it, the rules that the
models, the testbench and the layout need, and the derivation of the main sizes
and margins.

``TRACKER_DEPTH`` is 32 as planned and may be set from 24 to 48. It is fixed at
the first synthesis, at the depth whose cell count comes nearest 48,000, and
cold_rate_pct must hold at that depth.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

========= =========== ============ ========================== ============= ============
Clock     func period shift period Source and pin             Setup / hold  Insertion,
                                                              uncertainty   skew limit
========= =========== ============ ========================== ============= ============
core_clk  1.25 ns     10 ns        fabric PLL, south middle   38 / 8 ps     350, 80 ps
link_clk  1.00 ns     10 ns        CXL link PLL, south, in    30 / 8 ps     350, 80 ps
                                   the tl\_ group
ring_clk  10 ns       10 ns        north edge                 300 / 8 ps    none
========= =========== ============ ========================== ============= ============

The three clocks are asynchronous to each other. Every signal between them
passes a crossing listed under Register ring and crossings.

Modes
~~~~~

``func`` is the mission mode, with ``scan_en`` at 0. ``shift`` holds
``scan_en`` at 1 and the three resets inactive, and runs all three clock pins
at 100 MHz. The four regional clock gates and the link data register gates are
held open in shift through the test enable of their clock gate cells, which
``scan_en`` drives. There is no capture mode.

Reset structure
~~~~~~~~~~~~~~~

Each clock has its own active-low reset pin (``core_rst_n``, ``link_rst_n``,
``ring_rst_n``). No ASAP7 scan flop has an asynchronous reset, so every flop
takes a synchronous reset, and the only asynchronous flops are those inside
the reset synchronizers (``amo_reset_sync``). These sit on no scan chain.

A reset pin reaches a domain through this chain, one per pin and receiving
domain:

#. ``amo_reset_sync``, clocked by the receiving clock, asserts its output
   asynchronously and releases it after two edges.
#. Two plain flops follow it. The first can go metastable when the
   synchronizer output changes between edges, and the second gives the first
   reset that logic may use. No flop, enable or clock gate uses an earlier
   stage, because an asynchronous change would reach part of the logic in one
   cycle and the rest in the next.
#. The output of the second plain flop is the port-step reset. One more flop
   gives the internal reset, and the port-step reset is held one edge after the
   internal reset releases.

The port-step reset clears the flops that drive port valid, ready and credit
outputs and forces open every clock gate of the domain. The internal reset
clears the rest of the domain. Port outputs therefore fall one edge before the
logic behind them enters reset and rise one edge after it leaves, and every
gated flop sees a clock edge while its reset is asserted.

Each domain combines the chains of the pins that clear part of it:

============== ========= ===================================================
Reset          Domain    Asserted while
============== ========= ===================================================
core_rst       core      ``core_rst_n``
core_queue_rst core      ``core_rst_n`` or ``link_rst_n``
core_port_rst  core      port step of ``core_rst``
link_rst       link      ``link_rst_n``
link_queue_rst link      ``link_rst_n`` or ``core_rst_n``
link_port_rst  link      port step of ``link_queue_rst``
ring_rst       ring      ``ring_rst_n``
ring_port_rst  ring      port step of ``ring_rst``
============== ========= ===================================================

``core_queue_rst`` clears the core side of both queues, the dispatch pipeline,
the waiter lists, the completion reservations and every other record that
belongs to a queue slot. ``link_queue_rst`` clears the link side of both queues
and the credit state. The two sides of each crossing of the control and status
registers are cleared by the reset of either side, synchronized into each
side's clock the same way. The core and link gates are forced open while any
reset synchronized into their domain is asserted. A gate latches its enable
while the clock is low, so an enable forced in the cycle before a reset acts
opens the gate for that reset's first edge.

Reset timing
~~~~~~~~~~~~

The edges are counted in the receiving clock from the moment the pin changes,
at any phase of that clock. The counts are worst cases, with one edge lost to
metastability of the first stage.

====== =====================================================================
Edge   After the pin falls
====== =====================================================================
1      first plain flop can resolve either way
2      first plain flop holds the reset
3      second plain flop holds it, so the port step and the forced-open
       enables are asserted
4      port flops are cleared and gated clocks run
5      internal reset clears every other flop of the domain
====== =====================================================================

====== =====================================================================
Edge   After the pin rises
====== =====================================================================
3      reset synchronizer released
5      both plain flops released, the port step still held
6      internal reset released, so the domain runs from edge 7
7      port step released, so ports can take a transfer from edge 8
====== =====================================================================

``tl_ready`` rises once both sides of both queues are out of reset and the core
and link domains hold a full copy of the registers. That copy is requested when
a domain leaves reset and takes a few ring_clk cycles. ``tl_ready`` is high at
most 20 ring_clk cycles after the last reset pin rises, a ring reset included.

Each reset alone and together
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============ =================================== =================================
Reset        Lost                                Kept
============ =================================== =================================
link_rst_n   requests not yet issued, which get  tracker entries in every state,
             no completion, completions not yet  owned lines and their data,
             sent, the completions of issued     snoops held or in progress, the
             operations (their line writes still fabric channels, the registers
             take place), the waiter lists, the  and the core control shadows
             completion reservations and both
             credit counts
core_rst_n   the core domain, both queues, every CONTROL, the ring station and the
             tracker entry and owned line with   link domain apart from the link
             its dirty data, the fabric channel  side of the queues and the
             registers, the core control shadows credit state
             and the completion counters
ring_rst_n   frames inside the station, the      every request, completion,
             CONTROL value and the counters      tracker entry and owned line
============ =================================== =================================

After a ring reset the reset value of CONTROL reaches the core and link
shadows as an ordinary write would, within 10 ring_clk cycles of the ring
domain leaving reset. The counters COMPLETIONS, RETRIES and UNSUPPORTED live in
the core domain and are cleared by both ``core_rst_n`` and ``ring_rst_n``, so
every register reads its reset value after either. STATUS shows the live
occupancy, which is 0 on an idle block.

After a core reset the fabric must drop its record of this block's lines and
its fills in flight. The block answers any later snoop with SNOOP_ACK. After a
link or core reset the transaction layer restarts its credits as the interface
states for a fall of ``tl_ready``.

Resets asserted together lose the union of what each loses. They may be
asserted and released in any order, and each domain leaves reset on its own
schedule, because no side of a queue or crossing accepts a transfer until both
of its sides are out of reset.

Link reset and kept entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A link reset keeps the tracker but removes every waiter and every completion
reservation, so a kept entry can be left with no request. These rules apply:

* An operation already issued writes its line in W0. Its completion-queue write
  and its slot release are dropped, because the queue reset lasts longer than
  the four cycles from issue to W0.
* A BUSY entry becomes OWNED once its issued operations have written the line.
* A PENDING entry stays PENDING. When both fill beats have been written and the
  entry has no waiter, it becomes OWNED and clean, and a held snoop is answered
  at once. This is the one case in which a grant performs no operation.
* A request that joins a kept PENDING entry after the reset becomes its head
  with no reservation. It reserves a completion entry before it issues, as any
  head of an OWNED line does. If the fill completes before the head holds a
  reservation, the entry becomes OWNED and the head issues once it has one.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset pin must stay low until every domain that it clears has reached edge 5
of the assertion table. Each domain then enters reset before any starts to
leave it, so the release order of the domains cannot expose a stale pointer or
handshake on the other side of a crossing. The synchronizers of a crossing
belong to the receiving domain and clear with it.

============ =============================== ================ ==============
Reset        Clocks it must clear            Edges in each    Slowest, worst
============ =============================== ================ ==============
core_rst_n   core, link (queue sides), ring  5, 5, 5          50 ns
             (side of the core crossing)
link_rst_n   link, core (queue sides), ring  5, 5, 5          50 ns
             (side of the link crossing)
ring_rst_n   ring, core and link (sides of   5, 5, 5          50 ns
             the ring crossings, counters)
together     all three                       5, 5, 5          50 ns
============ =============================== ================ ==============

The fifth edge of a clock comes at most five periods after the pin falls, which
is 6.25 ns for core_clk, 5 ns for link_clk and 50 ns for ring_clk. Every reset
clears one side of a ring crossing, so ring_clk sets the length of each at
50 ns. The interface requires 100 ns, which is 80 core_clk, 100 link_clk and
10 ring_clk cycles against the 5 edges needed in each, so the minimum length
is twice the need in the slowest clock.

Units and regions
-----------------

================== =========== ======== ====================================================
Module             Clock       Region   Function
================== =========== ======== ====================================================
amo_link_rx        link        link     credit receiver, writes each beat into the ingress
                                        queue, returns request credits
amo_ingress_queue  link, core  INGRESS  six 64x64 two-clock macros, 64 entries of 384 bits,
                                        Gray pointers
amo_dispatch       core        INGRESS  reads the header at the queue head, decodes, sends
                                        the line address to the tracker
amo_tracker        core        TRACKER  entries with line, state, dirty bit, waiter list and
                                        age, address match for dispatch and snoops, snoop
                                        hold, eviction choice
amo_issue          core        TRACKER  picks the next operation, schedules the line-buffer
                                        ports, reads operands, keeps the result registers
amo_alu            core        TRACKER  fetch-add, swap, compare-and-swap, byte-enable merge,
                                        same-line bypass
amo_line_buffer    core        LINEBUF  two single-port 64x256 macros, one half-line each,
                                        and their write buffers
amo_fabric         core        LINEBUF  the four fabric channels, with a two-entry skid
                                        buffer at the pins of each
amo_completion     core        CPL      forms completions, keeps the reservation count
amo_cpl_queue      core, link  CPL      three 64x64 two-clock macros, 64 entries of 192 bits
amo_link_tx        link        link     sends completions against completion credits
amo_ring           ring        north    ring station, registers, and all their crossings
amo_clock_ctrl     core        ungated  four regional clock gates and their enables
================== =========== ======== ====================================================

Macros, clock gates and synchronizers are reached only through wrappers:
``amo_sram_2clk_64x64`` (fakeregfile_64x64), ``amo_sram_1p_64x256``
(fakeram7_64x256), ``amo_clock_gate`` (ICG cell with its test enable),
``amo_sync`` and ``amo_reset_sync``. Instances in the top are named
``u_`` and the unit name without ``amo_`` (``u_tracker``, ``u_link_rx``), the
reset chains ``u_core_reset``, ``u_link_reset`` and ``u_ring_reset``, and the
regional gates ``u_gate_ingress``, ``u_gate_tracker``, ``u_gate_linebuf`` and
``u_gate_cpl``. The layout finds units by these prefixes.

Internal boundary
~~~~~~~~~~~~~~~~~

The core units are amo_dispatch, amo_tracker, amo_issue, amo_alu,
amo_line_buffer, amo_fabric, amo_completion, amo_clock_ctrl and the 64x256
wrapper, all in the core domain. The periphery units are the top, the link
units, both queues, amo_ring and the wrappers of the two-clock macros, clock
gates and synchronizers. The periphery delivers every reset to the core units
as a plain synchronous active-high input (``core_rst``, ``core_port_rst``,
``core_queue_rst``). ``amo_clock_ctrl`` produces the gated clocks
``clk_ingress``, ``clk_tracker``, ``clk_linebuf`` and ``clk_cpl``.

=================== ====== =====================================================
Signal              From   Meaning
=================== ====== =====================================================
iq_wptr[6:0]        queue  link write pointer, modulo 128, synchronized through
                           Gray code, with complete beats in the slots before it
iq_hdr_ren,         core   header read at D0; ``iq_hdr_rdata[63:0]`` is valid in
iq_hdr_raddr[5:0]          the next cycle
iq_opd_ren,         core   operand read at issue; ``iq_opd_rdata[319:0]`` from the
iq_opd_raddr[5:0]          five operand macros is valid in the next cycle
iq_done_valid,      core   the request in the slot (and the next slot when
iq_done_slot[5:0],         ``iq_done_pair`` is 1) has finished, and slots retire
iq_done_pair               in arrival order, each returning one credit
iq_retire_busy      queue  a finished slot is not yet retired
cq_wr_en,           core   completion-queue write, header in bits 191:128, data
cq_wr_data[191:0]          in bits 127:0
cq_free[6:0]        queue  free completion entries as the core sees them, which
                           may lag but never overstates
ctrl_dispatch_en,   ring   core shadows of CONTROL
ctrl_gate_en,
ctrl_free_target,
ctrl_completer_id
stat_entries_used,  core   for STATUS
stat_snoop_held
ev_cpl_written,     core   one pulse for each completion written, with its status,
ev_cpl_status[1:0]         for the counters
=================== ====== =====================================================

The header word (one macro) holds ``addr`` in bits 51:0, ``op`` in 55:52,
``size`` in 58:56, ``beat`` in 59 and ``tag[3:0]`` in 63:60. The operand word
(five macros) holds data in bits 255:0, byte enables in 287:256, ``attr`` in
299:288, ``requester`` in 315:300 and ``tag[7:4]`` in 319:316.

Operation
---------

Queue and dispatch
~~~~~~~~~~~~~~~~~~

Each beat takes one queue entry and one credit. The link side writes entries in
order. Dispatch reads them in order, one header a cycle at most, and requests
finish in any order. A finished slot is marked done, and the retire pointer
frees slots in arrival order, so a credit can come back later than its
completion. A line write takes two adjacent entries and is dispatched only when
both beats are in the queue. The framing rules of the interface are checked in
D1.

Owned-line pipeline
~~~~~~~~~~~~~~~~~~~

Each stage is one core cycle.

====== ========================================================================
Stage  Work
====== ========================================================================
D0     read the header macro at the queue head
D1     decode, check size and alignment, compare the line with every tracker
       entry
D2     register the corrected match vector, then hit, allocate, enqueue, retry
       or reject, issue, and launch the operand read and the half-line read
X0     register both macro outputs (and the write-buffer word carried with the
       read)
X1     select the operand lanes and pick the newest older result of the same
       entry and half
X2     ALU, one cycle, into the result register
W0     write the half-line through the write buffer and write the completion
       queue
====== ========================================================================

An operation that issues from its waiter list instead of from D2 starts at the
D2 column with its issue. The completion-queue write of a request that issues
in D2 comes six cycles after its header read.

Tracker states
~~~~~~~~~~~~~~

======== =====================================================================
State    Meaning
======== =====================================================================
FREE     holds no line
PENDING  ownership requested, fill not complete
OWNED    line held, clean or dirty, no operation in flight
BUSY     an operation issued on the line has not yet written it (the state
         that the requirements call locked)
EVICTING a writeback or invalidating snoop answer is being sent
======== =====================================================================

======== ========================================== ========= ======================================
From     Event                                      To        Action
======== ========================================== ========= ======================================
FREE     miss in D2 takes the entry                 PENDING   ownership request with the entry as
                                                              ``fab_own_id``, and the head
                                                              reserves a completion entry
PENDING  second fill beat written, head reserved    BUSY      head issues in that cycle
PENDING  second fill beat written, no reserved head OWNED     clean, only after a link reset
OWNED    head issues                                BUSY
BUSY     head issues again                          BUSY      allowed while no snoop is held
BUSY     last issued operation written (5 cycles    OWNED     dirty when any operation wrote
         after its issue), no snoop held
BUSY     issued operations written, snoop held      OWNED or  answered as from OWNED
                                                    EVICTING
OWNED    SNP_CLEAN or SNP_CLEAN_DATA                OWNED     answer sent, line clean
OWNED    SNP_INV or SNP_INV_DATA                    EVICTING  answer sent, line given up
OWNED    chosen for eviction (no waiters)           EVICTING  EVICT_DIRTY or EVICT_CLEAN
EVICTING last beat taken, no waiters                FREE      match bit cleared
EVICTING last beat taken, waiters                   PENDING   new ownership request after the
                                                              answer, and the head reserves
======== ========================================== ========= ======================================

A snoop to a PENDING line is held until both fill beats have been written and
the head has performed its operation, and is then answered as from BUSY. A
snoop to an EVICTING line is held until the last beat is taken and is answered
with SNOOP_ACK. A snoop to a line that no entry holds is answered with
SNOOP_ACK at once.

Serialization and waiters
~~~~~~~~~~~~~~~~~~~~~~~~~

Requests to one line perform in arrival order. Each entry keeps a FIFO of
waiting queue slots as a head and a tail slot number, linked through a next-slot
table of 64 entries, one for each queue slot. A line write is one element of
the FIFO and covers both of its slots. Only the head may issue, and it may
issue when:

* its line is OWNED, or BUSY with no snoop held,
* it holds a completion entry or one is free to reserve, and
* the line-buffer port rules give its half a read in this cycle, or its read
  is covered.

Issue takes one operation a cycle, the oldest eligible head first by queue
order, whether it stands in D2 or in a waiter list. A chain of waiters on one
line therefore issues one per cycle. The two beats of a line write issue in
consecutive cycles and count as one issue, so a snoop taken between them waits
for both.

Every operation issues with a completion entry reserved. For a miss the head's
entry is reserved when the ownership request is sent, and the fill takes the
line straight from PENDING to BUSY for that head. Every grant therefore performs
at least one operation before a snoop can take the line away, apart from the
link-reset case above.

Match vector and its correction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

D1 compares the line of its request with every entry that is not FREE, as the
entries stood at the start of the cycle. The vector is registered once into D2
and feeds both the serialization pick and the issue decision. Because the
tracker changes in the same cycle, the vector is corrected as it is
registered:

* A 46-bit compare of the D1 and D2 lines sets the bit of an entry that D2
  allocates for the same line.
* The bit of an entry that becomes FREE in that cycle is cleared, whatever
  freed it (an eviction or a snoop answer).
* The bit of an entry that turns EVICTING stays set. It is cleared only when
  the entry becomes FREE.

While D2 holds a request, its vector is corrected the same way in every cycle.
D2 is the only place that allocates, one entry a cycle, so no other change can
set a bit. A request whose vector hits an EVICTING entry waits in D2 until the
entry leaves that state. It then joins the waiters if the entry became PENDING,
or misses and allocates if it became FREE. No line is ever held by two entries,
and the testbench asserts this in every cycle.

The snoop match sees the tracker as it stood at the start of the cycle. A snoop
and a D2 allocation of the same line in one cycle therefore find the line not
held, and the snoop is answered with SNOOP_ACK before the ownership request
leaves.

Bypass
~~~~~~

The bypass compares tracker entry and half (7 bits), never addresses. A read
launched in D2 at cycle t finds in the macro every write made before t. Writes
of operations issued at t-1 to t-4, and a write still waiting in the write
buffer, are not yet there:

=================================== =========================================
Source, newest first                Holds the result of the operation issued
=================================== =========================================
X2 result, into the ALU directly    at t-1
W0 result register                  at t-2
W1 result register                  at t-3
W2 result register                  at t-4
write-buffer word carried from D2   at t-5 or earlier, not yet written
macro read data                     anything older
=================================== =========================================

A read is covered, and is not launched, when one of the first four holds the
same entry and half, or the write buffer does. The ALU input takes the X2
result register directly, so the loop from the result register through lane
select, the 64-bit adder or 128-bit compare and the 256-bit merge is the one
path that must close in a cycle.

The head that issues when a fill completes takes its half from the fill
register of that half when the register still holds this entry's beat, and
skips its read. Otherwise it reads the macro.

Line-buffer port rules
~~~~~~~~~~~~~~~~~~~~~~

Each half-line macro takes one access a cycle. Each macro has a write buffer of
one half-line. The access of each cycle is chosen in this order:

#. a fabric transfer (fill write or writeback read) in a cycle that issue has
   left free for it,
#. an operand read launched by issue,
#. the write in the write buffer,
#. the W0 write, which enters the write buffer when it does not go.

Issue launches a read on a half only when the buffer of that half is empty or
no W0 write reaches that half in the same cycle, and launches at most one read
on a half in any two consecutive cycles. An uncovered stream on one half then
reads in every other cycle, its W0 writes meet those reads and wait one cycle
in the buffer, and one buffer entry is enough.

When a fill write or a writeback read waits for a macro, issue holds back every
operation on that half, covered or not, until the transfer has had its cycle.
The transfer takes the first cycle that has no read and in which a W0 write, if
one arrives, can enter the buffer. While a same-line chain writes the half in
every cycle, this is the W0 cycle left free by the first operation held back,
four cycles later. Fills, evictions and snoop answers are therefore never
starved by operations, covered or not.

A writeback read of an entry and half whose write sits in the buffer waits one
cycle for that write. An operation's write therefore reaches the macro at most
five cycles after its issue when a snoop waits on its line, which is the bound
that the interface gives for a held snoop.

Dispatch pacing and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~

D0 reads a header only in a cycle in which no eligible request waits for issue,
so header reads go only as fast as issue accepts requests. A request then waits
at most one cycle in D1 behind a request that waits in D2, and no third request
is read while the first two wait.

========================================================= ======
Term, for an owned-line request with no older request on  Cycles
its line
========================================================= ======
pipeline D0 to W0                                         6
wait in D2 for its half's read cycle                      1
wait in D1 behind a request that waits in D2              1
one fabric transfer on its half, held-back cycle          1
worst case                                                9
retiming stage, only if layout needs it                   1
worst case with that stage                                10
========================================================= ======

The limit is 10 cycles. In the owned phase of the workload, which has no fabric
traffic, the worst case is 8 cycles, or 9 with the retiming stage. A second
fabric transfer on the same half within the request's window adds a cycle. A
read that meets a full write buffer behind a same-line chain on its half waits
up to four cycles. Both are outside the 10-cycle worst case and are listed as
weaknesses of the rule.

Eviction, retry and unsupported requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Background eviction keeps at least ``CONTROL.FREE_TARGET`` entries FREE (2
after reset). Whenever fewer are FREE, the tracker evicts the least recently
used OWNED entry with no waiters, one at a time, so a miss seldom waits for an
eviction. When a request waits in D2 for a FREE entry, eviction runs on demand
whatever the target. A value of 0 leaves eviction on demand only.

An atomic that misses waits in D2 while no entry is FREE. A deferrable write to
a line that no entry holds completes at once with RETRY when no entry is FREE,
and changes nothing. A write to a tracked line, an EVICTING one included, is
never retried. A request whose op, size or alignment the interface does not
allow, or that breaks the two-beat framing, completes in D2 with UNSUPPORTED,
takes no entry and changes no line. RETRY and UNSUPPORTED completions take a
completion entry, and D2 waits while none is free.

Fabric protocol and races
~~~~~~~~~~~~~~~~~~~~~~~~~

The messages, their kinds and the ordering rules are those of the interface,
sections Fabric protocol and Order of requests. The protocol was model-checked
before the tracker was written, as described in the chapter Protocol models.
That chapter states what each model covers, what it leaves out, and what its
writer had to decide. Its counterexamples are testbench cases.

These races have a fixed outcome:

* A snoop that meets a fill of its line is held until both beats have been
  written and the head has performed its operation.
* A snoop that meets an eviction of its line is held until the eviction's last
  beat is taken, and is answered with SNOOP_ACK.
* A request that meets an eviction of its line waits in D2, and its ownership
  request leaves after the eviction's last beat.
* When a snoop invalidates a line with waiters, the waiters ask for ownership
  again once the answer's last beat is taken.
* A snoop taken during a same-line chain stops issue on the line, and the answer
  follows the writes of the operations already issued.
* A snoop taken between the beats of a line write is answered after both halves
  are written.
* The writeback channel carries one message at a time. When a snoop answer and
  an eviction are ready in one cycle, the snoop answer goes first.
* Snoops are answered one at a time in arrival order, and ``fab_snp_ready`` is
  low while one is held.

Throughput
----------

Owned lines. An operation that is not covered needs two accesses of its
half's macro (a read and a write), and each macro takes one access a cycle. A
stream to owned lines in one half therefore runs at one request every two core
cycles, and a mixed stream at no less. Header, operand and completion-queue
ports take one access a request, and the link brings 1.25 beats a core cycle,
so none of them limits this rate. The rate holds while no fabric transfer waits.

Same line. A chain of waiters on one line issues one per cycle, its reads are
covered, and its writes take one access a cycle, so back-to-back atomics to one
address complete one per cycle.

Cold lines. An entry serves one miss for the ownership round trip of 120 core
cycles plus its own overhead. The estimates below come from the stage counts
and are confirmed by cold_rate_pct.

=================================================== ======
Part of an entry's life outside the round trip      Cycles
=================================================== ======
D2 allocation to the ownership request at the pins  2
second fill beat                                    1
fill registers, fill write, head's operation to W0  6
eviction choice, victim read, two writeback beats   6
overhead                                            15
=================================================== ======

The cold rate is ``TRACKER_DEPTH / 135`` requests a cycle (0.18 at depth 24,
0.24 at 32, 0.36 at 48), and cold_rate_pct is 120 / 135, about 89%, at every
depth. The goal of 85% allows an overhead of up to 21 cycles. Each cold atomic
costs each line-buffer macro about 2.5 accesses (a fill beat, half of an
operation's write and a victim read), so the macros carry this rate up to
0.4 requests a cycle, or a depth of about 55.

Line writes. A two-beat write holds two queue entries for its whole life, about
141 cycles with the queue crossings. The 64 entries carry at most 32 at once,
so their rate is at most 32 / 141, about 0.23 a cycle. Up to a depth of 32 the
tracker sets the rate of line writes as for atomics. Above 32 the queue sets
it, and at a depth of 48 line writes reach about 57% in the units of
cold_rate_pct.

Register ring and crossings
---------------------------

The station registers each frame on entry and again on exit, so every frame
leaves two ring_clk cycles after it arrives. The frame format, the registers
and their reset values are those of the interface, section Register ring. The
ID register reports ``TRACKER_DEPTH`` and ``ring_station``.

================================== =========== =====================================
Crossing                           Direction   Method
================================== =========== =====================================
ingress write pointer              link, core  Gray code, two-stage ``amo_sync``
ingress retire pointer             core, link  Gray code
completion write pointer           core, link  Gray code
completion read pointer            link, core  Gray code
CONTROL to the core and link       ring, core  request and acknowledge handshake,
shadows                            and link    data held stable while requested
STATUS and counters                core, ring  request and acknowledge handshake
copy request on leaving reset      core and    level, synchronized
                                   link, ring
queue and copy state for tl_ready  core, link  level, synchronized
resets                             every pin   ``amo_reset_sync`` and two plain
                                   into each   flops
                                   domain it
                                   clears
================================== =========== =====================================

The data of each crossing is bounded in the constraints to one period of the
faster clock, so at most one Gray step is in flight and handshake data settle
before their request is seen. A CONTROL copy takes about four ring_clk cycles
(request into the core in two core cycles, acknowledge back in two or three ring
cycles), and a write that arrives during a copy waits for the next, so a new
value takes effect within 10 ring_clk cycles of its response. STATUS and the
counters are copied in the same way without pause, so they are at most two
copies, about eight ring_clk cycles, old.

Scan
----

All flops except those inside the reset synchronizers are on 24 scan chains.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. A chain never mixes
clocks, so no lockup latch is needed, and no chain holds more than 500 flops.
Flops are swapped for scan flops after the floorplan and stitched by location
after a first global placement. The chains of each clock take consecutive
numbers, core_clk first, and each clock gets at least its flop count divided by
500, rounded up. The remaining chains go to the clocks with the longest chains,
so lengths stay even.

========= ================================== ====== ======== =============
Clock     Flops                              Chains Numbers  Longest chain
========= ================================== ====== ======== =============
core_clk  set at the first synthesis         ..     ..       at most 500
link_clk  set at the first synthesis         ..     ..       at most 500
ring_clk  set at the first synthesis         ..     ..       at most 500
========= ================================== ====== ======== =============

The estimate of about 8,500 flops needs at least 17 chains before each clock's
count is rounded up, which leaves room within 24.

Memories
--------

================= ================== ===== ======== ======== ================== ========
Group             Macro              Count Write    Read     Contents           Region
================= ================== ===== ======== ======== ================== ========
ingress queue     fakeregfile_64x64  6     link_clk core_clk 64 entries of 384  INGRESS
completion queue  fakeregfile_64x64  3     core_clk link_clk 64 entries of 192  CPL
line buffer       fakeram7_64x256    2     core_clk core_clk 64 half-lines each LINEBUF
================= ================== ===== ======== ======== ================== ========

================== ================ ========= =====================================
Macro              Size             Area      Pins
================== ================ ========= =====================================
fakeregfile_64x64  8.36 x 28.0 um   234 um2   M4, west edge in R0
fakeram7_64x256    33.25 x 46.8 um  1,556 um2 M4, west edge in R0
================== ================ ========= =====================================

Both macros have only a typical timing view, so they carry a 10% derate at
every corner, and every figure that rests on them is an estimate. The
project's behavioural models of both are used in simulation.

Floorplan
---------

Core size
~~~~~~~~~

============================================== =========
Item                                           Area
============================================== =========
11 macros (9 x 234 um2 + 2 x 1,556 um2)        5,219 um2
about 8,500 scan flops at 0.36 um2              3,060 um2
about 39,500 other cells at 0.095 um2          3,750 um2
total                                          12,030 um2
core at 53% utilization                        22,700 um2
============================================== =========

With the south edge twice the height, the first estimate of the core is about
213 by 107 um. The die outline is set from the cell area measured at the first
synthesis and is fixed at RTL freeze.

Pins
~~~~

Along the south edge, from west to east: the tl_cpl group, ``tl_ready``,
``tl_req_credit``, ``link_clk`` and ``link_rst_n``, the tl_req group, then
``core_clk`` and ``core_rst_n`` at the middle, then fab_own, fab_snp, fab_fill
and fab_wb. Every bus keeps its neighbour's bit order. The ring ports,
``ring_clk``, ``ring_rst_n``, ``ring_station`` and the scan ports are on the
north edge. Pins are on M3 and M5. The pin file is generated from the interface
definitions.

=========== ===== ======== ========
Edge part   Pins  Length   Density
=========== ===== ======== ========
south west  583   106 um   5.5/um
south east  678   106 um   6.4/um
north       152   213 um   0.7/um
=========== ===== ======== ========

The south-west count holds the 581 tl\_ pins with ``link_clk`` and
``link_rst_n``. ``core_clk`` and ``core_rst_n`` stand between the halves.

M3 (36 nm pitch) and M5 (48 nm pitch) give about 48 vertical tracks a micron
between them, so the densest half uses about one track in seven.

Regions and macros
~~~~~~~~~~~~~~~~~~

========= ===================== ==================================================
Region    Place                 Contents
========= ===================== ==================================================
link      south-west, next to   amo_link_rx, amo_link_tx, link-side pointers
          the tl\_ pins
CPL       west end              two completion macros stacked facing east and one
                                facing west, with the completion former between
INGRESS   west half, north of   six ingress macros in three back-to-back pairs,
          the link band         dispatch
TRACKER   centre                tracker, issue, ALU
LINEBUF   east                  two 64x256 macros stacked at the east edge facing
                                west toward the ALU, with the fabric channel
                                registers along the south-east band
ring      north, middle         ring station and registers
========= ===================== ==================================================

Macros are placed in R0, MX, MY or R180 only. A macro whose pins face west is
R0 or MX, and one whose pins face east is MY or R180. Their pins are on M4, so
signal routing crosses them on M5 to M7.

Keep-outs:

* No macro within 8 um of the south edge, so port registers and pin escapes
  have room.
* At least 8 um between facing pin edges of ingress and completion macros.
* At least 10 um between the two 64x256 macros when they stand side by side.
* A placement halo of 2 um on every other macro side.

The writeback path from the line buffer to the south-east pins has a register
at the line buffer and one at the pins, and the fill path has the same two in
the other direction.

Line-buffer column
~~~~~~~~~~~~~~~~~~

The stacked column needs a core of at least 8 + 2 x 46.8 + 2 = 103.6 um
(south keep-out, two macros, halo at the top). The estimated core of 107 um
leaves 3.4 um. A core lower than 103.6 um has less than 21,470 um2, which at
53% utilization means a measured cell area under about 6,160 um2. In that case
both macros stand side by side along the north edge of the east half, both
facing west, with at least 10 um between them. That row is 76.5 um wide and fits the 106 um
east half.

Power grid and IR drop
----------------------

The grid uses the M1 and M2 rails, horizontal straps on M8 and vertical straps
on M9, with via stacks down to the rails and to the macros' M4 supply pins.
At least one VDD and VSS pair of M9 straps crosses every 64x64 macro, whose
width is 8.36 um. Signals route on M1 to M7 only. The M9 straps are the block's
supply pins.

M9 is the kit's top metal, so within the block's footprint the processor's
grid is the block's own M9, fed from bumps above it. Static IR drop is
therefore analysed from feed points at bump sites on the M9 straps, and not
from whole straps. The sites lie on a 50 um square pattern for each rail, with
the VSS sites offset by 25 um in both directions from the VDD sites. The 3%
limit on each rail then covers the whole on-die path from bump to cell.

The analysis uses the workload's activity with 2.0 mW for each 64x256 macro and
1.2 mW for each 64x64 macro, 14.8 mW of macro power in all.

Clock structure
---------------

core_clk is a planned trunk. A placed and sized buffer chain runs from the pin
at mid-south to the four regional gates (INGRESS, TRACKER, LINEBUF, CPL), each
at the centroid of its region, on M6 and M7 with double width and double
spacing. Below each gate the tree builder makes an ordinary tree with a skew
bound. The macro clock pins join their region's tree. The trunk branches are
then trimmed to meet insertion and skew over every core_clk flop and macro
clock pin.

============================ ========
Budget                       ps
============================ ========
trunk and gate               150
regional tree                170
insertion, limit 350         320
skew limit                   80
============================ ========

Ungated core_clk flops are the synchronizers, the gate enable flops, the wake
flops on ``fab_snp_valid`` and ``fab_fill_valid``, and the control register
shadows, together under 10% of core_clk flops, against a goal of at least 85%
behind a gate. Each enable is registered and computed a cycle ahead from queue
occupancy and tracker state. A region stays open while anything in it can
change state. An input channel into a closed region holds its ready low until
the wake flop has opened the gate. ``CONTROL.GATE_EN`` at 0, any reset in its
port step and ``scan_en`` each hold every gate open.

The gate is clocked a regional-tree latency and its own delay before the
flops that launch its enable, which leaves the enable less than a cycle:

========================================= ========
Term                                      ps
========================================= ========
period                                    1,250
regional tree ahead of the gate           -170
gate delay (slow corner, estimate)        -50
enable setup of the gate (estimate)       -60
setup uncertainty                         -38
5% OCV on the launch and capture clocks   -21
enable window                             about 910
========================================= ========

The window of about 0.9 ns holds the enable flop's clock-to-output and its
logic, and closes with no exception.

link_clk has an ordinary tree over the link band, the ingress write ports and
the completion read ports, with the same limits. Its request and completion
data registers sit behind local clock gates enabled by valid and credit state,
because an ungated link band alone would exceed the idle-power limit.
``CONTROL.LINK_GATE_EN`` at 0 holds them open. ring_clk has a small tree at the
north edge.

Port budgets
------------

Every port is registered inside the block with no logic between pin and flop,
and budgets count from the mean clock arrival at the port registers.

=================================== ====== ======
Term (ps)                           tl\_   fab\_
=================================== ====== ======
period                              1,000  1,250
outside the block                   -400   -600
setup uncertainty                   -30    -38
5% OCV on 350 ps of clock           -18    -18
port register up to 5% of the       -50    -62
period from the mean arrival
inside the block                    about  about
                                    500    530
=================================== ====== ======

The ring ports have 5 ns outside a 10 ns period, and every port has 4 ns
outside in shift. Neither is tight.

Sign-off figures
----------------

The limits stand in the specification's limits file and are not changed by the
design. The testbench's workload run (``+test=workload``) prints these lines:

============================= ================================================= ==========
FIGURE line                   Meaning                                           Goal
============================= ================================================= ==========
owned_cycles_per_request      core cycles per completed request over at least   at most 2.0
                              1,000 requests to owned lines of mixed addresses,
                              operations and halves, with no fabric traffic
same_line_cycles_per_atomic   core cycles between consecutive completion-queue  at most 1.0
                              writes in a burst of at least 16 waiting atomics
                              to one address
owned_latency_cycles          longest time from the header read to the          at most 10
                              completion-queue write, over owned-line requests
                              with no older request on their line
cold_rate_pct                 single-beat atomics to cold lines completed a     at least 85
                              cycle, times the fabric model's round trip of
                              120 core cycles, over ``TRACKER_DEPTH``, in
                              percent, over at least four times
                              ``TRACKER_DEPTH`` requests to distinct lines with
                              dirty victims
============================= ================================================= ==========

The fabric model's round trip runs from the transfer of an ownership request to
the transfer of its first fill beat. The second beat follows in the next cycle.

The project's own scripts measure what the sign-off command does not:

* insertion delay and skew for each region from the routed database,
* the share of core_clk flops behind a regional gate (at least 85%),
* idle standard-cell power against full load (at most 15%), both on the final
  netlist with extracted parasitics from the idle and full-load phases of one
  workload run, macro power left out,
* utilization and outline,
* the SLVT share of cells (at most 28%),
* a scan shift simulation through every chain,
* a four-state simulation in which no control output is unknown after reset.

Values set at the first synthesis
---------------------------------

================================ ===============================================
Value                            Rule
================================ ===============================================
cell count                       measured at each depth tried
``TRACKER_DEPTH``                24 to 48, nearest 48,000 cells
core and die outline             2:1, south long, 53% utilization
line-buffer arrangement          column, or the side-by-side fallback
flops and chains of each clock   Scan section
================================ ===============================================
