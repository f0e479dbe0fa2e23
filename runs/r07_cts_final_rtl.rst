..
   ============================================================================
   r07_cts_final_rtl.rst
   Clock trees on the final RTL
   ============================================================================

=================================
r07: clock trees on the final RTL
=================================

1 Run
=====

``make cts clock-report`` on the placed database of the final RTL (commit
3cade6b: MULTS = 3, scan outputs gated by scan_en), with the clock-tree hook
of run r06, 8 threads, 3 minutes 37 seconds.

2 Result
========

Setup and hold are met at both corners after the tree, with the SDC read
again and timing repaired.

::

   cts: timing slow  setup wns    0.022 ns  tns      0.000 ns
   cts: timing slow  hold  wns    0.046 ns  tns      0.000 ns
   cts: timing fast  setup wns    2.262 ns  tns      0.000 ns
   cts: timing fast  hold  wns    0.031 ns  tns      0.000 ns
   cts: violating endpoints  setup 0  hold 0
   cts: cells  62321  area 764004 um2  clock buffers 1071  antenna diodes 0  fill 0

scripts/clock_report.tcl gives the insertion delays and the SRAM clock lead
below (ns).

==========================================  ===========  ===========
Figure                                      slow         fast
==========================================  ===========  ===========
clk_core register insertion, mean           1.980        1.025
clk_core register spread                    0.666        0.434
clk_core SRAM insertion, mean               1.665        0.884
clk_cfg register insertion, mean            2.135        0.941
clk_cfg minus clk_core, mean                +0.155       -0.084
SRAM lead over its capture registers        0.101-0.182  0.014-0.085
==========================================  ===========  ===========

Every SRAM clock arrives ahead of the registers that capture its read data.
The lead of TC0 and TC1 at the fast corner is only 14 and 20 ps.

3 Not run
=========

Global routing was not run on this database, since the stack's routing walls
of run r06 are unchanged.
