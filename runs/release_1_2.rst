Release 1.2 sign-off
====================

The sign-off run of release 1.2 (``signoff run signoff/sundowner_amo_eco1.toml
-j 8``) read the ECO's routed database, built by ``make eco1`` from the
committed scripts of commit 34002da on release 1.1's routed database, which
``make gds`` had rebuilt from the frozen sources in this checkout. It ran in
the working checkout, not in a clean one, and took 69 minutes::

    FAIL  slack        37 of 39 items passed
            fail setup/func/SS: -0.70401 ns (at least 0), u_tracker.head_kind[15][0]$_DFFE_PP_/QN to u_line_buffer.u_half0.u_macro/addr_in[1]; 791 of 23251 endpoints miss
    FAIL  parasitics   0 of 3 items passed
            fail SS: 106 of 64975 loaded nets have no or partial parasitics (unrouted or open?): clknet_leaf_106__012095_, ...
    ERROR power        error run: the parasitics do not fit the layout (net u_tracker.urgent\[3\]$_DFFE_PP_ not found)
    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    SIGNOFF FAIL sundowner_amo_eco1 (not signed off): 24 passed; failed: power, ir, parasitics, slack, goals, record

Cause
-----

The patch is about a tenth of the logic. Flat synthesis of the patched RTL
maps the issue pick and everything that it feeds afresh, and 2,846 register,
macro and gate pins change function. Copied beside their neighbours and
legalized with the release locked, the new cells heaped around the tracker
and global routing overflowed by 15,849 tracks; spread by an incremental
global placement at a density of 0.6, they routed with no violation. The
paths through them are long: from the tracker's heads through the issue pick
to the line-buffer address the routed path is about 40 cells, with x1 gates
driving up to 20 loads, and repair that may only add cells or size new ones
recovered 166 ps. A second repair with more area per period reached -688 ps,
and one that also sized release cells -676 ps, in the flow's own timing.

The parasitics and power failures come from the names of some new nets,
taken from the registers that drive them (``u_tracker.urgent[3]$_DFFE_PP_``),
whose escaped brackets the sign-off's readers do not match. The patch step
should give new nets plain names. That and the timing were not fixed.

Figures
-------

====================================== =============== ===============
Figure                                 Release 1.1     Release 1.2
====================================== =============== ===============
verdict                                SIGNOFF PASS    SIGNOFF FAIL
setup slack, SS                        +67.8 ps        -704.0 ps
setup slack, TT                        ..              -183.7 ps
hold slack, FF                         +5.3 ps         +7.8 ps
owned-line latency, full load          11 cycles       10 cycles
cells added, removed, resized, moved   ..              7,716, 4,017,
(frozen check)                                         0, 0
nets rerouted (frozen check)           ..              19,829
synthesized cells                      49,803          52,186
cell area                              8,672.9 um2     8,964.5 um2
DRC (56 of 276 windows), LVS           clean           clean
mutants caught, all and control        27/30, 18/20    27/30, 17/20
coverage, lines and branches           99.8%, 99.2%    99.85%, 99.22%
====================================== =============== ===============

The views of release 1.2 were built and read back (``make views``, within
0.3 ps at 10 ports at each corner); their deltas against release 1.1 are in
the integration notes, section Release 1.2. Survivors of the mutant check:
6, 13 and 17 (as in release 1.1), and in control logic 97 (``amo_tracker.sv``
line 728, the allocation's condition of the PENDING state inverted), 101
(line 333, the line-write case of the urgent wait stuck at 0) and 103 (line
700, the next-slot write's ``d2_enqueue`` stuck at 1, release 1.1's 101). No
test was written for 97 or 101.

Not run: the project's own checks on the ECO's database (``make checks``),
``make check-selftest`` as a whole, a clean-checkout ``make signoff``, and a
release run. The latency check was run on both sources (10 and 11 cycles) and
on a bound lowered to 9, where it fails.

Partial run on the repaired ECO
-------------------------------

After the setup repair before routing (runs record Release 1.2: setup repair
before routing), the ECO's database of commit 007b384 was checked by a
partial sign-off run in the working checkout (``signoff run
signoff/sundowner_amo_eco1.toml --only
frozen,parasitics,corners,slack,electrical,power,ir -j 8``)::

    PASS  frozen       7 of 7 items passed, 440 s
    FAIL  parasitics   3 of 4 items passed, 582 s
            fail pending/*: nothing fails under the pending row sundowner_amo_eco1:parasitics: remove the row
    PASS  electrical   13 of 13 items passed, 582 s
            fail setup/func/SS: -0.10587 ns (at least 0), u_tracker.head_kind[3][1]$_DFFE_PP_/QN to u_line_buffer.u_half0.u_macro/addr_in[5]; 66 of 23251 endpoints miss, by 1.92 ns in all
    PASS  corners      11 of 11 items passed, 586 s
    FAIL  power        5 of 6 items passed, 1341 s
            fail pending/*: nothing fails under the pending row sundowner_amo_eco1:power: remove the row
    FAIL  ir           2 of 3 items passed, 1980 s
            fail pending/*: nothing fails under the pending row sundowner_amo_eco1:ir: remove the row
    figures: power_mw=63.208 period_ns=1.25 setup_slack_ns=-0.10587 hold_slack_ns=0.006755

The power and drop checks passed all their own items as well (each
``FAIL`` above is only the pending row to remove), and hold at FF reads
+6.8 ps, above the ECO's 5 ps. The new
cells' escaped names cured the parasitics, power and drop runs, and their
pending rows were removed. Setup at SS misses by 105.9 ps at 66 endpoints,
against 704.0 ps at 791 before, and stays in ``signoff/pending``. The frozen check passes with
the added registers' names in the layout's escaped form.

Mutants 97 and 101 now have catching phases in the ``reset_link`` and
``same_line`` runs (design review, section Surviving mutants). Both runs pass
on the patched copy in the simulator and in the sign-off bench's Verilator
build. The mutant check itself was not run again.

The views were rebuilt from this database and read back (``make views
views-readback``, within 0.3 ps at 10 ports at each corner), and the
integration notes give their figures.

Not run on this database: the sign-off command's other checks (bench,
mutants, coverage, equivalence, DRC, LVS and the rest), a whole sign-off run,
a clean-checkout ``make signoff``, the project's own checks on the ECO's
database, and a release run.

Timed placement: partial run and the first clean-checkout run
-------------------------------------------------------------

With the patch placed by timing on estimates from the extraction rules and
the routed repair rounds (runs record Release 1.2: setup repair before
routing, section Timed placement on estimates from the extraction rules),
``make eco1`` at commit ab17947 read +10.2 ps of setup at SS and +12.1 ps of
hold at FF in the flow. A partial sign-off run in the working checkout
(``--only frozen,slack,corners,electrical -j 6``) then read::

    PASS  frozen       7 of 7 items passed, 465 s
    PASS  electrical   13 of 13 items passed, 667 s
    PASS  slack        39 of 39 items passed, 676 s
    PASS  corners      11 of 11 items passed, 678 s
    figures: period_ns=1.25 setup_slack_ns=0.028276 hold_slack_ns=0.007572

``make signoff SIGNOFF_ARGS=--record`` then ran in a clean checkout of
commit e93798c with an empty build folder. It rebuilt release 1.1 from
synthesis to its routed database, whose DEF was byte for byte that of the
working checkout, and the ECO, whose DEF was also identical. Its sign-off
run passed 25 checks and stopped four on a time-out::

    PASS  frozen       7 of 7 items passed, 733 s
    PASS  slack        39 of 39 items passed, 1737 s
    PASS  bench        17 of 17 items passed, 3864 s
    PASS  mutants      2 of 2 items passed, 5298 s
    ERROR clocks       0 of 1 items passed, 5888 s
            error run: openroad had not finished after 60 minutes ...
    ERROR sdc, exceptions, constrained: the same timing audit (func, SS)
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF FAIL sundowner_amo_eco1 (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions; not applicable: antenna, rebuilt, levels, faults, record

The four checks share one timing audit of the func mode at SS. In the first
whole run of release 1.2 that audit took 40 minutes; here it ran beside the
views build and ``make check-selftest`` in the working checkout, had written
about three quarters of its table after 60 minutes, and was stopped by the
sign-off's time-out. That is a failure of the run, not a pass. The
configuration now doubles the sign-off tools' time-outs (commit cc0dcf3),
and the run was made again with nothing else beside it (next section).

The project's own checks that followed in the same target, on the ECO's
database::

    scan_shift: pass, 24 chains, 10987 flops, each out after its length
    reset_x: pass, 8 control outputs known in 3800 samples after 4 resets of 100 ns, tl_ready up after each
    gating: pass, 96.9% of 10061 core_clk flops behind a regional gate, limit 85%
    slvt: pass, 6.3% of 63873 cells are SLVT (4050), limit 28%
    clock_regions: pass, core_clk insertion 340 ps skew 73 ps, link_clk insertion 264 ps skew 54 ps, limits 350 and 80 ps, extracted, routed design
    power: pass, idle cell power 9.1% of full load (2.205 of 24.190 mW), limit 15%, extracted
    ir_drop: pass, VDD 1.69% (11.8 mV), VSS 2.97% (20.8 mV), limit 3%

The target was stopped during the V0.M1.AUX.3 check, so that the sign-off run
could be made again; the floorplan and latency checks did not run in it. The
three ran in the working checkout on the same database (byte for byte) and
passed::

    v0_m1: PASS, no marker among 2692655 V0 shapes over the whole die
    floorplan check: pass
    latency: pass, full-load phase worst 10 cycles, 959 requests under the bound's conditions in the run, worst 10 cycles (bound 10)

``make check-selftest`` ran once in the working checkout with the ECO's
database as input. Each check failed on its bad input, as it must. Two of
those failures are weaker than they look: the drop check failed because the
routed activity file was missing in that checkout, not on its single-bump
input, and the latency check at a bound of 9 failed because the bound's
assertion fired and the log held no full-load figure.

========================================== ================= =================
Figure                                     First ECO         Commit ab17947
========================================== ================= =================
setup slack, func, SS                      -704.0 ps         +28.3 ps
setup slack, func, TT                      -183.7 ps         +254.7 ps
hold slack, FF (func and shift)            +7.8 ps           +7.6 ps
setup slack, shift, SS                     ..                +5,458.8 ps
cells added, removed, resized, moved       7,716, 4,017,     8,669, 4,017,
(frozen check)                             0, 0              0, 0
nets rerouted (frozen check)               19,829            21,621
cell area                                  8,964.5 um2       9,050.3 um2
power, workload, TT                        ..                63.17 mW
owned-line latency, full load              10 cycles         10 cycles
========================================== ================= =================

Second clean-checkout run, stopped
----------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran again in the same clean checkout
at commit cc0dcf3 (time-outs doubled), with nothing to rebuild and nothing
else running beside it. Before it was stopped, 80 minutes in, for this
landing, these checks had ended::

    PASS  frozen       7 of 7 items passed, 780 s
    PASS  lvs          7 of 7 items passed, 954 s
    PASS  equiv        6 of 6 items passed, 2898 s
    PASS  macros       11 of 11 items passed, 3672 s
    PASS  electrical   13 of 13 items passed, 3744 s
    PASS  parasitics   3 of 3 items passed, 3747 s
    PASS  slack        39 of 39 items passed, 3754 s
    PASS  corners      11 of 11 items passed, 3754 s
    PASS  power        5 of 5 items passed, 4062 s
    PASS  coverage     3 of 3 items passed, 4096 s
    PASS  rtl          7 of 7 items passed, 4662 s

with lock, size, structure, placement, grid, crossings and design passing
earlier. The timing audit (func, SS) had started 60 minutes in and written
about half its table when the run was stopped; bench, mutants, gatesim, drc,
ir, routing, clocks, sdc, constrained and exceptions had not ended. The run
gave no verdict, and release 1.2 is not signed off.

Clean-checkout sign-off: SIGNOFF PASS
-------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 0ea29de
with an empty build folder. A CI run of the same sources ran beside it, at
the lowest priority, from its 26th to its 68th minute, and nothing else ran
beside it. The target rebuilt
release 1.1 to its routed database and applied the ECO in 35 minutes, and
both DEFs were byte for byte those of the working checkout (SHA-256
c0d96327 and adcf0615). The sign-off run then took 126 minutes::

    PASS  frozen       7 of 7 items passed, 728 s
    PASS  lvs          7 of 7 items passed, 861 s
    PASS  equiv        6 of 6 items passed, 1036 s
    PASS  slack        39 of 39 items passed, 1646 s
    PASS  bench        17 of 17 items passed, 2351 s
    PASS  coverage     3 of 3 items passed, 3499 s
    PASS  rtl          7 of 7 items passed, 3804 s
    PASS  power        5 of 5 items passed, 4756 s
    PASS  gatesim      24 of 24 items passed, 5041 s
    PASS  drc          3 of 3 items passed, 5116 s
    PASS  mutants      2 of 2 items passed, 5291 s
    PASS  ir           2 of 2 items passed, 5306 s
    PASS  exceptions   3 of 3 items passed, 7529 s
    PASS  clocks       22 of 22 items passed, 7530 s
    PASS  constrained  19 of 19 items passed, 7530 s
    PASS  sdc          22 of 22 items passed, 7533 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       26 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sundowner_amo_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Lock, size, placement, structure, design, grid, crossings, macros,
parasitics, electrical, corners and routing passed as well. The timing
audit of the func mode at SS, which two earlier runs had not finished,
took about 93 minutes here, inside the doubled time-out of 120. The run
wrote release 1.2's rows to ``runs/signoff.csv``.

The project's own checks followed in the same target, on the ECO's
database, and every one passed (60 minutes)::

    scan_shift: pass, 24 chains, 10987 flops, each out after its length
    reset_x: pass, 8 control outputs known in 3800 samples after 4 resets of 100 ns, tl_ready up after each
    gating: pass, 96.9% of 10061 core_clk flops behind a regional gate, limit 85%
    slvt: pass, 6.3% of 63873 cells are SLVT (4050), limit 28%
    clock_regions: pass, core_clk insertion 340 ps skew 73 ps, link_clk insertion 264 ps skew 54 ps, limits 350 and 80 ps, extracted, routed design
    power: pass, idle cell power 9.1% of full load (2.205 of 24.190 mW), limit 15%, extracted
    ir_drop: pass, VDD 1.69% (11.8 mV), VSS 2.97% (20.8 mV), limit 3%
    v0_m1: PASS, no marker among 2692655 V0 shapes over the whole die
    floorplan check: pass
    latency: pass, full-load phase worst 10 cycles, 959 requests under the bound's conditions in the run, worst 10 cycles (bound 10)

The floorplan check reads the placement of release 1.1, which the ECO
keeps (the frozen check holds its ports, pins, outline, placement and clock
tree). Its chains count the release's 10,987 scan flops. The ECO's 29 new
registers are not on a chain.

================================ =============== ===============
Figure                           Release 1.1     Release 1.2
================================ =============== ===============
verdict                          SIGNOFF PASS    SIGNOFF PASS
setup slack, SS                  +67.8 ps        +28.3 ps
hold slack, FF                   +5.3 ps         +7.6 ps
owned-line latency, full load    11 cycles       10 cycles
cells added, removed, resized,   ..              8,669, 4,017,
moved (frozen check)                             0, 0
nets rerouted (frozen check)     ..              21,621
synthesized cells                49,803          52,186
cell area                        8,672.9 um2     9,050.3 um2
wire length                      524,893 um      579,375 um
power, workload, TT              ..              63.17 mW
DRC (56 of 276 windows), LVS     clean           clean
mutants caught, all and control  27/30, 18/20    27/30, 18/20
coverage, lines and branches     99.8%, 99.2%    99.85%, 99.22%
================================ =============== ===============

The mutant check's survivors are 6, 13 and 17 among all mutants and 101
and 103 in control logic. 101 is caught by the event probe of the
``same_line`` run, which the sign-off's mutant check does not read, and 103
and 13 are discussed in the design review, section Surviving mutants.

``make check-selftest`` then ran in the same clean checkout, pulled to
commit cb09a25 (the self-test's cases, no design input changed), with the
ECO's database as input. Every check failed on its bad input, each on the
figure it judges. The drop check now needs the full-load activity that
``make checks`` writes, and a new case reads the passing latency log
against a bound of 9::

    scan_shift: FAIL, 1 of 24 chains wrong
    reset_x: FAIL, 15200 unknown control samples of 30400
    gating: FAIL, 33.3% of 3 core_clk flops behind a regional gate, limit 85%
    slvt: FAIL, 53.2% of 63873 cells are SLVT (33962), limit 28%
    clock_regions: FAIL, core_clk insertion 432 ps skew 164 ps, ...
    power: FAIL, idle cell power 119.1% of full load (24.311 of 20.406 mW), limit 15%, extracted
    ir_drop: FAIL, VDD 44.42% (311.0 mV), VSS 33.56% (234.9 mV), limit 3%
    v0_m1: FAIL, 6690 markers among 2692655 V0 shapes, ...
    latency: FAIL, full-load phase not measured (bound 9): ...; the bound's assertion fired 20 times
    latency: FAIL, full-load phase worst 10 cycles, ... (bound 9): full-load phase worst 10 cycles, over the bound of 9

Not run in this target: ``make views``, whose views of the byte-identical
database of commit ab17947 are described in the integration notes, and a
``--release`` run, which followed alone (next section).

Release run: SIGNOFF PASS
-------------------------

``signoff run signoff/sundowner_amo_eco1.toml --release -j 8`` then ran in
the same clean checkout, pulled to commit 81dcff9 (records and self-test
cases only, no design input changed), on the ECO's database of the
clean-checkout sign-off, with nothing else beside it but one bench run and
the bounded miters of the design review on four cores. The release bars
allow no open item, and the pending list is empty. The run took 136 minutes
and compared every figure with the rows that the clean-checkout sign-off
wrote to ``runs/signoff.csv``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 806 s
    PASS  slack        39 of 39 items passed, 2912 s
    PASS  mutants      2 of 2 items passed, 4616 s
    PASS  sdc          22 of 22 items passed, 8125 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS sundowner_amo_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals that of the clean-checkout sign-off: setup slack
+28.3 ps at SS, hold slack +7.6 ps at FF in both modes, 8,669 cells added
and 4,017 removed, 21,621 nets rerouted, mutants 27 of 30 and 18 of 20 with
the same survivors, and coverage 99.85% of lines and 99.22% of branches.
The DRC deck read 56 windows of 276, as before.

The DRC deck was then run alone on the same database with other draws of
windows (``signoff run ... --only drc --seed N``, each in a folder of its
own, four cores each, three side by side). Seeds 2 and 3 passed, each on 56
windows, in 21 minutes. Twelve more draws, seeds 4 to 15, ran the same way in
the same checkout at commit 81dcff9 and passed, each on 56 windows, in 19
to 25 minutes:

==== ======= ====== ===================================
Seed Verdict Time s Markers in rules that stock blocks
                    also break (not judged)
==== ======= ====== ===================================
4    PASS    1,119  156,976
5    PASS    1,117  159,745
6    PASS    1,132  154,563
7    PASS    1,341  157,172
8    PASS    1,349  159,288
9    PASS    1,350  159,206
10   PASS    1,369  162,670
11   PASS    1,385  155,199
12   PASS    1,482  162,960
13   PASS    1,362  157,655
14   PASS    1,426  159,295
15   PASS    1,444  161,785
==== ======= ====== ===================================

So fifteen draws of 56 windows passed on release 1.2's database. The deck
names no window in its output, so the number of distinct windows that the
draws took together was not counted, and windows that no draw took are not
checked, apart from rule V0.M1.AUX.3, which the project's check reads over
the whole die.

Views
-----

``make views -o build/eco1/pnr/6_final.gds`` then ran in the same clean
checkout at commit 81dcff9 (``-o`` keeps make from judging the signed-off
layout out of date, so the views come from that very database). It took 3
minutes on four threads, writing each corner's timing model in a run of its
own, and every read-back passed::

    views_readback: pass, slow, LEF and Liberty read in a one-instance wrapper, model within 0.3 ps of the routed block at 10 ports
    views_readback: pass, typical, LEF and Liberty read in a one-instance wrapper, model within 0.2 ps of the routed block at 10 ports
    views_readback: pass, fast, LEF and Liberty read in a one-instance wrapper, model within 0.2 ps of the routed block at 10 ports
    views_readback: pass, gds, sundowner_amo 226.26 by 113.13 um, 1417 pin labels on their LEF pins, 1837 pin shapes of which 422 supply straps
    views_readback: pass, func netlist, netlist, SPEF and SDC read alone and timed as the routed database
    views_readback: pass, shift netlist, netlist, SPEF and SDC read alone and timed as the routed database

Every view but the GDS equals, byte for byte, the one built earlier from the
database of commit ab17947. The GDS is the signed-off layout's own, copied,
and differs from the earlier copy only in 1,332 bytes of structure dates.
``make views-readback-test`` then failed on each of its three bad inputs, as
it must.
