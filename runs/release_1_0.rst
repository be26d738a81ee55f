Release 1.0
===========

``make signoff SIGNOFF_ARGS=--record`` ran once from a clean checkout of
commit d7f0498 (RTL of commit 6578b55, tracker depth 24), with an empty
build folder, and rebuilt synthesis and the whole layout before the sign-off
run. It took 77 minutes on 8 threads, 58 of them in the sign-off run. Its
last lines::

    OPEN  drc          3 of 4 items passed, 1586 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (101.28, 85.45)
            note: the deck ran on 56 of the die's 276 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1771 s
    PASS  clocks       22 of 22 items passed, 3472 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       26 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN sundowner_amo (not signed off): 26 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The project's checks that follow it in the same target::

    scan_shift: pass, 24 chains, 10987 flops, each out after its length
    reset_x: pass, 8 control outputs known in 3800 samples after 4 resets of 100 ns, tl_ready up after each
    gating: pass, 96.9% of 10032 core_clk flops behind a regional gate, limit 85%
    slvt: pass, 3.5% of 59291 cells are SLVT (2087), limit 28%
    clock_regions: FAIL, core_clk insertion 344 ps skew 86 ps, link_clk insertion 267 ps skew 56 ps, limits 350 and 80 ps
    power: pass, idle cell power 9.4% of full load (2.162 of 23.020 mW), limit 15%, extracted
    ir_drop: pass, VDD 1.68% (11.8 mV), VSS 2.96% (20.7 mV), limit 3%
    floorplan check: pass

The verdict is SIGNOFF OPEN, so release 1.0 is **not signed off**, and the
``--release`` run was not made. Every failure of the run stood on the open
items: the V0.M1.AUX.3 marker. The clock region table misses its skew limit
and is listed there too. ``make views`` then ran in the same clean checkout, on
its routed database, in 103 seconds, and read every view back::

    views_readback: pass, fast, LEF and Liberty read in a one-instance wrapper, model within 0.2 ps of the routed block at 10 ports
    views_readback: pass, gds, sundowner_amo 226.26 by 113.13 um, 1417 pin labels on their LEF pins, 1837 pin shapes of which 422 supply straps
    views_readback: pass, func netlist, netlist, SPEF and SDC read alone and timed as the routed database
    views_readback: pass, shift netlist, netlist, SPEF and SDC read alone and timed as the routed database

The release is tagged v1.0 on commit d7f0498.

Figures against the last run
----------------------------

============================== ====================== ======================
Figure                         RTL freeze (7994880)   Release (d7f0498)
============================== ====================== ======================
setup slack, SS                +53 ps                 +60.2 ps
hold slack, FF                 +4.5 ps                +6.6 ps
static IR drop, VDD            4.57%                  1.49%
static IR drop, VSS            5.24%                  2.68%
DRC markers (sampled windows)  2                      1
router violations              0                      0
logic cells                    49,803                 49,803
placed cells                   ..                     59,291
cell area                      ..                     8,674 um2
utilization, routed            57.5%                  56.2%
clock latency (sign-off)       295 ps                 294 ps
core_clk skew, region table    81 ps                  85.6 ps
core_clk insertion, table      342 ps                 343.6 ps
link_clk insertion and skew    262 and 55 ps          267 and 56 ps
idle cell power                12.3%                  9.4%
mutants, all and control       27 of 30, 17 of 20     27 of 30, 17 of 20
============================== ====================== ======================

The README's figures are this run's. After commit d7f0498 the bench gained
the event probe, the bound's assertion and a check of ``tl_ready`` after a
reset, which no layout input reads. A run of the lock, design, bench,
coverage and mutant checks on commit 9a75cb6 passed all four and caught 27
of 30 mutants and 18 of 20 in control logic. No whole sign-off run was made
on that commit.

Not run
-------

The DRC deck ran on 56 of 276 windows, as the sign-off command chooses. The
power of the macros in the project's power check was not read on this
netlist. ``make bench-sim`` was not run on the bench of commit 9a75cb6.
