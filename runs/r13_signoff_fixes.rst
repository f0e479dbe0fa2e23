..
   ============================================================================
   r13_signoff_fixes.rst
   make signoff after the fixes from run r11
   ============================================================================

=============================================
r13: make signoff after the fixes from r11
=============================================

1 Run
=====

``make signoff THREADS=8`` on a clean clone of commit 1cdedc0, with build/
linked to an empty folder: the flow to GDS, every sign-off check in both
modes at every corner, and the project's own checks. The fixes since r11
(commits f0de691 and 1cdedc0) are 30% slew and 40% capacitance repair
margins, an SRAM hold margin of 0.25 ns at global routing in place of
0.5 ns, port buffers at the scan ports, clock nets split to a fanout of 8,
strip end halos past their corners, [[allow]] entries for the response and
address bits that the specification fixes, and no shift-mode reset crossing
entry. Run r12 (commit f0de691 alone) was stopped in detailed routing once
r13 was under way.

2 Verdict
=========

::

   SIGNOFF FAIL tgen (not signed off): 6 passed; failed: gatesim, equiv,
   structure, crossings, placement, macros, grid, routing, antenna, power,
   ir, drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions;
   open: rtl, slack, electrical, record

The clone's signoff/pending was that of commit 1cdedc0, from before the
rows of r11's passing checks were removed, so every failed check above
fails only on its stale row: nothing under it failed. That includes drc
(0 violations, NW.b1 fixed), structure and crossings. What is still open:

==========  ===================================================================
Check       Finding in r13 (r11)
==========  ===================================================================
slack       func slow setup -0.002 ns, 1 endpoint, lane_select[0][5] to lane 0
            multiply_b_sum[12] (r11: -0.642 ns, 32 endpoints). Hold -0.027 ns
            at the fast corner in both modes, 1 endpoint,
            u_ola/scale_saturated to the scan input of u_ola/sat_out (r11:
            -0.039 ns in shift mode at the reset synchronizer, now met).
electrical  slow: 2 SRAM input slews over 0.595 ns (worst u_tail A_DIN[60]
            0.615 ns) and 1 SRAM output load over 64 fF (u_y0 A_DOUT[17]
            71.4 fF). (r11: 21 slews, 46 loads, a clock fanout of 32 and 15
            scan ports without a buffer.)
rtl         unchanged: 379 of 3,333 registers differ from the RTL over random
            cycles, cause not yet found.
record      runs/signoff.csv does not exist yet.
==========  ===================================================================

3 Figures
=========

===================================  ======================  ======================
Figure                               r11 (d8869a5)           r13 (1cdedc0)
===================================  ======================  ======================
setup WNS, worst mode and corner     -0.642 ns               -0.002 ns
hold WNS, worst mode and corner      -0.039 ns               -0.027 ns
slew, load and fanout misses (slow)  21, 46, 1               2, 1, 0
DRC                                  2                       0
placed cells, cell area              66,802, 808,656 um2     66,703, 807,802 um2
wire length                          3.43 m                  3.37 m
power, workload                      57.0 mW                 57.0 mW
IR drop                              0.13% (1.53 mV)         0.14% (1.63 mV)
clock skew, clock slew               0.94 ns, 75 ps          0.62 ns, 83 ps
===================================  ======================  ======================

4 Next
======

The last setup and hold misses are single endpoints of a few picoseconds;
the scripted post-route ECO that should close them stopped in the detailed
router (run r10). The two SRAM slews and one SRAM load call for a buffer
right at the pin. The rtl check needs its register matching understood
before anything is changed, and a whole run with --record writes
runs/signoff.csv.
