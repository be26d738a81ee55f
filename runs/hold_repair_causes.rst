Causes of the hold repairs in release 1.1
=========================================

Release 1.1 (commit 04c564f, rebuilt from a clean checkout) carries 4,629
delay cells (HB1xp67 to HB4xp67). Each was traced forward through further
delay cells to the pin that its chain ends on, and the worst hold path
through the last cell was timed on the routed database and its SPEF at FF,
in the functional mode, with the project's constraints (5% OCV early and
late on cells and nets, 8 ps hold uncertainty). The raw slack is that
path's slack less the delays of the delay cells on it, an estimate of the
link without them that ignores the load they add. Every scan link was also
traced back from its SI pin to the flop that launches it. The figures
came from::

    make hold-classes HOLD_PNR=<release 1.1 build>/pnr HOLD_OUT=<folder>

which writes a table per delay cell, per endpoint and per scan link, and
their summary. The shift mode was not timed, because the timer passes no
clock edge through a clock gate whose test enable is held at 1. The
functional mode times the same SI checks on the same clock tree.

Classes
-------

==================================== ===== ========= ============= ===========
Load that the chain ends on          Cells Endpoints Raw slack, ps Raw under 0
==================================== ===== ========= ============= ===========
scan input (SI) of the next flop     1,922 1,201     +0.8          567
functional D input of a flop         1,217 827       -22.7         713
SRAM data, address and enable inputs 959   734       +3.2          300
output ports                         263   183       +13.4         0
other logic                          268   195       +0.5          94
all                                  4,629 3,140                   1,674
==================================== ===== ========= ============= ===========

Raw slack is the median over the class. Traced back from the SI pins, 1,972
cells serve 1,203 scan links. The 50 more than in the table reach SI
through a repair inverter or buffer, and count under other logic there. Of
the other logic, 111 endpoints are inverters and buffers in front of macro
inputs, 68 lead to D inputs and 13 to ports. The tree stage inserted 2,905
of the cells and global routing 1,724, among them 262 of the 263 at the
output ports.

Scan links
----------

The split is taken where the launch and capture clock paths part.
A region is the tree below one clock gate (the four regional gates of
core_clk, the two link gates, the ring's own gates) or an ungated tree.

================================= ========= ============== ===========
Split                             All links Repaired links Delay cells
================================= ========= ============== ===========
same clock leaf buffer            7,808     0              0
two leaves below one gate or tree 2,135     234            247
two regions                       1,020     946            1,674
launched from a scan_in port      24        23             51
all                               10,987    1,203          1,972
================================= ========= ============== ===========

Medians of the repaired links, in ps. Skew is the capture clock's late
arrival less the launch clock's early one, with the pessimism credited
back above the common point. OCV is the part of that skew that the
derates add to the nominal skew.

====================== ================ ======= ==== ============= ==== ========== =====
Split                  Clock to output  SI hold Skew Nominal skew  OCV  Raw slack  Slack
====================== ================ ======= ==== ============= ==== ========== =====
two leaves, one gate   32.6             8.3     10.0 +0.6          10.1 +7.9       21.5
two regions            35.2             8.1     22.4 +1.2          22.8 -2.0       26.4
====================== ================ ======= ==== ============= ==== ========== =====

Unrepaired links on one leaf keep 20.9 ps (skew 0.5 ps). The tree is
balanced: nominal skew on a repaired link is about 1 ps. What the repairs
pay for is 5% OCV on clock paths that part early. Two regions share only
the trunk up to clock_trunk_spine (907 of the 946 links), so about 150 ps
on each side is derated, and the OCV term alone is 23 ps. Against a
clock-to-output of 35 ps, 8 ps of SI hold and 8 ps of uncertainty, that
leaves the link short. Within one region, 10 ps of OCV leaves the link at
+8 ps, under the 10 ps margin of the tree and global-route repairs. Most
cross-region links join the tracker and line-buffer regions (506) and the
ingress and tracker regions (173). The chains are stitched by location
after global placement, before the tree exists, so they cross regions and
leaves freely.

Functional D inputs
-------------------

Of the 827 endpoints, 711 are port registers launched from input ports
(tl_req_data 256, fab_fill_data 227, tl_req_hdr 93, ring_in_data 48,
fab_snp_addr 46, tl_req_be 26). Their -min input delay of 0 stands at the
mean clock arrival. The port registers are clocked about 14 ps after that
mean, and 5% OCV adds about 12 ps with no common path credited, so the raw
slack is -24 ps (705 of them below 0). The other 116 are register to
register, 110 of them across regions, with a raw slack of +18 ps and 7
below 0. They were repaired against the placement estimate at the tree
stage.

SRAM inputs
-----------

Both abstract models (fakeram7_64x256 and fakeregfile_64x64) ask 50 ps of
hold on every input, at every slew, and carry 10% derates as
typical-only views. The table gives each macro clock pin's late arrival
against the early arrival of the flops that launch into it, medians in ps.
These figures rest on the abstract models and are estimates.

================================== ========= ======= ====== ============ =========
Macro clock pin                    Endpoints Capture Launch Nominal skew Raw slack
================================== ========= ======= ====== ============ =========
u_line_buffer.u_half0 clk          132       186.0   165.4  -5.5         +6.3
u_line_buffer.u_half1 clk          113       192.7   165.6  +0.3         +8.1
u_ingress_queue.g_operand[0] wclk  68        137.8   134.0  -15.5        +0.7
u_ingress_queue.g_operand[1] wclk  61        143.5   134.4  -10.7        +2.7
u_ingress_queue.g_operand[2] wclk  63        145.8   135.1  -9.4         +11.4
u_ingress_queue.g_operand[3] wclk  64        150.4   135.3  -5.5         -13.0
u_ingress_queue.g_operand[4] wclk  58        151.7   133.8  -2.8         +12.9
u_ingress_queue.u_header wclk      65        152.6   134.0  -2.1         +12.2
u_cpl_queue.g_macro[0] wclk        39        202.1   164.3  +10.8        -1.4
u_cpl_queue.g_macro[2] wclk        59        201.6   168.3  +7.1         -26.4
================================== ========= ======= ====== ============ =========

Five more clock pins take one to seven endpoints each.

The taps are not the cause: each macro clock pin lies within 16 ps of its
launching flops (medians per pin). A register-to-macro path needs its
clock-to-output of 36 ps and its logic to cover 50 ps of hold, 8 ps of
uncertainty and 10 to 14 ps of derated skew.

Output ports
------------

The 183 port endpoints are tl_cpl_data (119), tl_cpl_hdr (61) and three
single ports. Their -min output delay of 0 stands at link_clk's mean
arrival, while the launching flops are clocked 7 ps before it, with 11 ps
of OCV and 8 ps of uncertainty against a clock-to-output of 31 ps. On the
routed database none is short without its cells (raw slack +13.4 ps, 25
under the 10 ps margin). These cells came in at global routing, on the
route estimate and before the clock trim moved the arrivals.

What would cut each class
-------------------------

* Scan: allocate chains by region, so that a chain crosses a region
  boundary once, and reorder each chain by clock leaf once the tree is
  built, before hold repair. No link on one leaf needed a cell, and the
  1,020 cross-region links, which hold 85% of the scan cells, would fall
  to a few dozen. Ordering by leaf would leave about one cross-leaf link
  per leaf (305 leaves) in place of 2,135.
* Port inputs: clock the port registers at or before the mean arrival,
  within the 30 ps of port skew that sign-off allows. The specification
  holds the -min input delay at 0 at most, so the budget itself stays.
* SRAM inputs: the 50 ps of hold comes from the abstract models. Real
  memory views would settle the class. Tapping the macro clocks earlier
  would trade hold for the macros' read setup, which was not measured here.
* Output ports: the cells were not needed on the routed design, so repair
  on the route estimate with a smaller margin at the ports, or repair them
  only after the trim.

Not run
-------

The sign-off command, the shift mode, the slow corner and release 2.0 were
not run. No chain was restitched and no macro clock was tapped anew, so the
gains above are estimates from the raw slacks. The raw slack keeps the
wire and driver load of the repaired link.
