Planned core_clk trunk and the trees below it
=============================================

core_clk runs from its pin at mid-south through a root buffer (BUFx24) to a
hub level with the mean height of the four regional gates. At the hub one
branch buffer (BUFx12f) drives each gate, with a BUFx16f repeater every
60 um of branch, and one more drives the ungated flops. The trunk nets carry
a rule of double width and double spacing and are routed on M6 and M7. The
tree builder then builds a tree with a 30 ps skew bound on each gate's
output net, on the ungated net, on link_clk, on the outputs of the two link
data gates and on ring_clk.

The first tree put the macros' clock pins on the nearest leaf, and those
leaves, loaded with 25 fF more than their 40 flops, gave the macros up to
513 ps against a mean of 375 ps. Each macro clock pin now has a buffer of
its own beside it, driven from the level above its nearest leaf. A second
fault placed those buffers on the first row segment at their height, up to
170 um away, until the row is chosen by its distance along x too.

The branches are then trimmed: each group's mean arrival at the slow corner
is measured, and every group short of the latest by a buffer's delay gets
BUFx4 cells in front of its gate (or, for the ungated flops, in front of
their branch). link_clk is trimmed the same way over its registers, its
macros and its two gated groups, and again on the global routes. The first
link trim also delayed the macro pins, whose last BUFx4 then drove 25 fF
at a 93 ps slew, so the link macros were 35 ps late after routing.

========================= ============ ============ ============
Figure (SS, 5% OCV, ps)   first trim   macro taps   link groups
========================= ============ ============ ============
core_clk insertion        513          288          280
core_clk skew             355          65           65
link_clk insertion        728          287          273
link_clk skew             455          93           63
========================= ============ ============ ============

The first column is the tree stage's estimate, the others the project's
region table on the routed, extracted design. That table met both limits
on the RTL of that hour:

========= ======== ===== ======== ======= =====
Clock     Region   Sinks Earliest Latest  Skew
========= ======== ===== ======== ======= =====
core_clk  INGRESS  313   215.0    274.2   59.2
core_clk  TRACKER  5768  224.0    278.6   54.6
core_clk  LINEBUF  3331  224.9    279.8   54.9
core_clk  CPL      94    217.4    264.7   47.2
core_clk  ungated  313   235.6    276.4   40.9
core_clk  all      9819  215.0    279.8   64.8
link_clk  all      1408  209.2    272.6   63.4
========= ======== ===== ======== ======= =====

Later RTL added two clock gates on core_clk for the ring's counters and
status snapshot, wired straight to the pin. They stayed on the pin net, so
their 213 flops were clocked 136 ps after the edge while the rest came at
about 280 ps (skew 204 ps). Moved onto the ungated tree, they came 100 ps
late instead, and trimming lifted every region to 650 ps. Each such gate
now gets a trunk branch of its own, like the regional gates, and is trimmed
as a group. The tracker region grew to 5,991 sinks with it. The routed
table of the last database:

========= ======== ===== ======== ======= =====
Clock     Region   Sinks Earliest Latest  Skew
========= ======== ===== ======== ======= =====
core_clk  INGRESS  313   255.4    337.5   82.1
core_clk  TRACKER  5991  263.8    323.8   60.0
core_clk  LINEBUF  3332  262.1    325.8   63.7
core_clk  CPL      94    277.4    339.3   61.8
core_clk  ungated  313   283.6    330.8   47.2
core_clk  all      10043 255.4    339.3   83.9
link_clk  all      1406  195.4    253.6   58.2
========= ======== ===== ======== ======= =====

core_clk skew misses the 80 ps limit by 4 ps, at the early end of the
ingress region, and insertion is 11 ps under its limit. The trunk and gate
take about 150 ps and the regional trees up to 190 ps against budgets of 150
and 170 ps. The trim runs on estimated wires, at the tree stage and again on
the global routes, and the routed means moved by up to 35 ps from those
estimates. A trim on the routed database, in the ECO stage, is the next
step and was not tried. Figures that rest on the macros' typical views are
estimates.
