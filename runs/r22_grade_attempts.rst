..
   ============================================================================
   r22_grade_attempts.rst
   Run r22: attempts at the 150 MHz grade, judged before routing
   ============================================================================

======================================================
Run r22: attempts at the 150 MHz grade, before routing
======================================================

1 Runs
======

Each attempt was built with ``TGEN_GRADE=150`` to placement and judged with
``scripts/grade_census.tcl`` on the placed database (ideal clocks, placement
estimates, slow corner, ``func``), as the specification requires before the
tree (section 12.9). Release 1.3's own placement, timed the same way at
150 MHz, is the reference. Every build ran on 8 threads.

==========  ===============================  ==============================  =========
Attempt     RTL and synthesis                Outcome                         Kept
==========  ===============================  ==============================  =========
r20 place   release 1.3 (cdcf404), 7.5 ns    reference                       -
a           release 1.3 RTL, flow at         missed the placement bar on     no
            6.667 ns                         the butterfly alone
abc3800     as a, ABC delay target 3,800 ps  netlist identical to a          no
b           late-carry adders in the         within the bar, then tree and   yes
            butterfly (specification 12.5)   repair to -0.014 ns
c           as b, ABC speed script           butterfly worse than a          no
==========  ===============================  ==============================  =========

2 Placement
===========

The worst setup slack at placement, by path class, in ns (failing endpoints
in brackets):

=====================================  ============  ============  ============  ============
Class                                  r20 place     a             b             c
=====================================  ============  ============  ============  ============
All                                    -0.610 (225)  -0.453 (97)   -0.330 (49)   -0.668 (134)
Multiplier and butterfly               -0.610 (122)  -0.453 (97)   -0.330 (49)   -0.668 (134)
Placer read-modify-write               -0.225 (38)   +0.289        +0.042        +0.268
Port paths                             -0.176 (63)   +0.091        +0.198        +0.214
Window and overlap-add                 -0.032 (1)    +0.366        +0.285        +0.661
SRAM read                              +0.258        +0.677        +0.670        +0.423
SRAM enables, stall and gate enables   +0.523        +1.004        +0.899        +0.695
SRAM address and data-in               +0.723        +1.202        +0.859        +0.963
=====================================  ============  ============  ============  ============

Closing the flow at the grade's constraints mends every class that release
1.3 left short except the butterfly. In attempt a its worst path, from
product_carry of u_lane0 to y1_im, passed 18 gates of the low adder and 22
of the product adder in series, and the repair after the tree stalled there::

    [WARNING RSZ-0062] Unable to repair all setup violations.
          80* | 1 | 22 | 45 | 0 | 11 | +0.0% | -0.406 | -40.2 | -39.3 | 326 | u_ifft/u_lane0/y1_im\[4\]$_DFF_P_/D

That tree run was stopped there. The ABC delay target does not reach the
mapping: the flow's area script maps with a fixed delay relaxation and never
reads the target, so ``ABC_CLOCK_PERIOD_IN_PS=3800`` gave a netlist equal
byte for byte to that of 6,667 ps. The speed script (attempt c) grew the
synthesized area by 4.7% and made the butterfly 0.34 ns worse than b.

In attempt b the worst path still runs through the low adder (18 gates), but
the product adder now takes its carry late. The gain at placement is 0.12 ns,
less than the structure allows, because the mapping still orders the late
carry through part of the prefix logic.

3 Tree of attempt b
===================

The tree step put every SRAM lead into its window at the slow corner (X and
Y 0.105 to 0.141 ns, TC0 and TC1 0.24 ns, tail 0.195 ns) with sg13g2_buf_4
stages at the clock pins, and kept at least 0.046 ns at the fast corner. The
repair after the tree ended at::

    cts: timing slow  setup wns   -0.014 ns  tns     -0.015 ns
    cts: timing slow  hold  wns    0.057 ns  tns      0.000 ns
    cts: timing fast  setup wns    1.562 ns  tns      0.000 ns
    cts: timing fast  hold  wns    0.030 ns  tns      0.000 ns
    cts: violating endpoints  setup 2  hold 0
    cts: cells  57303  area 700516 um2  clock buffers 976  antenna diodes 0  fill 0

with 181 hold buffers. The tree-stage power at 133.3 MHz was estimated as in
run r19 (``scripts/clock_trial.tcl``: placement parasitics, typical corner),
each database with the workload activity that the sign-off command's power
check simulated on its own netlist. Release 1.3's tree stage reads 0.1 mW
below its sign-off figure, and attempt b 0.2 mW above release 1.3, inside
the 2.1 mW allowance.

===============  ==============  ==============  ============  ========
Figure (mW)      Release 1.3     Attempt b       Difference    Sign-off
                 tree stage      tree stage                    of 1.3
===============  ==============  ==============  ============  ========
Sequential       11.7            11.6            -0.1
Combinational    9.80            9.99            +0.19
Clock            7.42            7.45            +0.03
Macro            18.6            18.6            0
Total            47.4            47.6            +0.2          47.48
===============  ==============  ==============  ============  ========

A first estimate of attempt b with release 1.3's activity read 49.9 mW. It
was discarded, since the activity is keyed by pin name and the new netlist's
combinational pins carry other names, which left them at default activity.
The power check of the sign-off command stopped on each tree-stage database
at its extraction (no routed net) after writing the activity, and only that
activity was used.

4 Not checked
=============

The placement census covers ``func`` at the slow corner only. Hold was not
judged before the tree, since the hold repair runs after it.
