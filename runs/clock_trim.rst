Clock trim on the routed database
=================================

Release 1.0 (commit d7f0498) left core_clk at 85.6 ps of skew in the
project's region table, against 80 ps, with 343.6 ps of insertion. The
target here is the limit with 5 ps to spare: skew at most 75 ps and
insertion at most 345 ps for core_clk and for link_clk, at SS with 5% OCV,
routed and extracted.

Where the skew lies
-------------------

Traced on the release database, sink by sink from each register and macro
clock pin back to the port:

* The latest sinks (342 to 343.6 ps) were ingress registers and the four
  operand macros behind one ingress leaf; the ingress region was bimodal,
  its other group at 325 to 329 ps.
* The earliest were the clock pin of line-buffer half 0's macro (258.0 ps)
  and tracker leaves (about 260.6 ps).
* Upsizing leaf and intermediate buffers on the late side made it later,
  through their larger input load on the driving net.

Sign-off's clock check and the region table
-------------------------------------------

The sign-off run's own clock figure (85 ps in the run of the RTL freeze)
counts the registers that it times. The region table follows core_clk from
the port through every buffer and clock gate, and counts every register
clock pin and every macro clock pin that it reaches, each in the region of
the gate above it: 9,730 behind the four regional gates and 313 on the
ungated branch, 10,043 in all, with the 11 macro clock pins among them. A
timed clock pin that the walk does not reach fails the table. The macro pins
hold both ends of the spread (the half-0 macro earliest, the operand macros
among the latest), so the two figures differ in their sinks, and also in
the driving cell at the clock port: the table read 85.6 ps with it and
83.3 ps without it on the release database. The trim stage below measures
on the same sinks as the table, and agreed with it to 0.1 ps.

Attempts
--------

1. One BUFx2 in front of each early leaf in the ECO stage (record Power
   grid for static IR drop): the target was set by one late ingress sink,
   229 of 273 leaves got a buffer, and on estimated wires the latest sink
   rose to 459 ps. Taken out.
2. Resizing only the trunk's trim chains and the macros' own clock buffers
   on the routed, extracted design, in a stage of its own after the router
   (``trim``): two steps, an ingress trim buffer BUFx4 to BUFx4f and the
   half-0 macro's buffer BUFx12f to BUFx4, took skew from 84.7 to 75.1 ps,
   0.1 ps short of the target with its margin.
3. The same stage with every buffer on the two sinks' clock paths as a
   candidate: trunk, trim chain, regional tree, leaf and macro buffers
   (commit 78b59e0). Each step tries eight sizes on each candidate, keeps
   the size that narrows the skew over all sinks most without making the
   latest sink later or the slew above 75 ps, and stops at 70 ps. The
   resized cells are legalized with every other cell held, and their nets
   are routed again.

The steps of attempt 3, from the stage's log on the build of commit 78b59e0
(estimates on the old routes)::

    trim: before, core_clk latest 344.6 ps at u_dispatch.hold_word[1][62]$_DFFE_PP_/CLK, earliest 259.9 ps at u_line_buffer.u_half0.u_macro/clk, skew 84.7 ps
    trim: step 1, clkbuf_0__012096_ from BUFx4_ASAP7_75t_L to BUFx6f_ASAP7_75t_L, latest 335.9 ps, earliest 259.9 ps, skew 75.9 ps
    trim: step 2, clkbuf_0__012094_ from BUFx16f_ASAP7_75t_L to BUFx12f_ASAP7_75t_L, latest 335.9 ps, earliest 260.9 ps, skew 75.0 ps
    trim: step 3, clock_trunk_root from BUFx24_ASAP7_75t_L to BUFx6f_ASAP7_75t_L, latest 332.1 ps, earliest 257.8 ps, skew 74.3 ps
    trim: step 4, clock_trunk_tracker from BUFx12f_ASAP7_75t_L to BUFx6f_ASAP7_75t_L, latest 331.1 ps, earliest 257.0 ps, skew 74.1 ps
    trim: step 5, clock_trunk_linebuf_1 from BUFx16f_ASAP7_75t_L to BUFx4f_ASAP7_75t_L, latest 331.1 ps, earliest 262.0 ps, skew 69.1 ps
    trim: routed and extracted, core_clk latest 334.1 ps (344.6 before), earliest 262.9 ps (259.9 before), skew 71.2 ps (84.7 before)

Step 3 made every sink earlier: the root's BUFx24 loaded the port's
driving cell with its input, and a BUFx6f drives the trunk within the slew
bound. The legalization moved no cell, and the router ended with 0
violations.

Result
------

The region table on the final database of the same build (own check,
``clock_regions``)::

    ========= ======== ===== ============ ============ ========
    Clock     Region   Sinks  Earliest ps    Latest ps  Skew ps
    ========= ======== ===== ============ ============ ========
    core_clk  INGRESS    313        268.3        331.6     63.3
    core_clk  TRACKER   5991        262.9        326.7     63.8
    core_clk  LINEBUF   3332        268.1        334.1     66.0
    core_clk  CPL         94        272.9        331.0     58.1
    core_clk  ungated    313        281.2        332.0     50.8
    core_clk  all      10043        262.9        334.1     71.2
    link_clk  all       1406        210.6        264.3     53.7
    ========= ======== ===== ============ ============ ========

============================ ============== ==============
Figure                       Release 1.0    Commit 78b59e0
============================ ============== ==============
core_clk insertion           343.6 ps       334.1 ps
core_clk skew                85.6 ps        71.2 ps
link_clk insertion and skew  267 and 56 ps  264.3 and 53.7 ps
routed hold, FF              ..             +7.5 ps
setup after the ECO stage    ..             +55.4 ps
============================ ============== ==============

The routed hold of +7.5 ps at FF kept the ECO stage from adding hold
buffers. The ECO stage repaired 27 slew and load limits of the routed
design and ended with none. Earlier, in a build whose trim had moved the
ingress branch only, routed hold was -2.2 ps and the hold repair left seven
hold buffers above the slew limit on long wires, so the ECO stage now
repairs slew again after hold repair.

The trim's sizes rest on the slow corner alone. Their effect on hold at FF
is in the ECO stage's figure above and in the sign-off run.
