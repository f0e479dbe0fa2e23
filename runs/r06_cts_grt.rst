..
   ============================================================================
   r06_cts_grt.rst
   Clock trees met, global routing blocked by the SRAM stack
   ============================================================================

======================================================
r06: clock trees met, global routing does not converge
======================================================

1 Run
=====

Clock tree synthesis and global routing from the placed database of run r04
(commit f4c68eb, MULTS = 4, before the scan output gate), 8 threads. The
stages ran through the ORFS recipes from that database, because the content
stamps of ``make cts`` asked for a new synthesis after later commits. The
flow's own summary is build/flow/run_summary.txt of that run.

2 Clock trees
=============

post_cts.tcl moves each SRAM's clock pin up its branch, one buffer at a time,
until it arrives at least 0.10 ns (slow corner) ahead of the earliest register
that captures its read data, and puts a chain of 14 sg13g2_buf_8 at the
clk_cfg pin to match the two trees. CTS_BUF_DISTANCE of 200 um in place of 100
cut the mean insertion delay from about 2.2 to 1.8 ns. After the SDC is read
again and timing is repaired at both corners, the figures are as follows
(scripts/clock_report.tcl and the stage report).

=========================================  ================  ================
Figure                                     slow              fast
=========================================  ================  ================
setup WNS, TNS                             +0.092, 0 ns      +2.205, 0 ns
hold WNS, TNS (margin 0.03 ns)             +0.035, 0 ns      +0.030, 0 ns
clk_core register insertion, mean          1.785 ns          0.933 ns
clk_core register spread                   0.573 ns          0.361 ns
clk_core SRAM insertion, mean              1.413 ns          0.773 ns
clk_cfg register insertion, mean           1.900 ns          0.859 ns
clk_cfg minus clk_core, mean               +0.115 ns         -0.075 ns
SRAM lead over its capture registers       0.109 to 0.195    0.015 to 0.076
=========================================  ================  ================

Repair added 310 hold buffers. The database holds 69,095 cells and 817,344
um2 of cells. The spread of clk_core comes from gated subtrees that the tree
builder does not balance.

3 Global routing
================

The SRAMs block Metal2 to Metal4 over their whole width of 784 um, so each
pair of strips that stand back to back is a wall to vertical routing. In the
placed database, 348 nets have every pin west of the stack's east end and
still cross the X0 and Y1 pair, 65 cross T and Y0, and 59 cross X1 and TC1.
The global router joins pins two at a time and searches near the box of each
pair, so it did not find the detour round the east end. Five attempts, each
adding to the one before, gave the overflow below.

=====  ==================================================  ===========  ============
Run    Change                                              Iteration 5  Iteration 10
=====  ==================================================  ===========  ============
A      layer margins 0.65, 0.5, 0.15, SRAM antenna diodes  4,618        3,921
C      538 buffers east of the bands                       33,469       .
D      double-spacing rule lifted from 129 clock nets      6,886        .
E      a buffer on every net with pins across a band       6,938        6,675
F      buffers just past the band, Metal3 margin 0.35      4,143        3,828
=====  ==================================================  ===========  ============

Run A rose to 10,024 at iteration 25 and each run was stopped. In run F, 2,298
of the overflow is vertical, in gcells of zero capacity over the SRAM strips,
and 1,079 horizontal at x = 700 to 800 um, where the detours leave the gaps
between strips. The hook pre_global_route.tcl holds the state of run F.

4 Diagnosis and next fix
========================

The stack of the plan puts every band between two SRAM walls, so every net
between bands, and every net between a band and cells that the placer put on
the far side of a wall, must leave by the band's east end. The bands carry no
region constraint, and the lane logic was placed partly east of the stack and
partly in the wrong band. More routing settings are unlikely to help. The
next run must keep each band's units in their band and the open region east
of it (placement regions from the floorplan script), so that only the
crossbar, the twiddle broadcast and the control nets need the detour, and
then judge the overflow again at global route. If the detours still do not
fit, the stack itself must change (for example strips turned to stand upright
at the west edge, pins facing east), which is a change of the plan's
floorplan and needs its own review.

5 Not run
=========

Detailed routing, antenna repair results, fill, GDS, timing after routing and
every sign-off check on a routed database. The 2,378 antenna diodes placed at
SRAM pins were never judged, since nothing was routed.
