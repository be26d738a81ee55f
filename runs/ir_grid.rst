Power grid for static IR drop
=============================

The routed database of commit 7994880 dropped 4.57% on VDD and 5.24% on VSS
in the last sign-off run, against 3%, and the project's own drop check read
5.23% and 5.59% on it. The worst point on both rails was a 64x64 macro of
the completion queue at the west edge.

Split of the worst drop
-----------------------

The own drop check was run on that database with the resistance of one
group of layers taken out at a time (``ZERO`` of the check). The shares
overlap, since the worst point moves, so they do not add up.

======================================= ================ ================
Layers without resistance               VDD worst, mV    VSS worst, mV
======================================= ================ ================
none (the database as routed)           36.6             39.1
M9                                      12.4             16.6
M8                                      31.4             24.9
M3 to M7 and V2 to V8 (the stacks)      10.0             18.9
M1, M2 and V1 (the rails)               35.4             32.7
======================================= ================ ================

The analysis feeds each bump at squares on the M9 straps under its pad, so
nothing lies between the bump and M9 in it. The spreading from those
squares into the straps counts under M9. So M9 and the stacks held most of
the drop, M8 a third of the VSS drop at the west edge, and the rails little.

Two findings explain the stacks' share. The analysis puts each macro's
whole current at one node, on the supply stripe nearest the macro's centre,
so the stacks on that one M4 stripe carry it all (1.7 mA for a 64x64
macro). And the kit's generate rule from M5 to M6 holds exactly one cut,
so every stack had a single V5 cut of 11.8 ohm, against 11 cuts on the
other levels. The voltage files showed the macro 15 mV below the cells
beside it.

Grids tried
-----------

Each grid was built on the same placement by the own drop check (``GRID``
of the check), with the macros at the specification's 2.0 and 1.2 mW and
the feed points of the bump pattern on the new straps.

===== ============================================ ========== ==========
Grid  Change from the routed grid                  VDD        VSS
===== ============================================ ========== ==========
t1    M9 1.88 um at a 4 um pitch                   3.18%      3.29%
t2    t1, macro stacks of any width                2.50%      3.00%
t3    routed M9, macro stacks of any width         3.83%      7.96%
t7    M9 0.88 um at a 2 um pitch, rail stacks of   1.97%      3.18%
      two columns, macro stacks of any width
t14   t7 with M9 0.63 um at a 1.5 um pitch         2.10%      3.15%
t16   t7 with one-column rail stacks               1.95%      3.20%
t17   t16, macro stacks through the generated      1.71%      2.84%
      M5 to M6 array of 11 cuts
t20   t17 with the VSS straps clear of the west    1.63%      2.82%
      macros' pin ends
===== ============================================ ========== ==========

Wider M8 straps (0.19 um at 0.08 um spacing) cost each rail its short stack
to M8, and the trial was dropped. In t3, and at the edges of the west
macros in t7 to t17, the grid generator removed whole macro stacks where an
M9 strap crossed the end of a macro's supply stripe; t20 moves the straps
so that none does on VSS. The same generated M5 to M6 array on the rail
stacks gave no via at all, so the rail stacks keep the kit's rule.

Grid t20 broke the technology's spacing table on M9: straps of 0.5 um and
wider need 0.5 um between them, and the router left 223 markers between the
VDD and VSS straps. Straps of 0.46 um at 0.07 um spacing (1.06 um pitch,
87% of M9) are legal, and the offset again keeps the VSS straps clear of
the west macros' pin ends.

The full layout flow then ran on each grid. Macro stacks of full width
wall off M5 and M7 over the macros, and the core_clk wires of the ingress
region, which lies across the row of 64x64 macros, detoured: its latest
sink came to 359 ps against 342 ps on the routed grid. Three cut columns a
macro stack gave the tracks back. Wider M8 straps (0.19 um) broke the rail
stacks and the floorplan's connectivity check stopped that run, and a grid
of 0.98 um M9 straps at 3 um dropped 4.1% on VSS.

=================== ============ ============ ============= =============
Grid                Own check    Own check    Sign-off ir   core_clk
                    VDD          VSS          (worst rail)  insertion
=================== ============ ============ ============= =============
routed (7994880)    5.23%        5.59%        5.24% (VSS)   342 ps
0.46 um M9, macro   1.78%        3.00%        2.61% (VSS)   359 ps
stacks full width
0.46 um M9, macro   1.89%        3.10%        2.68% (VSS)   344 ps
stacks of 3 columns
=================== ============ ============ ============= =============

The last grid is in the flow. The sign-off runs were ``--only ir`` runs on
each routed database, and read VDD 1.41% and 1.49% on the two grids. The
own check stays above 3% on VSS: it takes the platform's wire resistance
per unit length, where the sign-off analysis takes the kit's per square,
and the gap is listed among the open items. The insertion figures are
those of the project's clock region table on the routed, extracted design.
The rail stacks stand every 1.06 um of each rail on one column of cuts,
where the routed grid had four columns every 3.24 um, and global routing
had no overflow.

A trim of early core_clk leaves in the ECO stage, one BUFx2 in front of
each leaf whose earliest sink lay more than 74 ps before the latest, was
tried on the first of these grids. It found 229 of 273 leaves, because one
late ingress sink set the target, and the buffers on estimated wires raised
the latest sink to 459 ps. It was taken out.
