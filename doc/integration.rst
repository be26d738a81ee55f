Integration of sundowner_amo
============================

``sundowner_amo`` is one flat ASAP7 hard macro, placed eight times in the
processor, once for each host bridge. It abuts the transaction layer on its
south-west edge and reaches the fabric mesh stop across a channel on its
south-east edge. Ports, formats and protocols are defined in the interface
(Interface of sundowner_amo), and the structure behind them in the plan (Plan
of sundowner_amo). These notes give what the chip team needs to place, connect,
power and time the block.

Outline
-------

The block is a rectangle of 226.3 by 113.1 um (core 224.1 by 111.0 um) at
tracker depth 24, with the south edge long. The outline follows the cell area
of each synthesis until RTL freeze, when it is fixed. It holds 11 SRAM macros
and about 49,000 standard cells. The two 64x256 line-buffer macros are stacked
at the east edge, and the nine 64x64 macros stand in the west half.
``TRACKER_DEPTH`` is 24, and the ID register reports it.

Views
-----

Every view is built by the Makefile from the routed database of one checkout.

================ ===========================================================
View             Content and source
================ ===========================================================
GDS              full layout, the routed database merged with the kit's cell
                 and macro layouts
LEF              abstract with the outline, signal pins on M3 and M5, the M9
                 supply straps as pins, and obstructions on the layers below
Liberty          timing of every port at the slow and fast corners, written
                 from the routed database with extracted parasitics, from
                 constraints that name no driving cell of the slow library
Verilog netlist  the routed netlist, with scan flops and stitched chains
SPEF             extracted parasitics of the routed block, one file a corner
SDC              one file for each mode, ``func`` and ``shift``
pin file         generated from the interface definitions
clock table      insertion delay and skew for each region, measured on the
                 routed database
================ ===========================================================

Both macro types (fakeregfile_64x64 and fakeram7_64x256) have only a typical
timing view and carry a 10% derate at every corner. Timing in the Liberty view
that passes through a macro, the clock table and the power figures are
therefore estimates.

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
north   ring ports, ``ring_station``, ``ring_clk``, ``ring_rst_n``,
        ``scan_en``, ``scan_in`` and ``scan_out``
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

The sign-off timing of the last database met the port budget on each of these
paths, so the neighbour times the pins as ordinary registered inputs. The ready pins decide the pin register's
load at the transfer edge, which a full-rate valid/ready channel needs. The
Liberty view carries the setup of each of them.

Supply
------

VDD and VSS are the block's vertical M9 straps, which are its supply pins. M8
carries the horizontal straps inside the block, and signals use M1 to M7 only.
At least one VDD and VSS pair of straps crosses every 64x64 macro.

The block's static IR drop is analysed with the straps fed at bump sites on a
50 um square pattern for each rail, with the VSS sites offset by 25 um in both
directions from the VDD sites. The processor must feed the straps from bumps at
that pitch or finer, with the bumps landing on the straps. The analysis uses
the workload's activity, 2.0 mW for each 64x256 macro and 1.2 mW for each
64x64 macro.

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
every signal between them. In ``shift`` all three pins run at 100 MHz. The
measured insertion and skew of each region are given in the clock table. On
the last routed database core_clk arrives at its flops and macros 255 to
339 ps after the pin, a skew of 84 ps that misses the 80 ps limit by 4 ps,
and link_clk 195 to 254 ps (skew 58 ps). Both are estimates and will be set
again by the next database.

core_clk feeds four regional clock gates below a planned trunk, and 96.9% of
its flops sit behind a gate. The block's idle standard-cell power was 13.1%
of its full-load power on the last routed database, an estimate.

Resets
------

``core_rst_n``, ``link_rst_n`` and ``ring_rst_n`` are active low, asserted
asynchronously and released synchronously inside the block. Each must be held
low for at least 100 ns. They may be asserted in any order and at any time,
alone or together. In ``shift`` all three are held inactive.

Transaction layer:

* While ``tl_ready`` is 0 the block ignores ``tl_req_valid`` and
  ``tl_cpl_credit``, returns no credit and sends no completion.
* When ``tl_ready`` falls, the transaction layer must clear its request credits
  and its record of completion credits and stop sending.
* When ``tl_ready`` rises, the block returns 64 request credits, and the
  transaction layer grants its full completion credit count again, never more
  than 64 unspent, against a block count that starts at 0.
* ``tl_ready`` is high at most 20 ring_clk cycles after the last reset pin
  rises.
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
  own ring address, 0 to 7. It must not change while ``ring_rst_n`` is high. It
  is reported in the ID register and in the completer field of every
  completion.

Scan
----

``scan_en``, ``scan_in[23:0]`` and ``scan_out[23:0]`` are on the north edge.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, each chain lies in one
clock domain, and no chain holds more than 500 flops:

========= ================== =============
Clock     Chains             Longest chain
========= ================== =============
link_clk  0, 1               344
core_clk  2 to 10, 12 to 23  478
ring_clk  11                 273
========= ================== =============

The lengths are those of the last placement, and the plan's section Scan
gives the rule that sets them. In ``shift``, ``scan_en`` is 1, the
resets are inactive, and all three clocks run at 100 MHz. The port registers are
on the chains, so the block's outputs carry chain data while ``scan_en`` is 1,
and the neighbours must ignore them then.

What the block does not judge
-----------------------------

* The share of IR drop between levels. M9 is the kit's top metal, so within the
  block's footprint the processor's grid is the block's own M9. The block's
  3% on each rail covers the whole on-die path from bump to cell, and none is
  left for a level above. Bump, package and off-footprint drops are the
  processor's.
* Current density in the straps and bumps.
* Timing outside the port budgets, and clock jitter beyond the stated
  uncertainty.
* The delivery of ``core_rst_n`` to the fabric, and the recovery of requests
  that a reset drops.
* That the eight ``ring_station`` straps differ.
* The fabric's coherence beyond the messages and races stated in the
  interface.
