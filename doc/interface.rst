Interface of sundowner_amo
==========================

This document defines what is seen at the ports and registers of
``sundowner_amo``. A testbench is written from it alone. Sizes that follow the
parameter ``TRACKER_DEPTH`` are given for the chosen depth of 24 and hold for
any depth from 24 to 48.

Ports
-----

Every port is registered inside the block with no logic between the pin and
its flop, with four exceptions that the plan gives with their reasons (Port
exceptions). ``fab_own_ready`` and ``fab_wb_ready`` reach the load enable of
their channel's output registers through one gate, and ``tl_req_valid`` and
``ring_in_valid`` drive the enables of the clock gates of the registers that
take their beat or frame. Inputs are sampled on the rising edge of the clock in the table.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ========= ==================================================
Port           Dir   Clock     Function
============== ===== ========= ==================================================
core_clk       in    ..        core clock, 800 MHz
link_clk       in    ..        link clock, 1.0 GHz, asynchronous to core_clk
ring_clk       in    ..        register ring clock, 100 MHz, asynchronous to both
core_rst_n     in    async     core domain reset, active low
link_rst_n     in    async     link domain reset, active low
ring_rst_n     in    async     ring domain reset, active low
scan_en        in    all       scan shift enable, 0 in functional mode
scan_in[23:0]  in    see below scan chain inputs
scan_out[23:0] out   see below scan chain outputs
============== ===== ========= ==================================================

Scan chains never mix clocks. The chain numbers of each clock are given in
the plan, section Scan. In functional mode ``scan_en`` is 0 and ``scan_in``
is ignored.

Transaction layer (link_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== === ==================================================
Port               Dir Function
================== === ==================================================
tl_req_valid       in  a request beat is present, spending one request credit
tl_req_hdr[95:0]   in  request header, fields below
tl_req_be[31:0]    in  byte enables of the beat, bit i for data byte i
tl_req_data[255:0] in  request data of the beat
tl_req_credit      out one request credit returned in this cycle
tl_cpl_valid       out a completion beat is present, spending one completion credit
tl_cpl_hdr[63:0]   out completion header, fields below
tl_cpl_data[127:0] out completion data
tl_cpl_credit      in  one completion credit granted in this cycle
tl_ready           out the block is out of reset and ready for credit exchange
================== === ==================================================

Fabric mesh stop (core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel is a valid/ready channel. A transfer happens at an edge where
both valid and ready are 1. A sender holds valid and the payload until the
transfer.

==================== === ===================================================
Port                 Dir Function
==================== === ===================================================
fab_own_valid        out ownership request present
fab_own_ready        in  fabric takes the ownership request
fab_own_addr[45:0]   out line address (physical address bits 51:6)
fab_own_id[5:0]      out tracker entry that asks, returned with the fill
fab_own_op[1:0]      out kind of request behind it, table below
fab_fill_valid       in  fill beat present
fab_fill_ready       out block takes the fill beat
fab_fill_id[5:0]     in  tracker entry of the ownership request
fab_fill_half        in  half-line of the beat (0 bytes 0 to 31, 1 bytes 32 to 63)
fab_fill_data[255:0] in  data of that half-line
fab_wb_valid         out writeback or snoop answer beat present
fab_wb_ready         in  fabric takes the beat
fab_wb_addr[45:0]    out line address
fab_wb_kind[1:0]     out kind of message, table below
fab_wb_half          out half-line of the beat
fab_wb_data[255:0]   out data of that half-line
fab_snp_valid        in  snoop present
fab_snp_ready        out block takes the snoop
fab_snp_addr[45:0]   in  line address
fab_snp_op[1:0]      in  snoop kind, table below
==================== === ===================================================

Register ring (ring_clk)
~~~~~~~~~~~~~~~~~~~~~~~~

=================== === ===================================================
Port                Dir Function
=================== === ===================================================
ring_in_valid       in  frame present on the ring input
ring_in_data[47:0]  in  frame
ring_out_valid      out frame present on the ring output
ring_out_data[47:0] out frame
ring_station[2:0]   in  static station address of this instance
=================== === ===================================================

``ring_station`` is a strap. It must not change while ``ring_rst_n`` or
``core_rst_n`` is high.

Requests
--------

Request header
~~~~~~~~~~~~~~

========= ============ ======================================================
Bits      Field        Meaning
========= ============ ======================================================
3:0       op           0 fetch-add, 1 swap, 2 compare-and-swap, 3 deferrable write
6:4       size         operand or write size, table below
7         beat         0 for a single beat or the first beat, 1 for the second beat
15:8      tag          returned in the completion
31:16     requester    requester ID, returned in the completion
83:32     addr         byte address, physical address bits 51:0
95:84     attr         attributes, returned in the completion
========= ============ ======================================================

The line address is ``addr[51:6]`` and the half-line is ``addr[5]``. The
offset within the half-line is ``addr[4:0]``.

======== ============ ================== ===================================
op       size         Request            Address rule
======== ============ ================== ===================================
0, 1     2            32-bit operand     ``addr[1:0]`` = 0
0, 1     3            64-bit operand     ``addr[2:0]`` = 0
2        2            32-bit CAS         ``addr[1:0]`` = 0
2        3            64-bit CAS         ``addr[2:0]`` = 0
2        4            128-bit CAS        ``addr[3:0]`` = 0
3        5            write of one half  ``addr[4:0]`` = 0, half ``addr[5]``
3        6            write of the line  ``addr[5:0]`` = 0, two beats
======== ============ ================== ===================================

Every other combination of op and size, and every address that breaks its
rule, is an unsupported request. An unsupported request is completed with
status UNSUPPORTED, is given no tracker entry and changes no line.

Operands and results
~~~~~~~~~~~~~~~~~~~~

The target is the ``n`` bytes at ``addr`` (``n`` = 4, 8 or 16), a field of
the half-line ``addr[5]`` that starts at byte ``addr[4:0]``. Operand A is
``tl_req_data[8n-1:0]`` and operand B is ``tl_req_data[128+8n-1:128]``.
Byte enables of an atomic are not used. The old value is the target before
the operation.

=============== ===================================== ===================
Operation       New target                            Completion data
=============== ===================================== ===================
fetch-add       old + A, modulo 2^(8n)                old
swap            A                                     old
CAS             B if old = A, else old                old
=============== ===================================== ===================

The completion data is the old value, zero-extended to 128 bits. The
requester compares it with A to learn whether a CAS took place.

A deferrable write carries 32 byte enables with each beat. Byte ``i`` of the
half-line takes ``tl_req_data[8i+7:8i]`` where ``tl_req_be[i]`` is 1, and
keeps its value where it is 0. A write of one half (size 5) writes half
``addr[5]``. A write of the line (size 6) is two beats with the same header
but for ``beat``. Beat 0 writes half 0 and beat 1 writes half 1, and both are
written while the line stays locked, so no snoop answer or other request to
the line sees one half written without the other. A write completes with no
data.

Two-beat framing
~~~~~~~~~~~~~~~~

The beats of a line write must be sent one after the other, with no other
request between them, though any number of idle cycles may separate them.
The block checks the framing in queue order.

* An entry with size 6 and ``beat`` = 0, whatever its op, whose next entry has
  ``beat`` = 1 is one request with one completion. The header fields of beat 1
  other than ``beat`` are not used.
* An entry with size 6 and ``beat`` = 0 whose next entry has ``beat`` = 0 is
  completed alone as UNSUPPORTED. The next entry is then handled as usual.
* An entry with ``beat`` = 1 that does not follow such a beat 0 is completed
  alone as UNSUPPORTED, with its own tag.
* A single-beat request with ``beat`` = 1 is UNSUPPORTED.

A line write is dispatched only when both beats are in the queue.

Completions
-----------

========= ============== ====================================================
Bits      Field          Meaning
========= ============== ====================================================
7:0       tag            from the request
23:8      requester      from the request
35:24     attr           from the request
37:36     status         0 SUCCESS, 1 RETRY, 2 UNSUPPORTED
40:38     size           from the request
44:41     op             from the request
50:45     addr_low       ``addr[5:0]`` of the request
63:51     completer      ``{CONTROL.COMPLETER_ID, ring_station}`` as they
                         stand when the completion is written to the
                         completion queue
========= ============== ====================================================

For a line write every field comes from beat 0. ``tl_cpl_data`` holds the old
value of a successful atomic and is 0 in every other completion.

Every request, supported or not, gets exactly one completion, except those
that a reset drops (section Resets). A line write gets one completion for
its two beats.

A deferrable write to a line that no tracker entry holds, at a time when no
tracker entry is FREE, is completed with status RETRY and changes nothing. A
write is never retried while any tracker entry is FREE, nor when a tracker
entry holds its line and is not giving it up. An atomic is never retried. It
waits for a FREE entry.

Credits
-------

Request credits. The block holds 64 queue entries. After ``tl_ready`` rises,
the block returns 64 credits, one in each cycle in which ``tl_req_credit`` is
1. Each beat that the transaction layer sends spends one credit, and the
transaction layer must not send without a credit. The block returns one
credit for each queue entry that it frees. Entries are freed in arrival order
once their request has completed, so credits can come back later than the
completions.

Completion credits. After ``tl_ready`` rises, the block's count of
completion credits is 0, and the transaction layer grants credits, one in
each cycle in which ``tl_cpl_credit`` is 1. The transaction layer grants at
most 64 credits that the block has not yet spent. Each completion beat spends
one. ``tl_cpl_valid`` is 1 only while the block holds a credit.

While ``tl_ready`` is 0 the block ignores ``tl_req_valid`` and
``tl_cpl_credit``, returns no credit and sends no completion. When
``tl_ready`` falls, the transaction layer clears its request credits and its
record of completion credits, and when it rises, it grants its full
completion credit count again.

Fabric protocol
---------------

Ownership request kinds
~~~~~~~~~~~~~~~~~~~~~~~

============= ======================================================
fab_own_op    Request that caused it
============= ======================================================
0             an atomic
1             a write of one half
3             a write of the line
============= ======================================================

When the block asks again for a line that a snoop took, the kind is that of
the waiter then at the head. Every kind asks for ownership with data. The
kind is a hint, and the fabric answers each alike.

Fills
~~~~~

The fabric answers each ownership request with two fill beats, one for each
half, in either order and with any gap between them. Each beat carries the
entry number of the request in ``fab_fill_id``. An entry has at most one
ownership request outstanding. The fabric sends no fill for an entry that has
no outstanding request.

Writebacks and snoop answers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============ =============== ===== =============================================
fab_wb_kind  Message         Beats Meaning
============ =============== ===== =============================================
0            EVICT_CLEAN     1     the block gives up a clean line
1            EVICT_DIRTY     2     the block gives up a dirty line, with data
2            SNOOP_ACK       1     answer to a snoop, without data
3            SNOOP_DATA      2     answer to a snoop, with data
============ =============== ===== =============================================

A line is dirty once an operation other than a failed compare-and-swap has
performed on it since its fill or its last answer with data.

A two-beat message sends half 0 and then half 1, with no other beat between
them. In a one-beat message ``fab_wb_half`` is 0 and ``fab_wb_data`` carries
no meaning. Once the last beat of an eviction has been taken, the block holds
no record of the line.

Snoops
~~~~~~

=========== ============== ======================================================
fab_snp_op  Snoop          Effect on a line that the block holds
=========== ============== ======================================================
0           SNP_INV        give the line up, answer with data if it is dirty
1           SNP_CLEAN      keep the line clean, answer with data if it is dirty
2           SNP_INV_DATA   give the line up, answer with data
3           SNP_CLEAN_DATA keep the line clean, answer with data
=========== ============== ======================================================

Snoops are answered one at a time, in the order in which they were taken,
and each snoop gets exactly one answer with its own address. A snoop to a
line that the block does not hold is answered with SNOOP_ACK. After a line is
given up, requests that wait for it ask for ownership again.

Where a snoop meets other work on its line, the outcome is fixed:

=================================== =========================================
Line state when the snoop is taken  Outcome
=================================== =========================================
not held                            SNOOP_ACK, first offered at most 4 core
                                    cycles after the snoop is taken when
                                    nothing waits ahead of it for the
                                    writeback channel
owned, no operation in flight       answered at once as in the table above
operation in flight (BUSY)          held; an operation may still issue in
                                    the cycle in which the snoop is taken
                                    at the pins, and none after it;
                                    answered once the operations already
                                    issued have written the line, at most 5
                                    core cycles after the last of them
                                    issued
ownership requested (PENDING)       held until both fill beats have arrived
                                    and the waiter at the head has performed
                                    its operation, then answered
eviction in progress                held until the eviction's last beat is
                                    taken, then SNOOP_ACK
=================================== =========================================

For a snoop taken while another is outstanding, the table applies to its
line as it stands when the answer ahead of it is offered, and issue to that
line stops then. A snoop taken in the cycle in which a request allocates a
tracker entry for the same line meets a race whose order is free: it is
either answered as on a line not held or held as on a PENDING line. No
ownership request is sent while a SNOOP_ACK to a line not held waits to be
taken, so a request for that line always follows its answer at the pins.

While a snoop is held the block may hold ``fab_snp_ready`` at 0. Every
ownership grant therefore performs at least one operation before the line
can be taken away again, unless a link reset has dropped every request that
waited for it. Such a line is held clean once both fill beats have arrived,
and a held snoop is then answered.

Ordering rules for the fabric
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The fabric handles transfers in the order in which they are taken at the
  pins, and a writeback beat taken in the same cycle as an ownership request
  comes first. A new ownership request for a line that the block has just
  evicted therefore reaches the fabric after the eviction.
* The fabric may snoop a line at any time, also while this block's ownership
  request for it is outstanding or its eviction is in progress.
* The fabric takes writeback beats without waiting for a snoop or a fill to
  be taken, so the writeback channel never waits on the others.
* The fabric sends the fill of the block's ownership request even while its
  own snoop of that line to the block is unanswered. The block may hold that
  snoop behind the request's first operation (section Snoops, row PENDING),
  so a fabric that waits for the snoop answer first deadlocks (Protocol
  models, counterexample 3).

Order of requests
-----------------

Requests to one line are performed in the order in which their first beats
entered the queue, and their completions leave in that order. Requests to
different lines are performed and completed in any order. An unsupported
request or a retried write can complete before older requests. Completions
leave in the order in which they were written into the completion queue.

=============================================== =====================================
Requests that meet                              Outcome
=============================================== =====================================
two requests to one line                        arrival order, each sees the other's
                                                result if it came later
two requests to one half or one target          arrival order
request to a line that is being evicted         waits until the eviction is done,
                                                then is handled as a miss
fill and eviction of another line in one macro  order is free, both complete
snoop and an operation on one line              table in section Snoops
credit return and a reset of either side        section Resets
=============================================== =====================================

Latency
-------

An owned-line request is one that finds no older request to its line in the
block when its header is read from the queue, and whose line the block holds.
It completes, with its completion-queue write, at most 10 core cycles after
that header read, 6 when nothing delays it. A line write counts from the read
of its first beat, or from the cycle before the read of its second beat when
that beat reaches the queue later, and completes with whichever beat the
block performs first.
The bound holds for every such request, whatever the other requests around it,
except while one of these causes outside the block holds it back: a fill, a
writeback or a snoop answer waiting for the line buffer, a completion queue
that is full because completion credits are withheld, a snoop held on its line,
or an older miss that waits for a tracker entry or for its line's eviction to
leave. The header read itself waits while the block has requests that are
ready but not yet performed, so the time in the queue before it is not bounded
by the block.

Register ring
-------------

Frames
~~~~~~

========= ============ =====================================================
Bits      Field        Meaning
========= ============ =====================================================
47        response     0 for a command, 1 once a station has answered it
46        write        1 write, 0 read
45:43     station      station address
42:40     reserved     passed on unchanged
39:32     register     register number
31:0      data         write data, or read data in a response
========= ============ =====================================================

Every frame taken at ``ring_in`` leaves at ``ring_out`` exactly two ring_clk
cycles later. A command with ``station`` equal to ``ring_station`` is
answered. A write updates a writable register and leaves with ``response``
set and its data unchanged. A read leaves with ``response`` set and the
register's value as data. Every other frame leaves unchanged. Writes to a
read-only or unused register change nothing, and reads of an unused register
return 0.

Registers
~~~~~~~~~

======== ============ ====== ========== ========================================
Number   Name         Access Reset      Contents
======== ============ ====== ========== ========================================
0x00     ID           RO     see text   [31:16] 0x5341, [15:8] TRACKER_DEPTH, [2:0] ring_station
0x01     CONTROL      RW     0x00000027 fields below
0x02     STATUS       RO     0          [5:0] tracker entries not FREE, [6] a snoop is held, [14:8] ingress entries in use, [22:16] completion entries in use
0x03     COMPLETIONS  RO     0          completions written, modulo 2^32
0x04     RETRIES      RO     0          RETRY completions written, modulo 2^32
0x05     UNSUPPORTED  RO     0          UNSUPPORTED completions written, modulo 2^32
======== ============ ====== ========== ========================================

Bits not listed read as 0.

======== ============== ======= ===========================================
Bits     Field          Reset   Function
======== ============== ======= ===========================================
0        DISPATCH_EN    1       1 lets dispatch take requests from the queue
1        GATE_EN        1       0 holds the four regional clock gates open
2        LINK_GATE_EN   1       0 holds the link data register gates open
3        reserved       0       read as 0
7:4      FREE_TARGET    2       FREE entries that background eviction keeps
17:8     COMPLETER_ID   0       upper bits of the completer field
31:18    reserved       0       read as 0
======== ============== ======= ===========================================

Background eviction keeps at least ``FREE_TARGET`` tracker entries FREE,
and evicts on demand whenever a request waits for a FREE entry. A value of 0
leaves eviction on demand only.

A new CONTROL value takes effect in the core and link domains within 10
ring_clk cycles after the write's response leaves ``ring_out``. STATUS and
the counters are copies taken from the core domain, at most 10 ring_clk
cycles old.

Resets
------

Each of the three resets is asserted asynchronously and released
synchronously inside the block. Each must be held low for at least 100 ns,
which is 80 core_clk, 100 link_clk and 10 ring_clk cycles. They may be
asserted in any order and at any time, alone or together.

============ =================================================================
Reset alone  What is lost and what is kept
============ =================================================================
link_rst_n   Both queues are cleared. Requests not yet issued are dropped
             without a completion, and completions not yet sent are lost.
             An operation already issued writes its line and sends no
             completion. Tracker entries and owned lines are kept, and the
             fabric channels go on.
core_rst_n   The core domain, both queues and every owned line are cleared,
             dirty data included, and requests and completions in the
             queues are lost. The fabric must drop its record of this
             block's lines and its fills in flight when it sees the reset.
ring_rst_n   The registers return to their reset values, which then reach
             the core and link domains as a write would. No request is
             lost.
============ =================================================================

A port takes no transfer while the logic behind it is in reset. While the
core domain is in reset, ``fab_own_valid``, ``fab_wb_valid``,
``fab_fill_ready`` and ``fab_snp_ready`` are 0. While the ring domain is in
reset, ``ring_out_valid`` is 0. ``tl_ready``, ``tl_req_credit`` and
``tl_cpl_valid`` are 0 while the link domain or either queue is in reset.
``tl_ready`` rises once both sides of both queues are out of reset and the
core and link domains hold a copy of the registers. A ring reset alone leaves
``tl_ready`` high.

A reset pin is seen through a synchronizer, so its effect lags the pin by a
few edges of each clock that it clears. Counted in edges of a domain's clock
after the pin falls, a port of that domain may still take a transfer up to
the fourth edge. A ring frame taken then may still leave at ``ring_out``,
answered or not, and a register that it wrote returns to its reset value. A
transfer taken then at any other port is lost with the reset. From the fifth
edge on, the port shows no valid, ready or credit. ``tl_ready`` follows the
same count in link_clk edges after ``link_rst_n`` or ``core_rst_n`` falls.
After the pin rises, the domain leaves reset at the sixth edge and its ports
can take a transfer from the eighth edge on.
