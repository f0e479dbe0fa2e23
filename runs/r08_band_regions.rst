..
   ============================================================================
   r08_band_regions.rst
   Band placement regions, an attempt that did not converge
   ============================================================================

=============================================
r08: band placement regions, not converged
=============================================

1 Run
=====

The fix named in run r06: placement regions that keep each band's units in
their band and in open rows east of it (south band: u_regs, u_ola, u_fifo;
band A: lane 0 and the bank-0 read registers; band B: lane 1 and the bank-1
read registers; tone band: u_tone, u_queue), with the sequencer, the twiddle
table, the placer and the rest of u_ifft left free. The regions held during
global placement only. It ran on a copy of the repository from the
synthesized database of run r05 (final RTL), 7 threads. Nothing of it is in
the repository.

2 Result
========

Three placements were tried. The first two stopped at once with GPL-0301,
because the regions were too small (120.6% on band A with the band rows
alone, 185.5% on the tone band with a first set of east rows). The third
passed the first global placement with the region utilizations below, but
its timing-driven placement did not converge: the four regions settled by
iteration 560 (overflow 0.10 to 0.28), and the free cells stayed at overflow
0.86 to 0.87 from iteration 790 to 2790, so the run was stopped.

==========  ===========  =================  ====================
Region      Utilization  Area placed (um2)  Floorplan estimate
==========  ===========  =================  ====================
south       54.1 %       278,501            222,734
band A      85.6 %       145,862            140,678
band B      85.3 %       .                  140,737
tone        87.0 %       91,208             73,491
free cells  66.5 %       .                  .
==========  ===========  =================  ====================

The units hold more area than the floorplan script's estimates from
synthesis, by 25% in the south and tone bands, and the regions took so much
of the open region east of the stack that the free cells had no room.

3 Congestion of run r06 F, read again
=====================================

Of the 3,828 overflow at iteration 10, 2,298 is vertical in zero-capacity
gcells over the strips, spread over x = 0 to 700 um and clustered over the
pairs of strips, and 1,429 of the 1,460 horizontal is at x = 600 to 800 um,
at the bands' east ends. The nets that still cross the walls are mostly ones
that run F's buffers did not cover: u_ifft 498 crossings, the clock trees
427, top-level nets 264 and u_ola 250.

4 Next fix
==========

A region for the lane bands alone, sized from the measured unit areas, with
the clock trees kept off the walls (the tree builder crosses them with 427
net segments), and run F's band buffers removed, since they did not stop the
crossings. If the detours still do not fit, the plan's stack must change in
a reviewed step.
