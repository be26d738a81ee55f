Global route blocked by the M8 via walls
========================================

The first global route of the placed design, with the planned trunk and the
regional trees built, ended with overflow on every vertical layer::

    M3     642889   177247   27.57%   0 /  7 / 16857
    M5     625712   132984   21.25%   0 /  4 / 14948
    M7     471352    97319   20.65%   0 /  4 / 13324
    Total 3727738  1099873   29.51%  13 / 22 / 57685
    [ERROR GRT-0116] Global routing finished with congestion.

Usage was only 30%, but 9,090 of the 10,483 congested gcells had no vertical
capacity at all, and they lay in rows 5.4 um apart, at the M8 straps. Each
M8 strap was joined to the rail under it by a via stack along the whole rail,
so every strap was a wall of vias from M2 to M8 across the die. A vertical
route had no way through it on M3, M5 or M7.

Each M8 strap is now joined to its rail by one short via stack, and the rails
reach M9 through the stacks at every M9 strap as before. The grid builder
found every rail connected.

========================== ============ ============
Figure                     Walls        One stack
========================== ============ ============
global route overflow      57,685       0
gcells above 100%          7.5% of die  2.2% of die
wire length (um)           810,135      ..
core_clk WNS after repair  ..           +32 ps
========================== ============ ============

The first detailed route then left 38 violations. 36 were M9 spacing between
the VDD and VSS straps, 0.4 um apart where the rule for metal 0.5 um wide asks
0.5 um, and two were at the seam of the stacked line-buffer macros, which
abutted with pins at the shared edge. The straps are now 0.5 um apart and the
upper macro stands one halo above the lower. The route then left 2 corner
spacing markers at supply stacks on M3, and the ECO stage's route cleared
them (0 violations).

Not checked here: IR drop of the changed grid, which the sign-off run reports.
