Release 1.2: setup repair before routing
========================================

The first ECO of release 1.2 repaired setup only on the routed database and
missed by 793.9 ps in the flow's timing (-704.0 ps at sign-off). Its path
from ``u_tracker.head_kind[15][0]`` to the lower line-buffer macro's
``addr_in[1]`` is not deeper than synthesis made it. Timed without wires, the
patched netlist reaches that pin at 893 ps on this path and the release's
netlist at 1,061 ps. In the routed ECO the same gates took 1,887 ps, because
they kept the sizes that synthesis gave them for no wires (an ``AND3x1`` at
113 ps into nine loads, an ``INVx1`` at 117 ps). On extracted wires, with a
miss of over half the period, the repair sized 11 cells and stopped.

Cause and fix
-------------

The patch stage now repairs setup on the placement's wires, with the release
cells held (locked and not to be touched) and the new cells free. The first
repair, at high effort, took the worst slack from -448 ps to -43.5 ps, but it
packed its buffers and larger cells around the tracker. Global routing then
left 1,582 gcell edges over their adjusted capacity, and detailed routing
rested at 58,500 violations. The stage therefore spreads the new cells once
more by a routability-driven incremental placement, with the release still
locked, and repairs again without moving cells. Global routing then left 51
edges over, against 233 for the first ECO, which had routed clean.

New cells also take the layout's escaped form of a name with brackets, as the
release's registers do, so that the views and parasitics write them as one
name (the first ECO's parasitics and power runs stopped on
``u_tracker.urgent[3]$_DFFE_PP_``).

The routed repair stayed at the flow's normal effort. At high effort its
first round added 3,799 cells and left 22,850 router violations, and it was
stopped.

Figures
-------

Figures are from ``make eco1`` at commit 007b384, in the flow's own timing.

==================================== ============== ===============
Figure                               First ECO      This run
==================================== ============== ===============
setup at placement, after repair     not repaired   +21.2 ps
gcell edges over capacity (global)   233            51
router violations after routing      0              0
setup, SS, routed                    -959.5 ps      -178.3 ps
setup, SS, after routed repair       -793.9 ps      -147.4 ps
hold, FF, after routed repair        +12.1 ps       +11.6 ps
cells added (patch, repair)          6,078, 1,639   8,050, 1,512
cells removed                        4,017          4,017
==================================== ============== ===============

Setup still misses. The routed repair at normal effort recovered 31 ps in two
rounds. A closing step would need the routed repair to work on a miss of
about a tenth of the period without flooding the tracker's area, or a patch
with shallower logic. Neither was tried.
