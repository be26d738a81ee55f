Where the units were placed
===========================

The plan's regions are not placement regions (see the record on the grid
and regions), so this run checks where the placer put each unit against
them. Only registers keep their unit's name after synthesis, so the table
gives the registers of each unit, with their mean position and the span
that holds 80% of them, in um from the die's lower left corner. The core is
223.6 by 110.7 um.

=============== ========= ========= ================= ================= ==========
Unit            Registers Centroid  x span            y span            Region
=============== ========= ========= ================= ================= ==========
u_link_rx       395       68, 5     45 to 95          1 to 7            link band
u_link_tx       206       19, 9     11 to 32          2 to 11           link band
u_ingress_queue 518       74, 53    43 to 122         48 to 64          INGRESS
u_dispatch      229       73, 47    55 to 101         21 to 72          INGRESS
u_tracker       2,858     83, 65    49 to 124         13 to 104         TRACKER
u_issue         1,256     35, 90    17 to 44          72 to 107         TRACKER
u_alu           1,709     149, 51   127 to 170        32 to 74          TRACKER
u_line_buffer   786       170, 49   150 to 185        21 to 76          LINEBUF
u_fabric        2,550     154, 32   109 to 182        4 to 83           LINEBUF
u_completion    82        37, 53    22 to 62          42 to 77          CPL
u_cpl_queue     269       21, 66    12 to 37          52 to 86          CPL
u_ring          511       68, 99    56 to 104         84 to 110         ring
=============== ========= ========= ================= ================= ==========

The link band, CPL, LINEBUF, the fabric band and the ring sit where the plan
puts them. The tracker spreads over the west half of the centre and above
the ingress macros, and the ALU stands between it and the line buffer.

The issue unit's registers sit in the north-west corner, away from the
tracker and the ALU. Most of them are the 64-entry slot table (slot_info,
64 by 17 bits), which dispatch writes and X0 reads, so the placer parks it
in free rows. The flops on the ALU's same-line loop stay with the ALU
(u_issue.x2_feedback at 145, 64), so the loop is short. If X0 paths from the
slot table fail after the clock tree, the table is the first thing to pull
toward the tracker.
