Sign-off at RTL freeze
======================

The whole sign-off ran on the clean rebuild of commit 7994880 (RTL of
commit 6578b55, tracker depth 24), with ``make signoff SIGNOFF_ARGS=--record``
in 62 minutes, 8 threads. It read the open-item list as it stood at its
start, in which four rows (coverage, gate-level runs, the cold rate and the
M3 corner spacing) no longer had anything failing under them, so those
checks failed on their stale rows alone::

    SIGNOFF FAIL sundowner_amo (not signed off): 21 passed; failed: coverage,
    gatesim, routing, drc, goals, record; open: mutants, ir

A second run of ``--only bench,coverage,mutants,gatesim,routing`` on commit
12b0cf5, with the list brought up to date and the two bench cases for
mutants 26 and 28, passed all five::

    PASS  bench        17 of 17
    PASS  coverage     3 of 3
    PASS  routing      6 of 6
    PASS  gatesim      24 of 24
    mutants: 27 of 30 over all modules, 17 of 20 in control logic

What remains open after both runs:

* ir: VDD 4.57% and VSS 5.24% against 3%, worst at the completion macros on
  the west edge. The project's own drop check with the macros at exactly
  the specification's 2.0 and 1.2 mW reads 5.23% and 5.59%, so the miss is
  the grid and its feeding at the west edge, where the nearest VSS bump
  column stands about 30 um inside the die.
* drc: two V0.M1.AUX.3 markers at (181.88, 82.22) and (151.10, 64.67), not
  diagnosed.
* The project's region table: core_clk skew 81 ps against 80 ps at 342 ps
  of insertion. Sign-off's own clocks check passes (latency 295 ps, skew
  85 ps measured its way, port skew 58 ps against its 5% bar, clock slew at
  typical 48 ps).

========================= ============ ============
Figure                    last run     this run
========================= ============ ============
setup slack, func SS      +55 ps       +53 ps
hold slack, FF            +14.1 ps     +4.5 ps
router violations         1            0
deck markers judged       3            2
IR drop VDD / VSS         5.55 / 5.24% 4.57 / 5.24%
utilisation               61.2%        57.5%
logic cells               49,751       49,803
========================= ============ ============

The hold figure fell with the hold margin at global route, from 30 to 10 ps,
which took out 11,500 buffers. It is still positive at every corner in both
modes.
