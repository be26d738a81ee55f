V0 under wider M1 (rule V0.M1.AUX.3)
====================================

The sign-off deck found one marker of rule V0.M1.AUX.3, 'V0 must exactly be
the same width as M1', at (101.28, 85.45) on the GDS of release 1.0
(commit d7f0498). It reads 56 of the die's 276 windows, so the rule was run
alone over the whole die to see every place where it fails.

Whole die, release GDS
----------------------

``scripts/v0_m1.drc`` runs this one rule in KLayout over every 25 um tile
(``make check-v0-m1``). On the release GDS it gave four markers:

=================== ==========================================
Marker, um          What stands there
=================== ==========================================
(63.51, 79.52)      net _040626_ at pin B of OR2x2 _086717_
(101.28, 85.46)     the marker of the sign-off run
(147.72, 50.09)     not read one by one
(183.83, 85.73)     not read one by one
=================== ==========================================

Cause
-----

At the first marker, read in the DEF, the router had drawn an M1 wire
``M1 (63513 79497) (* 79533)`` between two VIA12s, through the cell's M1
pin B. The wire and the router's M1 patches widen
the metal over the pin's V0 on every side, which the rule forbids. The other
three were not read one by one; all four went with the M1 wiring (below). The
release DEF held 14,027 M1 wire segments and 8,540 M1 patches, signal
routing on M1 that the cells' own pins do not need.

Fix
---

An experiment that gave every stage M2 to M7 for signals removed all M1
wiring and every marker, but the placement and the clock tree then changed,
and core_clk insertion rose to 376 ps. So the change is split
(flow settings, ``route_layers``): global, detailed and ECO routing take
signals on M2 to M7 and reach M1 pins by vias only, while floorplan,
placement and the tree stage keep their M1 to M7 estimates, so the tree is
built as before.

Result
------

The layout of commit 78b59e0, rebuilt from synthesis in an empty build
folder, and again in a clean clone of commit 28ea962 (the same DEF, byte for
byte):

======================================== ============== ==============
Figure                                   Release 1.0    Commit 78b59e0
======================================== ============== ==============
M1 wire segments and patches in the DEF  14,027, 8,540  0, 0 (VIA12 only)
global route overflow                    0              0
router violations                        0              0
markers of the rule, whole die           4              0
======================================== ============== ==============

The check's line on the new GDS::

    v0_m1: PASS, no marker among 2639099 V0 shapes over the whole die

The check was seen to fail on its bad input, which widens M1 over every V0
in a 6 by 6 um window (``make check-selftest``)::

    v0_m1: FAIL, 6660 markers among 2639099 V0 shapes, first: ...

It covers this one rule only; the other rules of the deck stand on the
sign-off run, which reads its sample of windows.
