Hold margins and delay cells
============================

The tree stage repaired hold to a 15 ps margin on placement estimates and
inserted 6,287 buffers, nearly all on scan links, whose routed hold at FF
is 5 to 25 ps (runs record Clean rebuild with a 10 ps hold margin at
global route). The estimate at the tree stage is the more pessimistic of
the two, so most of those buffers mended misses that routing never shows.

The tree stage now repairs to 10 ps, global routing keeps its 10 ps, and
the kit's L delay cells (HB1xp67 to HB4xp67) serve hold repair at every
stage. The ECO stage repairs on the extracted route whenever hold is under
6 ps, to 8 ps, so that the routed figure keeps the 5 ps asked of it.

===================================== ================= =================
Figure                                Before (7994880)  After (d7f0498)
===================================== ================= =================
hold buffers at the tree stage        6,287             3,102
hold buffers at global route          1,128             1,701
hold buffers in the ECO stage         0                 0
delay cells in the routed design      0                 4,620
routed hold, flow's figure at FF      +7.1 ps           +7.7 ps
===================================== ================= =================

The counts are the repair's own log lines of each stage. The routed hold is
the flow's own figure on its extracted route, with both corners loaded. The
sign-off figures, with cell count and area, are in the sign-off record of
the same commit.
