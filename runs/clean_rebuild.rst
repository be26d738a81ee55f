Clean rebuild with a 10 ps hold margin at global route
======================================================

A rebuild of the last RTL from an empty build stopped in the ECO stage. The
first detailed route already left seven markers near (82.2, 7.6) um, and
three further routes did not clear them::

    violation type: Short
        srcs: net:_019018_ net:net12335
        bbox = (82.1770, 7.6320) - (82.3250, 7.6560) on Layer M4
    [ERROR RCX-0577] 6 faults of the layout; no parasitics are kept.

The markers lie above the row of input pin buffers, not in it. Net
net12335 joins a hold buffer to the scan input of a tracker flop, and the
strip from 78 to 86 um by 4 to 10 um held 402 cells, 74 of them hold
buffers, at about full row use. The hold repair at global route had found
12,819 endpoints under its 30 ps margin, nearly every scan input, and
inserted 12,695 buffers. A scan link joins neighbours on one leaf, so its
hold slack is the clock-to-output delay less the hold time and the 8 ps
uncertainty, about 5 to 25 ps at FF, and a 30 ps margin buffers every link.

The margin at global route is now 10 ps. The same rebuild then routed with
no violation, and the ECO stage kept the route.

The routed slack was first read on no wires at all: the router's extraction
reaches timing only through a written SPEF, so the ECO stage reported
-58.1 ps of hold and its hold repair, on placement estimates, found nothing.
The ECO and final stages now read their SPEF back before taking slack.

============================== ============= ============
Figure                         30 ps margin  10 ps margin
============================== ============= ============
hold buffers at global route   12,695        1,128
hold buffers at the tree stage 6,287         6,287
utilization after routing      61%           57%
router violations, last route  7             0
setup slack, func SS           ..            +37.5 ps
hold slack, FF, func and shift ..            +7.1 ps
core_clk insertion and skew    339 / 84 ps   342 / 81 ps
============================== ============= ============

Slack is the flow's, on the extracted routed design, with the shift
constraints read into the same database for the shift figure. The deck's
DRC, IR drop and the sign-off run's own slack were not run on this database.
The tree stage still repairs hold with a 15 ps margin on placement
estimates, and most of its 6,287 buffers are on scan links too.
