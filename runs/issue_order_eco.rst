Owned-line latency: the issue order of release 1.2
=================================================

Release 1.1 misses one figure of the specification. In the full-load phase
of the workload its worst owned-line request takes 11 core cycles from the
header read to the completion-queue write, against the limit of 10 (record
Owned-line latency from the design's events). Each such request waited in D2
while a waiting head was picked ahead of it. The latency check, with the
bound's conditions of release 1.2, was run on release 1.1's RTL with the
bench patches alone (``make check-latency LATENCY_COPY=build/eco1/frozen_rtl
LATENCY_BENCH_DIR=build/eco1/frozen_bench``)::

    latency: FAIL, full-load phase worst 11 cycles, 975 requests under the bound's conditions in the run, worst 11 cycles (bound 10): the bound's assertion fired 6 times; full-load phase worst 11 cycles, over the bound of 10

That failure is the reason for the RTL change after freeze, made as a
functional ECO on the routed database of release 1.1.

Cause and change
----------------

The issue unit picked granted heads and other heads ahead of the request in
D2, and a request that failed in D2 became an ordinary head. Any head could
then take its issue cycle or put a new write on its half, and requests read
behind it waited without limit. The patch ``eco/01_issue_order.patch`` makes
such a request an urgent head that keeps its half until it issues, holds in
D2 every later request that needs a kept half, stops other heads while an
urgent head or a request that can issue from D2 is present, and lets a line
write complete with whichever beat issues first (plan, sections
Serialization and waiters and Dispatch pacing and latency).

The issue model (``make model-issue``) was written before the patch was
final and found two faults of the first version of the rules: a request that
completes in D2 as UNSUPPORTED or RETRY took an urgent head's issue cycle (13
cycles), and a line write that had to issue its upper beat first completed a
cycle late with its lower beat (11 cycles). Both were mended before the
review. The fresh review found E1 to E9 (design review, section Review of
the issue order), of which E5, a snoop held on an urgent head's line, was a
fault of the design and was mended. The bench then showed three causes
outside the block that its assertion did not yet leave out: a line write
whose second beat reached the queue late, a snoop answer being read on the
request's line, and a request read behind one that a fabric transfer had held
back. The probe now leaves them out, and the plan lists them.

Results
-------

Bench runs in Verilator with the event probe on the patched copy (release
1.2) and on release 1.1's RTL with the bench patches alone:

======================================================= =========== ===========
Figure                                                  Release 1.1 Release 1.2
======================================================= =========== ===========
owned-line latency, full-load phase (cycles)            11          10
owned_cycles_per_request                                1.724       1.597
same_line_cycles_per_atomic                             1.000       1.000
cold_rate_pct                                           85.1        85.1
owned_one_half_cycles_per_request (stress run)          ..          1.993
worst owned-line request alone, oversubscribed half     ..          14
(stress run, those that joined a cold miss left out)
bench runs passing the bound's assertion                5 of 12     12 of 12
issue model, worst case (cycles)                        no bound    10
======================================================= =========== ===========

In release 1.1 the assertion fired in the workload (11 cycles), the snoop run
(16), both fabric stress runs (11 and 18) and three reset runs (11). The
four-state simulator ran every bench run on both sources (``make bench-sim``,
``make eco-bench-sim``): all twelve pass on each. ``make eco-latency-sweep``
ran the bound's assertion over 300 seeded runs of release 1.2 (fabric stress
at 60 seeds and three line counts, every other run at 12 seeds): 131,356
requests under the bound's conditions, worst 10 cycles, every run passing.
On release 1.1's RTL with the bench patches alone (``make eco-latency-sweep
ECO_SRC=build/eco1/frozen_rtl SWEEP_DIR=build/eco1/sweep_frozen``) the same
sweep fails 205 of its 300 runs, worst 12 cycles, as a bad input must.

The stress run's oversubscribed half holds fabric transfers on purpose, so its
owned-line requests meet a cause outside the bound; 14 cycles is the worst of
them and is not a miss.

What was not run
----------------

The release 1.1 column of the one-half stream and of the stress run was not
measured. The issue model leaves out fabric transfers, snoops, a full
completion queue and resets; the bench covers those, with the exclusions
above.
