Checks of the flow through placement
====================================

The flow now stops on a gap in the constraints, a constraint that names or
does nothing, an illegal macro and a supply shape that is not joined. Each
check failed once on the way to this run.

The supply check found the rails under the M8 straps cut off. The straps had
been moved midway between two rails to clear the via stacks from the rails
to M9, and the first version had straps over rails of the other net::

    [WARNING PSM-9098] Cut off from the main part of net VDD: 44 part(s) with 289 cell and 0 block pins.
    [ERROR PSM-0069] Check connectivity failed on VDD.

Each M8 strap is now 0.1 um wide and centred on a rail of its own net, so the
rail's stack to M9 passes through its own strap, and the other net's stacks
stay clear of it. Both nets are joined throughout.

The constraint check found 6 unconstrained endpoints on the synthesized
netlist: the station strap's registers and three bits of the completion
field. The strap had a bound but no input delay, so its paths had no start.
It now takes the ring budget. Before the chains are stitched the scan inputs
are open, so the constraints are checked on the synthesized netlist and again
after stitching.

=============================== ============= ============
Figure                          place_depth24 flow_checks
=============================== ============= ============
cells after synthesis           48,937        50,361
utilization at the floorplan    52.6%         52.7%
utilization placed              54.3%         54.4%
SLVT cells placed               10.3%         2.4%
core_clk WNS (ps)               +37           +99
link_clk WNS (ps)               +386          +394
=============================== ============= ============

The RTL changed between the two runs. The worst core_clk paths now run from
the tracker's entry state into issue (u_tracker.state[7][2] to
u_issue.x0_op[3], 44 cells, arrival 1,093 ps against 1,212 ps) and around
the ALU loop (u_issue.x2_feedback to u_alu.w0_data[245]).

The placed netlist was proved equal to the RTL with scan_en held at 0::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

Not run: clock tree, routing, hold, and the fast corner.
