Release 2.0
===========

Release 2.0 carries release 1.2's issue order in the RTL and is implemented
again from synthesis with the flow of release 1.1, the outline, pins, macro
placement, grid and core_clk trunk held. Every flow run below went from
synthesis to the merged GDS, on 8 threads, in about eight minutes.

Flow runs
---------

The first run (commit b844c62, flow of release 1.1) routed with +49.1 ps of
setup in the flow's own timing. Its floorplan, sized from the measured cell
area, came out at 227.88 by 113.94 um, so the outline is now held at release
1.1's core (commit 0905b9e), and the die, pins, regional gates and macros
come out where release 1.1 put them.

The chains were then reordered by the built tree (plan, section Scan; runs,
record Causes of the hold repairs in release 1.1)::

    scan: links on one leaf, two leaves of one region, two regions: before 8084, 2000, 908, after 10356, 580, 56

The first routed netlist with the reordering was not equivalent to the RTL,
and the sign-off's power run stopped on it::

    ERROR power  error run: the workload test=workload fails on the final netlist: BENCH FAIL: 20 errors,
                 stopping, after: BENCH ERROR t=483.370 ns: completion for no outstanding request

The reordering had moved the first cell after a chain's old last flop onto
the new last flop, and that cell also drove the old flop's functional loads
(design review, S8). With only the port's own cell moved, the routed netlist
is proved equal to the RTL (commit ed6a3bd). That run's region table read
357.0 ps of core_clk insertion, over the specification's 350:

    clock_regions: FAIL, core_clk insertion 357 ps skew 69 ps, limits 350 and 80 ps, extracted, routed design

The global-route stage had rounded trim buffers up: the ring's snapshot gate
(311.8 ps) was the latest group, the ungated flops' buffer put them at
317.4 ps, and the regions and then the tracker followed in two more rounds,
each about 26 ps later. A group now gets only whole buffers that keep it at
or below the latest mean (commit a5bee1d), and insertion fell to 328 ps. That
run kept 24.9 ps of routed setup. Its worst path runs from the dispatch
unit's D2 class register, on a late leaf of the ingress region (314.2 ps),
through about 38 cells of the issue pick, to a tracker register on an early
leaf (269.0 ps), so 45 ps of skew works against it. The earlier run's worst
path, into the issue unit's operand read address, had the same shape. The
setup repair now aims at the sign-off's goal: 65 ps of margin on the global
routes, and a routed repair round when the routed design keeps under 55 ps
(commit 44debe2).

=============================== ========= ========= ========= ========= =========
Figure, flow's own timing       b844c62   ed6a3bd   a5bee1d   44debe2   release
                                                                        1.1
=============================== ========= ========= ========= ========= =========
setup slack, SS, routed         +49.1 ps  +70.1 ps  +24.9 ps  +83.3 ps  +55 ps
hold slack, FF, routed          ..        +11.0 ps  +7.3 ps   +10.8 ps  +7.5 ps
core_clk insertion, routed      ..        357.0 ps  328.1 ps  331.7 ps  334.1 ps
core_clk skew, routed           ..        68.9 ps   69.3 ps   75.8 ps   71.2 ps
hold delay cells                ..        4,033     ..        3,762     4,629
of them on scan links           ..        276       ..        268       1,972
=============================== ========= ========= ========= ========= =========

Release 1.1's setup and hold are the flow's figures of its trim run (runs,
record Clock trim on the routed database). The insertion and skew are those
of the trim step, which the region table confirms within a picosecond. The
delay cells are counted by ``make hold-classes``.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
44debe2 with an empty build folder. The flow rebuilt the block from
synthesis to GDS in about eight minutes, and its DEF equalled the working
checkout's byte for byte (SHA-256 09edaf73). The sign-off run then took 175
minutes::

    PASS  lvs          7 of 7 items passed, 652 s
    PASS  equiv        6 of 6 items passed, 1372 s
    PASS  slack        39 of 39 items passed, 2782 s
    PASS  bench        17 of 17 items passed, 3363 s
    PASS  power        5 of 5 items passed, 3563 s
    PASS  drc          3 of 3 items passed, 3906 s
    PASS  gatesim      24 of 24 items passed, 3909 s
    PASS  ir           2 of 2 items passed, 4112 s
    PASS  mutants      2 of 2 items passed, 4332 s
    PASS  routing      6 of 6 items passed, 4672 s
    ERROR sdc          0 of 1 items passed, 10475 s
            error run: openroad had not finished after 120 minutes (patience = 3 triples every time-out)
    ERROR exceptions   0 of 1 items passed, 10475 s
    ERROR constrained  0 of 1 items passed, 10475 s
    ERROR clocks       0 of 1 items passed, 10475 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF FAIL sundowner_amo (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions

Lock, size, structure, placement, design, grid, crossings, rtl, parasitics,
electrical, corners, macros and coverage passed as well. The four failed
checks read one timing audit, of the func mode at SS, which had written
32,008 lines when its time-out ended it, against the 59,019 of release
1.2's audit in about 93 minutes. The shift mode's audit finished. A partial
run of commit e69c031 had written 29,308 lines of the same audit in 53
minutes; the cause of the slower run was not found. The four checks stand in
``signoff/pending``, the sign-off's time-outs are tripled for the next run,
and the release run was not run. The run wrote 22 figures to
``runs/signoff.csv`` without the audit's; as the run failed, they are not
committed.

============================== ============ ============ ============
Figure                         Release 1.1  Release 1.2  Release 2.0
============================== ============ ============ ============
setup slack, SS                +67.8 ps     +28.3 ps     +94.6 ps
hold slack, FF                 +5.3 ps      +7.6 ps      +10.9 ps
cell area                      8,672.9 um2  9,050.3 um2  8,866.4 um2
power                          ..           63.17 mW     63.11 mW
wire length                    ..           579,375 um   557,222 um
hold delay cells, scan links   1,972        ..           268
hold delay cells, all          4,629        ..           3,762
registers on a scan chain      10,987       10,987       11,016
owned-line latency             11 cycles    10 cycles    10 cycles
CI                             1,197 s      1,424 s      1,189 s
============================== ============ ============ ============

Release 1.1's power and wire length were not recorded (the rows of
``runs/signoff.csv`` named sundowner_amo are release 1.0's, 63.29 mW and
524,893 um), and release 1.2's hold delay cells were not counted. Release
2.0's CI ran beside its sign-off run, in a local clone.

The project's own checks on the same database, in the same checkout::

    scan_shift: pass, 24 chains, 11016 flops, each out after its length
    reset_x: pass, 8 control outputs known in 3800 samples after 4 resets of 100 ns, tl_ready up after each
    gating: pass, 96.9% of 10061 core_clk flops behind a regional gate, limit 85%
    slvt: pass, 9.6% of 61221 cells are SLVT (5871), limit 28%
    clock_regions: pass, core_clk insertion 332 ps skew 76 ps, link_clk insertion 257 ps skew 54 ps, limits 350 and 80 ps, extracted, routed design
    power: pass, idle cell power 9.4% of full load (2.234 of 23.881 mW), limit 15%, extracted
    ir_drop: pass, VDD 1.69% (11.9 mV), VSS 2.98% (20.9 mV), limit 3%
    v0_m1: PASS, no marker among 2666719 V0 shapes over the whole die
    floorplan check: pass
    latency: pass, full-load phase worst 10 cycles, 959 requests under the bound's conditions in the run, worst 10 cycles (bound 10)
    hold_repair: pass, 268 delay cells on scan links (at most 986), 3762 in all (below 4629)

Every register but the 18 flops of the nine reset synchronizers is on a
chain (11,016 of 11,034), and the shift simulation passes through every
chain. The make target's own pass over these checks was stopped by mistake
during the region table, after the first four had passed, and ``make checks``
was run again alone on the same database (48 minutes). The self-test of the
checks (``make check-selftest``) was not run on release 2.0's database; the
new hold-repair check fails on release 1.1's database, and the LEF
comparison on a LEF without a pin.

Hold repair
-----------

``make hold-classes`` counted the delay cells of release 1.1's routed
database (runs, record Causes of the hold repairs in release 1.1) and of
release 2.0's (commit 44debe2), by the same script:

============================================ ============ ============
Load that the chain ends on                  Release 1.1  Release 2.0
============================================ ============ ============
scan input (SI) of the next flop             1,922        263
functional D input of a flop                 1,217        2,023
SRAM data, address and enable inputs         959          1,011
output ports                                 263          178
other logic                                  268          287
all                                          4,629        3,762
============================================ ============ ============

================================= ============== ==============
Scan links                        Release 1.1    Release 2.0
                                  links, cells   links, cells
================================= ============== ==============
same clock leaf buffer            7,808, 0       10,356, 0
two leaves below one gate         2,135, 247     580, 128
two regions                       1,020, 1,674   56, 68
launched from a scan_in port      24, 51         24, 72
all                               10,987, 1,972  11,016, 268
================================= ============== ==============

Both targets of the hold repair are met: 268 delay cells on scan links,
against at most 986 (half of release 1.1's), and 3,762 in all, below
4,629. ``make check-hold-repair`` gives::

    hold_repair: pass, 268 delay cells on scan links (at most 986), 3762 in all (below 4629)

The cells of the functional D inputs grew by 806. Of their 944 endpoints,
741 are port registers behind input ports, with a median raw slack of
-20.8 ps and 44.8 ps of delay cells against release 1.1's 37.2, leaving a
median slack of +24.7 ps where +5 would do. Their cause is unchanged: the
-min input delay of 0 stands at the clock's mean arrival, and the port
registers are clocked after it with 5% OCV on their clock path. The
specification holds that budget, and clocking the port registers ahead of
the mean was not tried. The repair at the tree stage, on placement
estimates, pads these endpoints past what the routed design needs, and so it
does the macro inputs (median slack +47.6 ps, raw +4.1 ps). Both are listed
as open.

Floorplan and views
-------------------

``make views`` built every view from the routed database of a clean
checkout of commit 44debe2 and read each back (3.4 minutes on 4 threads).
Release 1.2's views were built again by ``make views`` in a second
checkout, of commit 81dcff9, on its signed-off database. In the first
checkout::

    lef_compare: pass, size 226.26 by 113.13, 1417 pins with 1837 shapes equal, supplies VDD VSS included

The two LEF files are equal byte for byte (SHA-256 38e5502a). The macro
placements and the special nets of the power grid are identical in the two
routed DEF files. The core_clk trunk is the same plan, but its 13 buffers
were legalized up to 4.2 um from their release 1.2 places, and the trim on
the routed database sized several of them differently. ``make
lef-compare-test`` fails on a LEF without a pin, as it must. The region table
of the routed database, as ``make views`` wrote it::

    clock_regions: pass, core_clk insertion 332 ps skew 76 ps, link_clk insertion 257 ps skew 54 ps, limits 350 and 80 ps, extracted, routed design

It counts each link_clk sink once (703); release 1.2's table, rebuilt at
commit 81dcff9 with the old script, still lists 1,406.

CI
--

``bash .ci/run`` in a fresh clone of commit 44debe2, with an empty home
folder, passed 8 of 8 steps in 1,189 s. It ran at the lowest priority beside
the sign-off run of the same commit. The three function runs took 863 s
(lock, design and bench), 889 s (coverage) and 1,182 s (mutants), and the
flow lane 603 s.

Not run
-------

The release run, the sign-off audit again with longer time-outs, further DRC
draws, ``make bench-sim``, ``make latency-sweep`` and the mutant proofs were
not run on release 2.0.
