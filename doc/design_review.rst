Design review of sundowner_amo
==============================

Before design work the plan was given, with the requirements alone, to
reviewers who had no part in it. They worked concrete cases through it and
recomputed its budgets, and each finding below has a case that fails. Findings
are grouped as ordinary operation (O), limits, errors and mode changes (L) and
budgets (B). A second reading of the fixed plan gave R1 to R5. Every finding
was taken into the plan (Plan of sundowner_amo). Where the design as built
handles a finding differently from the first fix, the fix column says so.

Testbench runs are named by their plusargs, as the bench list of the design
file gives them (``+test=fabric_stress +seed=2 +lines=6``). The Murphi models
run under ``make model``, and their counterexamples are cases of
``+test=cex``. The project's own checks are named by their make targets, and
the sign-off command runs under ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 33 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - O1
     - serious
     - Two back-to-back misses to one cold line. The second is in D1 while the
       first allocates in D2, so its match vector misses and it takes a second
       entry. Two ownership requests and two copies follow, and an update is
       lost. The same happens against an entry that D2 evicts.
     - The match vector is corrected as it is registered. A compare of the D1
       and D2 lines sets the bit that D2 allocates. A request that hits an
       EVICTING entry waits in D2.
     - ``+test=same_line`` (back-to-back misses), ``+test=cex``
       (counterexamples 4 and 5), both ``+test=fabric_stress`` runs (request
       at the eviction pick), pipeline model
   * - O2
     - serious
     - Issue to OWNED lines alone gives one same-line atomic every five
       cycles. Issue to BUSY lines with a bypass of two results returns a stale
       value for an operation three or four cycles behind an older one on the
       same half, and a chain on one line holds a snoop for ever.
     - The head may issue to an OWNED line or a BUSY line with no snoop held. A
       held snoop stops issue to its line at once. X1 takes the newest result
       from W0, W1 and W2, and the ALU takes the X2 result directly.
     - ``+test=same_line`` (distances 1 to 4 on one half, values checked by the
       reference model), ``+test=cex`` (counterexamples 6 and 7),
       ``+test=snoop`` (snoop during a chain), same_line_cycles_per_atomic in
       ``+test=workload`` (1.000)
   * - O3, L1
     - serious
     - At the rated owned load on one half every cycle of that macro is used,
       so fills, eviction reads and snoop answers never get one. The snoop skid
       fills and ``fab_snp_ready`` stays low for every line.
     - A waiting fill write or writeback read is given a cycle by holding back
       issue on its half. The owned rate is stated with no fabric transfer
       waiting. R3 extends the rule to covered operations.
     - ``+test=snoop`` (snoop and fill during a one-half stream, answer time
       bounded), both ``+test=fabric_stress`` runs (one-half stream with cold
       misses)
   * - O4
     - serious
     - At depth 32 each miss in a full tracker waits about five cycles for a
       dirty victim while dispatch stays in order, so the cold rate is about
       75% against 85%. At depth 48 the line-buffer ports and the 64 queue
       entries set the rate, not the tracker.
     - Background eviction keeps two entries FREE. As built, the victim is
       chosen a cycle ahead, an entry can be evicted in the W0 cycle of its
       last operation, and an evicted entry is FREE once its data is read,
       its line waiting in the writeback table. The fill-register bypass of
       the first fix was not built. cold_rate_pct is measured in steady state
       on single-beat atomics with dirty victims at depth 24, and the plan
       derives the rate of line writes.
     - cold_rate_pct in ``+test=workload`` (84.5 against 85, missed, with
       the fabric model's round trip of exactly 120 cycles)
   * - O5
     - serious
     - The last credit is spent on beat 0 of a line write to an owned line.
       Beat 0 locks the line and beat 1 waits for a credit that returns only
       after a cold fill, so a snoop to the line blocks the snoop channel for a
       whole round trip.
     - A line write is dispatched only when both beats are in the queue.
     - ``+test=ops`` (line write whose second beat waits for a credit behind a
       cold miss)
   * - L2
     - serious
     - Two completers pass a contended line back and forth. Each fill is
       snooped away before any waiter issues, for example while the completion
       queue is full, and neither completes anything.
     - The head's completion entry is reserved with the ownership request, and
       the fill takes the line from PENDING straight to BUSY for it. The message
       model checks that every grant performs an operation.
     - message model, ``+test=cex`` (counterexample 8), ``+test=snoop``
       (snoop in the cycle after a fill completes, also with the completion
       queue full)
   * - L3
     - serious
     - A region whose gate is closed sees no edge during a synchronous reset.
       After power-up, after a core reset of an idle block or after scan shift
       it keeps stale or unknown state, and dirty lines survive a core reset.
     - The reset flops open every clock gate of their domain directly, so
       gated flops see the first edge of each reset, and the minimum reset
       length counts those edges.
     - ``make check-reset-x``, ``+test=reset_core`` (idle block with dirty
       lines), ``+test=reset_all`` (together and in pairs from random
       traffic)
   * - L4
     - serious
     - ``core_rst_n`` alone returns the core control shadows to defaults while
       the ring keeps written values. ``link_rst_n`` alone clears the block's
       completion credit count while the transaction layer still counts its
       grants, so completions stop after 64 operations.
     - Both sides of each ring crossing are reset by either pin, and the ring
       side sends a full copy of the registers when the crossing leaves reset,
       before ``tl_ready`` rises. After ``tl_ready`` rises the transaction
       layer grants its full completion credit count against a block count of
       zero.
     - ``+test=reset_link``, ``+test=reset_core``, ``+test=reset_ring`` (each
       in mid-traffic with non-default CONTROL, and an access in the first
       cycle after it ends), ``+test=ring``
   * - L5
     - serious
     - A reset asserted between edges reaches the port ready flops at the same
       edge as the logic behind them, so a snoop, fill or credited beat is
       taken at that edge and lost.
     - Port valid, ready and credit flops enter reset one edge before the rest
       of their domain and leave it one edge after. The transfer taken before
       the internal reset is listed as lost.
     - ``+test=reset_link``, ``+test=reset_core``, ``+test=reset_ring`` (reset
       asserted in each cycle of a transfer between clocks and of a register
       copy, at the minimum length), ``+test=reset_all``
   * - B1
     - serious
     - The grid passes at 2.9% measured from whole M9 straps, and the
       processor's grid adds its own drop, so a cell sees more than 3%.
     - M9 is the kit's top metal, so the drop is analysed from bump sites on
       the M9 straps at a 50 um pitch for each rail, covering the whole on-die
       path. At least one M9 pair crosses every 64x64 macro, and M8 straps
       cross the completion-queue macros at the west edge.
     - the ir check of ``make signoff`` at SS with its feed points at the bump
       sites (``make bumps``): 1.83% on VDD and 2.27% on VSS in the whole
       sign-off run of commit 0a959dd, after M8 straps were carried across
       the completion-queue macros, where release 2.0's grid read 3.30% on
       VSS
   * - B2
     - minor
     - The plan claimed over 550 ps inside the port budgets. The port register
       allowance and clock OCV leave about 500 ps on tl\_ and 530 ps on fab\_.
     - Figures corrected.
     - the slack and port checks of ``make signoff``
   * - B3
     - minor
     - The outline estimate used 0.124 um2 a cell. A realistic mix gives a core
       of about 213 by 107 um, and the stacked line-buffer column needs at
       least 101.6 um plus its halo.
     - Estimate corrected, and a side-by-side arrangement is given for a lower
       core.
     - ``make check-floorplan``
   * - B4
     - minor
     - The enable window of the regional gates is about 0.9 ns, not 1.05 ns,
       once the gate's delay, its setup and OCV are counted.
     - Figure corrected.
     - the slack check of ``make signoff`` (gating setup)
   * - R1
     - serious
     - Entry 5 holds line L dirty and is chosen for eviction in the cycle in
       which a request for L is in D1. Clearing bit 5 at once lets the request
       allocate a second entry and fetch L before the dirty data is written
       back, so completed atomics are lost. A snoop that frees entry 5 in that
       cycle, with no correction, lets the request hit a FREE entry.
     - The bit stays set while the entry is EVICTING and is cleared only when
       the entry becomes FREE, whatever the cause. A request that hits an
       EVICTING entry waits in D2. The pipeline model covers the rule.
     - both ``+test=fabric_stress`` runs (request in D1 at the eviction
       choice and at a snoop that frees the entry), ``+test=cex``
       (counterexamples 1, 2 and 5), the testbench fabric's failure on a second
       ownership request for a held line
   * - R2
     - serious
     - The reset synchronizers assert asynchronously, and their outputs fed
       synchronous logic at once. A ``link_rst_n`` pulse that falls near a
       core edge while D2 allocates resets part of the logic in one cycle and
       the rest in the next, for example leaving ``fab_own_valid`` set for a
       FREE entry. Tracker entries survive this reset, so the damage stays.
     - Each synchronizer output passes two plain flops in the receiving domain
       before any logic, enable or gate uses it, and the minimum reset lengths
       count these edges.
     - ``+test=reset_link`` (reset falling in each cycle of a request's
       crossing and allocation), the testbench fabric's failure on an
       ownership request with no request waiting for it
   * - R3
     - serious
     - Continuous fetch-adds to one address in half 0 issue one per cycle.
       Their reads are covered, but each writes macro 0 in W0. A snoop answer
       for dirty line C in that macro never gets a cycle, because issue held
       back only reads.
     - A waiting fabric transfer holds back every operation on its half,
       covered or not, and takes the W0 cycle that this leaves free.
     - ``+test=snoop`` (snoop to a dirty line during a same-address stream on
       its half, answer time bounded), both ``+test=fabric_stress`` runs
   * - R4
     - serious
     - Requests to different owned lines, all in half 0, with dispatch at one
       per cycle and issue at one per two. Writes take the port ahead of reads,
       so the fifth request completes 10 cycles after its header read and the
       ninth 14. A waiting fill or the retiming stage adds one more.
     - Header reads go only as fast as issue accepts requests. As built there
       is no write buffer. W0 writes claim the macro first, and an uncovered
       read issues only in a cycle with no W0 write to its half, so it waits
       at most four cycles. The plan lists the cases outside the 10-cycle
       bound.
     - owned_latency_cycles in ``+test=workload``, ``+test=fabric_stress``
       (one-half stream with fills waiting)
   * - R5
     - serious
     - A link reset drops the only waiter of a PENDING entry and its completion
       reservation. The fill then makes the line BUSY for no one, and a later
       snoop is held for ever. A new atomic that joins before the fill becomes
       head without a reservation and can issue into a full completion queue.
     - A fill with no reserved head makes the line OWNED. A head on a kept
       PENDING entry reserves its own completion entry before it issues.
     - ``+test=reset_link`` (reset with a PENDING atomic, then the fill and a
       snoop, a new atomic before the fill with the completion queue full, and
       six cold misses held at the ownership pins across the reset)

Review of the issue order
-------------------------

The issue order of release 1.2 (plan, sections Serialization and waiters and
Dispatch pacing and latency) was given, with the requirements, the plan and
the interface alone, to one reviewer who had no part in it. It worked the
full-load mix, same-line chains, snoops held on a locked line, fabric
transfers waiting on a half, each reset in mid-traffic, two urgent heads and
line writes cycle by cycle, partly on a small cycle model of its own. Its
findings E1 to E9 and their state are below. Cases that it worked and found
to hold: a same-address chain at one per cycle, a chain behind an urgent head
or a fill, mixed owned load at 1.53 to 1.84 cycles a request, a fill or
writeback read waiting on a kept half, a miss waiting for a FREE entry while
urgent heads exist, a snoop held on another line, core and ring resets with an
urgent head, and the completion of a line write with its upper beat first.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 33 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - A head issues in the cycle in which the request in D2 fails, so its
       write blocks the request once more after it becomes urgent (11 cycles).
     - None needed in the design, which stops every other head while D2 holds
       a request that can issue from D2, the failing cycle included. The plan
       now says so.
     - issue model (free heads in every cycle), ``make check-latency``
   * - E2
     - high
     - A request read behind a line write that waits in D2 meets the line
       write's forced second beat after its wait (11 cycles), on a reading in
       which an atomic fails in D2 while an urgent line write keeps its half.
     - None needed: a request that can issue from D2 waits there while any
       half it needs is kept, so it cannot fail then. The issue model covers
       line writes in D2, urgent line writes and forced beats and finds 10.
     - issue model, ``make check-latency``, every bench run with the event
       probe (``make bench``)
   * - E3
     - high
     - Read literally, only a later request that could issue waits on a kept
       half, so four urgent heads can form on one half and a fifth request
       takes 14 cycles.
     - The design holds every request whose line lets it issue from D2,
       whether its half is free or not. The plan now says so.
     - issue model
   * - E4
     - medium
     - A stream of owned-line atomics that all need one half runs at about
       2.3 cycles a request, against the port's 2.0, because a request that
       fails in D2 stops the header reads until it issues.
     - Not seen in the design: 400 atomics to 8 owned lines, all in half 0,
       run at 1.993 cycles a request. The plan gives that figure and the
       reason the stream has little slack.
     - stress run (``make bench-stress``, figure
       ``owned_one_half_cycles_per_request``)
   * - E5
     - high
     - A snoop held on an urgent head's line keeps its half for the whole
       answer, or for an ownership round trip after an invalidation, and holds
       back requests to other lines that no exclusion covers. The bench showed
       it too: an owned-line request to another line took 18 cycles in
       ``+test=fabric_stress +seed=2 +lines=6``.
     - An urgent head whose line gets a snoop held or an answer being read
       loses its mark and its halves.
     - ``+test=fabric_stress +seed=2 +lines=6`` and ``+test=snoop`` with the
       event probe, ``make check-latency``
   * - E6
     - medium
     - Whether a line has waiters is read after an issue in the same cycle,
       so a line write behind a waiter that just issued becomes urgent (11
       cycles).
     - None needed: waiters are registered state and are read at the start of
       the cycle. The plan now says so.
     - issue model
   * - E7
     - medium
     - A link reset between the beats of a line write could leave one half
       written.
     - Unchanged from release 1.1: the forced second beat is cleared only by
       a core reset. The plan now says so.
     - ``+test=reset_link``
   * - E8
     - medium
     - The proof of the bound rests on a chapter and on release 1.1's rules
       that the plan does not define, and the plan's figures still show 11.
     - The plan names the model's section, states the old rules, and gives
       the measured figures of release 1.2.
     - issue model, runs record of release 1.2
   * - E9
     - low
     - The state that a link reset clears, and the fields that an upper-beat
       completion takes from X2, are not listed.
     - Both are listed in the plan.
     - ``+test=reset_link``, ``+test=ops`` (line writes)

Review of the scan order
------------------------

The reordering of the chains by the clock tree (plan, section Scan) was
given, with the requirements and the plan's section, to one reviewer who had
no part in it. It ran the first version of the procedure on the placed and
on the tree stage's databases of release 2.0 and the scan shift simulation
on the netlists that this wrote, and worked interleaved leaves, the
synchronizers, repair cells on links, the port buffers, inversion parity and
links between regions through it. On the placed database all 24 chains
shifted with their lengths unchanged (11,016 flops). Its findings S1 to S7,
and S8 found after it, are below with their state.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 33 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - On a database where timing repair has put an inverter pair behind the
       scan_out port buffer, the first version took the second inverter's
       input as the chain's tail, so the new last flop reached the port
       inverted (chain 1 shifted out inverted on the tree stage's database).
     - The tail is now the input of the cell that drives the port, and the
       stage stops where the cells between it and the last flop invert
       (see S8).
     - ``make check-scan`` on the routed netlist (``make signoff``)
   * - S2
     - medium
     - Repair cells that fed only old links were removed in handle order, so
       the first of an inverter pair survived while the second still loaded
       it (47 left on the tree stage's database).
     - Removal repeats until no cell is left without a load, and the stage
       prints the count.
     - the tree stage's ``scan:`` lines
   * - S3
     - medium
     - Synchronizer stages were found again through the sole-reader rule,
       which counts a repair cell on the scan link as a functional load, so
       one pair of ``u_ring.u_sync_core_ready`` was split on a repaired
       database, and its first stage would drive another scan input.
     - A unit now continues while the next flop's data input is reached from
       the last one's output through buffers and inverters. The stage keeps
       162 such links in order on the tree stage's database (152 found by the
       stitch), and no chain ends between them.
     - the tree stage's ``scan:`` lines, sign-off crossings
   * - S4
     - low
     - Two regions with equal mean places interleaved their leaves.
     - Region and leaf names break ties, so a group never interleaves.
     - the tree stage's ``scan:`` lines
   * - S5
     - low
     - The chain report written at the tree stage names first and last flops
       that the placed netlist does not have there.
     - None needed: the shift check reads the lengths alone, which the
       reordering keeps, and ``make signoff`` runs it on the routed netlist.
     - ``make check-scan``
   * - S6
     - low
     - Links between regions have no lockup latch, and in the shift mode the
       flow's timer passes no edge through a clock gate whose test enable is
       held, so those links are repaired for hold in the functional mode,
       where the scan input's hold arc is timed on the same tree.
     - The plan says so. The sign-off times the shift mode on every gate.
     - sign-off slack, ``make hold-classes``
   * - S8
     - high
     - Found after the review, by the equivalence proof of the first routed
       netlist with the reordering (NOT-EQUIVALENT at the ingress header
       macro's read enable) and by the workload on that netlist. The fix for
       S1 moved the first cell after the old last flop, and that cell (an
       inverter of chain 0, a buffer of chain 1) also drove the flop's
       functional loads, which then followed the new last flop.
     - Only the cell that drives the port moves; the cells between it and
       the old last flop stay with their functional loads, and those left
       without a load are removed. The placed netlist reordered so is proved
       equal to the RTL with scan held off.
     - sign-off equivalence and gate simulation, ``make equiv`` on the
       routed netlist
   * - S7
     - low
     - The plan overstated what the first version did, and the reordering is
       not run in CI, which stops at placement.
     - The plan states the procedure as built. CI does not run the tree
       stage; the reordering is checked by ``make signoff`` alone.
     - ``make check-scan`` on the routed netlist

Tracker faults found after release 2.0
--------------------------------------

Three faults of the tracker were found at the ports after release 2.0, each
against a rule that the interface already stated. They were mended in
release 2.1 without a change to the plan's structure.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 33 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - serious
     - A half write waits on an owned line. SNP_INV_DATA takes the line,
       SNP_CLEAN_DATA is held on the give-up, the entry asks again and the
       write performs, and only then is the held snoop answered SNOOP_ACK.
       That answer cleared the dirty bit, so the line later left clean and
       the write's bytes were lost.
     - Only an answer with data clears the dirty bit.
     - ``+test=snoop`` (the cases of ``+test=late_snoop_ack``)
   * - T2
     - serious
     - A snoop to a line not held waits behind another answer or behind
       evictions on the writeback channel, and an atomic to its line
       allocates meanwhile. The snoop was matched again in every cycle, so
       it was answered from the new grant (SNOOP_DATA, or the grant given up
       for SNP_INV), and the ownership request left before the answer.
     - The match vector and the table bits are registered once, as the
       snoop enters the tracker, with D2's correction. Ownership requests
       wait until the SNOOP_ACK of a line not held has been taken at the
       pins.
     - ``+test=snoop`` (the cases of ``+test=snoop_wait_match``, behind an
       answer for each snoop kind and behind evictions)
   * - T3
     - moderate
     - A line write and an atomic wait on a PENDING line that a snoop takes.
       The atomic, the only waiter left, asks again with
       ``fab_own_op`` 3.
     - The repeated request takes its head waiter's kind.
     - ``+test=snoop`` (the cases of ``+test=rerequest_kind``), the fabric
       model's kind check in every run

Later cases as they stand
-------------------------

======== =================================================================
Finding  State in the design as built
======== =================================================================
R1       Handled. The match bit stays set through EVICTING and clears only
         when the entry becomes FREE. Since the writeback table was added an
         evicted entry becomes FREE before its last beat, so D2 also keeps a
         bit for its line in the table and waits on it. The table is not
         model-checked. The slow writeback churn of ``+test=fabric_stress``
         and ``+test=cex`` covers it, and ``+test=cex`` also runs the cases
         of ``+test=evict_wait``: with the writeback channel stopped and
         later evictions behind the one at the pins, a request to every held
         line, where no line may be asked for before its eviction's last
         beat.
R2       Handled. Each of the nine reset chains passes two plain flops before
         any logic uses it. ``+test=reset_link`` sweeps the reset over every
         cycle of a request's crossing and passes.
R3       Handled. A waiting transfer holds back covered operations too, and
         takes the first cycle with no W0 write on its half. ``+test=snoop``
         bounds the answer time during a same-address stream.
R4       Handled differently. No write buffer was built. Pacing and the
         W0-first port order keep an owned request under the plan's
         conditions within 10 cycles, which the testbench asserts in every
         run (worst 10). Under full load a head picked ahead gives 11
         cycles (owned_latency_cycles in ``+test=workload``), a miss of
         one cycle, and the plan lists the four cases outside the bound.
R5       Handled. A link reset withdraws a PENDING entry's ownership request
         that has not yet left the tracker, a fill with no reserved head
         leaves the line OWNED and clean, and a new head on a kept PENDING
         entry reserves in D2. ``+test=reset_link`` covers all three.
======== =================================================================

All twelve bench runs pass on the RTL of release 2.1 (commit c18123d), and
did on the RTL of commit be1ad83. The first whole
sign-off run saw ``+test=snoop``, ``+test=fabric_stress +seed=2 +lines=6`` and
``+test=reset_ring`` fail on the RTL and netlists of that hour. What the
sign-off command still misses stands in its list of open items.

Surviving mutants
-----------------

Release 2.1's mutant checks draw from the RTL with the tracker's mends. In
the CI run of commit d102e71 they caught 27 of 30 and 17 of 20 and left 6,
13 and 17 among all mutants and 99, 102 and 104 among the control mutants.
102 is the line-write case of ``d2_urgent_wait`` (``amo_tracker.sv:334``,
101 of release 1.2 below) and 104 is ``d2_enqueue`` stuck at 1
(``amo_tracker.sv:731``, 101 below); the answers given for them on release
1.2's RTL and bench stand. 99 inverts ``rerequest_reserve`` in the update of
``own_kind`` for entry 14 alone: the repeated-ownership-request case ran
from two entries and missed it, and it now runs from every entry and fails
on it (``ownership request kind 3 ... which no waiting request has``), as
the mutant written into a copy of the RTL showed. The CI run and the whole
sign-off run of commit 0a959dd caught 27 of 30 and 18 of 20, 99 among
them, and left 6, 13, 17, 102 and 104. Release 2.0's sign-off
run (commit 44debe2) caught 27 of 30 and 18 of 20 and left 6, 13, 17 and
101.

The mutant check of the sign-off run of commit 28ea962 caught 27 of 30 and
18 of 20 in control logic. Each survivor was then written by hand into a
copy of the RTL of that commit and run through the project's own bench
(``make bench``, twelve runs, with the event probe bound):

======================================================= ==================================================
Survivor                                                Answer
======================================================= ==================================================
6, ``amo_clock_ctrl.sv:66``, ``queue_rst`` stuck at 0   caught: ``test=reset_link`` fails on the probe's
in ``reset_open``                                       check that every regional gate is open at each
                                                        edge of a core reset (16 errors)
13, ``amo_completion.sv:113``, hold path of             proved equivalent for release 1.2 where the unit
``fields_w0[8]`` inverted                               is driven by the issue unit: a miter of
                                                        ``amo_issue`` feeding the completion unit and its
                                                        mutant on one clock, every output compared, holds
                                                        by PDR (``make mutant-proofs``, task pipeline,
                                                        5 s). At the completion unit's own ports it is
                                                        not equivalent (task ports fails at step 1),
                                                        because a free ``w0_cpl_valid`` can write a held
                                                        word. The proof assumes that the tracker and
                                                        completion regional gates open on the same edges
                                                        while an operation is in flight, which only the
                                                        probe checks, in simulation. Each task fails on a
                                                        copy whose load path is inverted (tasks load and
                                                        pipeline_load)
17, ``amo_clock_gate.sv:8``, test enable of the         caught: ``test=workload`` fails on the probe's
ingress gate inverted                                   count of regional clock edges in the idle window
                                                        (1,600 edges of the ingress clock)
101, ``amo_tracker.sv:668``, ``d2_enqueue`` stuck at 1  open. A miter of the tracker and its mutant with
(line 700 in release 1.2)                               free inputs fails by bounded model checking at
                                                        step 4 (``make mutant-proofs``, task enqueue,
                                                        expected to fail): a next-slot entry written for a
                                                        request that waits on a list without joining it is
                                                        read by a later refill of another list. That needs
                                                        one ingress slot in two lists at once, which the
                                                        design never makes, so the mutant differs at the
                                                        tracker's ports and no proof at that level can
                                                        hold. A second miter drives the tracker as the
                                                        dispatch unit does, with slots read in order and a
                                                        slot taken again only after it has left its list,
                                                        and with issue picking only offered heads (task
                                                        env_enqueue). It holds by bounded model checking
                                                        to depth 6 only, with 24 entries, which ends
                                                        before the earliest refill that could show the
                                                        change (step 8), so it proves nothing about the
                                                        mutant. A PDR run of it, outside the rules, ended
                                                        undecided after 15 minutes. An induction proof
                                                        (``make mutant-induction``) strengthens that
                                                        harness with asserted invariants: one-hot matches,
                                                        unique lines among live entries, a record for each
                                                        ingress slot of its list, its predecessor and
                                                        whether a successor was linked to it, and design
                                                        and mutant equal in every register but the
                                                        next-slot words with no linked successor. It
                                                        assumes four things of the fabric and issue
                                                        inputs: an entry is sent without a pop only as the
                                                        second beat of a line write, a fill names a
                                                        PENDING entry, a free names an evicting entry with
                                                        no waiters, and a snoop answer's done never names
                                                        a released entry. Its base case holds, but the
                                                        induction step at k = 1 was undecided after 15
                                                        minutes with 24 entries (task prove, a failure of
                                                        the target), and in runs outside the target after
                                                        10 to 20 minutes with 2 and 4 entries. With slots
                                                        not read in order it fails at step 3, on the
                                                        invariant that the slot in d2 is in no list (task
                                                        reuse). The bounded harness fails as it must with
                                                        the slot order dropped (task env_reuse, step 8)
                                                        and on a mutant that records no kind for a joining
                                                        request (task env_kind, step 7), both with two
                                                        entries. The mutant stays open, with no test
104, ``amo_ring.sv:267``, link copy launched without    caught in release 1.2 by ``test=ring``: a phase at
waiting for the acknowledge                             ring_clk periods of 1.0, 0.5 and 0.25 ns against
                                                        link_clk at 1.0 ns, and with link_clk slowed to
                                                        2.0 ns, writes CONTROL in every ring cycle while
                                                        the link side is reset, and requires tl_ready
                                                        within 1,000 ns. The mutant fails at the three
                                                        even ratios (3 errors); at equal periods every
                                                        toggle is still seen
97 of release 1.2, ``amo_tracker.sv:728``, the          caught by ``test=reset_link``: a phase puts a cold
allocation's condition inverted in the netlist's        miss into every tracker entry while the fabric
multiplexer that enables the link reset's FREE          takes no ownership request, resets the link and
branch of entry 5                                       compares STATUS with the entries that the fabric
                                                        holds, first from an empty tracker and then with
                                                        other entries taken first. The mutant keeps entry
                                                        5 PENDING with no request, so STATUS reads one
                                                        entry more (6 errors, the first in round 0) and a
                                                        later request to its line never completes. The
                                                        check reads only the ports, so it also fails
                                                        without the probe
101 of release 1.2, ``amo_tracker.sv:333``, the         caught by ``test=same_line`` with the probe: a
line-write case of ``d2_urgent_wait`` stuck at 0        phase queues up to four requests on one half, then
                                                        one that meets their writes and waits as an
                                                        urgent head, and behind it a line write, a request
                                                        for the other half or one for its own half. With
                                                        the urgent head on the upper half the mutant
                                                        issues the line write first, and the head takes 11
                                                        cycles from its header read (1 error).
                                                        ``test=reset_link`` and ``test=reset_all`` also
                                                        fail on it in the simulator, by chance of their
                                                        traffic. The change shows at the ports only as
                                                        timing, so no equivalence proof can hold, and the
                                                        sign-off command still counts it as a survivor
======================================================= ==================================================

The writeback table's line register written in every slot but the one
pushed (``amo_tracker.sv:230``, the condition inverted) holds, in every
slot, the line of the writeback sequencer's latest message. It shows only
where a request meets its line in the table behind a later message. In
counterexample 3 of ``+test=cex`` the evicted line is the latest message,
so the request to it still waits, and the writeback churn of the other runs
passes on the mutant. The cases of ``+test=evict_wait``, which
``+test=cex`` runs, catch it: written into a copy of the RTL, the mutant
sends ownership requests for the two lines in the table while the channel
stands, and the fabric model fails on each (``second ownership request for
line ..., already held``), as does the case's own check, in each of its two
trials (runs, record Requests behind stopped evictions). Both read only the
ports, so the mutant is caught without the probe. On the RTL as it stands
the twelve runs pass in the bench, and ``+test=cex`` also passes in the
four-state simulator.

The sign-off command does not count the probe's catches: its mutant runs
use flattened netlists that keep none of the names that the probe reads.
So 6 and 17 stay survivors there, and so does 101 of release 1.2. The
mutant check of release 1.2 draws its mutants from the patched RTL, so its
numbers need not name the same statements. The ring phase runs ring_clk outside its specified 100 MHz, to
test the crossing's handshake at other ratios.
