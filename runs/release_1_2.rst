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
