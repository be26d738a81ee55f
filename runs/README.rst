Runs
====

Each row is one run of the flow at the slow corner (SS, 0.63 V, 100 C) with
5% OCV, the specified uncertainty and ideal clocks. Slack is in ps. Hold,
overflow and DRC are not judged before clock tree synthesis and routing.

========================= ===== ========= ======== ======== ======== ===== ======== ======== ======= ========
Run                       Depth Stage     core WNS link WNS ring WNS TNS   Hold     Overflow DRC     Area um2
========================= ===== ========= ======== ======== ======== ===== ======== ======== ======= ========
scan_allocation_depth32   32    scan      ..       ..       ..       ..    ..       ..       ..      ..
place_depth24             24    placement +37      +386     +4542    0     not run  not run  not run 13,368
flow_checks               24    placement +99      +394     +4545    0     not run  not run  not run 13,466
========================= ===== ========= ======== ======== ======== ===== ======== ======== ======= ========

Cell counts after synthesis, at each accepted tracker depth:

===== ======== ========= ========
Depth Cells    Registers Area um2
===== ======== ========= ========
24    49,037   10,864    11,959
32    53,693   11,496    12,559
40    59,981   12,128    13,259
48    65,748   12,760    13,929
===== ======== ========= ========

The area includes the 11 macros (5,219 um2 by their LEF outlines).
