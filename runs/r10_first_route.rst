..
   ============================================================================
   r10_first_route.rst
   First detailed route, and a post-route ECO that failed
   ============================================================================

================================================
r10: first detailed route, post-route ECO failed
================================================

1 Run
=====

The floorplan of r09 with two changes from commit 97238d5: each SRAM clock
now leads its capture registers at both corners, and the flat tail memory
keeps the kit's abstract in global routing. Stages from placement to
detailed routing ran with ``make`` in a build folder of their own, 8
threads.

2 Clock trees
=============

The SRAM clock move now checks both corners. The fast-corner lead that was
negative for three SRAMs in r09 is now positive for all seven
(scripts/clock_report.tcl).

==========  ==================  ==================
SRAM        r09 fast lead (ns)  r10 fast lead (ns)
==========  ==================  ==================
u_tc0       -0.020              +0.072
u_tc1       -0.011              +0.034
u_x0        -0.059              +0.065
others      +0.049 to +0.072    +0.050 to +0.072
==========  ==================  ==================

Setup after the tree is +0.003 ns and hold +0.075 ns (slow) and +0.030 ns
(fast), as in r09.

3 Routing
=========

Global routing ended with no overflow and read a setup WNS of -0.034 ns and
a hold WNS of -0.081 ns after its repair. Detailed routing reached zero
violations, then antenna repair found 9 nets, added diodes and routed again
to zero violations. The route stage took 24 minutes. On the extracted route
the slow corner read:

::

   drt: timing slow  setup wns    1.275 ns  tns      0.000 ns
   drt: timing slow  hold  wns   -0.473 ns  tns    -46.389 ns
   drt: timing fast  setup wns    2.581 ns  tns      0.000 ns
   drt: timing fast  hold  wns   -0.202 ns  tns    -20.110 ns
   drt: violating endpoints  setup 0  hold 266
   drt: antenna violating nets 0

The 30 worst hold endpoints of clk_core at each corner are all A_DIN pins
of u_y0 and u_tail, and the worst of clk_cfg is a scan input of u_regs
(-0.007 ns). The worst one, u_tail A_DIN[41],
has 0.958 ns of library hold time at the SRAM, and its clock passes five
delay buffers that the tree builder added for balance.

4 Post-route ECO
================

A scripted ECO stage read the routed database, extracted it with OpenRCX,
repaired hold with a margin of 0.05 ns (the worst endpoint went from -0.473
to -0.061 ns with about 400 buffers) and routed the changes. It did not
finish:

- The incremental global route with the kit's SRAM abstract stopped on
  congestion over the strips (GRT-0232), so the twin was swapped in.
- The detailed router in the new session stopped on its own wires
  (``DRT-1010 Unsupported non-orthogonal wire``) on 34 nets at the strips'
  pin edges, and on a port net once the nets of new cells had lost their
  wires. A fresh session on the unchanged route did not show the error.
- With those 516 nets and the 2,685 nets of new or swapped cells routed
  again, the first iteration of detailed routing reported 362,563
  violations and the second 354,150, so the run was stopped.

The ECO stage was withdrawn. Instead, the repair at global routing now
holds the SRAM clock pins to 0.55 ns of hold uncertainty (0.5 ns over the
SDC's), so that the SRAM inputs keep their margin after extraction; the
extra uncertainty is removed before the constraints are written (commit
d8869a5). Its effect is in run r11.

5 Not run
=========

No GDS was written from this run and no sign-off check was run on it.
