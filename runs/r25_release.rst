..
   ============================================================================
   r25_release.rst
   make signoff from a clean checkout and the release runs of tgen 1.4
   ============================================================================

==================================================================
r25: make signoff and the release runs of 1.4, at both grades
==================================================================

1 Make signoff
==============

The record runs of both configurations on the candidate (run r24) renewed
runs/signoff.csv, which was committed with the design as the release commit
87736a1, whose default build is the 150 MHz grade's closure. A fresh clone of
87736a1 with an empty build folder then ran ``make signoff THREADS=8`` from
03:17 to 04:37 (79.5 minutes). It built the layout once and ran the
two configurations side by side on its final database, each with 4 threads
and its own folder, and ended::

   SIGNOFF PASS tgen: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS tgen_150: 31 passed; not applicable: frozen, rebuilt, levels

with record 16 of 16 items within 2% in each, against the rows that the
record runs of r24 wrote.

Every one of the project's own checks that follow passed: ``scan-shift:
PASS, 8 chains of 426 to 427 flip-flops`` (its broken-chain control failing
chain 3 as intended), ``xcheck: PASS`` (its unreset control failing as
intended), the floorplan and scan target check with 0 failed, ``check_ties:
all passed``, the clock report, and for each configuration ``PASS
clock-spread``, ``PASS sram-reads``, the views and ``check-views: all
passed``. make exited with status 0. The drc check of each configuration
ran the kit's extra rules and took about 19 minutes. The final database is
byte for byte the candidate's of run r24 (the same SHA-1 for 6_final.odb),
and so are the clock files and Liberty views compared, so the record runs
judged the same layout.

2 Release runs
==============

In the same checkout, ``signoff run signoff/CONFIG.toml -j 7 --release
--out build/signoff/release_CONFIG`` ran for the two configurations side by
side from 04:38 to 04:48 and ended::

   SIGNOFF PASS tgen: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS tgen_150: 31 passed; not applicable: frozen, rebuilt, levels

with record 16 of 16 items within 2% in each and the figures of the make
run. lock passed, since the checkout
had the locked files beside it. The release runs' drc ran without the kit's
extra rules and without density, as the command does for a release of over
10,000 cells; the make run's drc ran the extra rules and passed, still
without density.

3 Figures
=========

The main figures of the make run are listed below against run r20. The
layout is one, so the figures that do not depend on the period (cells,
area, spread, insertion, leads, DRC, LVS) are the same for both
configurations.

==============================================  ===================  ===================  ===================
Figure                                          r20 (1.3, 133.3)     r25 tgen (133.3)     r25 tgen_150 (150)
==============================================  ===================  ===================  ===================
setup slack, worst                              +0.2134 ns           +0.8414 ns           +0.0334 ns
hold slack, worst                               +0.0205 ns           +0.0227 ns           +0.0227 ns
frame_cycles                                    680                  680                  680
coverage, lines                                 95.6 % (738 of 772)  95.6 %               95.6 %
coverage, branches                              91.9 % (417 of 454)  91.9 %               91.9 %
mutants, all and control                        29 of 30, 20 of 20   30 of 30, 20 of 20   30 of 30, 20 of 20
faults                                          6 of 6 caught        6 of 6 caught        6 of 6 caught
power, workload                                 47.476 mW            48.032 mW            54.024 mW
power bar                                       49.6 mW (goal)       49.6 mW (goal)       55.8 mW
workload run (workload_ns)                      65,681.249 ns        65,681.249 ns        58,395.009 ns
static IR drop                                  0.13 % (1.60 mV)     0.15 % (1.76 mV)     0.16 % (1.98 mV)
DRC, LVS                                        0, clean             0, clean             0, clean
clk_core spread, late to late (own check)       0.170 ns             0.193 ns             0.193 ns
clk_core mean late insertion (own check)        1.9307 ns            1.9276 ns            1.9276 ns
SRAM clock leads, slow (own check)              0.32 to 0.54 ns      0.104 to 0.249 ns    0.104 to 0.249 ns
                                                (not judged)         (in windows)         (in windows)
SRAM reads above writes, X and Y (own check)    0.0 a frame          0.0 a frame          0.0 a frame
logic cells, placed cells                       50,006, 59,943       50,098, 60,601       50,098, 60,601
cell area                                       717,477 um2          724,176 um2          724,176 um2
die area                                        1,984,944.5 um2      1,984,944.5 um2      1,984,944.5 um2
checks passed                                   31                   31                   31
==============================================  ===================  ===================  ===================

The workload is the locked bench's at each grade's period: the same 8756
clk_core cycles (12 frames of 680 cycles), 58.4 us long at 150 MHz.

4 Breakdown
===========

``make breakdown BREAKDOWN_FROM=<build folder of r25> TGEN_CONFIG=tgen`` and
the same with ``TGEN_CONFIG=tgen_150`` split the release build at each
configuration's power run, and scripts/resized_cells.py (now ``make
resized-cells``) compared its final netlist with synthesis. The release
commit's breakdown make file needs the build folder given as an absolute
path; the default (``build``) failed with ``FAIL no power script``, and
the paths are absolute since the commit after it.
The tables set them beside release 1.3 (run r20).

4.1 Power by part
-----------------

The rows add up to the power check's figure of each run.

=====================================  ===========  ===========  =============
Part (mW)                              1.3 (r20)    1.4, tgen    1.4, tgen_150
=====================================  ===========  ===========  =============
clock tree buffers and inverters       7.388        7.697        8.657
clock gates                            0.131        0.132        0.149
register clock pins                    6.581        6.583        7.404
SRAM A_CLK pins (access and clock)     17.053       17.053       19.181
registers, data pins, Q nets, leakage  5.181        5.220        5.871
SRAM other pins, output nets, leakage  1.545        1.542        1.734
combinational, u_ifft                  7.225        7.452        8.381
combinational, u_ola                   1.238        1.241        1.395
combinational, other units and top     1.134        1.114        1.252
total                                  47.476       48.032       54.024
=====================================  ===========  ===========  =============

At 133.3 MHz release 1.4 takes 0.56 mW more than release 1.3, of the
2.1 mW allowance of the specification (section 12.7): 0.31 mW in the clock
network, 0.23 mW in u_ifft's logic (the late-carry adders and the repair
cells), and 0.02 mW net over the other parts. The 150 MHz figures are those of the
same layout at 150/133.3 times the clock, with the same leakage.

The clock network of release 1.4 splits as follows (cells, mW at
133.3 MHz, mW at 150 MHz).

======================================================  =====  ======  ======
Part of the clock network                               Cells  tgen    tgen_150
======================================================  =====  ======  ======
tree buffers                                            979    5.896   6.631
branch balance pads of the tree (tgen_tree_pad)         438    1.056   1.188
branch balance pads after routing (tgen_route_pad)      319    0.423   0.476
SRAM clock lead stages                                  28     0.164   0.185
clock gates                                             39     0.132   0.149
delay chain of clk_cfg                                  14     0.087   0.098
clock split buffers                                     10     0.070   0.079
======================================================  =====  ======  ======

Release 1.3 had 957 tree buffers, 376 tree pads, 206 pads after routing,
28 SRAM lead stages and 6 split buffers.

4.2 Cells by kind
-----------------

==============================  ==================  ==================
Kind                            Release 1.3         Release 1.4
                                (count, um2)        (count, um2)
==============================  ==================  ==================
logic                           46134, 408,631.9    46203, 409,851.2
registers and lockup latch      3416, 216,900.6     3416, 216,907.9
clock tree                      1587, 24,454.5      1788, 25,735.4
clock gates                     39, 1,202.9         39, 1,202.9
hold buffers                    541, 8,834.3        554, 9,046.6
setup and slew repair buffers   3931, 30,683.3      4308, 34,664.1
logic cells upsized by repair   .                   96, +381.0
==============================  ==================  ==================

The upsized cells are those of synthesis that keep their name in the final
netlist with a larger drive of the same function (35 sg13g2_nand2_1 to _2,
18 nor2_1 to _2, 14 a21oi_1 to _2, 12 inv_1 to _2 and 17 others); release
1.3 was not measured this way. The 3,415 other master changes are the scan
replacement of every flip-flop.

4.3 Hold buffers
----------------

================  ==========  ===========  ===========
Launch            Capture     Release 1.3  Release 1.4
================  ==========  ===========  ===========
register          SRAM input  376          395
register          register    60           48
clk_cfg register  register    63           65
input port        register    40           42
other                         2            4
all                           541          554
================  ==========  ===========  ===========

The lower X and Y leads of the grade cost 19 more buffers at SRAM inputs,
as review finding R14-2 expected, and the narrower register spread saved 12
between registers.

4.4 SRAM accesses and the access-state estimate
-----------------------------------------------

The reads and writes per frame are those of release 1.3 (X and Y banks
273.3 and 270.6 reads, equal to their writes; tone and tail memories 64).
The power check takes each SRAM's access energy from independent pin
duties; with the measured read and write counts the Liberty's access
states give the SRAM clock pins 4.008 mW more at 133.3 MHz (21.061 against
17.053 mW) and 4.508 mW more at 150 MHz (23.689 against 19.181 mW). On that
estimate the workload power would be about 52.0 mW at 133.3 MHz and
58.5 mW at 150 MHz, both above their bars of 49.6 and 55.8 mW, as release
1.3's 51.5 mW was above 49.6. This is an estimate from the typical Liberty
and the activity file, and the power check was not run with the states
joined.

5 The grade's worst paths
=========================

The grade census (scripts/grade_census.tcl and grade_census.py) timed the
candidate's final database, which the make run rebuilt byte for byte, at
150 MHz with sign-off's slow and fast extraction of the tgen_150 record run,
one corner a session. Its class table at the slow corner:

==========================================  ========  =============
Class                                       WNS (ns)  Within 1.5 ns
==========================================  ========  =============
Port paths                                  +0.046    319
SRAM read                                   +0.830    432
SRAM enables, stall and clock-gate enables  +0.246    6
SRAM address and data-in                    +1.009    42
Multiplier and butterfly                    +0.033    392
Placer read-modify-write                    +0.276    65
Tone engine                                 +0.954    23
Window and overlap-add                      +0.407    114
Reset bounds, between the clocks            no path   0
==========================================  ========  =============

The five worst paths:

==  =====  ========================================  ===========================================  ======  =======
#   Slack  Start                                     End                                          Launch  Capture
==  =====  ========================================  ===========================================  ======  =======
1   0.033  u_ifft/u_lane0/product_sum[1][2]          u_ifft/u_lane0/y1_im[5]                      1.891   1.757
2   0.046  dac_ready                                 u_fifo/g_entry[5].u_gate.u_cell              5.678   1.048
3   0.047  dac_ready                                 u_fifo/g_entry[6].u_gate.u_cell              5.678   1.042
4   0.065  u_ifft/u_lane0/multiply_w_re[9]           u_ifft/u_lane0/product_sum[1][24]            1.839   1.735
5   0.067  u_ifft/u_lane0/multiply_w_re[9]           u_ifft/u_lane0/product_carry[1][14]          1.839   1.692
==  =====  ========================================  ===========================================  ======  =======

Path 1 passes 17 cells of the low adder and about 17 of the product adder
before the output adder (specification, section 12.5), and ends on an
sg13g2_o21ai_1 driving 33 fF at a 0.53 ns slew into the flip-flop. The
reads keep +0.830 to +0.965 ns, with A_CLK to A_DOUT 5.453 to 5.471 ns at
A_CLK slews of 52 to 56 ps and A_DOUT loads of 6.6 to 13.8 fF, and no cell
between A_DOUT and its capture register.

6 Pictures
==========

runs/tgen_units.png is the routed database of the release build coloured
by unit, drawn by scripts/unit_boxes.py and scripts/unit_picture.py;
runs/tgen_final.png is the same layout drawn from its GDS by
scripts/flow_picture.py.

7 Not checked
=============

The three post-route steps of runs r23 and r24 (rebuffer chains, clock
driver slew, pads on launch paths) were added after the review of the
grade's plan and have not been reviewed. Review finding DR7's 24 MS/s case
is not run at 150 MHz, since the locked bench fixes its drain in cycles.
The grade census of section 5 is the project's script on sign-off's
extraction, not a sign-off check.
