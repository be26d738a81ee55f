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
place_3908e41             24    placement +70      +391     +4543    0     not run  not run  not run 13,177
route_grid_walls          24    global    ..       ..       ..       ..    ..       57,685   not run 14,083
route_grid_walls          24    route     +32      +374     +4526    0     ..       0        38      14,083
clock_trunk               24    route     +155     +365     +4545    0     +21.5    0        0       14,951
signoff_first             24    sign-off  +65      ..       ..       0     +5.3     0        14,064  14,043
signoff_final             24    sign-off  +55      ..       ..       0     +14.1    0        3       15,141
clean_rebuild             24    route     +37      +327     +4506    0     +7.1     0        0       14,295
signoff_rtl_freeze        24    sign-off  +53      ..       ..       0     +4.5     0        2       14,209
ir_grid                   24    route     +46      +327     +4506    0     +7.7     0        0       ..
release_1_0               24    sign-off  +60      ..       ..       0     +6.6     0        1       13,893
clock_trim                24    route     +55      +327     +4502    0     +7.5     0        0       13,978
closure_28ea962           24    sign-off  +68      ..       ..       0     +5.3     0        0       13,892
closure_04c564f           24    sign-off  +68      ..       ..       0     +5.3     0        0       13,892
release_1_2               24    sign-off  -704     ..       ..       -400k +7.8     0        0       14,184
eco_setup_repair          24    route     -147     ..       ..       ..    +11.6    0        0       ..
eco_setup_repair_ab17947  24    route     +10      ..       ..       0     +12.1    0        0       ..
signoff_1_2_0ea29de       24    sign-off  +28      ..       ..       0     +7.6     0        0       14,269
release_1_2_81dcff9       24    sign-off  +28      ..       ..       0     +7.6     0        0       14,269
release_2_0_b844c62       24    route     +49      +358     +4528    0     ..       ..       ..      ..
scan_order_e69c031        24    route     +51      +320     +4520    0     +10.7    ..       0       ..
scan_order_e69c031        24    sign-off  +73      ..       ..       0     +10.7    ..       ..      ..
scan_order_ed6a3bd        24    route     +70      +320     +4519    0     +11.0    ..       0       14,055
clock_balance_a5bee1d     24    route     +25      +318     +4522    0     +7.3     ..       ..      ..
setup_goal_44debe2        24    route     +83      +319     +4520    0     +10.8    1        0       14,085
release_2_0_44debe2       24    sign-off  +95      ..       ..       0     +10.9    ..       0       14,085
release_2_1_ir0           24    route     +79      ..       ..       0     ..       ..       ..      14,132
release_2_1_ir1           24    route     +76      ..       ..       0     ..       ..       ..      14,143
release_2_1_0a959dd       24    route     +76      +359     +4532    0     +7.7     1        0       14,143
release_2_1_0a959dd       24    sign-off  +90      ..       ..       0     +8.3     ..       0       14,143
========================= ===== ========= ======== ======== ======== ===== ======== ======== ======= ========

Rows from the clock tree on are timed with propagated clocks, hold at the
fast corner. The route rows give the flow's own figures on extracted wires
and the router's violations. The sign-off rows give the sign-off run's
slack, the worst over all clocks at SS for setup and at FF for hold, and
its rule deck's markers. The area is that of cells and macros.

The routed layout of release 1.2 (the ECO's database of commit ab17947),
drawn by ``make runs/layout.png``:

.. image:: layout.png

Cell counts after synthesis, at each accepted tracker depth, on the RTL of
commit 3908e41 and on the first full RTL. The RTL still changes, and the count
at one depth has moved by about 2% between runs.

===== ============ ========= ======== ===================
Depth Cells        Registers Area um2 Cells, first count
===== ============ ========= ======== ===================
24    49,249       10,787    11,982   49,037
32    55,223       11,507    12,678   53,693
40    60,719       12,227    13,390   59,981
48    65,503       12,947    14,042   65,748
===== ============ ========= ======== ===================

The area includes the 11 macros (5,219 um2 by their LEF outlines). Depth 24
is nearest 48,000 cells.

The last run (RTL of commit 3908e41) passed the floorplan check at 54.0%
utilization, the equivalence proof of its placed netlist, and the early
sign-off run in both modes (SIGNOFF PARTIAL).
