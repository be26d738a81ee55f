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
