Power grid channels and placement regions
=========================================

The first grid joined the M2 rails to the M9 straps by via stacks and laid
1.0 um M8 straps across them. The grid builder stopped::

    [WARNING PDN-0178] Remaining channel (1.0800, 1.6110) - (210.6000, 6.2190) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

Rails under an M8 strap of the other net could not take a via stack, and a
rail runs under the same strap for its whole length, so those rows were not
joined at all. Each M8 strap is now 0.1 um wide and centred on a rail of its
own net, which clears the other net's stacks. The 6 um of rows between facing
ingress macros still missed a whole M9 pair. The facing pin edges are now
12 um apart, and the macro grid has no halo of its own, so the core straps
reach the macro edges.

The regions of the plan were first made inclusive placement regions. The
placer closes such a region to every other cell, so the cells outside any
region (clock control, reset synchronizers, port, repair and clock buffers)
had 1,015 um2 of rows for 6,220 um2 of cells::

    [ERROR GPL-0301] Utilization 612.615 % exceeds 100% in region top-level.

The regions are kept as boxes that place the clock gates and that the floor
plan is checked against. Placement follows the macros and pins, which stand
by data flow.
