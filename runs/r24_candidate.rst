..
   ============================================================================
   r24_candidate.rst
   Run r24: the release candidate of 1.4 at the frozen outline, and its
   record runs
   ============================================================================

====================================================
Run r24: the candidate of 1.4 and its record runs
====================================================

1 Build
=======

The candidate was built with ``make final`` on 8 threads from an empty
build folder, as the default build of the working tree that became the
release commit: the grade's closure at 150 MHz (``TGEN_GRADE_DEFAULT :=
150``), the late-carry adders of run r22, the post-route steps of run r23
and the outline frozen at RTL freeze. Synthesis to the final database took
51 minutes. The floorplan script printed::

    floorplan: derived die 1672.32 x 1194.48 um, frozen die 1667.04 x 1190.70 um
    floorplan: cells 689813 um2, SRAMs 353424 um2, utilization 54.2%

The stage figures below are the flow's own at 150 MHz, func, slow corner
for setup and fast for hold.

=================================  ========  =========  =========  ==========  ===========
Stage                              WNS (ns)  TNS (ns)   Hold (ns)  Failing     Cell area
                                                                   endpoints   (um2)
=================================  ========  =========  =========  ==========  ===========
clock tree and its repair          -0.007    -0.018     +0.030     5           700,248
global route and its repair        -0.503    -26.613    +0.011     98          721,405
post-route repair, before          +0.039    0.000      +0.028     0           721,454
final, first build                 -0.031    -0.031     +0.023     1           .
final, with the launch guard       +0.033    0.000      +0.023     0           .
=================================  ========  =========  =========  ==========  ===========

The global-route row is read on the global router's estimate, which the
repair after routing replaces by sign-off's extraction (run r23).

2 The balance after routing on a launch path
============================================

In the first build the post-route repair started at +0.039 ns with no
failing endpoint, and its branch balance then raised u_lane0's
product_sum registers from 1.70 to 1.97 ns late at the slow corner (320
pads, register arrivals 1.841 to 1.985 ns) and their capture register
y1_im[5] by about 0.07 ns. The path between them, the low adder and the
late-carry product adder of the butterfly, then failed::

    RSZ-0094 Found 2 endpoints with setup violations.
         0* | ... |   -0.037 | ... | u_ifft/u_lane0/y1_im\[5\]$_DFF_P_/D
      final | ... |   -0.025 | ... | u_ifft/u_lane0/y1_im\[5\]$_DFF_P_/D
    RSZ-0062 Unable to repair all setup violations.

    func  slow setup wns   -0.031 ns  u_ifft/u_lane0/product_sum[1][1]$_DFF_P_/Q
                                      -> u_ifft/u_lane0/y1_im[5]$_DFF_P_/D

The repair could only resize there: its last stage is an sg13g2_o21ai_1,
which has no larger size in the kit, driving 33 fF at a 0.529 ns slew,
and buffering failed on every driver of the path (RSZ-0075), as it times
the nets it splits by wire load. The balance looks at arrivals alone, so
the cause is a pad placed on a launch path without slack for it.

The balance now takes a pad out again when it lies on the clock path of a
register that launches a path under the repair's setup margin (0.03 ns),
nearest the register first, provided every register below the pad keeps
its worst input slack above the pad's delay plus the margin and the
clk_core register arrivals stay within the spread bar of 0.30 ns less the
margin (``tgen_balance_launch_guard`` in flow/clock_balance.tcl). A
timing session on the routed database with the route extraction, before
any repair, read::

    before the guard   worst slack max -0.037   y1_im[5] -0.04, dac_ready -> FIFO gate -0.02
    after the guard    worst slack max -0.023   y1_im[5] +0.04, dac_ready -> FIFO gate -0.02
    clock_balance: 1 pads on launch paths under 0.03 ns removed, 0 kept

The port path is left to the repair, which sized one cell and reached
+0.034 ns on its estimate. The final figures of the build with the guard::

    func  slow setup wns    0.033 ns  u_ifft/u_lane0/product_sum[1][2]$_DFF_P_/Q
                                      -> u_ifft/u_lane0/y1_im[5]$_DFF_P_/D
    func  fast hold  wns    0.023 ns  u_regs/output_scale[5]$_SDFFE_PN0P_/Q
                                      -> u_ola/scale[5]$_DFFE_PP_/D
    shift slow setup wns   16.719 ns

The SRAM lead step of the same round left every lead inside its window::

    clock_balance: u_tail/u_macro slow lead 0.181 ns, window 0.10 to 0.30 ns
    clock_balance: u_tc0/u_macro slow lead 0.195 ns, window 0.10 to 0.30 ns
    clock_balance: u_tc1/u_macro slow lead 0.250 ns, window 0.10 to 0.30 ns
    clock_balance: u_x0/u_macro slow lead 0.103 ns, window 0.05 to 0.20 ns
    clock_balance: u_x1/u_macro slow lead 0.149 ns, window 0.05 to 0.20 ns
    clock_balance: u_y0/u_macro slow lead 0.182 ns, window 0.05 to 0.20 ns
    clock_balance: u_y1/u_macro slow lead 0.096 ns, window 0.05 to 0.20 ns

3 Record runs
=============

With the flow at that state, ``make signoff SIGNOFF_FLAGS=--record`` ran the
two configurations one after the other on the candidate's final database,
each with its own folder (build/signoff/tgen and build/signoff/tgen_150),
from 02:26 to about 03:35 with the own checks and views. Each renewed its
rows of runs/signoff.csv::

   SIGNOFF PASS tgen: 30 passed; not applicable: frozen, rebuilt, levels, record
   figures: bench_frame_cycles=680 synth_cells=53305 die_area_um2=1.9849e+06 core_area_um2=1.9236e+06
   cell_area_um2=7.2418e+05 wire_length_um=2.0916e+06 power_mw=48.032 period_ns=7.5 setup_slack_ns=0.84142
   hold_slack_ns=0.022697 timed_endpoints=15080 exceptions=4 excepted_endpoints=4 max_delays_ns=7.5

   SIGNOFF PASS tgen_150: 30 passed; not applicable: frozen, rebuilt, levels, record
   figures: bench_frame_cycles=680 synth_cells=53305 die_area_um2=1.9849e+06 core_area_um2=1.9236e+06
   cell_area_um2=7.2418e+05 wire_length_um=2.0916e+06 power_mw=54.024 period_ns=6.667 setup_slack_ns=0.033415
   hold_slack_ns=0.022697 timed_endpoints=15080 exceptions=4 excepted_endpoints=4 max_delays_ns=6.667

The drc check of each took about 19 minutes with the kit's extra rules.
The project's own checks that follow read the same build: scan-shift (8
chains of 426 and 427 flip-flops, its broken-chain control failing chain 3
as intended), xcheck (its unreset control failing as intended), the
floorplan and scan target check (0 failed, starting utilization 53.8%), the
tie check, the clock report, and for each configuration clock-spread,
sram-reads, the views and check-views. clock-spread read the same
extraction-based figures in both configurations::

    spread late to late  0.193 ns  (limit 0.300 ns)
    spread early to late 0.368 ns
    mean late insertion  1.9276 ns  (limit 1.958 ns)
    SRAM lead            0.169 to 0.249 ns  u_tail, u_tc0, u_tc1  window 0.10 to 0.30 ns, inside
    SRAM lead            0.104 to 0.200 ns  u_x0, u_x1, u_y0, u_y1  window 0.05 to 0.20 ns, inside

The clock report gave clk_cfg's mean register insertion 0.030 ns before
clk_core's at the slow corner and 0.002 ns at the fast one, and every SRAM
clock ahead of its capture registers (leads 0.041 to 0.109 ns at the fast
corner). runs/signoff.csv from these runs goes with the design into the
release commit.

4 Not checked
=============

The launch guard, like the two steps of run r23, was added after the
review of the grade's plan and has not been reviewed. The timing session
figures of section 2 are the flow's, on the route extraction with the
balance's new nets timed by wire load.
