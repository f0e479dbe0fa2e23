..
   ============================================================================
   r20_release.rst
   Record, make signoff and release run of tgen 1.3
   ============================================================================

=====================================================
r20: record, make signoff and the release run of 1.3
=====================================================

1 Record run
============

Release 1.3 moves the power, cell area and slack by more than the record
check's 2%, so the record was renewed first. The candidate of run r19 (the
tree of flow/clock_tree.tcl with the branch balance after routing, commit
f833994) was built in the working folder, and ``signoff run
signoff/tgen.toml -j 8 --record`` on it ended::

   SIGNOFF PASS tgen: 30 passed; not applicable: frozen, rebuilt, levels, record
   figures: bench_frame_cycles=680 synth_cells=53213 die_area_um2=1.9849e+06 core_area_um2=1.9236e+06
   cell_area_um2=7.1748e+05 wire_length_um=2.0657e+06 power_mw=47.476 period_ns=7.5 setup_slack_ns=0.2134
   hold_slack_ns=0.020466 timed_endpoints=15080 exceptions=4 excepted_endpoints=4 max_delays_ns=7.5

The project's own checks on the same build passed (clock-spread at
0.170 ns and 1.9307 ns, sram-reads with no excess read, scan-shift, xcheck,
the floorplan check, the tie check and the clock report). runs/signoff.csv
from that run was committed with the design as the release commit
cdcf404.

2 Make signoff
==============

A fresh clone of cdcf404 with an empty build folder ran ``make signoff
THREADS=8`` from 20:46 to 21:41 (54.8 minutes). The sign-off command
ended::

   SIGNOFF PASS tgen: 31 passed; not applicable: frozen, rebuilt, levels

and every one of the project's own checks that follow it passed: ``scan-shift: PASS, 8 chains of 426 to 427 flip-flops``, ``xcheck: PASS``, the floorplan and scan target check with 0 failed, ``check_ties: all passed``, the clock report, ``PASS clock-spread`` (0.170 ns and 1.9307 ns), ``PASS sram-reads``, the views and ``check-views: all passed``.
make exited with status 0. The final database is byte for byte the
candidate's of the record run, so the record compared the same layout. The
GDS files differ in their header, which carries the time of writing.

3 Release run
=============

In the same checkout, ``signoff run signoff/tgen.toml -j 8 --release --out
build/signoff/release`` ran from 21:43 to 21:50 and ended::

   SIGNOFF PASS tgen: 31 passed; not applicable: frozen, rebuilt, levels

with record 16 of 16 items within 2% and the same figures as the make run.
lock passed, since the checkout had the locked files beside it. Its drc ran
without the kit's extra rules and without density, as the command does for a
release of over 10,000 cells; the make run's drc ran the extra rules and
passed, still without density.

4 Figures
=========

The main figures of the make run are listed below against run r18.

==============================================  ===================  ===================
Figure                                          r18 (release 1.2)    r20 (release 1.3)
==============================================  ===================  ===================
setup slack, worst                              +0.0845 ns           +0.2134 ns
hold slack, worst                               +0.0225 ns           +0.0205 ns
frame_cycles                                    680                  680
coverage, lines                                 95.6 % (738 of 772)  95.6 % (738 of 772)
coverage, branches                              91.9 % (417 of 454)  91.9 % (417 of 454)
mutants, all and control                        29 of 30, 20 of 20   29 of 30, 20 of 20
faults                                          6 of 6 caught        6 of 6 caught
power, workload                                 55.169 mW            47.476 mW
workload run (workload_ns)                      65,681.249 ns        65,681.249 ns
static IR drop                                  0.21 % (2.51 mV)     0.13 % (1.60 mV)
DRC, LVS                                        0, clean             0, clean
clk_core spread, late to late (own check)       0.741 ns             0.170 ns
clk_core mean late insertion (own check)        1.9584 ns            1.9307 ns
SRAM reads above writes, X and Y (own check)    32.0 a frame         0.0 a frame
checks passed                                   31                   31
==============================================  ===================  ===================

The workload run is the same in both releases: the bench and its cases are
locked, and the sign-off configuration sets no power window, so the power
check averages the whole run of 8756 clk_core cycles (12 frames of 680
cycles) in both.

5 Breakdown of release 1.3
==========================

``make breakdown BREAKDOWN_FROM=<build folder of r20>`` split the release
build as the record "r17 breakdown: power and clock tree of release 1.1"
split release 1.1 (whose layout release 1.2 rebuilt byte for byte). The
tables below set the two side by side.

5.1 Power by part
-----------------

The rows add up to the power check's figure of each release.

=====================================  ===========  ===========
Part (mW)                              Release 1.1  Release 1.3
=====================================  ===========  ===========
clock tree buffers and inverters       13.835       7.388
clock gates                            0.132        0.131
register clock pins                    6.679        6.581
SRAM A_CLK pins (access and clock)     17.865       17.053
registers, data pins, Q nets, leakage  5.247        5.181
SRAM other pins, output nets, leakage  1.557        1.545
combinational, u_ifft                  7.435        7.225
combinational, u_ola                   1.252        1.238
combinational, other units and top     1.166        1.134
total                                  55.168       47.476
=====================================  ===========  ===========

The clock network of release 1.3 splits as follows.

======================================================  =====  ======
Part of the clock network                               Cells  mW
======================================================  =====  ======
tree buffers                                            957    5.807
branch balance pads of the tree (tgen_tree_pad)         376    1.004
branch balance pads after routing (tgen_route_pad)      206    0.265
SRAM clock lead stages                                  28     0.167
clock gates                                             39     0.131
delay chain of clk_cfg                                  14     0.086
clock split buffers                                     6      0.059
======================================================  =====  ======

The tree buffers are now mostly sg13g2_buf_2 (681 of the clock tree's
cells) with 230 sg13g2_buf_16 on the trunk and branch roots, against 1,048
sg13g2_buf_16 in release 1.1. The builder's delay buffers (57 in release 1.1,
1.53 mW) and dummy loads (295, 0.68 mW) are gone, and the pads take
1.27 mW in their place.

5.2 Cells by kind
-----------------

The kinds follow the rules of the release 1.1 breakdown.

=============================  ==================  ==================
Kind                           Release 1.1         Release 1.3
                               (count, um2)        (count, um2)
=============================  ==================  ==================
logic                          46101, 408,483.1    46134, 408,631.9
registers and lockup latch     3416, 216,907.9     3416, 216,900.6
clock tree                     1333, 50,469.4      1587, 24,454.5
clock gates                    39, 1,202.9         39, 1,202.9
hold buffers                   812, 13,259.6       541, 8,834.3
setup and slew repair buffers  3901, 30,443.8      3931, 30,683.3
=============================  ==================  ==================

5.3 clk_core branches and hold buffers
--------------------------------------

The branches were read at the slow corner with sign-off's constraints,
derates and extraction. Every gated branch of release 1.3 has its mean
within 0.054 ns of the mean over all sinks (1.929 ns). The earliest is
u_tone/u_gate_mask (1.887 ns) and the latest u_placer/u_cg_request and
u_ifft/g_beside[0].u_cg_beside (1.983 ns), where release 1.1's branch means
ran from 1.713 to 2.312 ns. The registers' late arrivals spread by 0.170 ns
(0.741 ns in release 1.1) and from early to late by 0.347 ns (0.891 ns).

The hold buffers at the fast corner are split below by launch and capture.

================  ==========  ===========  ===========
Launch            Capture     Release 1.1  Release 1.3
================  ==========  ===========  ===========
register          SRAM input  590          376
register          register    121          60
clk_cfg register  register    55           63
input port        register    43           40
other                         3            2
all                           812          541
================  ==========  ===========  ===========

Fewer register-to-register buffers follow from the narrower spread. Fewer
SRAM-input buffers follow from the SRAM clock leads, which now place the
SRAM clock well ahead of the registers that drive its inputs.

5.4 SRAM accesses
-----------------

The accesses per frame on the workload are listed below.

======  =====  ======  ==============  ==============
SRAM    Reads  Writes  Reads needed    Extra reads
                       (schedule)      (1.1, 1.3)
======  =====  ======  ==============  ==============
u_tc0   64.0   76.5    64.0            -0.0, -0.0
u_tc1   64.0   13.3    64.0            -0.0, -0.0
u_x0    273.3  273.3   272.0           +33.3, +1.3
u_x1    270.6  270.6   272.0           +30.6, -1.4
u_y0    273.3  273.3   272.0           +33.3, +1.3
u_y1    270.6  270.6   272.0           +30.6, -1.4
u_tail  64.0   64.0    64.0            -0.0, -0.0
======  =====  ======  ==============  ==============

Each X and Y bank now reads exactly as many words as it writes, and the 128
reads a frame whose data the schedule replaces by zero are no longer
issued. The extra reads of +1.3 and -1.4 against the schedule are the same
difference as in the writes, which release 1.1 showed too.

The SRAM clock-pin power as the power check takes it, from independent pin
duties, and as the Liberty's access energies give it with the measured read
and write counts, is listed below for both releases.

=======  ================  =============  ================  =============
SRAM     Release 1.1       Release 1.1    Release 1.3       Release 1.3
         power check (mW)  access states  power check (mW)  access states
=======  ================  =============  ================  =============
u_tc0    1.032             1.244          1.032             1.244
u_tc1    0.615             0.664          0.615             0.664
u_x0     3.834             4.756          3.631             4.529
u_x1     3.798             4.712          3.595             4.486
u_y0     3.834             4.756          3.631             4.529
u_y1     3.798             4.712          3.595             4.486
u_tail   0.954             1.124          0.954             1.124
all      17.865            21.968         17.053            21.061
=======  ================  =============  ================  =============

On the access states the workload power of release 1.3 would be about
4.0 mW above the signed-off figure, as release 1.1's was about 4.1 mW
above its own. This is an estimate from the Liberty and the activity file,
and the power check was not run with the states joined.

6 Clock picture
===============

runs/tgen_clock.png draws each clk_core register of the release at its
place, coloured by its late arrival at the slow corner with sign-off's
derates, in bins of 0.1 ns, with the clock gates and SRAMs.
runs/tgen_clock_r18.png draws release 1.2 the same way. Both were made by
scripts/clock_picture.py from the sinks that ``make clock-spread
CLOCK_SINKS=FILE`` writes.

7 Not checked
=============

The SRAM clock leads after the balance after routing are 0.32 to 0.54 ns at
the slow corner, above the window of 0.10 to 0.30 ns that the tree step
holds. Only the clock report's lower bound (no SRAM clock after its
capture registers) and sign-off's setup timing check them. The balance
after routing was added after the design review of the plan and was not
reviewed on its own.
