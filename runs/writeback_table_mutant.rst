Requests behind stopped evictions
=================================

An evicted entry is FREE once its data has been read from the line buffer,
and its line waits in the tracker's writeback table until the eviction's last
beat is taken. A request to that line must wait as well (interface, section
Order of requests). Inverting the condition of the table's line register
(``amo_tracker.sv:230``) writes every slot but the one pushed with the line of
the writeback sequencer's latest message, and every bench run passed on it.
Where a request met its line in the table, that eviction was the latest
message, so the slot still held the right line.

The cases of ``+test=evict_wait`` fill the tracker with dirty lines to eight
entries short of its depth, stop the writeback channel before the first beat
and then after it, raise FREE_TARGET to 15, send misses to other lines and
then an atomic to every held line. No line may be asked for while the channel
stands, and the line at the pins must be asked for again once its eviction is
done. The cases run inside ``+test=cex`` and alone by name.

Written into a copy of the RTL, the mutant fails the case at once in the
bench::

    BENCH ERROR t=758.750 ns: second ownership request for line 24c7aadb0000, already      held by entry 0
    BENCH ERROR t=760.000 ns: second ownership request for line 12ff24947f4b, already      held by entry 1
    BENCH ERROR t=1247.500 ns: line 24c7aadb0000 asked for at cycle 607 while the writeback channel stood from cycle 547
    BENCH ERROR t=1247.500 ns: line 12ff24947f4b asked for at cycle 608 while the writeback channel stood from cycle 547
    ...
    BENCH FAIL

and ``+test=cex`` fails with 7 errors, the first in these cases. The run then
stalls, since the fabric model grants neither request. The second trial
(channel stopped after the first beat) was run alone on the mutant in the
four-state simulator, with the first left out of a copy of the case, and
fails the same way::

    BENCH ERROR t=758.750 ns: second ownership request for line 2207c57e4298, already held by entry 0
    BENCH ERROR t=1247.500 ns: line 2207c57e4298 asked for at cycle 608 while the writeback channel stood from cycle 548

On the RTL as it stands the twelve runs of ``make bench`` pass, and
``+test=cex`` passes in the four-state simulator (``make bench-sim`` with
that run alone). The sign-off's bench, coverage and mutant checks were not
run on this change.
