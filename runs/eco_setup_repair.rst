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

Setup still missed in that run. The routed repair at normal effort recovered
31 ps in two rounds.

Timed placement on estimates from the extraction rules
------------------------------------------------------

The worst path of that run, read on its routed database, was built of the
patch's own cells, and the wires, not the logic, made the miss. It ran
from the tracker at x = 117 um out to 132 um, back to 87.5 um and out to
132 um again: ``remap17096`` drove ``remap38924`` 45 um away over 86 um of
routed wire (47 ps on the wire, 146 ps of slew at its end), and
``remap38924`` drove back over 84 um (39 ps). The placer had spread the new
cells for wire length and congestion alone. The same path read +21 ps on
the placement's estimates, -24 ps on the global routes and -178 ps once
routed and extracted: the placement's estimates came from the platform's one
value per layer, not from the extraction rules.

Two causes, two changes in the patch stage (commit ab17947):

* the incremental placements of the new cells are timing-driven, with the
  release still locked and held from sizing, and the stage keeps the list of
  the cells that the timed placer leaves and adds;
* the placement's estimates follow the kit's extraction rules where the
  layout tool offers that (a hook in ``tools/``).

Trials of each on the same patch, routed and extracted in the flow:

=========================================== ========== ========== ==========
Patch stage                                 at global  routed     after own
                                            routes                repair
=========================================== ========== ========== ==========
spread for wire length (commit 007b384)     -23.9 ps   -178.3 ps  -147.4 ps
timed placement                             -5.2 ps    -123.1 ps  not run
timed placement, estimates from the rules   -8.0 ps    -96.0 ps   -2.9 ps
=========================================== ========== ========== ==========

The repair stage then ends with the layout tool's routed repair rounds (a
hook in ``tools/``), with the release's cells held and the clock nets kept;
the stage stops if a clock net's sinks change or a release cell moves. On
the database of commit 007b384 these rounds alone took setup from -147.4 to
-123.2 ps; on the new patch they took it from -2.9 to +10.2 ps. Before the
rounds were kept, the rounds' own wish to re-route ten late nets on faster
layers reached -79.4 ps on the old patch but was taken back for the router
violations that it left.

Figures of ``make eco1`` at commit ab17947, in the flow's own timing:

==================================== ============== ===============
Figure                               Commit 007b384 Commit ab17947
==================================== ============== ===============
setup at placement, after repair     +21.2 ps       +20.3 ps
setup on the global routes           -23.9 ps       -8.0 ps
gcell edges over capacity (global)   51             84
router violations after routing      0              0
setup, SS, routed                    -178.3 ps      -96.0 ps
setup, SS, after routed repair       -147.4 ps      +10.2 ps
hold, FF, after routed repair        +11.6 ps       +12.1 ps
cells added (patch, repair)          8,050, 1,512   7,156, 1,514
cells removed                        4,017          4,017
==================================== ============== ===============

The shift mode reads +5,442.6 ps of setup at the slow corner and +12.1 ps of
hold at the fast one. A clean checkout rebuilt release 1.1's routed
database identical to the working one, byte for byte in its DEF, and the
patch stage's figures there equalled these.
