..
   ============================================================================
   r23_grade_candidate.rst
   Run r23: routing the 150 MHz grade, and the release candidate
   ============================================================================

=======================================================
Run r23: routing the 150 MHz grade and the candidate
=======================================================

1 Runs
======

Attempt b of run r22 (late-carry adders, flow closed at 6.667 ns) was routed
in its own folder with ``TGEN_GRADE=150``. The release candidate was then
built as the default build of the working tree that became the release
commit, in which the grade's closure is the default. Both builds ran on 8
threads and gave the same databases up to the post-route repair. The stage
figures below are the flow's own, at 150 MHz, func, with the test controls
free up to global route and held after it.

============================  ========  =========  =========  ===============================
Stage                         WNS (ns)  TNS (ns)   Hold (ns)  Worst path
============================  ========  =========  =========  ===============================
placement (census, ideal)     -0.330    -7.865     .          butterfly, u_lane1 y1_im
clock tree and its repair     -0.014    -0.015     +0.030     butterfly, u_lane1 saturated
global route and its repair   -0.631    -28.295    +0.023     global router's estimate
post-route repair, before     -0.209    -0.209     +0.019     u_lane1 product_carry[1][2]/SCD
attempt b, final              -0.128    -0.128     +0.030     the same scan input
candidate, final              +0.015    0.000      +0.030     dac_ready to a FIFO entry gate
============================  ========  =========  =========  ===============================

2 Rebuffer chains
=================

The repair at global route works on the global router's estimate, and it
strung 60 rebuffer cells that drive one another (16 rebuffer cells after
the tree, 122 after global route; release 1.3's final database had 11). One
chain of 48 cells ran from product_sum[1][2] of u_lane1 to the scan input
of product_carry[1][2], a side path of the butterfly::

    func  slow setup wns   -0.128 ns  u_ifft/u_lane1/product_sum[1][2]$_DFF_P_/Q
                                      -> u_ifft/u_lane1/product_carry[1][2]$_DFF_P_/SCD

Every other path of attempt b met the grade on the flow's extraction (ports
+0.014 ns, placer +0.063 ns, butterfly +0.157 ns). The post-route repair now
removes each chain of four rebuffer cells or more in its database, moving
the loads to the chain's input, before it repairs. remove_buffers stopped
there with GRT-0703 under the incremental global route, as in run r19, so
the cells are taken out by odb (flow/buffer_drop.tcl). On the candidate::

    eco func: 50 chained rebuffer cells removed
    func  slow setup wns    0.015 ns  dac_ready -> u_fifo/g_entry[7].u_gate.u_cell/GATE

3 First record run
==================

The first ``make signoff SIGNOFF_FLAGS=--record`` on the candidate failed two
checks of the 133.3 MHz configuration and was stopped before the 150 MHz one
ran::

    FAIL  crossings    2 of 3 items passed
            fail unlisted/func: 280 crossings with no [[crossing]] entry
    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 162.78 ps (at most 150),
            u_ifft/u_lane0/product_carry[0][14]$_DFF_P_/CLK; 3 of 3416 pins over

The crossings came from the configurations, not the design. The ``[vars]``
table that points a run at a build had been put ahead of
``related_clocks``, so that key became a variable and the two clocks were
taken as unrelated. The table now follows the top-level keys.

The slew is that of a sg13g2_buf_2 pad placed by the tree's balance at three
registers of u_lane0, one of which the repairs had moved 290 um away (274 ps
at the slow corner). The post-route repair now sizes up the driver of any
clock net whose registers see more than 0.22 ns at the slow corner, and it
sized that pad to sg13g2_buf_4::

    eco func: 1 clock drivers resized for slew

With those two fixes in the candidate, the record run of the 133.3 MHz
configuration passed every check but one goal::

    FAIL  goals        die_area: 1.9976e+06 um2 (at most 1.98494e+06)

The floorplan script derived the outline from the placed netlist after
every RTL change, and the late-carry adders of run r22 had grown the cell
area after scan replacement from 688,226 to 689,813 um2, so the die grew
from 1667.04 x 1190.70 um to 1672.32 x 1194.48 um. The outline was fixed at
RTL freeze (specification, section 10.1), and the floorplan script now
builds the frozen outline and prints the derived one beside it::

    floorplan: derived die 1672.32 x 1194.48 um, frozen die 1667.04 x 1190.70 um
    floorplan: cells 689813 um2, SRAMs 353424 um2, utilization 54.2%

The record runs of this candidate were stopped there, and its figures were
not recorded. The candidate was built again at the frozen outline (run r24).

4 Not checked
=============

The rebuffer and slew steps were added after the review of the grade's plan
and have not been reviewed. The census before routing (run r22) and the
stage figures above are the flow's, not sign-off's.
