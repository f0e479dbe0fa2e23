..
   ============================================================================
   r27_spare_build.rst
   Run r27: the spare build and its attempts at 150 MHz
   ============================================================================

============================================
Run r27: the spare build at both grades
============================================

1 Spare grid
============

The flow placed the 50 groups of the specification (section 13.2) after
global placement, on the grid below, at 8 threads. Every centre lies within
2.09 um of its target, and the search never moved a group off its target
by more than that::

    region south               10.08    11.34  1656.96   393.12  grid 9 x 2
    region column_1            74.44   393.12   255.40  1179.36  grid 1 x 4
    region column_2           399.12   393.12   745.68  1179.36  grid 2 x 4
    region column_3           889.40   393.12  1235.96  1179.36  grid 2 x 4
    region column_4_below    1300.32   393.12  1656.96   952.56  grid 2 x 3
    region column_4_beside   1300.32   952.56  1428.90  1179.36  grid 1 x 1
    groups 50, spare area 15694.6 um2, worst reach 185.67 um at
    u_ifft/u_lane0/g_result\[1\].g_side\[0\].u_adder/_363_, 130 cells off the rows

The 130 cells off the rows lie in the 15 um channels between back-to-back
SRAMs after global placement, and legalization moves them out. On the
placed database the spare check read 50 complete groups, a worst reach of
185.7 um and 2.28% of the cell area, and check-place passed in both modes
with 100 spare clock pins held constant.

2 Attempts at 150 MHz
=====================

Three builds were made on the same grid, each a change of its own. The
figures are the flow's own at 150 MHz, func, slow corner for setup, from
check-place at placement, the tree stage's report and the global route's.

==========================  ==============  ==============  ==============
Stage                       A: adders       B: prefix       C: B with the
                            mapped whole    kept            target capped
==========================  ==============  ==============  ==============
Placement                   -0.353 ns       +0.066 ns       +0.066 ns
Clock tree and its repair   -0.080 ns       +0.010 ns       +0.033 ns
Global route estimate       -0.510 ns       -0.061 ns       -0.071 ns
Final (flow, extraction)    stopped         +0.141 ns       +0.123 ns
Tree target insertion       1.892 ns        1.977 ns        1.920 ns
==========================  ==============  ==============  ==============

A is release 1.4's flow with the spares in. After the tree it missed on 16
endpoints, all y0_im and y1_im of u_lane1, whose worst path ran from
product_carry[1][1] through 17 cells of the low adder and 17 of the
product adder. Its repair at global route took 563 s and left -0.510 ns on
the estimate, and the build was stopped in detailed routing once B was
ahead. B keeps the prefix outputs of the late-carry adders as nets in
synthesis (specification, 12.5). The same path then passes three cells of
the product adder and had +0.501 ns after the tree, and the worst paths
moved to dac_ready and the placer's write data. B's final database read
+0.141 ns at 150 MHz and 48.055 mW in sign-off's power check at
133.3 MHz (``signoff run --only power`` on a copy of it). Its tree target
was set by u_tone/u_gate_trig, whose gate could not rise and whose 41
registers lie 300 um apart in the tone and lane columns. Every branch was
padded to 1.977 ns, and the balance after routing read a mean of 1.976 ns,
which sign-off's derates would put above the 1.958 ns cap. C caps the
target at 1.92 ns (specification, 11.2, step 6) and is the candidate.

3 Candidate
===========

C was built as the default build of the tree that became the release
commit, on 8 threads, in a build folder that B had started empty. Its
stages from the tree on were built again once the cap was in, which took
34.5 minutes to the final database. At the tree its branch balance read::

    clock_tree: target insertion 1.920 ns at the slow corner
    clock_tree: 456 pads, register arrival 1.854 to 2.017 ns, mean 1.920 ns

and after routing, on the route extraction::

    eco: 0 clock drivers matching * resized for slew, 0 left
    clock_balance: clk_core target insertion 1.920 ns at the slow corner
    clock_balance: 330 pads, register arrival 1.850 to 1.989 ns, mean 1.906 ns
    clock_balance: 0 pads on launch paths under 0.03 ns removed, 0 kept
    clock_balance: u_x0/u_macro slow lead 0.188 ns, window 0.05 to 0.20 ns
    clock_balance: u_tc0/u_macro slow lead 0.272 ns, window 0.10 to 0.30 ns
    eco: 0 clock drivers matching *tgen_route_* resized for slew, 0 left
    eco func: 0 chained rebuffer cells removed

The flow's final timing on sign-off's extraction, at 150 MHz::

    func  slow setup wns    0.123 ns  dac_ready -> u_fifo/g_entry[7].u_gate.u_cell/GATE
    func  fast hold  wns    0.021 ns  scan_in[2] -> u_fifo/g_entry[1].next_sample[30]$_DFF_P_/SCD
    shift fast hold  wns    0.020 ns  rst_core_n -> u_rst_core.sync_q[0]$_DFF_P_/D
    func  electrical violations 0

The spare check passed on the placed and the final database (50 complete
groups, worst reach 187.6 um, 2.26% and 2.11% of the cell area), and its
negative test passed on the final one: the check failed on the copy
without spares and on the copy with spare_g00_nand2_1 removed and
spare_g00_sdfrbpq_0/SCE cut from its tie. On release 1.4's final database
it failed with "no spare group in the database".
