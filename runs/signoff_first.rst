First whole sign-off run
========================

The first routed database (RTL of commit 9a1fdaf with the working changes of
that hour, tracker depth 24) went through the whole sign-off run in both
modes at SS, TT and FF. It took 59 minutes, most of it in the constraint
audit of each mode at SS. The verdict::

    SIGNOFF FAIL sundowner_amo (not signed off): 19 passed; failed: bench,
    coverage, mutants, gatesim, crossings, ir, drc, electrical, goals, record

Timing, clocks, routing, LVS and the equivalence proofs passed:

========================= ===========
Figure                    Value
========================= ===========
setup slack, func SS      +65 ps
hold slack, func FF       +5.3 ps
clock latency (SS)        256 ps
clock skew                28 ps
port skew                 16 ps
clock slew (TT)           49.8 ps
router violations         0
utilisation               57.3%
wire length               528,897 um
power (workload)          65.8 mW
========================= ===========

The layout's misses and what followed:

* drc: 14,063 V6.S.1-2-3 markers in the via stacks from the rails to M9,
  whose V6 cuts stood 34 nm apart against 45 nm. The stacks now use a cut
  pitch of 78 nm, in the macro grid too. One V0.M1.AUX.3 marker at
  (105.49, 84.38) was not diagnosed.
* ir: 50.7% on VDD and 60.8% on VSS from one feed point a bump. The M8
  straps, 0.1 um wide every 5.4 um, were the only way across between the M9
  straps, and the drop ran through the M1 and M2 rails. An M8 strap now lies
  over every rail of its own net, where each rail's stack to M9 passes only
  its own metal, and a partial run on that grid read 8.3% and 10.4%, worst
  at the completion and ingress macros. The M9 straps were then widened
  from 0.5 to 1.6 um, with their stacks held to four cuts, and the feed
  points taken on every strap under a 16 um pad at each bump site.
* electrical: ring_station[0:2] met logic with no buffer. The buffers put in
  at placement were lost to later repairs, so the ECO stage now buffers
  every input that meets logic.
* crossings: the Gray pointers, the handshake levels, the queue resets and
  the held register copies had no entry. They are listed now.

The function misses (bench, gatesim, coverage, mutants and the cold rate of
77% against 85%) come from the RTL and the testbench and are listed with
their rows. record failed because runs/signoff.csv did not exist.

The macro power that the drop analysis uses is Liberty's internal power of
the macros plus the specification's figures, 52 mW in all against 14.8 mW,
so the drop figures near the macros are pessimistic.
