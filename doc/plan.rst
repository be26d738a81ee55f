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

``TRACKER_DEPTH`` is 24. The parameter accepts 24 to 48, and 24 is the depth
whose cell count comes nearest 48,000 (section Chosen size). Every figure in
this plan is given for depth 24 unless it names another.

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
at 100 MHz. Every clock gate (the four regional gates, the two link data gates and
the five local gates of the ring station) is held open in shift through the
test enable of its cell, which ``scan_en`` drives. There is no capture mode.

Reset structure
~~~~~~~~~~~~~~~

Each clock has its own active-low reset pin (``core_rst_n``, ``link_rst_n``,
``ring_rst_n``). No ASAP7 scan flop has an asynchronous reset, so every flop
takes a synchronous reset, and the only asynchronous flops are those inside
the reset synchronizers (``amo_reset_sync``). These sit on no scan chain.

A reset pin reaches each domain that it clears through a chain of its own.
There are nine chains, one for each pin and receiving clock:

========== ======================= ======================= =======================
Pin        core_clk                link_clk                ring_clk
========== ======================= ======================= =======================
core_rst_n ``u_core_reset``        ``u_core_reset_link``   ``u_core_reset_ring``
link_rst_n ``u_link_reset_core``   ``u_link_reset``        ``u_link_reset_ring``
ring_rst_n ``u_ring_reset_core``   ``u_ring_reset_link``   ``u_ring_reset``
========== ======================= ======================= =======================

#. ``amo_reset_sync``, clocked by the receiving clock, asserts its output
   asynchronously and releases it after two edges.
#. Two plain flops follow it. The first can go metastable when the
   synchronizer output changes between edges, and the second gives the first
   reset that logic may use. No flop, enable or clock gate uses an earlier
   stage, because an asynchronous change would reach part of the logic in one
   cycle and the rest in the next.
#. The output of the second plain flop is the port step. One more flop gives
   the domain reset, and a flop behind that holds the port step one edge after
   the domain reset releases.

The port step clears the flops that drive port valid, ready and credit
outputs. The domain reset clears the rest of the domain. Port outputs
therefore fall one edge before the logic behind them enters reset and rise one
edge after it leaves.

Each domain combines the chains of the pins that clear part of it:

============== ========= ===================================================
Reset          Domain    Asserted while
============== ========= ===================================================
core_rst       core      ``core_rst_n``
core_port_rst  core      port step of ``core_rst``
core_queue_rst core      ``core_rst_n`` or ``link_rst_n``
core_ring_rst  core      ``core_rst_n`` or ``ring_rst_n``
link_rst       link      ``link_rst_n``
link_queue_rst link      ``link_rst_n`` or ``core_rst_n``
link_port_rst  link      port step of ``link_queue_rst``
link_ring_rst  link      ``link_rst_n`` or ``ring_rst_n``
ring_rst       ring      ``ring_rst_n``
ring_port_rst  ring      port step of ``ring_rst``
ring_core_rst  ring      ``ring_rst_n`` or ``core_rst_n``
ring_link_rst  ring      ``ring_rst_n`` or ``link_rst_n``
============== ========= ===================================================

``core_queue_rst`` clears the core side of both queues, the dispatch pipeline,
the waiter lists, the completion reservations and every other record that
belongs to a queue slot. ``link_queue_rst`` clears the link side of both queues
and the credit state. A queue side clears its pointers only while its own
reset and the other side's reset, synchronized into its clock, are both
asserted, so no side reads a pointer that the other side is about to clear.
The ``_ring_rst`` resets clear the two sides of each ring crossing, so both
sides of a crossing are cleared by either pin, and the ring side sends a full
copy of the registers when the crossing leaves reset. The completion counters
live in the core domain under ``core_ring_rst``.

The reset flops open the gates that they clear directly, through one OR before
each gate enable: ``core_port_rst`` and ``core_queue_rst`` open the four
regional gates, ``link_port_rst`` opens both link data gates, and
``core_ring_rst`` opens the counter gate. The registered enables also force
the gates open, one edge later. A gate latches its enable while the clock is
low, so every gated flop sees the first edge of each reset that clears it.

``tl_cpl_hdr``, ``tl_cpl_data`` and ``ring_out_data`` are not reset. They are
unknown until the first transfer, while their valid is 0.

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
and link domains hold a full copy of the registers. The ring side of each
crossing sends that copy when the crossing leaves reset. ``tl_ready`` is high at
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
domain leaving reset. STATUS and the counters read 0 until the first copy from
the core domain arrives. The counters COMPLETIONS, RETRIES and UNSUPPORTED live in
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
* A PENDING entry whose ownership request has not yet left the tracker for
  the channel registers becomes FREE, and the request is never sent. One whose
  request has left stays PENDING, and when both fill beats have been written it becomes OWNED
  and clean, and a held snoop is answered at once. This is the one case in
  which a grant performs no operation.
* A request that joins a kept PENDING entry after the reset becomes its head
  with no reservation. It reserves a completion entry in D2 as it joins, and
  D2 waits while none is free.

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
amo_tracker        core        TRACKER  entries with line, state, dirty and used bits, waiter
                                        list, address match for dispatch and snoops, snoop
                                        hold, victim choice, writeback table
amo_issue          core        TRACKER  picks the next operation, launches the operand and
                                        half-line reads, keeps the result registers
amo_alu            core        TRACKER  fetch-add, swap, compare-and-swap and byte-enable
                                        merge on every lane of the half-line, bypass
amo_line_buffer    core        LINEBUF  two single-port 64x256 macros, one half-line each,
                                        port order, fill register
amo_fabric         core        LINEBUF  pin registers and skids of the four fabric
                                        channels, writeback message sequencer
amo_completion     core        CPL      forms completions, keeps the reservation count
amo_cpl_queue      core, link  CPL      three 64x64 two-clock macros, 64 entries of 192 bits
amo_link_tx        link        link     sends completions against completion credits
amo_ring           ring, core, north    ring station, registers, counters, their
                   link                 crossings and five local clock gates
amo_clock_ctrl     core        ungated  four regional clock gates and their enables
================== =========== ======== ====================================================

Macros, clock gates and synchronizers are reached only through wrappers:
``amo_sram_2clk_64x64`` (fakeregfile_64x64), ``amo_sram_1p_64x256``
(fakeram7_64x256), ``amo_clock_gate`` (ICG cell with its test enable),
``amo_sync`` and ``amo_reset_sync``. Instances in the top are named
``u_`` and the unit name without ``amo_`` (``u_tracker``, ``u_link_rx``), and
the reset chains as in section Reset structure. The regional gates are
``u_clock_ctrl.u_gate_ingress``, ``_tracker``, ``_linebuf`` and ``_cpl``, the
link data gates ``u_link_rx.u_gate_request`` and
``u_link_tx.u_gate_completion``, and the ring's local gates ``u_gate_frame``,
``u_gate_answer`` and ``u_gate_copy`` (ring_clk) and ``u_gate_counter`` and
``u_gate_snapshot`` (core_clk) inside ``u_ring``. The layout finds units by
these prefixes.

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
iq_opd_ren,         core   operand read in X0, registered from the issue;
iq_opd_raddr[5:0]          ``iq_opd_rdata[319:0]`` from the five operand macros is
                           valid in X1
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
       or reject, issue, and launch the half-line read of an uncovered
       operation
X0     register the half-line read data, and read the operand macros
X1     operand and half-line arrive, and the bypass takes the newest result of
       the same entry and half from W0, W1 or W2
X2     ALU on every 64-bit lane of the half-line, one cycle, into the result
       register, with the W0 result fed back directly
W0     write the half-line (the macro's first claim in the cycle) and write the
       completion queue
====== ========================================================================

The operand read is registered after issue, so it reaches the ingress macros
in X0 and its data arrives in X1 with the half-line. An operation that issues
from its waiter list instead of from D2 starts at the D2 column with its
issue. The completion-queue write of a request that issues in D2 comes six
cycles after its header read.

Tracker states
~~~~~~~~~~~~~~

======== =====================================================================
State    Meaning
======== =====================================================================
FREE     holds no line
PENDING  ownership requested, fill not complete, or complete and its head
         not yet issued
OWNED    line held, clean or dirty, no operation in flight
BUSY     an operation issued on the line has not yet written it (the state
         that the requirements call locked)
EVICTING an eviction or an invalidating snoop answer is being sent
======== =====================================================================

======== ========================================== ========= ======================================
From     Event                                      To        Action
======== ========================================== ========= ======================================
FREE     miss in D2 takes the entry                 PENDING   ownership request with the entry as
                                                              ``fab_own_id``, and the head
                                                              reserves a completion entry
PENDING  second fill beat written, head reserved    PENDING   granted, and the head may issue even
                                                              with a snoop held
PENDING  granted head issues                        BUSY
PENDING  second fill beat written, no reserved head OWNED     clean, only after a link reset
OWNED    head issues                                BUSY
BUSY     head issues again                          BUSY      allowed while no snoop is held
BUSY     five cycles after the last issue           OWNED     dirty when an operation other than a
                                                              failed CAS performed
OWNED    SNP_CLEAN or SNP_CLEAN_DATA                OWNED     answer sent, line clean
OWNED    SNP_INV or SNP_INV_DATA                    EVICTING  answer sent, line given up
OWNED,   chosen as victim (no waiters), the BUSY    EVICTING  EVICT_DIRTY or EVICT_CLEAN
BUSY     case only in the W0 cycle of its last
         operation
EVICTING eviction has read both halves, or queued   FREE      line enters the writeback table
         its one-beat message
EVICTING last beat of a snoop answer taken, no      FREE
         waiters
EVICTING last beat of a snoop answer taken, waiters PENDING   once the head holds a completion
                                                              entry, new ownership request
======== ========================================== ========= ======================================

The entry's match bit stays set through EVICTING and clears at the edge at
which the entry becomes FREE. A snoop held on a BUSY line is answered as from
OWNED once the line has been written, at the earliest five cycles after the
last issue.

A snoop to a PENDING line is held until both fill beats have been written and
the head has performed its operation, and is then answered as from BUSY. A
snoop to an EVICTING line or to a line in the writeback table is held until
the eviction's last beat is taken and is answered with SNOOP_ACK. A snoop to a
line that no entry holds is answered with SNOOP_ACK at once.

Writeback table
~~~~~~~~~~~~~~~

An evicted entry becomes FREE as soon as its data has been read from the line
buffer, so a miss can take it while the eviction's beats are still leaving.
The line waits in a writeback table of four lines, kept in pin order, until
its last beat has been taken:

* A line enters when its eviction has read both halves (EVICT_DIRTY) or has
  queued its one-beat message (EVICT_CLEAN). The entry becomes FREE at that
  edge.
* The line leaves the table one cycle after its last beat is taken at the
  pins.
* At most four evictions are outstanding from their start to their last beat.
  A further eviction waits.
* A D2 request to a line in the table waits as on an EVICTING entry and,
  once its line has left the table, is handled as a miss.
* A snoop to a line in the table, a line that enters the table in the
  cycle in which the snoop is matched included, is held and answered with
  SNOOP_ACK after the last beat.
* An entry's next ownership request leaves only after the last beat of its
  previous eviction, so ``fab_own_id`` never names an entry whose eviction is
  still leaving.

D2 keeps a table bit for its line beside its match vector (section Match
vector and its correction).

Serialization and waiters
~~~~~~~~~~~~~~~~~~~~~~~~~

Requests to one line perform in arrival order. Each entry keeps a FIFO of
waiting queue slots as a head and a tail slot number, linked through a next-slot
table of 64 entries, one for each queue slot. A line write is one element of
the FIFO and covers both of its slots. Only the head may issue, and it may
issue when:

* its line is OWNED, BUSY with no snoop held or answer being read, or PENDING
  with both fill beats written for a reserved head,
* it holds a completion entry or one is free to reserve,
* no fabric transfer waits for its half (for a line write, for either half),
  and
* its read is covered, or no W0 write reaches its half in this cycle.

Issue takes one operation a cycle. A request in D2 whose line is OWNED, or
BUSY with no snoop held or answer being read, and has no waiters at the start
of the cycle can issue from D2. When it does not issue in its cycle there,
it becomes its entry's head as any waiter does, and is marked urgent. An
urgent head keeps its half, both halves for a line write, until it issues:

* a later request that can issue from D2 and needs a kept half waits in D2,
  whether or not its half is free, so each half has at most one urgent head,
  and a kept line write is the only one,
* a request in D2 that completes there as UNSUPPORTED or RETRY, and so takes
  the cycle's issue, waits while any urgent head waits,
* no other head issues while an urgent head waits or while D2 holds a request
  that can issue from D2, including the cycle in which that request fails,
* an urgent head goes ahead of everything else, the older of two first, and
* an urgent head whose line gets a snoop held, or an answer being read, loses
  its mark and its halves and waits as an ordinary head, so that the fabric
  holds back only the requests to that line.

After the urgent heads come the request in D2, the heads of entries whose
fill has just completed, and then the other heads by entry number. Every
waiting head is older than the request in D2, because dispatch pacing stops
header reads while one waits. A chain of waiters on one line therefore issues
one per cycle. The beats of a line write issue in consecutive cycles, in
whichever order finds both halves free, and count as one issue, so a snoop
taken between them waits for both. The second beat is forced in the cycle
after the first and goes through a link reset, which does not clear it.
A core reset clears the urgent marks with the rest of the tracker, and a
link reset clears them with the waiters.

A line write completes with the beat that issues first. When that is the
upper beat, the completion takes the fields of beat 0 that the operand word
holds (attr, requester and ``tag[7:4]``), which are read with the lower
beat's operand a cycle later, from the X2 stage of the completion unit instead
of W0.

Every operation issues with a completion entry reserved. For a miss the head's
entry is reserved when the entry is allocated, and the completed fill grants
the line to that head, which issues even with a snoop held. Every grant
therefore performs at least one operation before a snoop can take the line
away, apart from the link-reset case above.

Match vector and its correction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

D1 compares the line of its request with every entry that is not FREE, as the
entries stood at the start of the cycle, and with every line in the
writeback table. The entry vector and the table bits are registered once into
D2 and feed both the serialization pick and the issue decision. Because the
tracker changes in the same cycle, both are corrected as they are registered:

* A 46-bit compare of the D1 and D2 lines sets the bit of an entry that D2
  allocates for the same line.
* The bit of an entry that becomes FREE in that cycle is cleared, whatever
  freed it (an eviction entering the writeback table or a snoop answer).
* The bit of an entry that turns EVICTING stays set until the entry becomes
  FREE. An entry leaves BUSY for EVICTING directly when it is evicted in the
  W0 cycle of its last operation, and the bit is kept the same way.
* When an entry becomes FREE by entering the writeback table, D2's table bit
  for that table place is set if the vector being registered named the entry
  (D2's own vector, or D1's when D2 advances).
* A table bit clears when its line leaves the table.

While D2 holds a request, its vector and table bits are corrected the same way
in every cycle. D2 is the only place that allocates, one entry a cycle, so no
other change can set a bit. A request whose vector hits an EVICTING entry, or
whose table bits are not all 0, waits in D2. It then joins the waiters if the
entry became PENDING, or misses and allocates once the line has left. No line
is ever held by two entries, and the testbench asserts this in every cycle.

The snoop's match vector is registered once, as the snoop enters the tracker,
from the entries as they stand in that cycle. An entry that becomes FREE at
that edge or later leaves the vector, a line that enters the writeback table
in that cycle counts, and no entry joins later. A snoop taken in the cycle in
which D2 allocates the same line meets a race whose order is free: it is
answered with SNOOP_ACK at once, or held as on a PENDING line. An ownership
request for a line that a waiting snoop is about to find not held waits until
that snoop has been answered. Such a SNOOP_ACK can wait behind other messages
on the writeback channel, so every ownership request waits until it has been
taken at the pins. The writeback sequencer reports the last beat of each
message about no tracked line, and the tracker counts those messages.

Bypass
~~~~~~

The bypass compares tracker entry and half (7 bits), never addresses. A read
launched in D2 at cycle t finds in the macro every write made before t. The
writes of operations issued at t-1 to t-4 are not yet there:

=================================== =========================================
Source, newest first                Holds the result of the operation issued
=================================== =========================================
W0 result, into the ALU in X2       at t-1
W0 result register, taken in X1     at t-2
W1 result register, taken in X1     at t-3
W2 result register, taken in X1     at t-4
macro read data                     anything older
=================================== =========================================

A read is covered, and is not launched, when X0, X1, X2 or W0 holds the same
entry and half at issue. The adder and the compare work on every 64-bit lane
of the half-line at once. The operands are set into their lanes in X1, and
the merge takes the target's bytes by mask, so the loop from the result register through the 64-bit adder or
128-bit compare and the 256-bit merge back to the ALU input has no lane select
in it. It is the one path that must close in a cycle.

Line-buffer port rules
~~~~~~~~~~~~~~~~~~~~~~

Each half-line macro takes one access a cycle, claimed in this order:

#. the W0 write,
#. the half-line read of the operation that issues in this cycle,
#. a fill write or a writeback read, taking turns when both wait.

There is no write buffer. Issue launches an uncovered read on a half only in a
cycle with no W0 write to that half, so a read never meets a write. The fill
beat waits in a fill register at the macros, and the writeback read in the
message sequencer. While either waits for a half, issue holds back every
operation on that half, covered or not, and the forced second beat of a line
write is the one exception. The transfer then takes the first cycle with no
W0 write to its half, which comes at most four cycles later, when the writes of
the operations already issued have passed. Fills, evictions and snoop answers
are therefore never starved by operations.

An operation's write therefore reaches the macro four cycles after its issue,
and a snoop held on its line is answered after that write, at most five cycles
after the last issue, which is the bound that the interface gives for a held
snoop. For a snoop taken at edge T, an operation can still issue in the cycle
that starts at T and none after it. A snoop that waits behind a held one stops
issue to its own line from the cycle after it enters the tracker, which is the
edge after the writeback sequencer has taken the earlier answer.

Dispatch pacing and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~

D0 reads no header in a cycle after a head or the request in D2 was ready to
issue and was left waiting, unless the header is the second beat of a line
write. A request held back only for a fabric transfer does not stop the
reads. Header reads therefore go only as fast as issue accepts requests, and
no third request is read while the first two wait.

An owned-line request has no older request on its line at its header read,
and finds its line OWNED or BUSY in D2. A line write counts from the read of
its first beat, or from the cycle before the read of its second beat when the
transaction layer sends that beat later. The time from header read to
completion-queue write is bounded by these terms:

============================================================ ======= ==========
Term                                                         Single  Line write
                                                                     beat
============================================================ ======= ==========
pipeline D0 to W0 with issue in D2 (a line write's first     6       7
beat waits a cycle in D1 for its second)
wait for the writes already issued to its half               up to 4 up to 3
worst case                                                   10      10
============================================================ ======= ==========

A single-beat request waits at most four cycles, because every write issued
to its half before it could issue lands within four cycles, and no new one
is issued there until it issues: later requests on that half wait in D2,
other heads wait, and it goes ahead of every candidate but an older urgent
head on the other half, which has issued by then. A line write waits at most
three, because a write lands in one half a cycle, so within four cycles one
half is free in a cycle and the other in the next, and its completion goes
with whichever beat issues first. A request that waits in D1 behind an older
one loses no more, because the older request's wait comes from the same
writes, and the rules above let no new write reach either half in between.
The composition of these waits over every order of arrivals, halves, line
writes, pacing and free heads is checked exhaustively by the issue model
(Protocol models, section Issue model), which finds 10 cycles as the worst
case. Under the rules of release 1.1, where a waiting head went ahead of the
request in D2 and a line write completed with its lower beat, it finds no
bound.

A request that fails in D2 stops the header reads until it issues, and at
most one urgent head waits on a half, so a stream that needs one half has
little slack: 400 atomics to owned lines, all in half 0, run at 1.993 core
cycles a request in the stress run, against the port's 2.0.

The bound leaves out only causes outside the block, and the testbench
asserts it on every request that meets none of them:

* a fabric transfer waiting for a half, which holds back every operation on
  that half until the transfer has had its cycle,
* a completion queue without a free entry, because the transaction layer
  withholds completion credits,
* a snoop held on the request's line, and
* a miss ahead of it in D2 that waits for a FREE entry or for its line to
  leave the writeback table, which the fabric's round trip sets, or for the
  new ownership request of a line that a snoop took from its waiters, and
* any of these holding back a request that was read before it and had not
  issued at its header read.

A snoop answered on the request's line counts as held until its answer has
been read.

The project's latency check runs the workload with the event probe and fails
on any owned-line request over 10 cycles in the full-load phase or on any
firing of the assertion. The half-line port is oversubscribed when owned
requests reach one half at one every two core cycles while fills, victim
reads or snoop answers wait for the same macro. Each waiting transfer then
takes a cycle from issue on that half, and the stress run (``make
bench-stress``) measures the worst owned-line request in that case, with
requests that joined a cold miss left out. On release 1.2 (``make
eco-bench-stress``) the worst takes 14 cycles (runs, record Owned-line
latency: the issue order of release 1.2).
The transfers on its half are a cause that the bound leaves out, so this is
no miss of the bound.

Eviction, retry and unsupported requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Background eviction keeps at least ``CONTROL.FREE_TARGET`` entries FREE (2
after reset), counting entries already on their way out. The victim is an
OWNED entry with no waiters that no snoop, held answer or D2 request names.
It is chosen a cycle ahead, preferring entries not used since the last time
every candidate had been used (not-recently-used, not true LRU), and lowest
entry number among those. An entry with no waiters may also be evicted from
BUSY, in the W0 cycle of its last operation, and then takes its dirty state
from that write. W0 writes claim the macro first, so the victim read follows
in a later cycle. When a request waits in D2 for a FREE entry, up to four
evictions run on demand whatever the target. A value of 0 leaves eviction on
demand only.

An atomic that misses waits in D2 while no entry is FREE. A deferrable write
to a line that no entry holds completes at once with RETRY when no entry is
FREE, and changes nothing. A request to a line that is being evicted waits
and, once its line has left the writeback table, is handled as a miss. A write
to an OWNED, BUSY or PENDING line is never retried. A request whose op, size
or alignment the interface does not allow, or that breaks the two-beat
framing, completes in D2 with UNSUPPORTED, takes no entry and changes no line.
RETRY and UNSUPPORTED completions take a completion entry, and D2 waits while
none is free.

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
* A snoop that meets an eviction of its line, in the tracker or in the
  writeback table, is held until the eviction's last beat is taken, and is
  answered with SNOOP_ACK.
* A request that meets an eviction of its line waits in D2 until the line has
  left the writeback table, so its ownership request leaves after the
  eviction's last beat.
* When a snoop invalidates a line with waiters, the waiters ask for ownership
  again once the answer's last beat is taken.
* A snoop taken during a same-line chain stops issue on the line, and the answer
  follows the writes of the operations already issued.
* A snoop taken between the beats of a line write is answered after both halves
  are written.
* The writeback channel carries one message at a time. When a snoop answer and
  an eviction are ready in one cycle, the snoop answer goes first.
* Snoops are answered one at a time in arrival order. Up to two more snoops
  can be taken while one is held, and they wait in order.

Throughput
----------

Owned lines. An operation that is not covered needs two accesses of its
half's macro (a read and a write), and each macro takes one access a cycle. A
stream to owned lines in one half therefore runs at no more than one request
every two core cycles, and a mixed stream over both halves at no less. Header,
operand and completion-queue ports take one access a request, and the link
brings 1.25 beats a core cycle, so none of them limits this rate. The rate
holds while no fabric transfer waits. The workload measures 1.597 cycles a
request on a mixed stream.

Same line. A chain of waiters on one line issues one per cycle, its reads are
covered, and its writes take one access a cycle, so back-to-back atomics to one
address complete one per cycle (1.000 measured).

Cold lines. An entry serves one miss for the ownership round trip of 120 core
cycles plus its own overhead, so the rate is ``TRACKER_DEPTH`` divided by the
entry's lifetime. The overhead is made of these parts:

* allocation in D2 to the ownership request at the pins, through the
  tracker's request pick and the pin register,
* the second fill beat, one cycle after the first,
* the pin register, the fill register and the fill write of each beat,
* the head's issue to its W0 write, four cycles, in whose last cycle the entry
  can already be chosen for eviction from BUSY,
* the victim reads of both halves through the writeback sequencer, after
  which the entry is FREE and the line waits in the writeback table,
* D2's allocation of the freed entry for the next miss.

The goal of 85% allows an overhead of 120 / 0.85 - 120, about 21 cycles. In
the steady state of the workload's cold phase, with a dirty victim for each
miss, an entry lives about 142 cycles (cold_rate_pct 84.5 at depth 24, so
120 / 0.845), an overhead of about 22 cycles, one cycle over the limit, so the
goal is missed. The rate is measured from the completion of the first
``TRACKER_DEPTH`` cold requests to the last of five times ``TRACKER_DEPTH``,
because the first round carries the pipeline fill and every first dirty victim
at once. Over the whole stream the figure is 78.0%. Each cold atomic costs each
line-buffer macro about 2.5 accesses (a fill beat, half of an operation's write
and a victim read), so the macros carry the rate of a depth far above 24.

Line writes. A two-beat write holds two queue entries for its whole life, about
the entry lifetime of 142 cycles plus the queue crossings. The 64 entries
carry at most 32 at once, so their rate is at most 32 / 142, about 0.23 a
cycle, above the tracker's 24 / 142 at depth 24. At depth 24 the tracker sets
the rate of line writes as for atomics.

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
ingress retire pointer             core, link  Gray code, two-stage ``amo_sync``
completion write pointer           core, link  Gray code, two-stage ``amo_sync``
completion read pointer            link, core  Gray code, two-stage ``amo_sync``
CONTROL to the core shadows        ring, core  request toggle with 16 bits held,
                                               acknowledged back
CONTROL to the link shadow         ring, link  request toggle with 1 bit held,
                                               acknowledged back
STATUS and counters                core, ring  request toggle with 117 bits held,
                                               acknowledged back
``core_ready`` for ``tl_ready``    core, link  level, synchronized
queue resets                       core, link  level, synchronized each way
``ring_station``                   strap, all  static, no synchronizer
resets                             every pin   ``amo_reset_sync`` and two plain
                                   into each   flops
                                   domain it
                                   clears
================================== =========== =====================================

The data of each crossing is bounded in the constraints to one period of the
faster clock, so at most one Gray step is in flight and held data settle
before their request toggle is seen. A CONTROL copy takes about four ring_clk
cycles (request into the core in two core cycles, acknowledge back in two or
three ring cycles), and a write that arrives during a copy waits for the next,
so a new value takes effect within 10 ring_clk cycles of its response. STATUS
and the counters are copied in the same way without pause, so they are at most
two copies, about eight ring_clk cycles, old. The status snapshot and copy
registers and the counters sit behind local clock gates that open only for a
new snapshot, a copy in flight or a counted completion.

Scan
----

All flops except those inside the reset synchronizers are on 24 scan chains.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. A chain never mixes
clocks, so no lockup latch is needed, and no chain holds more than 500 flops.
Flops are swapped for scan flops after the floorplan and stitched by location
after a first global placement. Each clock gets at least its flop count
divided by 500, rounded up, and the rest of the 24 go to the clock furthest
below its share of the flops. The layout's scan step writes the allocation to
the shift constraints' chain list, and its report gives the length of every
chain.

Once the clock tree is built, and before hold repair, each chain keeps its
flops but is reordered by the tree. A unit is a flop with the flops that
follow it in the chain and take its output as data (synchronizer stages
among them), and it stays whole. The units of one region (a clock gate, or
the ungated part of a clock) stay together, and within a region those of
one clock leaf, each group at the mean place of its units in the placed
order, with names breaking ties. The chain therefore still runs down and up
its strip and ends at the same ports. Repair cells that fed only the old
links are removed. A link on one leaf has almost no skew and no derated
clock path below its common buffer, and in release 1.1 no such link needed a
delay cell (runs, record Causes of the hold repairs in release 1.1). Links
between leaves, and the few between regions, take delay cells. No lockup
latch is added, since a chain never leaves its clock. The flow's timer
passes no clock edge through a gate whose test enable is held, so links
between regions are repaired in the functional mode, where the same scan
input's hold is timed on the same tree. The tree stage prints the links on
one leaf, on two leaves of one region and across regions before and after
the reordering.

At depth 24 the last placement gives:

========= ====== ============================== =============
Clock     Flops  Chains                         Longest chain
========= ====== ============================== =============
core_clk  10,026 2 to 10 and 12 to 23 (21)      478
link_clk  688    0 and 1                        344
ring_clk  273    11                             273
========= ====== ============================== =============

At depth 24 the three clocks need 21, 2 and 1 chains, exactly the 24 scan
ports. At depth 32 core_clk has about 10,500 flops and needs 22 chains, so
the clocks need 25, one more than the ports carry.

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

The outline was derived from the cell area of release 1.1's synthesis, at
52.6% utilization with a 2:1 die, and is held since then, because the top
places the block eight times. Release 2.0's synthesis fills the same core to
53.3%. Release 1.1's routed database has these figures:

============================================== ===================
Item                                           Value
============================================== ===================
11 macros (9 x 234 um2 + 2 x 1,556 um2)        5,219 um2
standard cells after synthesis                 7,851 um2
core                                           224.1 x 111.0 um
die (core and a 1.08 um margin)                226.3 x 113.1 um
utilization at the floorplan                   52.6%
utilization placed                             about 54%
utilization after repair, tree and routing     61.2%
============================================== ===================

The first estimate (about 8,500 scan flops at 0.36 um2 and 39,500 other cells
at 0.095 um2) gave a core of about 213 by 107 um. The RTL has about 11,000
flops at depth 24, and the core came out about 4% larger each way.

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
south west  583   112 um   5.2/um
south east  678   112 um   6.1/um
north       152   224 um   0.7/um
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

The two 64x256 macros are stacked at the east edge, both facing west toward
the ALU, with a halo between them because their pins meet at the shared edge.
The column needs a core of at least 8 + 46.8 + 2 + 46.8 + 2 = 105.6 um (south
keep-out, two macros, two halos), and the core of 111.0 um leaves 5.4 um. The
floorplan falls back to both macros side by side along the north edge of the
east half, at least 10 um apart, if the core is ever lower. That row is
76.5 um wide and fits the east half.

Power grid and IR drop
----------------------

The grid uses the M1 and M2 rails, horizontal straps on M8 and vertical straps
on M9, with via stacks down to the rails and to the macros' M4 supply pins.
At least one VDD and VSS pair of M9 straps crosses every 64x64 macro, whose
width is 8.36 um. The M8 straps stop at the macros' edges, except over the
three completion-queue macros at the west edge, the farthest from the VSS
bumps: there each strap crosses the macro on its own track, cut around the
other net's via stacks and joined to its own, so that the macros' current
reaches M8 above them. Signals route on M1 to M7 only. The M9 straps are the
block's supply pins.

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

core_clk is a planned trunk. A root buffer at the pin at mid-south drives a
hub at the mean height of the regional gates, and one branch buffer at the hub
drives each of the four regional gates (INGRESS, TRACKER, LINEBUF, CPL), each
at the centroid of its region, with repeaters every 60 um. The trunk nets are
routed on M6 and M7 with double width and double spacing. Further branches
drive the ungated flops and the two core_clk gates of the ring station
(counters and status snapshot), which are trimmed as groups of their own.
Below each gate the tree builder makes an ordinary tree with a skew bound,
and each macro clock pin gets a buffer of its own beside it. The branches are
then trimmed to meet insertion and skew over every core_clk flop and macro
clock pin. At the tree and global-route stages a group gets only whole trim
buffers that keep its mean arrival at or below the latest group's, so the
latest group never moves. On the routed design the trim sizes the buffers on
the paths to the latest and the earliest sink.

============================ ======== ===================
Term                         Budget   Routed, estimate
============================ ======== ===================
trunk and gate               150 ps   about 150 ps
regional tree                170 ps   up to 190 ps
insertion, limit 350         320 ps   339 ps
skew, limit 80               80 ps    84 ps
============================ ======== ===================

The routed figures are those of the last routed database, which misses the
skew limit by 4 ps at the early end of the ingress region (runs record
Planned core_clk trunk and the trees below it). They rest on the macros'
typical-only views and are estimates.

The ungated core_clk flops are the reset and crossing synchronizers, the
registered gate enables, the wake flops on ``fab_snp_valid`` and
``fab_fill_valid``, and the control register shadows, 313 flops in all. Of
10,032 core_clk flops 96.9% are behind a regional gate or a ring gate below a
trunk branch, against a goal of at least 85%. Each enable is registered and
computed a cycle ahead from queue occupancy and tracker state, and a region
stays open while anything in it can change state. The completion region also
opens whenever the tracker is busy, because every issue and reservation
reaches it. An input channel into a closed region holds its ready low until
the wake flop has opened the gate. ``CONTROL.GATE_EN`` at 0 and ``scan_en``
hold every gate open, and the reset flops open them directly (section Reset
structure).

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
the completion read ports, with the same limits (routed 254 ps insertion and
58 ps skew). Its request and completion data registers sit behind two local
gates, because an ungated link band alone would exceed the idle-power limit.
``u_link_rx.u_gate_request`` opens for a beat at ``tl_req_valid``, and
``u_link_tx.u_gate_completion`` opens from a registered send enable.
``CONTROL.LINK_GATE_EN`` at 0 and ``link_port_rst`` hold both open. ring_clk
has a small tree at the north edge. Its frame register opens at
``ring_in_valid`` (``u_gate_frame``), its answer register for a frame in the
station (``u_gate_answer``), and its status copy for a copy in flight
(``u_gate_copy``).

Port budgets
------------

Every port is registered inside the block, and budgets count from the mean
clock arrival at the port registers. Data pins go straight into flops, and the
exceptions for valid and ready pins are listed in section Port exceptions.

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

Port exceptions
~~~~~~~~~~~~~~~

Four input pins reach a flop's enable or a clock gate's enable through one or
two gates:

================== ============================================= ===================
Pin                Path inside the block                         Timed as
================== ============================================= ===================
``fab_own_ready``  one OR (``!fab_own_valid || fab_own_ready``)  setup of the pin
                   into the load enable of the channel's pin     register and skid
                   register, which also steers the skid
``fab_wb_ready``   the same OR into the writeback pin register   setup of the pin
                   and queue shift, and one AND into the flop    register, queue and
                   that reports a message's last beat            done flop
``tl_req_valid``   one OR with ``!LINK_GATE_EN`` (the link       clock-gating setup
                   shadow flop) and ``link_port_rst`` into the   check
                   enable of ``u_link_rx.u_gate_request``
``ring_in_valid``  directly into the enable of                   clock-gating setup
                   ``u_ring.u_gate_frame``                       check
================== ============================================= ===================

A full-rate valid/ready sender must load its pin register again at the edge of
a transfer, and only that edge's ready tells it to. Registering the ready
first would halve each fabric output channel's rate. The two valid pins open
the clock of their data registers for one beat, so the wide data registers
take no clock while the block is idle, and the data pins still go straight
into flops. Every path stays inside the port budget above.

Sign-off figures
----------------

The limits stand in the specification's limits file and are not changed by the
design. The testbench's workload run (``+test=workload``) prints these lines.
The measured column is the run on the RTL of release 2.1 (commit c18123d)
at depth 24, with the event probe bound.

===================================== ======================================== =========== ========
FIGURE line                           Meaning                                  Goal        Measured
===================================== ======================================== =========== ========
owned_cycles_per_request              core cycles per completed request over   at most 2.0 1.597
                                      at least 1,000 requests to owned lines
                                      of mixed addresses, operations and
                                      halves, with no fabric traffic
same_line_cycles_per_atomic           core cycles between consecutive          at most 1.0 1.000
                                      completion-queue writes in a burst of at
                                      least 16 waiting atomics to one address
owned_latency_events_cycles           the largest time from the header read to at most 10  10
                                      the completion-queue write over the      (own
                                      owned-line requests with no older        check)
                                      request on their line in the full-load
                                      phase, from the design's events (``make
                                      check-latency``)
isolated_owned_port_estimate_cycles   the largest port latency of isolated     none        6.8
                                      owned-line requests, less the shortest
                                      port latency of an unsupported request,
                                      plus 6 (an estimate from the ports, in
                                      every build, not the bound)
cold_rate_pct                         single-beat atomics (8-byte fetch-adds   at least 85 84.5,
                                      at offset 0, alternating halves, the                 missed
                                      lower first) to cold lines with dirty
                                      victims completed a cycle, times the
                                      fabric model's round trip of 120 core
                                      cycles, over ``TRACKER_DEPTH``, in
                                      percent, over the last four times
                                      ``TRACKER_DEPTH`` of five times
                                      ``TRACKER_DEPTH`` requests
cold_stream_rate_pct                  the same over the whole cold stream,     none        78.0
                                      from the first ownership request
===================================== ======================================== =========== ========

Release 1.1 measured 1.724 cycles a request and 11 cycles of owned-line
latency in the full-load phase.

The fabric model's round trip runs from the transfer of an ownership request to
the transfer of its first fill beat. The second beat follows in the next cycle.
Beats that fall due together are sent in the order of their ownership requests.

The project's own scripts measure what the sign-off command does not. Each is
a make target and is seen to fail on a bad input under ``make
check-selftest`` (``make check-floorplan-test`` for the floorplan).

======================= ======================================================
Target                  Check
======================= ======================================================
``check-clock``         insertion delay and skew for each region, from the
                        routed and extracted database
``check-gating``        share of core_clk flops behind a regional gate (at
                        least 85%)
``check-power``         idle standard-cell power against full load (at most
                        15%) from the idle and full-load windows of one
                        workload run, macro power left out
``check-floorplan``     utilization, outline, keep-outs, pin sides, macro
                        orientation, chains and routing layers
``check-slvt``          SLVT share of cells (at most 28%)
``check-scan``          scan shift simulation through every chain
``check-reset-x``       four-state simulation in which no control output is
                        unknown after reset
``check-latency``       owned-line latency from the design's events in the
                        full-load phase of the workload (at most 10 cycles),
                        and the bound's assertion in that run
======================= ======================================================

``make checks`` runs them all. The power and clock figures rest on the macros'
typical-only views and are estimates. On the last routed database the gating
share is 96.9%, the SLVT share 3.5% and idle power 13.1% of full load, and the
region table misses the skew limit by 4 ps (runs record Sign-off of the last
routed database).

Chosen size
-----------

The tracker depth was chosen from the cell count after synthesis at each
accepted depth (runs table, RTL of commit 3908e41):

===== ======== ========= ========= ===================================
Depth Cells    Registers Scan      Note
                         chains
===== ======== ========= ========= ===================================
24    49,249   10,787    24        chosen, nearest 48,000 cells
32    55,223   11,507    25        over the 24 scan ports
40    60,719   12,227    ..
48    65,503   12,947    ..
===== ======== ========= ========= ===================================

================================ ===============================================
Value                            Chosen
================================ ===============================================
``TRACKER_DEPTH``                24
core and die outline             section Core size, fixed at RTL freeze
line-buffer arrangement          stacked column at the east edge
flops and chains of each clock   section Scan
================================ ===============================================
