Placement at tracker depth 24
=============================

The full RTL at depth 24 was placed on the designed floorplan with scan flops,
stitched chains and the regional clock gates at their region centroids.

======================= =========================
Figure                  Value
======================= =========================
cells after synthesis   48,937 (10,882 registers)
core                    223.0 x 110.4 um (die 225.2 x 112.6)
utilization at start    52.6% (cells with scan twins and macros)
utilization placed      54.3%
SLVT cells placed       5,701 of 55,302 (10.3%)
line buffer             stacked at the east edge
======================= =========================

========= ============ ============ ==========
Clock     WNS buffered WNS placed   TNS placed
========= ============ ============ ==========
core_clk  +40          +37          0
link_clk  +368         +386         0
ring_clk  +4542        +4542        0
========= ============ ============ ==========

The worst core_clk paths run inside the tracker, from the entry state to
the head-waiter kind::

    Startpoint: u_tracker.state[16][2]$_DFFE_PP_
    Endpoint: u_tracker.head_kind[12][0]$_DFFE_PP_
    48 cells, all but the end SLVT, arrival 1150.6 ps against 1212 ps

The slack is positive, but it holds with ideal clocks, on SLVT cells, and
with 48 levels of logic. Once the tree adds skew and wires are extracted it
will likely be lost, so the path is left to the tracker's RTL to shorten.

The early sign-off run on the placed DEF read both modes' constraints::

    PASS  exceptions   3 of 3 items passed, 134 s
    PASS  constrained  19 of 19 items passed, 134 s
    PASS  sdc          22 of 22 items passed, 135 s
    SIGNOFF PARTIAL sundowner_amo (not signed off): 5 passed

Not run: clock tree, routing, hold, and the fast corner.
