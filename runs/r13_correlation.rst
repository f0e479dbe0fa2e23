..
   ============================================================================
   r13_correlation.rst
   Flow timing against sign-off on the routed database of r13
   ============================================================================

=====================================================
r13c: flow timing against sign-off on one database
=====================================================

1 Run
=====

The routed database of run r13 (commit 1cdedc0, 6_final.odb) was timed three
ways: by the flow's old final report, by the new flow scripts
flow/extract.tcl and flow/timing_report.tcl, and by the sign-off command in
r13 itself. Nothing was changed in the database. The old report extracted
the route in its own session with the kit's OpenRCX patterns, with both
corners loaded, and then read the flow's SDC with the test controls free.
The new scripts extract as sign-off does (the same OpenRCX patterns and cut
resistances, capacitance scaled by 1.12 for the slow corner and 0.88 for the
fast one), write one SPEF per corner and read each with ``read_spef
-corner``, and then read each mode's own SDC.

2 Results
=========

The worst slack of each mode, corner and check is given below in ns.

=====  ======  ======  ==========  ==========  ==========
Mode   Corner  Check   Old flow    New flow    Sign-off
=====  ======  ======  ==========  ==========  ==========
func   slow    setup   +1.102      -0.002      -0.002
func   slow    hold    -0.286      +0.052      +0.052
func   fast    setup   +2.545      +2.237      +2.234
func   fast    hold    -0.124      -0.027      -0.027
shift  slow    setup   .           +17.320     +17.320
shift  slow    hold    .           +0.052      +0.052
shift  fast    setup   .           +18.125     +18.125
shift  fast    hold    .           -0.027      -0.027
=====  ======  ======  ==========  ==========  ==========

The new flow figures lie within 3 ps of sign-off in every row, against the
25 ps aimed for, and name the same start and end points (for example
u_ifft/lane_select[0][5] to u_ifft/u_lane0/multiply_b_sum[12] for func setup
at the slow corner). Both count three electrical violations in each mode,
as sign-off did (two SRAM A_DIN slews and one A_DOUT load).

3 Cause of the old difference
=============================

In the old report every net had no wire capacitance at either corner. For
the net into u_ifft/u_lane0/multiply_b_sum[12], ``report_net`` gave::

   corner slow
   Net u_ifft/u_lane0/_0071_
    Pin capacitance: 0.0026-0.0026
    Wire capacitance: 0.0000

The in-session extraction was not annotated to the two corners in which the
timing was read, so the old report timed the design without its wires. Its
setup figures were therefore about 1.1 ns too good and its hold figures too
poor, since the clock tree's wires were missing as well. The flow's final
report and the post-route repair now read the written SPEF of each corner.
The figures of earlier runs that came from the old report (r10 "det. route"
and every flow figure after routing) are kept as read, and are not
comparable with sign-off.

4 Margins
=========

The placement estimate used by the repairs ahead of routing was compared
with sign-off's extraction on the same database, at the slow corner, for
every SRAM pin (flow/config.mk states the margins).

=====================  =====  ======  ======  ======  ======
SRAM pins              Pins   Median  95th    99th    Max
=====================  =====  ======  ======  ======  ======
A_DOUT load, ratio     432    1.02    1.25    1.37    1.52
input slew, ratio      959    0.86    1.44    2.34    4.11
=====================  =====  ======  ======  ======  ======

A load margin of 40% allows a ratio of 1.67, above every A_DOUT net, and a
slew margin of 30% allows 1.43, which covers 94.6% of the SRAM inputs. The
largest slew ratios belong to inputs with slews far below the limit (the
A_BM pins, tied through short wires). The few that remain near the limit are
left to the post-route repair, which works on sign-off's extraction with
margins of its own (10% for slew and load, 0.03 ns for setup and 0.02 ns for
hold) that cover only the nets that it rewires.

5 Not checked
=============

The global-route estimate was not compared, since a routed database no
longer holds the global router's state. The SRAM hold margin at global
routing (0.25 ns) stays as derived in run r10.
