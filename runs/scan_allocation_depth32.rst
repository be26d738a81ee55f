Scan allocation at tracker depth 32
===================================

The first placement of the full RTL at depth 32 stopped in the scan step::

    scan: 25 chains needed, over 24, for flop counts core_clk 10516 link_clk 689 ring_clk 273

Chains never mix clocks and hold at most 500 flops, so core_clk needs 22
chains, link_clk 2 and ring_clk 1. The 24 scan ports do not carry that. The
plan assumed about 8,500 scan flops, and the RTL has 11,478.

At depth 24 the counts are 9,902, 689 and 273. The chains are then shared as
follows, with the rest of the 24 given to the clock furthest below its share
of the flops:

========= ===== ============================== =============
Clock     Flops Chains                         Longest chain
========= ===== ============================== =============
core_clk  9,902 2 to 10, 12 to 23 (21 chains)  472
link_clk  689   0, 1                           345
ring_clk  273   11                             273
========= ===== ============================== =============

Depth 24 is also the depth whose cell count (49,037) is nearest 48,000. A
depth above about 30 needs fewer core flops per tracker entry or more scan
ports. Nothing else was checked in this run.
