Closure: DRC, clock skew and the own checks
===========================================

Two whole sign-off runs, each ``make signoff`` from a clean clone of main
into an empty build folder, rebuilding synthesis and the whole layout first.
Both built the same layout, byte for byte in the DEF, since no layout input
changed between them.

The first run (commit 28ea962)
------------------------------

Commit 28ea962 carried the routing layers that end the V0.M1.AUX.3 markers
(record V0 under wider M1), the clock trim stage (record Clock trim on the
routed database) and an empty list of open items. It took 84 minutes on
8 threads, 77 of them in the sign-off run, beside other jobs. The sign-off
run's last lines::

    PASS  drc          3 of 3 items passed, 2116 s
            note: the deck ran on 56 of the die's 276 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2378 s
    PASS  ir           2 of 2 items passed, 2419 s
    PASS  clocks       22 of 22 items passed, 4630 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS sundowner_amo: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Two of the project's checks that follow it failed::

    power: FAIL, the workload did not run on build/pnr/6_final.v
    ir_drop: FAIL, cannot read ACTIVITY build/checks/power/routed/load.vcd

The workload on the routed netlist was compiled with the bench's event
probe, which reads the RTL's internal names, so the simulator stopped before
it ran, and the drop check had no activity. The probe came into the bench
after release 1.0, and no netlist simulation had run since. Commits 1dbb878
and 13c42eb simulate the netlist without the probe. The same search found
that the scan check's self-test had stopped at its guard, since its bad
input named a scan input that now has a port buffer; that was mended in the
same commit. The run's other checks passed (scan shift, reset, gating,
SLVT share, clock regions at 71.2 ps of core_clk skew, the whole-die V0
rule, the floorplan).

The second run (commit 04c564f)
-------------------------------

Commit 04c564f added the netlist file list, the scan self-test's input and
the probe's assertion on the completion fields (none of them a layout
input). It took 90 minutes on 8 threads, 68 of them in the sign-off run,
with CI and two DRC sample runs beside it on other cores. The sign-off run's
last lines::

    PASS  drc          3 of 3 items passed, 2062 s
            note: the deck ran on 56 of the die's 276 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 2412 s
    PASS  mutants      2 of 2 items passed, 2535 s
    PASS  routing      6 of 6 items passed, 2574 s
    PASS  clocks       22 of 22 items passed, 4075 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS sundowner_amo: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The project's checks that follow it in the same target::

    scan_shift: pass, 24 chains, 10987 flops, each out after its length
    reset_x: pass, 8 control outputs known in 3800 samples after 4 resets of 100 ns, tl_ready up after each
    gating: pass, 96.9% of 10032 core_clk flops behind a regional gate, limit 85%
    slvt: pass, 1.5% of 59221 cells are SLVT (868), limit 28%
    clock_regions: pass, core_clk insertion 334 ps skew 71 ps, link_clk insertion 264 ps skew 54 ps, limits 350 and 80 ps, extracted, routed design
    power: pass, idle cell power 9.3% of full load (2.135 of 23.039 mW), limit 15%, extracted
    ir_drop: pass, VDD 1.68% (11.8 mV), VSS 2.96% (20.7 mV), limit 3%
    v0_m1: PASS, no marker among 2639099 V0 shapes over the whole die
    floorplan check: pass

The make target ended with exit 0. Lines from the run's report:

============================ =============================================
Item                         Report
============================ =============================================
setup, func, SS              +67.8 ps, u_tracker.waiting[0] to line-buffer
                             half 1's macro addr_in[3]
hold, func and shift, FF     +5.3 ps, u_alu.w0_old[38] to the completion
                             macro's wdata_in[38]
hold, func, SS and TT        +24.4 and +12.9 ps
IR drop                      VDD 1.49% (10.4 mV) at an ingress operand
                             macro, VSS 2.68% (18.8 mV) at a completion
                             macro (5.26, 46.32)
routing                      0 of 61,282 nets open, 0 shorts, 0 rule
                             violations, nothing above M7
mutants                      27 of 30, 18 of 20 in control logic
coverage                     99.8% of lines, 99.2% of branches
cells (synthesis)            49,803, buffers and ties aside
============================ =============================================

The DRC deck was also run alone on the same database with two other draws
of windows (``signoff run ... --only drc --seed 2`` and ``--seed 3``, each
in a folder of its own): both passed, each on 56 windows.

Self-test of the own checks
---------------------------

``make check-selftest`` then ran in the same clean checkout on the routed
database, and each check failed on its bad input::

    scan_shift: FAIL, 1 of 24 chains wrong
    reset_x: FAIL, 15200 unknown control samples of 30400
    gating: FAIL, 33.3% of 3 core_clk flops behind a regional gate, limit 85%
    slvt: FAIL, 50.7% of 59221 cells are SLVT (30044), limit 28%
    clock_regions: FAIL, core_clk insertion 428 ps skew 165 ps, ...
    power: FAIL, idle cell power 100.7% of full load (23.116 of 22.966 mW), limit 15%, extracted
    ir_drop: FAIL, VDD source at (4.680, 12.500) um lies on no M9 strap of VDD
    v0_m1: FAIL, 6660 markers among 2639099 V0 shapes, first: ...

The drop check failed there for the wrong cause: its bad input named straps
of an earlier grid. Commit f40a952 puts its single source point a rail on
present straps, and the check then failed on its limit, run alone on the
same database::

    ir_drop: FAIL, VDD 43.77% (306.4 mV), VSS 33.07% (231.5 mV), limit 3%

Figures against release 1.0
---------------------------

============================== ====================== ======================
Figure                         Release 1.0 (d7f0498)  This run (04c564f)
============================== ====================== ======================
verdict                        SIGNOFF OPEN           SIGNOFF PASS
setup slack, SS                +60.2 ps               +67.8 ps
hold slack, FF                 +6.6 ps                +5.3 ps
static IR drop, VDD and VSS    1.49%, 2.68%           1.49%, 2.68%
DRC markers (sampled windows)  1                      0
V0.M1.AUX.3, whole die         4                      0
core_clk insertion and skew    343.6 and 85.6 ps      334.1 and 71.2 ps
link_clk insertion and skew    267 and 56 ps          264.3 and 53.7 ps
placed cells                   59,291                 59,221
cell area                      8,674 um2              8,673 um2
SLVT share                     3.5%                   1.5%
idle cell power                9.4%                   9.3%
mutants, all and control       27 of 30, 17 of 20     27 of 30, 18 of 20
============================== ====================== ======================

Hold fell by 1.3 ps and stays above the +5 ps that the closure asked for, at
a path into a completion macro's write data. The ECO stage added no hold
buffer, since the routed hold (+7.5 ps in the flow) was above its 6 ps
threshold.

Not run
-------

The lock check is not applicable in a clone outside the project's folder
(the sign-off command finds no lock beside it). The DRC deck read 56
windows of 276 in the run, and two further draws of 56 each were run alone;
windows that no draw took are not checked, apart from rule V0.M1.AUX.3,
which the project's check reads over the whole die. The ``--release`` run
was run afterwards on the same database in a checkout of commit 04c564f
beside the locked limits, and ended ``SIGNOFF PASS sundowner_amo: 29
passed`` (the lock compared, 74 minutes). ``make bench-sim`` (the four-state simulator on the RTL bench)
was not run on this bench.
