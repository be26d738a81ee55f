Sign-off of the last routed database
====================================

A second whole run was started on the database built after the first run's
fixes. Ten minutes in, an RTL change (clock gates for the ring's frame,
answer, counter, status snapshot and copy registers) rebuilt the database
under it, so its layout checks would have judged a GDS that was not their
database, and it was stopped. What it had judged by then::

    PASS  crossings    7 of 7 items passed, 144 s
    PASS  lvs          7 of 7 items passed, 310 s
    FAIL  electrical   12 of 13 items passed, 882 s
          fail port_buffers: 2 ports meet logic with no buffer or pad
          between: ring_station[0], ring_station[2]
    PASS  slack        39 of 39 items passed, 885 s

The crossing entries now hold. The two strap ports went straight into
registers of another clock, which sign-off counts as logic. Every input
port now gets a buffer at its pin in placement (778 ports), and the ECO
stage buffers any that repairs left bare.

The new RTL put two clock gates on the core_clk pin, which the trunk then
gave branches of their own (see the record of the clock trunk).

The last database was then judged by a run of every layout, logic and
timing check that does not rest on the bench or on the constraint audit,
which took 59 minutes of the first run. The bench, coverage, mutants,
gate-level simulation, goals, clocks, sdc, constrained and exceptions were
judged only in the first whole run, on the earlier database.

The run of the last database (cell area 9,922 um2 with 5,219 um2 of
macros, 61.2% utilisation, 49,751 logic cells)::

    PASS  structure    6 of 6     PASS  crossings    7 of 7
    PASS  equiv        6 of 6     PASS  lvs          7 of 7
    PASS  electrical  13 of 13    PASS  slack       39 of 39
    PASS  macros      11 of 11    PASS  power        5 of 5
    FAIL  drc          3 of 5
          fail rule/M3.S.6: 1 at (186.26, 35.35)
          fail rule/V0.M1.AUX.3: 2 at (49.76, 79.24), (182.42, 67.64)
    FAIL  routing      5 of 6
          fail rules/Corner_Spacing/M3: 1, VDD and _015572_ at 186.257 35.346 um
    FAIL  ir           0 of 2
          fail drop/VDD: 5.5549 % (at most 3), 38.9 mV at u_cpl_queue.g_macro[1]
          fail drop/VSS: 5.2394 % (at most 3), 36.7 mV at u_cpl_queue.g_macro[0]
    SIGNOFF FAIL sundowner_amo (not signed off): 13 passed; failed: routing, ir, drc

========================= ============ ============
Figure                    first run    last run
========================= ============ ============
setup slack, func SS      +65 ps       +55 ps
hold slack, FF            +5.3 ps      +14.1 ps
V6 spacing markers        14,063       0
port_buffers              3 ports      0
IR drop VDD / VSS         50.7 / 60.8% 5.55 / 5.24%
router violations         0            1
========================= ============ ============

The router's marker and the M3.S.6 marker are one corner spacing that the
ECO stage's second route left. A route that loops until it is clean was
added to the ECO stage afterwards, and on the next database, built after
the RTL moved again, the router still left seven markers near
(82.2, 7.6) um after three routes, among the pin buffers in the south
keep-out, so that stage now stops there. Removing the wires of the nets at
the markers before each further route left 12, and was not kept. A rebuild
from a clean checkout therefore stops in the ECO stage until that spot is
given room.

The global-route stage repairs hold with a margin of 30 ps at the fast
corner. In the last database that put 12,372 hold buffers on the paths,
9,133 of them in front of scan inputs, against 935 at a margin of 10 ps in
the first run, and raised the utilisation from 57% to 61%.

The project's own checks on the last database: scan shift, four-state
reset, gating (96.9% behind a regional gate), SLVT (3.5%) and idle power
(13.1% of full load) pass; the clock region table misses by 4 ps of skew.

Not run on the last database: the bench, coverage, mutants, gate-level
simulation, goals, the RTL comparison, and the constraint audit (clocks,
sdc, constrained, exceptions).
