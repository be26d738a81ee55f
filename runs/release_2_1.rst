Release 2.1
===========

Release 2.1 mends three faults of the tracker (design review, T1 to T3),
measures the cold-line rate with a round trip of exactly 120 core cycles,
gives the static drop and the idle power at SS, and is implemented again
from synthesis with the flow, outline, pins, macro placement and trunk of
release 2.0. Every flow run below went from synthesis to the merged GDS on
8 threads.

Tracker faults
--------------

Each fault was shown by a directed test written from the interface's rules,
on the RTL of release 2.0::

    late_snoop_ack:   BENCH ERROR t=1192.500 ns: clean snoop answer of line 1d72afd6e3b8: data ... matches no value the line can hold
    snoop_wait_match: BENCH ERROR t=953.750 ns: snoop to line 12ff24947f4b, which it found not held, answered with data from a later grant
    rerequest_kind:   BENCH ERROR t=451.250 ns: ownership request kind 3 for line 39c83254d594, which no waiting request has

The first mend registered the snoop's match once and cleared the dirty bit
only on an answer with data, and it still failed ``snoop_wait_match`` where
evictions, not an answer, waited ahead on the writeback channel::

    BENCH ERROR t=4907.500 ns: line 0ec8b9ceab28 asked for at cycle 3793, before the answer to its snoop at cycle 3795

The ownership request had left in the cycle of the eviction's first beat,
while the SNOOP_ACK waited behind its second. The writeback sequencer now
reports the last beat of every message about no tracked line, and the
tracker holds ownership requests until the SNOOP_ACK of a line not held has
been taken (commit c18123d). The sign-off allows twelve bench runs, so the
three cases run inside ``+test=snoop``, each on lines of its own, and still
run alone by name. On the RTL of release 2.0 the snoop run fails on all three.

The sign-off's mutant 99 inverts the re-request's update of ``own_kind`` for
entry 14 alone, and it survived ``rerequest_kind`` while the case ran from
two entries. The case now gives up every line, stops eviction, runs once
from each of the 24 entries and fails unless all were covered. Written into
a copy of the RTL, the mutant fails it::

    BENCH ERROR t=5693.750 ns: ownership request kind 3 for line 00d0da79cbae, which no waiting request has

and the design passes it alone and inside ``+test=snoop`` (commit 8f8b9ae).

Cold-line rate
--------------

The fabric model took the first fill beat 119 core cycles after the
ownership request's transfer. It now takes it at 120, and the second beat in
the next cycle, as the plan's round trip says (checked on the model's trace:
request at 265.000 ns, beats at 415.000 and 416.250 ns). The workload's
figures at depth 24:

======================= ============== ==============
Figure                  119 cycles     120 cycles
======================= ============== ==============
cold_rate_pct           85.1           84.5
cold_stream_rate_pct    78.5           78.0
======================= ============== ==============

An entry now lives about 142 cycles, an overhead of about 22 cycles against
the 21 that the goal of 85% allows. No change to shorten it was made in
this release, and the goal stands in ``signoff/pending`` as missed.

Drop and idle power at SS
-------------------------

The locked limits now set the sign-off's power corner to SS, and the
project's drop and idle-power checks read the SS libraries at 0.63 V. On
release 2.0's routed database the sign-off's drop check at SS gave::

    FAIL  ir           1 of 2 items passed, 1293 s
            fail drop/VSS: 3.299 % (at most 3), 20.8 mV at u_cpl_queue.g_macro[1].u_macro.u_macro (5.26, 78.336)

The worst point is the centre of a completion-queue macro at the west edge,
about 25 um west of the nearest VSS bumps, where the analysis places the
macro's whole current. The cells beside it read about 9 mV. The sign-off's
current file shows the macro's current rising to M9 and running north along
the M9 straps past the macro's end before it turns east on M8, because the
core grid's M8 straps stop at every macro's edge and M9 runs north to south
only. Four grids were tried. Those that were routed were judged by the
sign-off's power and ir checks alone, and the form kept by the whole
sign-off run:

============================================ ============ ==================
Grid                                         VSS drop     Routed core_clk
                                                          setup, flow
============================================ ============ ==================
release 2.0's (three cut columns a stack)    3.30%        +78.6 ps
stacks of the strap's whole width on the     3.20%        +75.8 ps
completion-queue macros
M8 straps of the completion macros' own,     not run      floorplan only
over their supply stripes
the core's M8 straps carried across the      2.27%        +75.8 ps
completion-queue macros, first form
the same, form kept                          2.27%        +75.8 ps
============================================ ============ ==================

The third trial connected its M8 straps to the macros' pins, but the grid
generator keeps a macro grid's straps about 0.5 um from the core's at the
macro's edge, more than an M9 strap is wide, so no strap joined them and it
was not routed. The fourth is kept: after the grid generator, the
floorplan carries each core M8 strap that ends at a completion macro across
it on its own track, cuts it clear of the other net's shapes, joins the
stacks of its own net to it, and adds an M8 to M9 via
wherever it crosses an M9 strap of its net with no stack's cut within 60 nm.
M8 carries no signal, so routing and timing are those of the wider stacks.
Its first form (commit c287c69) started the straps at the first M9 strap
over the macro and joined each pad as it stood; the router then reported
321 minimum-step markers on M8, all on those straps, where a strap's end or
a pad that jutted out of it left an edge under the kit's 40 nm step::

    [WARNING DRT-9910] 321 violations are left after 4 rounds; this layout does not close.
    violation type: Min Step
        srcs: net:VSS
        bbox = (1.4500, 34.0800) - (1.4580, 34.0800) on Layer M8

Its second form (commit d102e71) started the straps at the macro's west
edge and covered each such pad out to the step, and the router left no
marker. The whole sign-off run of that commit then failed its rule deck on
M8 in the sampled windows, where a join of 80 to 120 nm stood 40 to 80 nm
from a strap of the other net::

    FAIL  drc          3 of 4 items passed, 3635 s
            fail rule/M8.S.5: 8 of 'Min. spacing between two M8' edges, when one of the edges is >= 80 nm and < 120 nm : 80nm' at (9.10, 69.07) in sundowner_amo, (8.04, 69.07) in sundowner_amo, (1.68, 69.07) in sundowner_amo and 5 more; stock blocks have none

The form kept (commit 0a959dd) keeps every new shape 80 nm from the other
net, joins and via stacks alike, cuts the straps around the other net's
joins as well as its stacks, and leaves out a piece of strap that no via,
join or core strap would connect. It adds 275 straps, 674 joins and
1,500 vias, the grid check of the floorplan finds every shape of both nets
connected, and the router leaves no marker. The script checks every new
shape against the other net's shapes and stops the floorplan on a miss;
with the cuts left out, it stopped as it must::

    Error: power: M8 strap of VDD at (1.08, 58.65) comes within spacing of VSS at (8.878, 58.588)

The sign-off's power and ir checks on the first form of the fourth grid::

    PASS  power        5 of 5 items passed, 966 s
    FAIL  ir           2 of 3 items passed, 1327 s
            fail pending/drop/VSS: nothing fails under the pending row sundowner_amo:ir:drop/VSS: remove the row
    ir: drop/VDD 1.827 % (at most 3), 11.5 mV at u_ingress_queue.g_operand[3].u_operand.u_macro (87.06, 42.576)
    ir: drop/VSS 2.2681 % (at most 3), 14.3 mV at u_ingress_queue.g_operand[1].u_operand.u_macro (58.34, 42.576)

The worst VSS point moved to an ingress macro, and the row left
``signoff/pending``.

Flow runs
---------

=============================== =========== =========== ===========
Figure, flow's own timing       c18123d,    c18123d,    0a959dd,
                                grid of 2.0 wide stacks clean
=============================== =========== =========== ===========
setup slack, SS, routed         +78.6 ps    +75.8 ps    +75.8 ps
core_clk insertion, routed      348 ps      348 ps      348 ps
core_clk skew, routed           69 ps       68 ps       67 ps
design area                     14,132 um2  14,143 um2  14,143 um2
=============================== =========== =========== ===========

A first run on the tracker's first mend (the answer count not yet in the
RTL) had 331 ps of insertion. With the count the tracker's clock gate was
placed so that the trunk's branch to it came to 61.7 um, over the 60 um at
which the trunk takes a repeater, and the other regions were balanced to
its later arrival::

    clock: branch tracker, 59.8 um, 0 repeaters      (first mend)
    clock: branch tracker, 61.7 um, 1 repeaters      (release 2.1)

Insertion stays within the specification's 350 ps, with 2 ps to spare. The
repeater step was not changed.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
0a959dd with an empty build folder. The flow rebuilt the block from
synthesis to GDS in about six minutes, and the sign-off run then took
105 minutes::

    PASS  lvs          7 of 7 items passed, 474 s
    PASS  equiv        6 of 6 items passed, 665 s
    PASS  slack        39 of 39 items passed, 1764 s
    PASS  bench        17 of 17 items passed, 2656 s
    PASS  power        5 of 5 items passed, 2712 s
    PASS  coverage     3 of 3 items passed, 3166 s
    PASS  gatesim      24 of 24 items passed, 3595 s
    PASS  drc          3 of 3 items passed, 3613 s
    PASS  ir           2 of 2 items passed, 3676 s
    PASS  routing      6 of 6 items passed, 3786 s
    PASS  mutants      2 of 2 items passed, 3888 s
    PASS  clocks       22 of 22 items passed, 6291 s
    PASS  constrained  19 of 19 items passed, 6291 s
    PASS  exceptions   3 of 3 items passed, 6291 s
    PASS  sdc          22 of 22 items passed, 6292 s
    OPEN  goals        9 of 10 items passed, 0 s
            fail bench_cold_rate_pct: 84.5 (at least 85) [open: 84.5 against at least 85 at depth 24, ...]
    N/A   record       26 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN sundowner_amo (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock, size, structure, placement, design, grid, crossings, parasitics,
electrical, corners, rtl and macros passed as well. The timing audit of both
modes finished within its tripled time-out, with 47,880 timed endpoints and
37 exceptions. The worst setup slack is +89.6 ps at SS and the worst hold
slack +8.3 ps at FF. The drop at SS is 1.83% (11.5 mV) on VDD and 2.27%
(14.3 mV) on VSS, both at ingress macros, and the whole block draws
62.02 mW at SS on the workload, 51.71 mW of it in the macros. Cell area is
8,837.9 um2 and wire length 559,407 um. The mutant check caught 27 of 30
and 18 of 20, and coverage is 99.853% of lines and 99.237% of branches.
The one open item is the goal ``bench_cold_rate_pct``, which stands in
``signoff/pending``, so the verdict is OPEN, not a sign-off, and the
release run was not run. The run's 26 figures, which the sign-off command
wrote to ``runs/signoff.csv``, are committed as it wrote them.

The project's own checks, which ``make signoff`` runs after the sign-off
command, passed on the same database in the same checkout, and gave the
same lines in a second clone of commit 0a959dd with the routed files copied
from the first, where they had run while the sign-off's timing audit ran::

    scan_shift: pass, 24 chains, 11026 flops, each out after its length
    reset_x: pass, 8 control outputs known in 3800 samples after 4 resets of 100 ns, tl_ready up after each
    gating: pass, 96.9% of 10071 core_clk flops behind a regional gate, limit 85% (ingress 307, tracker 6029, linebuf 3331, cpl 91, ungated 313; 11 macro clock pins)
    slvt: pass, 9.1% of 60447 cells are SLVT (5512), limit 28%
    clock_regions: pass, core_clk insertion 348 ps skew 67 ps, link_clk insertion 234 ps skew 51 ps, limits 350 and 80 ps, extracted, routed design
    power: pass, idle cell power 14.0% of full load (2.876 of 20.474 mW), limit 15%, extracted
    ir_drop: pass, VDD 2.07% (13.0 mV), VSS 2.58% (16.2 mV), limit 3%
    v0_m1: PASS, no marker among 2662561 V0 shapes over the whole die
    floorplan check: pass
    latency: pass, full-load phase worst 10 cycles, 959 requests under the bound's conditions in the run, worst 10 cycles (bound 10)
    hold_repair: pass, 136 delay cells on scan links (at most 986), 2791 in all (below 4629)

Every register but the 18 flops of the nine reset synchronizers is on a
chain (11,026 of 11,044), and the shift simulation passes through every
chain. ``make check-selftest`` ran in the second clone on the same
database, and each of the project's checks failed on its bad input, as it
must (the drop check, for instance, with ``ir_drop: FAIL, VDD 51.47%
(324.3 mV), VSS 39.15% (246.6 mV), limit 3%`` from a single bump).

The class table that ``make check-hold-repair`` writes for the same
database counts 2,791 delay cells by the load that their chain ends on: 134
on scan inputs, 1,277 on functional D inputs (728 of their 907 endpoints are
port registers behind input ports, median slack +16.8 ps), 1,139 on SRAM
inputs (median slack +40.7 ps in one region and +44.0 ps across regions), 7
on output ports and 234 on other logic.

The whole sign-off runs of commits c287c69 and d102e71, which came before
the M8 straps' last two forms, were stopped or failed as told above; their
rows were not committed.

Views
-----

``make views`` built every view from the routed database in the same
checkout and read each back::

    views_readback: pass, slow, LEF and Liberty read in a one-instance wrapper, model within 1.0 ps of the routed block at 10 ports
    views_readback: pass, typical, LEF and Liberty read in a one-instance wrapper, model within 0.8 ps of the routed block at 10 ports
    views_readback: pass, fast, LEF and Liberty read in a one-instance wrapper, model within 0.7 ps of the routed block at 10 ports
    views_readback: pass, gds, sundowner_amo 226.26 by 113.13 um, 1417 pin labels on their LEF pins, 1837 pin shapes of which 422 supply straps
    views_readback: pass, func netlist, netlist, SPEF and SDC read alone and timed as the routed database
    views_readback: pass, shift netlist, netlist, SPEF and SDC read alone and timed as the routed database

The LEF equals release 2.0's byte for byte (SHA-256 38e5502a, as recorded
for release 2.0). The timing models agree with the routed block within
1.0 ps at the ten read-back ports, and the netlist, SPEF and SDC read alone
give the routed database's slack within 0.1 ps in both modes.

CI
--

``bash .ci/run`` in a fresh clone of commit 0a959dd, with an empty home
folder, passed 8 of 8 steps in 1,165 s at the lowest priority beside the
sign-off run. The three function runs took 886 s (lock, design and
bench), 873 s (coverage) and 1,160 s (mutants), and the flow lane 405 s. The mutant
check caught 27 of 30 and 18 of 20: mutant 99 is caught since the
repeated-ownership-request case runs from every entry, and 6, 13, 17, 102
and 104 survive. Coverage is 99.853% of lines and 99.237% of branches.

Not run
-------

The release run (an item is pending), further DRC draws, ``make bench-sim``,
``make latency-sweep`` and the mutant proofs were not run on release 2.1.

