..
   ============================================================================
   r04_place_met.rst
   Placement with carry-save lane products
   ============================================================================

======================================
r04: placement meets 7.5 ns, MULTS 4
======================================

1 Run
=====

``make place check-place check-floorplan`` at commit f4c68eb (MULTS = 4), 8
threads, from synthesis to detailed placement.

2 Result
========

Setup is met at the slow corner with ideal clocks. Hold is not repaired before
the clock tree, so the misses below are expected at this stage (the SRAM
inputs need about 0.9 ns of hold).

::

   slack func  slow max worst   0.045 ns  total     0.000 ns
   slack func  slow min worst  -0.489 ns  total   -56.255 ns
   slack func  fast max worst   2.334 ns  total     0.000 ns
   slack func  fast min worst  -0.207 ns  total   -24.771 ns
   slack shift slow max worst   1.364 ns  total     0.000 ns
   check_place (func): 0 failed
   check_place (shift): 0 failed

The floorplan and scan target check passed every item. Its main lines are
listed below.

::

   pass  band between core and u_tail is 248.69 um
   pass  band between u_y0 and u_x0 is 184.03 um
   pass  band between u_y1 and u_x1 is 184.16 um
   pass  band between u_tc1 and u_tc0 is 82.08 um
   pass  3280 of 3280 flip-flops in 8 chains
   pass  chain lengths 410 to 410
   0 failed

The placed database measures as follows.

============================  ==========================
Figure                        Value
============================  ==========================
die                           1704.00 x 1217.16 um
core                          1683.84 x 1194.48 um
cells after placement         67,481
cell area                     762,854 um2
SRAM area                     353,424 um2
utilization after scan        53.5 %
utilization after placement   55.5 %
logic cells at synthesis      55,381 (signoff size check)
============================  ==========================

3 Notes
=======

The design is larger than the plan's estimate of 32,000 cells and a die of
about 1,500 x 1,070 um. The Booth multipliers dominate: eight in the lanes,
six in the window and scale, one in the tone engine, each about 1,000 cells
with its tree. About 7,000 tie cells are added by the flow's tie repair, one
per tied SRAM pin and per unused flip-flop reset. Most lane logic was placed
east of the stack rather than in bands A and B, since the bands carry no
region guide.
