..
   ============================================================================
   r09_upright_strips.rst
   Upright SRAM strips and the first full route
   ============================================================================

===================================================
r09: upright SRAM strips and the first full route
===================================================

1 Cause
=======

Global routing of the flat SRAM stack never converged (r06, r08). Each flat
strip blocks Metal1 to Metal4 over 784 um and is crossed only by horizontal
Metal5, so every upright route between two bands had to go round the east end
of the stack. Two strips fit side by side in a die of 1667 um, which the plan
of 1,500 um did not allow, but two strips side by side would still wall off
the full width.

2 Fix
=====

Six strips stand upright in one row along the north core edge, rotated a
quarter turn, and the tail memory lies flat along the south edge (plan
section 10.2). Horizontal Metal5 crosses an upright strip, and upright
routes pass between strips, so no logic is closed in. Each lane's column lies
between the two memories of its bank, and the tone engine between TC0 and
TC1. West-facing strips are placed MXR90 rather than R270, so that the same
bit of the two memories of a column lies at one height. Over each upright
strip the floorplan script places three TopMetal1 straps on the SRAM's supply
bars (VDD, VSS, VDD), and a script of the run's own confirmed a via on each
of the 200 bars of every SRAM (68 VSS!, 68 VDD!, 64 VDDARRAY!). The rows in
the 15 um channels between back-to-back strips are cut, since pdngen found no
strap to feed their rails (PDN-0179).

The architecture change was reviewed against the requirements and the
plan's sections on the IFFT data layout, floorplan and clocking alone. Two low-severity findings came back: the bit order of facing strips
(fixed by MXR90) and figures of the outline table (corrected). The review
also routed all 342 pins of one strip in both orientations with no
violation.

3 Global router and the SRAM abstract
=====================================

The first global route of the new floorplan still overflowed, all of it over
the strips:

::

   Metal3          244074        139275           57.06%             4 /  0 / 3343
   Metal5          426070        115611           27.13%             9 /  1 / 4189
   Total          1152252        471529           40.92%            14 /  6 / 7597

Guides over the strips held only 3 Metal5 wires a gcell on average. The
probes below, each a global route of the same placement with three extra
iterations, found the cause: with the kit's Metal4 obstructions in the SRAM
abstract, the global router gives Metal5 over the SRAM almost no capacity,
although the abstract has no Metal5 shape.

==============================================  ==============  ========
Probe                                           Metal5 derated  Overflow
==============================================  ==============  ========
kit abstract                                    426,070         7,597
PDN vias over the strips removed                426,141         7,530
TopMetal1 straps removed                        426,070         11,208
SPACING removed from the obstruction layers     426,070         .
Metal4 obstructions removed                     505,562         29
==============================================  ==============  ========

(The last three probes ran with no extra iterations.) Global
routing therefore runs on a twin of the SRAM abstract without its Metal4
obstructions, generated at build time by scripts/sram_route_view.py, with
Liberty copies under the twin's name (flow/sram_twin.tcl). Metal4 over the
twin stays blocked through its Metal3 obstructions. The kit's abstract is put
back right after global routing and its repair, before the database is
written, so detailed routing and every later stage see the real
obstructions. The via stacks of the upright strips use one cut a level, which
leaves more of Metal5 free to the detailed router.

4 Result
========

==============================  ==============  ==================
Figure                          r07 (stack)     r09 (upright)
==============================  ==============  ==================
placed, slow setup WNS          +0.193 ns       -0.392 ns
after the tree, slow setup WNS  +0.022 ns       +0.003 ns
after the tree, hold slow/fast  +0.046/+0.031   +0.075/+0.030 ns
global routing overflow         3,828 (r06F)    0
==============================  ==============  ==================

Global routing took 4 minutes with 8 threads. After its repair it read a
setup WNS of -0.096 ns and a hold WNS of -0.155 ns at the slow corner, with 15
and 13 violating endpoints, and no antenna violation.
