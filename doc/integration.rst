Integration of sundowner_amo
============================

``sundowner_amo`` is one flat ASAP7 hard macro, placed eight times in the
processor, once for each host bridge. It abuts the transaction layer on its
south-west edge and reaches the fabric mesh stop across a channel on its
south-east edge. Ports, formats and protocols are defined in the interface
(Interface of sundowner_amo), and the structure behind them in the plan (Plan
of sundowner_amo). These notes give what the chip team needs to place, connect,
power and time the block.

Figures that come from the layout are those of release 2.1, the routed
database that a clean checkout of commit d102e71 builds (tracker depth 24),
and of the views that ``make views`` built from it in the same checkout,
where every read-back passed. The sign-off verdict of release 2.1 is given
in the section Sign-off. Where a section gives figures of an earlier release
instead, it names that release. Each table names the run that gave it.
Figures that rest on the macros' typical-only views are estimates.

Release 2.1
-----------

Release 2.1 mends three faults of the tracker that the ports showed (design
review, T1 to T3) and is implemented again from synthesis with the outline,
pins, macro placement and core_clk trunk of release 2.0 (runs, record
Release 2.1). For the top:

* At the fabric ports the block now keeps these rules of the interface. A
  line that an operation has changed is given up only with its data, also
  when a SNOOP_ACK crossed its give-up. A snoop is looked up once, when it
  reaches the tracker, and no ownership request leaves while the SNOOP_ACK
  of a line not held waits for the writeback channel, so a request for that
  line follows its answer. A line asked for again after a snoop took it
  carries its head waiter's kind in ``fab_own_op``.
* ``ring_station`` must not change while ``ring_rst_n`` or ``core_rst_n``
  is high, since the completion unit writes it into every completion header
  in the core domain.
* Pins, outline and pin order are unchanged. The LEF of release 2.1 equals
  that of release 2.0 byte for byte (SHA-256 38e5502a in both).
* The core's M8 straps cross the completion queue's three macros, and those
  macros take via stacks of the strap's whole width (section Supply). The
  rest of the grid and the macro placement are those of release 2.0.
* The timing models move at every port that the read-back compares. The
  model's figures of release 2.0, then of release 2.1 (ps):

  ================ ================================ ====== ====== ====== ======
  Port             Arc                              Slow   Slow   Fast   Fast
                                                    2.0    2.1    2.0    2.1
  ================ ================================ ====== ====== ====== ======
  fab_own_valid    clock-to-output from core_clk    575.3  530.0  327.3  306.9
  fab_own_valid    shortest output from core_clk    491.4  446.4  278.4  261.2
  fab_wb_data[0]   clock-to-output from core_clk    506.1  517.9  287.1  297.8
  fab_wb_data[0]   shortest output from core_clk    433.1  440.1  246.5  255.5
  fab_own_ready    setup before core_clk            125.6   95.4   69.0   54.9
  fab_own_ready    hold after core_clk              213.9  232.4  140.0  158.7
  fab_fill_data[0] setup before core_clk            -77.4  -92.5  -47.3  -61.8
  fab_fill_data[0] hold after core_clk              206.3  225.5  141.9  159.8
  tl_cpl_valid     clock-to-output from link_clk    349.1  312.6  192.4  175.5
  tl_cpl_valid     shortest output from link_clk    295.6  266.3  168.2  153.5
  tl_req_credit    clock-to-output from link_clk    378.4  316.2  205.8  173.1
  tl_req_credit    shortest output from link_clk    333.9  269.9  180.5  151.7
  tl_req_valid     setup before link_clk             44.0   24.4   32.6   22.5
  tl_req_valid     hold after link_clk              127.6  141.3   87.0   90.7
  tl_req_data[0]   setup before link_clk            -34.6  -14.6  -20.4   -9.4
  tl_req_data[0]   hold after link_clk              147.5  121.8   98.9   86.9
  ring_out_valid   clock-to-output from ring_clk    273.4  227.7  145.6  121.6
  ring_out_valid   shortest output from ring_clk    231.8  192.8  126.9  106.3
  ring_in_valid    setup before ring_clk            331.1  329.0  310.5  310.5
  ring_in_valid    hold after ring_clk               23.9   26.2   27.6   27.4
  ================ ================================ ====== ====== ====== ======

  At the slow corner the hold of ``fab_fill_data[0]`` grows by 19.2 ps and
  that of ``fab_own_ready`` by 18.5 ps, while the clock-to-output of
  ``fab_own_valid`` falls by 45.3 ps and that of ``tl_req_credit`` by
  62.2 ps. The top's budgets must be checked again against the views of
  release 2.1.

* Clock arrival at the sinks of each clock pin, slow corner (ps):

  ========= ============= ============= ===================== =====================
  Clock     Sinks 2.0     Sinks 2.1     Earliest, mean,       Earliest, mean,
                                        latest 2.0            latest 2.1
  ========= ============= ============= ===================== =====================
  core_clk  10,072        10,082        249.6, 307.6, 324.0   272.7, 329.4, 337.8
  link_clk  703           703           182.8, 226.6, 233.8   165.7, 208.6, 213.6
  ring_clk  279           279           52.2, 126.5, 151.0    51.3, 120.2, 148.2
  ========= ============= ============= ===================== =====================

  The ten more core_clk sinks are the tracker's answer count and the
  writeback table bits of the snoop. core_clk arrives about 22 ps later,
  because the trunk's branch to the tracker's gate came to 61.7 um and took
  a repeater, which the trunk adds every 60 um, and the other regions were
  balanced to it. At the fast corner core_clk's latest arrival moves from
  202.6 to 214.1 ps.

Outline
-------

The block is a rectangle of 226.26 by 113.13 um (core 224.1 by 111.0 um) at
tracker depth 24, with the south edge long. The outline has been fixed since
RTL freeze. In release 2.1 it holds 11 SRAM macros and 60,447 standard cells
after routing (fillers and taps not counted), of which 2,791 are hold delay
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
  2.1 the largest is 1.0 ps.
* KLayout reads the GDS. Its outline must be the LEF's, and every pin label
  must stand on its LEF pin, with a pin shape under every LEF pin shape.
* The netlist, the slow SPEF and each mode's SDC are read alone in the layout
  tool with the kit's cells. No constraint may name an object that the
  netlist lacks, and the worst setup and hold slack at the slow corner must
  come within 1 ps of the routed database's under the same SDC. On the
  database of release 2.1 both agree within 0.1 ps in each mode, at
  +75.8 ps of setup and +25.4 ps of hold in ``func``.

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
``make views`` writes from the database of release 2.1, and they will change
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

The sign-off timing of releases 1.1 to 2.1 met the port budget on each of
these paths, so the neighbour times the pins as ordinary registered inputs.
The ready pins decide the pin register's load at the transfer edge, which a
full-rate valid/ready channel needs. The Liberty view carries the setup of
each of them.

The read-back gives these figures at the pins, counted from the clock edge
at the block's clock pin, with the clock's uncertainty included. They are
the routed block's own figures in the read-back of release 2.1's database. A
setup may be negative and a hold positive, because the capture flop is
clocked after the pin. The Liberty models give the same figures within
1.0 ps.

====================== ========= ======================== ========================
Pin                    Direction Slow: setup or longest   Fast: hold or shortest
                                 clock-to-output          clock-to-output
====================== ========= ======================== ========================
``fab_own_valid``      out       530.2 ps                 262.0 ps
``fab_wb_data[0]``     out       517.9 ps                 255.5 ps
``fab_own_ready``      in        95.4 ps                  158.7 ps
``fab_fill_data[0]``   in        -92.5 ps                 159.8 ps
``tl_cpl_valid``       out       312.5 ps                 153.5 ps
``tl_req_credit``      out       316.1 ps                 151.7 ps
``tl_req_valid``       in        24.4 ps                  90.7 ps
``tl_req_data[0]``     in        -14.6 ps                 86.9 ps
``ring_out_valid``     out       227.5 ps                 106.3 ps
``ring_in_valid``      in        329.0 ps                 27.4 ps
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
M8 straps stop at the macros' edges, except over the three completion-queue
macros at the west edge, the farthest from the VSS bumps, which they cross
on their own tracks, cut around the other net's via stacks.

M9 is the kit's top metal, so within the block's footprint the processor's
grid is the block's own M9, fed from bumps that land on the straps. The
block's limit of 3% on each rail therefore covers the whole on-die path from
bump to cell, and the drop of the bumps, the package and the processor's
grid outside the footprint must be budgeted at the processor level on top of
it. The processor must feed the straps at the pattern of the section above or
finer. The analysis runs at SS, 0.63 V, with the workload's activity, 2.0 mW
for each 64x256 macro and 1.2 mW for each 64x64 macro.

===================================== ================== =========================
Analysis at SS, 0.63 V                VDD                VSS
===================================== ================== =========================
sign-off ir, macro power from their   1.83% (11.5 mV)    2.27% (14.3 mV)
Liberty and the specification
the project's drop check, macros at   2.07% (13.0 mV)    2.58% (16.2 mV)
exactly 2.0 and 1.2 mW
limit                                 3%                 3%
===================================== ================== =========================

Both rows come from the clean-checkout sign-off run of release 2.1 and the
project's checks after it (runs, record Release 2.1). The worst points of
the sign-off analysis are 64x64 macros of the ingress queues: for VDD near
(87, 43) um and for VSS near (58, 43) um. The project's drop check reads
differently because it takes the platform's wire resistance, with M8 and M9
from the extraction rules, where the sign-off analysis takes the kit's
resistance per square.

The block's share of the drop is therefore 1.83% on VDD and 2.27% on VSS.
Where the processor holds the whole on-die path to 3% a rail, 1.17% on VDD
and 0.73% on VSS are left for its grid outside the footprint.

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
on the database of release 2.1, rising edge with 5% OCV and extracted wires,
with no driving cell at the pin:

========= ===== ============================ ============================ ============================
Clock     Sinks Slow: earliest, mean, latest Typical                      Fast
========= ===== ============================ ============================ ============================
core_clk  10082 272.7, 329.4, 337.8 ps       206.8, 250.3, 257.5 ps       169.3, 206.5, 214.1 ps
link_clk  703   165.7, 208.6, 213.6 ps       122.6, 154.1, 162.1 ps       98.2, 124.5, 133.2 ps
ring_clk  279   51.3, 120.2, 148.2 ps        39.4, 90.0, 111.0 ps         32.6, 73.2, 90.4 ps
========= ===== ============================ ============================ ============================

The sinks are the clock pins of flops and macros, a two-clock macro counting
under both of its clocks. Each Liberty view also carries the clock tree delay
of its clock pins (for core_clk, rising, at the first input slew of the table,
287.1 to 321.7 ps at the slow corner and 178.2 to 203.9 ps at the fast one).

The region table, which is the figure held against the limits, is measured
with the driving buffer of the functional constraints (BUFx4) at the pin. It
is the table that ``make views`` writes from the database of release 2.1:

========= ======== ===== =========== ========= ========
Clock     Region   Sinks Earliest ps Latest ps Skew ps
========= ======== ===== =========== ========= ========
core_clk  INGRESS  313   292.3       346.2     53.9
core_clk  TRACKER  6029  287.2       348.0     60.8
core_clk  LINEBUF  3333  281.2       348.1     66.9
core_clk  CPL      94    280.7       342.8     62.1
core_clk  ungated  313   281.4       341.9     60.5
core_clk  all      10082 280.7       348.1     67.3
link_clk  all      703   183.7       234.5     50.8
========= ======== ===== =========== ========= ========

Both clocks meet both limits. core_clk reaches 348.1 ps of insertion
against 350 ps and 67.3 ps of skew against 80 ps, leaving 1.9 ps and
12.7 ps. The trunk's branch to the tracker's gate takes a repeater (section
Release 2.1), and the other regions are balanced to it. link_clk reaches
234.5 ps and 50.8 ps. The branches are trimmed on the routed database (runs,
records Clock trim on the routed database and Release 2.1). With no driving
cell at the pin, the core_clk sinks of the slow column above spread over
65.1 ps.

core_clk feeds four regional clock gates below a planned trunk, and 96.9% of
its flops sit behind a gate (``check-gating`` on the routed netlist of
release 1.1).

Power
-----

Power is taken from the testbench's workload run (``+test=workload``) on the
routed netlist of release 2.1, at SS, 0.63 V, with extracted wires, in the
project's checks after the whole sign-off run (runs, record Release 2.1).
The run completes 1,458 requests, and the testbench marks its full-load
window (2,944 to 5,299 ns) and its idle window (5,972 to 7,972 ns).

=============================== ============= ==========
Window at SS                    Standard      Macros
                                cells
=============================== ============= ==========
full load                       20.47 mW      49.42 mW
idle                            2.88 mW       25.63 mW
idle against full load          14.0%
=============================== ============= ==========

These are the figures of ``check-power`` on that netlist, whose limit of 15%
applies to the standard cells. The sign-off command's own power check on
the same workload at SS gives
62.02 mW for the whole block, 51.71 mW of it in the macros. The macro
figures are the internal power of the macros' typical-only Liberty views and
are estimates. The drop analysis replaces them with the specification's
14.8 mW.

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
the scan report of release 2.1's database:

========= ======================= ==============
Clock     Chains                  Flops a chain
========= ======================= ==============
link_clk  0, 1                    344
core_clk  2 to 10, 12 to 23 (21)  479 or 480
ring_clk  11                      273
========= ======================= ==============

In ``shift``, ``scan_en`` is 1, the resets are inactive, and all three clocks
run at 100 MHz. The port registers are on the chains, so the block's outputs
carry chain data while ``scan_en`` is 1, and the neighbours must ignore them
then. The flops inside the reset synchronizers are on no chain.

Sign-off
--------

Release 2.1 is not signed off. Its whole sign-off run, from a clean checkout
of commit 0a959dd, ended ``SIGNOFF OPEN sundowner_amo (not signed off): 27
passed; open: goals`` (runs, record Release 2.1). Every check passed, the
timing audit of both modes included, with setup +89.6 ps at SS and hold +8.3
ps at FF, and so did nine of the ten goals; the goal ``cold_rate_pct`` (84.5
against at least 85) is open and stands in ``signoff/pending``, and the
release run was not run. The project's own checks all passed on that
database: the owned-line latency is 10 cycles, the drop at SS 2.07% on VDD
and 2.58% on VSS, and the idle cell power 14.0% of full load at SS. Releases
2.0, 1.2 and 1.1 carry the tracker faults that release 2.1 mends (design
review, section Tracker faults found after release 2.0), so their views
should no longer be used.

The DRC deck runs on 56 of the die's 276 windows, and rule V0.M1.AUX.3
passes over the whole die in the project's own check. Measured from the
design's events, the owned-line latency is 10 cycles against the bound of
10 (the interface and the plan give the conditions under which the bound
holds).

The worst hold slack inside the block is +8.3 ps at the fast corner in
release 2.1, from the block's own sign-off run with its port budgets. A top
that times the block flat, with its netlist and parasitics, can read hold inside it a few picoseconds worse, because the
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
