Integration of sundowner_amo
============================

``sundowner_amo`` is one flat ASAP7 hard macro, placed eight times in the
processor, once for each host bridge. It abuts the transaction layer on its
south-west edge and reaches the fabric mesh stop across a channel on its
south-east edge. Ports, formats and protocols are defined in the interface
(Interface of sundowner_amo), and the structure behind them in the plan (Plan
of sundowner_amo). These notes give what the chip team needs to place, connect,
power and time the block.

Figures that come from the layout are those of release 2.0, the routed
database that a clean checkout of commit 44debe2 builds (tracker depth 24),
and of the views that ``make views`` built from it in the same checkout,
where every read-back passed. The sign-off verdict of release 2.0 is given
in the section Sign-off. Where a section gives figures of release 1.1 or 1.2
instead, it names that release. Each table names the run that gave it.
Figures that rest on the macros' typical-only views are estimates.

Release 2.0
-----------

Release 2.0 is implemented again from synthesis, with the issue order that
bounds the owned-line latency (plan, section Dispatch pacing and latency) in
the RTL and its registers on the scan chains. The outline, pins, macro
placement and power grid are held (runs, record Release 2.0). Release 1.2
was a functional ECO that copied the same issue order into the routed
database of release 1.1, and release 2.0 supersedes it. The views of
release 1.2 were built again by ``make views`` in a clean checkout of commit
81dcff9, and every read-back passed there too. For the top:

* Pins are unchanged, and so are the outline and the pin order. The LEF of
  release 2.0 equals that of release 1.2 byte for byte, and
  ``make lef-compare`` against release 1.2's LEF, run in the clean checkout
  of commit 44debe2, gives::

      lef_compare: pass, size 226.26 by 113.13, 1417 pins with 1837 shapes equal, supplies VDD VSS included

* The macro placements and the special nets of the power grid are identical
  in the two routed DEF files. The core_clk trunk follows the same plan, but
  its 13 buffers were legalized up to 4.2 um away from their release 1.2
  places, and the trim on the routed database sized several of them
  differently (``clock_trunk_linebuf_1`` is a BUFx4f in release 1.2 and a
  BUFx16f in release 2.0).
* The timing models move at every port that the read-back compares. The
  model's figures of release 1.2, then of release 2.0 (ps):

  ================ ================================ ====== ====== ====== ======
  Port             Arc                              Slow   Slow   Fast   Fast
                                                    1.2    2.0    1.2    2.0
  ================ ================================ ====== ====== ====== ======
  fab_own_valid    clock-to-output from core_clk    549.3  575.3  314.8  327.3
  fab_own_valid    shortest output from core_clk    470.7  491.4  272.1  278.4
  fab_wb_data[0]   clock-to-output from core_clk    482.1  506.1  272.7  287.1
  fab_wb_data[0]   shortest output from core_clk    404.6  433.1  233.7  246.5
  fab_own_ready    setup before core_clk            225.6  125.6  126.3   69.0
  fab_own_ready    hold after core_clk              203.2  213.9  135.9  140.0
  fab_fill_data[0] setup before core_clk            -93.0  -77.4  -55.0  -47.3
  fab_fill_data[0] hold after core_clk              225.9  206.3  151.2  141.9
  tl_cpl_valid     clock-to-output from link_clk    357.2  349.1  202.2  192.4
  tl_cpl_valid     shortest output from link_clk    303.4  295.6  176.8  168.2
  tl_req_credit    clock-to-output from link_clk    346.0  378.4  196.0  205.8
  tl_req_credit    shortest output from link_clk    297.8  333.9  172.1  180.5
  tl_req_valid     setup before link_clk             27.5   44.0   21.1   32.6
  tl_req_valid     hold after link_clk              134.1  127.6   92.1   87.0
  tl_req_data[0]   setup before link_clk            -37.8  -34.6  -27.6  -20.4
  tl_req_data[0]   hold after link_clk              153.2  147.5  108.8   98.9
  ring_out_valid   clock-to-output from ring_clk    224.4  273.4  120.6  145.6
  ring_out_valid   shortest output from ring_clk    192.0  231.8  104.0  126.9
  ring_in_valid    setup before ring_clk            331.5  331.1  313.2  310.5
  ring_in_valid    hold after ring_clk               22.8   23.9   24.4   27.6
  ================ ================================ ====== ====== ====== ======

  At the slow corner the setup of ``fab_own_ready`` falls by 100.0 ps, the
  clock-to-output of ``ring_out_valid`` grows by 49.0 ps and that of
  ``tl_req_credit`` by 32.4 ps, and the fabric outputs leave 20.7 to
  28.5 ps later. The top's budgets must be checked again against the views
  of release 2.0.

* Clock arrival at the sinks of each clock pin, slow corner (ps):

  ========= ============= ============= ===================== =====================
  Clock     Sinks 1.2     Sinks 2.0     Earliest, mean,       Earliest, mean,
                                        latest 1.2            latest 2.0
  ========= ============= ============= ===================== =====================
  core_clk  10,072        10,072        260.9, 318.0, 332.4   249.6, 307.6, 324.0
  link_clk  703           703           189.6, 233.6, 240.3   182.8, 226.6, 233.8
  ring_clk  279           279           47.7, 120.2, 148.7    52.2, 126.5, 151.0
  ========= ============= ============= ===================== =====================

  The sink counts are equal. The 29 registers that release 1.2's ECO added
  were on no scan chain there and are on the chains in release 2.0. At the
  fast corner core_clk's latest arrival moves from 208.0 to 202.6 ps.

Outline
-------

The block is a rectangle of 226.26 by 113.13 um (core 224.1 by 111.0 um) at
tracker depth 24, with the south edge long. The outline has been fixed since
RTL freeze. In release 2.0 it holds 11 SRAM macros and 61,221 standard cells
after routing (fillers and taps not counted), of which 3,762 are hold delay
cells. The two 64x256 line-buffer macros are stacked at the east edge, and
the nine 64x64 macros stand in the west half. ``TRACKER_DEPTH`` is 24, and
the ID register reports it.

Views
-----

``make views`` builds every view from the routed database of one checkout, and
reads each one back before it ends.

======================================= ======================================
View                                    Content and source
======================================= ======================================
``sundowner_amo.gds``                   full layout, the routed database
                                        merged with the kit's cell layouts,
                                        the macros as empty cells
``sundowner_amo.lef``                   abstract with the outline, signal
                                        pins on M3 and M5, the 211 VDD and 211
                                        VSS straps on M9 as supply pins, and
                                        obstructions over the outline on M1
                                        to M8
``sundowner_amo_CORNER.lib``            one timing model at each of the slow,
                                        typical and fast corners, each
                                        written by a tool run with only that
                                        corner loaded, with that corner's
                                        SPEF, from constraints that name no
                                        driving cell
``sundowner_amo.v``                     the routed netlist, with scan flops
                                        and stitched chains
``sundowner_amo_CORNER.spef``           extracted parasitics at each corner
``sundowner_amo_MODE.sdc``              the constraints of ``func`` and
                                        ``shift``, with the port budgets
                                        resolved on the routed clock tree
``sundowner_amo.pin_order.tcl``         pin order of each edge, generated
                                        from the port tables of the interface
``sundowner_amo.pins.tcl``              the placed pins, layer and centre of
                                        each
``sundowner_amo.clock_regions.rst``     insertion delay and skew of each
                                        region at the slow corner
``sundowner_amo_CORNER.clock_pins.rst`` arrival at the sinks of each clock
                                        pin at that corner
======================================= ======================================

M8 is obstructed as well as the signal layers because its straps, on a
0.54 um pitch, fill the layer. M9 carries nothing but the supply pins and is
left open. The kit's extraction rules hold one process corner. The three
SPEF files therefore carry the same parasitics, and they differ only in name
so that a top reads one for each of its corners.

The read-back (``make views-readback``) fails the views target when a view
cannot be read or disagrees with another:

* The LEF and each corner's Liberty are read in the layout tool with a
  one-instance wrapper built from the interface's ports. Every port must be a
  LEF pin on its edge in the interface's order, with its direction in the
  Liberty, and the pin file must place it where the LEF has it.
* The model's longest and shortest clock-to-output, setup and hold at ten
  ports are compared with the routed block's own timing at the same corner
  (table below). A difference above 5 ps fails. On the database of release
  2.0 the largest is 0.2 ps.
* KLayout reads the GDS. Its outline must be the LEF's, and every pin label
  must stand on its LEF pin, with a pin shape under every LEF pin shape.
* The netlist, the slow SPEF and each mode's SDC are read alone in the layout
  tool with the kit's cells. No constraint may name an object that the
  netlist lacks, and the worst setup and hold slack at the slow corner must
  come within 1 ps of the routed database's under the same SDC. On the
  database of release 2.0 both agree within 0.1 ps in each mode, at
  +83.3 ps of setup and +30.7 ps of hold in ``func``.

The SDC views set the port budgets from the clock arrival at named port
registers inside the block, and therefore serve timing of the netlist. A top
timed with the Liberty views sets its own budgets at the pins.

``make views-readback-test`` runs the read-back on a LEF with the pin
``fab_own_ready`` removed, on the slow Liberty read as the fast one, and on
the ``func`` SDC with one more line that names a register the netlist lacks.
It passes only when the layout tool's and KLayout's read-back both fail on
the LEF, the model comparison fails on the Liberty, and the netlist
read-back fails on the SDC.

Placement of the copies
-----------------------

The neighbours froze their pins for the block in R0, with the wide
interfaces on the south edge. MX and R180 move those interfaces to the north
edge and suit only a bridge whose neighbours lie north of the block. MY and
R180 reverse the bit order along the edge and suit only a bridge whose
transaction layer and mesh stop are mirrored with it. A rotation by 90
degrees turns the rows and the M9 straps, and is not allowed.

The M9 straps run north to south, 0.46 um wide, with a VDD and a VSS strap
in every 1.06 um of pitch. Measured from the west edge of the placed block,
the west edges of the VSS straps lie at 1.45 um plus multiples of the pitch
and those of VDD at 1.98 um in R0 and MX. In MY and R180 the VDD straps lie
at 1.22 um and VSS at 1.75 um. The two nets alternate at exactly half the
pitch, so a mirrored copy moved 0.30 um to the west, modulo the pitch,
has both nets on the strap positions of an R0 copy.

The drop analysis feeds each rail at bump sites on a 50 um square pattern,
with the VSS sites offset by 25 um in both directions, and it connects each
site to every strap of its rail under a 16 um pad. In the block's own
coordinates the VDD sites are at 12.5 um plus multiples of 50 um in both x
and y. A copy sees the same feed when its lower-left corner stands at these
offsets from any VDD bump of the processor, modulo 50 um:

=========== ======================= ============ ============ =================
Orientation Wide interfaces         x offset     y offset     M9 straps against
                                                              an R0 copy
=========== ======================= ============ ============ =================
R0          south, as frozen        -12.5 um     -12.5 um     same
MX          north, as frozen        -12.5 um     -0.63 um     same
MY          south, reversed         -13.76 um    -12.5 um     0.10 um east
R180        north, reversed         -13.76 um    -0.63 um     0.10 um east
=========== ======================= ============ ============ =================

Eight R0 copies placed on a pitch of a whole multiple of 50 um (250 um
across, for instance) all keep the analysed feed. The last column compares
the straps of a copy at these offsets with those of an R0 copy, both taken
against the bump pattern. The strap positions above come from the LEF that
``make views`` writes from the database of release 2.0, and they will change
if the grid changes. The offsets depend only on the outline and the bump
pattern.

Pins
----

Signal pins are on M3 and M5. Every bus keeps the bit order of the
neighbour's frozen pins.

======= ================================================================
Edge    Order from west to east
======= ================================================================
south   tl_cpl group (``tl_cpl_valid``, ``tl_cpl_hdr``, ``tl_cpl_data``,
        ``tl_cpl_credit``), ``tl_ready``, ``tl_req_credit``, ``link_clk``,
        ``link_rst_n``, tl_req group (``tl_req_valid``, ``tl_req_hdr``,
        ``tl_req_be``, ``tl_req_data``), then ``core_clk`` and
        ``core_rst_n`` at the middle, then fab_own, fab_snp, fab_fill
        and fab_wb
north   ``scan_in`` and ``scan_out`` of chains 0 to 11 in pairs, the ring
        ports with ``ring_clk``, ``ring_rst_n`` and ``ring_station`` at the
        middle, then ``scan_en`` and the pairs of chains 12 to 23
======= ================================================================

======== ===== ===============================================
Group    Pins  Neighbour and budget outside the block
======== ===== ===============================================
tl\_     581   transaction layer, abutting, 400 ps
fab\_    678   fabric mesh stop, across a channel, 600 ps
ring\_   101   register ring, 5 ns
scan     49    scan access, 4 ns in shift
======== ===== ===============================================

Budgets count from the mean clock arrival at the block's port registers. Every
port is registered inside the block, and every data pin goes straight into a
flop. Four valid and ready inputs pass one or two gates first:

================== =========================================================
Pin                What the neighbour sees
================== =========================================================
``fab_own_ready``  one OR into the load enable of the ownership pin register
``fab_wb_ready``   one OR into the load enable of the writeback pin register
                   and queue, and one AND into a flop
``tl_req_valid``   one OR into the enable of the clock gate of the request
                   data registers, timed as a clock-gating setup check
``ring_in_valid``  directly into the enable of the clock gate of the frame
                   register, timed as a clock-gating setup check
================== =========================================================

The sign-off timing of releases 1.1 and 1.2 met the port budget on each of
these paths, so the neighbour times the pins as ordinary registered inputs.
The ready pins decide the pin register's load at the transfer edge, which a
full-rate valid/ready channel needs. The Liberty view carries the setup of
each of them.

The read-back gives these figures at the pins, counted from the clock edge
at the block's clock pin, with the clock's uncertainty included. They are
the routed block's own figures in the read-back of release 2.0's database. A
setup may be negative and a hold positive, because the capture flop is
clocked after the pin. The Liberty models give the same figures within
0.2 ps.

====================== ========= ======================== ========================
Pin                    Direction Slow: setup or longest   Fast: hold or shortest
                                 clock-to-output          clock-to-output
====================== ========= ======================== ========================
``fab_own_valid``      out       575.3 ps                 278.4 ps
``fab_wb_data[0]``     out       505.9 ps                 246.5 ps
``fab_own_ready``      in        125.6 ps                 140.0 ps
``fab_fill_data[0]``   in        -77.4 ps                 141.9 ps
``tl_cpl_valid``       out       348.9 ps                 168.4 ps
``tl_req_credit``      out       378.2 ps                 180.6 ps
``tl_req_valid``       in        43.9 ps                  87.0 ps
``tl_req_data[0]``     in        -34.6 ps                 98.9 ps
``ring_out_valid``     out       273.3 ps                 127.0 ps
``ring_in_valid``      in        331.1 ps                 27.6 ps
====================== ========= ======================== ========================

A top that uses the Liberty views must propagate its clocks, because the
model's clock tree delay counts only then. It must also apply its 5% OCV
derate to the block's cell, because the model's output arcs carry none.
Without the derate the model's outputs come out 6 to 25 ps early on the
longest path and 5 to 23 ps late on the shortest (the read-back of the
release 1.0 database, run once without the derate and not again since),
which hides that much of the neighbours' setup and hold.

Supply
------

VDD and VSS are the block's vertical M9 straps, which are its supply pins. M8
carries the horizontal straps inside the block, and signals use M2 to M7
(M1 only inside the cells and in the vias down to their pins).
The M9 straps cover 87% of the layer over the whole block, macros included.

M9 is the kit's top metal, so within the block's footprint the processor's
grid is the block's own M9, fed from bumps that land on the straps. The
block's limit of 3% on each rail therefore covers the whole on-die path from
bump to cell, and the drop of the bumps, the package and the processor's
grid outside the footprint must be budgeted at the processor level on top of
it. The processor must feed the straps at the pattern of the section above or
finer. The analysis uses the workload's activity, 2.0 mW for each 64x256
macro and 1.2 mW for each 64x64 macro.

===================================== ================== =========================
Analysis                              VDD                VSS
===================================== ================== =========================
sign-off ir, macro power from their   1.49% (10.4 mV)    2.68% (18.8 mV)
Liberty and the specification
the project's drop check, macros at   1.68% (11.8 mV)    2.96% (20.7 mV)
exactly 2.0 and 1.2 mW
limit                                 3%                 3%
===================================== ================== =========================

The sign-off figures are those of the ir step of the whole sign-off run of
commit 04c564f. The worst VDD point is a 64x64 macro of the ingress queues,
near (87, 43) um, and the worst VSS point a 64x64 macro of the completion
queue at the west edge, near (5, 46) um. The project's drop check reads higher because it
takes the platform's wire resistance per unit length, where the sign-off
analysis takes the kit's resistance per square. In the project's checks
after that run, on the activity of its routed netlist, it passed with
2.96% on VSS.

The block's share of the drop is therefore 1.49% on VDD and 2.68% on VSS.
Where the processor holds the whole on-die path to 3% a rail, 1.51% on VDD
and 0.32% on VSS are left for its grid outside the footprint.

Clocks
------

========= =========== ====================================== ===================
Clock     Frequency   Entry                                  Insertion, skew
========= =========== ====================================== ===================
core_clk  800 MHz     south edge, middle, from the fabric    at most 350 ps,
                      PLL                                    80 ps
link_clk  1.0 GHz     south edge, in the tl\_ group, from    at most 350 ps,
                      the CXL link PLL                       80 ps
ring_clk  100 MHz     north edge                             small tree
========= =========== ====================================== ===================

The three clocks are asynchronous to each other, and the block synchronizes
every signal between them. In ``shift`` all three pins run at 100 MHz.

To balance its own tree against the block, the top takes the arrival at the
block's sinks after each clock pin. These figures come from the views step
on the database of release 2.0, rising edge with 5% OCV and extracted wires,
with no driving cell at the pin:

========= ===== ============================ ============================ ============================
Clock     Sinks Slow: earliest, mean, latest Typical                      Fast
========= ===== ============================ ============================ ============================
core_clk  10072 249.6, 307.6, 324.0 ps       188.5, 233.3, 246.4 ps       153.7, 192.0, 202.6 ps
link_clk  703   182.8, 226.6, 233.8 ps       134.6, 167.4, 174.8 ps       107.8, 134.7, 141.4 ps
ring_clk  279   52.2, 126.5, 151.0 ps        41.1, 96.6, 115.0 ps         34.7, 79.9, 95.0 ps
========= ===== ============================ ============================ ============================

The sinks are the clock pins of flops and macros, a two-clock macro counting
under both of its clocks. Each Liberty view also carries the clock tree delay
of its clock pins (for core_clk, rising, at the first input slew of the table,
262.7 to 304.8 ps at the slow corner and 161.8 to 191.9 ps at the fast one).

The region table, which is the figure held against the limits, is measured
with the driving buffer of the functional constraints (BUFx4) at the pin. It
is the table that ``make views`` writes from the database of release 2.0:

========= ======== ===== =========== ========= ========
Clock     Region   Sinks Earliest ps Latest ps Skew ps
========= ======== ===== =========== ========= ========
core_clk  INGRESS  313   267.7       317.4     49.7
core_clk  TRACKER  6020  263.9       327.7     63.8
core_clk  LINEBUF  3332  256.2       320.4     64.2
core_clk  CPL      94    275.5       331.7     56.3
core_clk  ungated  313   255.9       314.2     58.3
core_clk  all      10072 255.9       331.7     75.8
link_clk  all      703   202.4       256.6     54.1
========= ======== ===== =========== ========= ========

Both clocks meet both limits. core_clk reaches 331.7 ps of insertion
against 350 ps and 75.8 ps of skew against 80 ps, leaving 18.3 ps and
4.2 ps. link_clk reaches 256.6 ps and 54.1 ps. The branches are trimmed on the
routed database (runs, records Clock trim on the routed database and Release
2.0). With no driving cell at the pin, the core_clk sinks of the slow column
above spread over 74.4 ps.

core_clk feeds four regional clock gates below a planned trunk, and 96.9% of
its flops sit behind a gate (``check-gating`` on the routed netlist of
release 1.1).

Power
-----

Power is taken from the testbench's workload run (``+test=workload``) on the
routed netlist of commit 04c564f, at the typical corner with extracted wires,
in the project's checks after the whole sign-off run. The run completes 1,458 requests, and the testbench marks its
full-load window (2,920 to 5,505 ns) and its idle window (6,182 to 8,182 ns).

=============================== ============= ==========
Window                          Standard      Macros
                                cells
=============================== ============= ==========
full load                       23.04 mW      ..
idle                            2.14 mW       ..
idle against full load          9.3%
=============================== ============= ==========

These are the figures of ``check-power`` on that netlist, whose limit of 15%
applies to the standard cells. The macro columns were not taken on this netlist. The sign-off
command's own power check on the same workload gives 63.3 mW for the whole
block (runs, record Closure: DRC, clock skew and the own checks), and
51.9 mW of it in the macros in the run of release 1.0. The macro figures are the internal power of the macros' typical-only
Liberty views and are estimates. The drop analysis replaces them with the specification's 14.8 mW.

Resets
------

``core_rst_n``, ``link_rst_n`` and ``ring_rst_n`` are active low, asserted
asynchronously and released synchronously inside the block. They may be
asserted and released in any order and at any time, alone or together, and
each must be held low for at least the interface's 100 ns (section Resets).
Every reset clears one side of a ring crossing, so ring_clk sets the length
that the block needs.

============ ============================================ ======== ========
Reset        Clocks it clears                             Needed   Required
============ ============================================ ======== ========
core_rst_n   core, link (queue sides), ring (side of the  50 ns    100 ns
             core crossing)
link_rst_n   link, core (queue sides), ring (side of the  50 ns    100 ns
             link crossing)
ring_rst_n   ring, core and link (sides of the ring       50 ns    100 ns
             crossings, counters)
together     all three                                    50 ns    100 ns
============ ============================================ ======== ========

A reset must reach the fifth edge of every clock that it clears, and five
ring_clk periods make the 50 ns.

After a pin rises, each port takes transfers from the eighth edge of its
clock, and ``tl_ready`` is high at most 20 ring_clk cycles after the last
reset pin rises. In ``shift`` all three are held inactive.

Transaction layer:

* While ``tl_ready`` is 0 the block ignores ``tl_req_valid`` and
  ``tl_cpl_credit``, returns no credit and sends no completion.
* When ``tl_ready`` falls, the transaction layer must clear its request credits
  and its record of completion credits and stop sending.
* When ``tl_ready`` rises, the block returns 64 request credits, and the
  transaction layer grants its full completion credit count again, never more
  than 64 unspent, against a block count that starts at 0.
* ``tl_cpl_hdr`` and ``tl_cpl_data`` are not reset and are unknown until the
  first completion, while ``tl_cpl_valid`` is 0.
* Requests dropped by a link or core reset get no completion.
* The two beats of a line write are sent one after the other, with no other
  request between them.

Fabric:

* While the core domain is in reset, ``fab_own_valid``, ``fab_wb_valid``,
  ``fab_fill_ready`` and ``fab_snp_ready`` are 0.
* When ``core_rst_n`` is asserted, the fabric must drop its record of this
  block's lines and its fills in flight. The reset must therefore reach the
  mesh stop as well as the block.
* The fabric sends no fill for an entry that has no ownership request
  outstanding, handles transfers in the order taken at the pins (a writeback
  beat before an ownership request taken in the same cycle), and takes
  writeback beats without waiting for a snoop or fill to be taken.
* A link reset alone leaves the fabric channels running.

Ring:

* ``ring_out_valid`` is 0 while the ring domain is in reset, and frames that
  reach the station during that time are lost. ``ring_out_data`` is not reset
  and is unknown until the first frame leaves.
* After a ring reset STATUS and the counters read 0 until the first copy from
  the core domain arrives.
* ``ring_station[2:0]`` is a strap that gives each of the eight instances its
  own ring address, 0 to 7. It must not change while ``ring_rst_n`` or
  ``core_rst_n`` is high. It is reported in the ID register and in the
  completer field of every completion.

Scan
----

``scan_en``, ``scan_in[23:0]`` and ``scan_out[23:0]`` are on the north edge.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, each chain lies in one
clock domain, and no chain holds more than 500 flops. The lengths are those of
the scan report of release 2.0's database:

========= ======================= ==============
Clock     Chains                  Flops a chain
========= ======================= ==============
link_clk  0, 1                    344
core_clk  2 to 10, 12 to 23 (21)  478 or 479
ring_clk  11                      273
========= ======================= ==============

In ``shift``, ``scan_en`` is 1, the resets are inactive, and all three clocks
run at 100 MHz. The port registers are on the chains, so the block's outputs
carry chain data while ``scan_en`` is 1, and the neighbours must ignore them
then. The flops inside the reset synchronizers are on no chain.

Sign-off
--------

Release 2.0 is not signed off. Its whole sign-off run, from a clean
checkout of commit 44debe2, passed 24 checks and all ten goals, with setup
+94.6 ps at SS and hold +10.9 ps at FF, but the timing audit of the func
mode at SS had not finished after its time-out, so the checks clocks, sdc,
constrained and exceptions have no verdict (runs, record Release 2.0). The
project's own checks all passed on that database: the owned-line latency is
10 cycles, and the drop 1.69% on VDD and 2.98% on VSS. Until the audit
passes, the top should take release 2.0's views as candidates and keep
release 1.2's, which are signed off, as the reference.

Release 1.1 is signed off at commit 04c564f and release 1.2 at commit
0ea29de: for each, a whole sign-off run ended SIGNOFF PASS and the project's
own checks passed after it. A ``--release`` run, which allows no open item,
passed on each database too (for release 1.2 at commit 81dcff9, runs, record
Release 1.2 sign-off, section Release run). The DRC deck runs on 56 of the
die's 276 windows. Two other draws of 56 passed alone on each database, and
rule V0.M1.AUX.3 passes over the whole die in the project's own check.
Measured from the design's events, the owned-line latency of release 1.1 is
11 cycles against the bound of 10, and that of release 1.2 is 10 (the
interface and the plan give the conditions under which the bound holds).

The worst hold slack inside the block is +7.6 ps at the fast corner in
release 1.2 (+5.3 ps in release 1.1), from the block's own sign-off run with
its port budgets. A top that times the block flat, with its netlist and
parasitics, can read hold inside it a few picoseconds worse, because the
top's own clock arrival and slews at the pins replace the budgets. That
margin is left for it, and flat hold timing at the top is not judged here.

These are not judged by the block:

* Current density in the straps and bumps, and electromigration.
* The share of the drop at the processor level, above the block's 3%.
* The Liberty model's agreement with the routed block at ports beyond the
  ten of the read-back, and on paths under exceptions that name
  ``-through`` or ``-to``, which the model leaves out.
* The GDS beyond its outline, pins and labels. The macros are empty cells in
  it, and LVS of the block runs on the routed database, not on the abstract.
* Timing outside the port budgets, and clock jitter beyond the stated
  uncertainty.
* The delivery of ``core_rst_n`` to the fabric, and the recovery of requests
  that a reset drops.
* That the eight ``ring_station`` straps differ.
* The fabric's coherence beyond the messages and races stated in the
  interface.
