..
   ============================================================================
   r29_eco_build.rst
   Run r29: the counter clear fix on release 1.5's database
   ============================================================================

====================================================
Run r29: counter clear fix on release 1.5's database
====================================================

1 Base
======

A clone of release 1.5's commit 6f3bfd0 with an empty build folder ran
``make final`` from 15:36 to 16:15 on the flow's fixed 8 threads. Its
6_final.odb has the SHA-256 below, which ``make eco-base-record`` wrote to
eco/base.sha256 with the tool versions and the SHA-256 of the kit's views.
Release 1.5's own database of run r28 was not kept, and its hash was not
recorded then, so the recorded hash is that of this rebuild. The rebuild's
unit picture, drawn from its 6_final.odb, is byte for byte the picture that
run r28 committed (runs/tgen_units.png of release 1.5)::

    database  d80d49b950e0c31e727bf09853dee280a164c71eb698783b50014d117e8011b1
    tool      openroad: 26Q2
    tool      yosys: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    tool      klayout: KLayout 0.30.8

The ECO stage runs the same check before it reads the base. ``make
eco-base-negative`` moved one cell of a copy of the base by one site and
ran the check on it, which stopped as it must::

    base-hash: FAIL .../eco-negative/moved.odb
    eco-base-negative: PASS the hash check stopped on a changed database

2 Patch and timing before routing
=================================

The ECO stage (``make eco-fix``) checked the hash, found the five spares of
spare_g45 and both clear flip-flops by query and tapped the two port nets
after their input buffers. Neither branch carries a hold buffer::

    eco_patch: s_axi_wstrb[0] tapped on net7412, loads u_regs/_1038_/B
    eco_patch: s_axi_wdata[0] tapped on net7380, loads u_regs/_1320_/A1, u_regs/_1208_/A1, u_regs/_1057_/A1
    eco_patch: u_regs/clear_underrun$_SDFF_PN0_ D from spare_g45_nor2_0, old term u_regs/_0090_ into spare_g45_inv_0
    eco_patch: u_regs/clear_saturation$_SDFF_PN0_ D from spare_g45_nor2_1, old term u_regs/_0091_ into spare_g45_inv_1
    eco_patch: 12 nets to route

On the patched netlist, with placement estimates and no derates, the worst
slack at the two new endpoints and on the paths through the NAND was as
below. Shift mode reads the same hold.

======================================  =========  =========  ==========
Check                                   func at    func at    Corner
                                        133.3 MHz  150 MHz
======================================  =========  =========  ==========
Setup, clear flip-flops' D              +3.260 ns  +2.477 ns  slow
Setup, from s_axi_wdata[0]              +7.186 ns  +5.570 ns  slow
Hold, from s_axi_wstrb[0]               +0.100 ns  +0.100 ns  fast
Hold, from s_axi_wdata[0]               +0.178 ns  +0.178 ns  fast
======================================  =========  =========  ==========

3 Held route
============

The first route held every other net as special wires taken from the wire
path iterator. Sign-off then failed routing and DRC on one Metal2 spacing
between net7412 and u_regs/_0488_ at (973.92, 20.34) um (M2.b, 0.21 um),
although the router had reported no violation. The path iterator leaves
out the patch rectangles (RECT) of a wire, so the held copy of
u_regs/_0488_ lacked its 0.2 x 0.57 um Metal2 patch at (973.92, 21.00) um,
and the new route passed beside it. The stage now adds every held net's
patches from the DEF, and in the second route net7412 steps around it.
The router reported no violation and no antenna in both routes, on 59,827
held nets, in about 70 s. The nets routed in the second route are listed
below (eco_route.txt).

=====================  ===========  ====  ======================================
Net                    Length (um)  Vias  Layers (um)
=====================  ===========  ====  ======================================
net7412                74.0         8     Metal2 6.4, Metal3 27.3, Metal4 40.3
net7380                222.8        20    Metal2 45.1, Metal3 169.3, Metal4 8.4
u_regs/_0090_          69.2         8     Metal2 35.0, Metal3 24.5, Metal4 9.7
u_regs/_0091_          34.1         6     Metal2 0.4, Metal3 0.5, Metal4 33.2
eco_clear_enable_n     9.5          6     Metal2 0.8, Metal3 8.6
eco_underrun_term_n    18.8         4     Metal2 3.0, Metal3 15.8
eco_underrun_next      104.0        6     Metal2 16.4, Metal3 66.7, Metal4 21.0
eco_saturation_term_n  19.8         4     Metal2 2.5, Metal3 17.3
eco_saturation_next    184.3        6     Metal2 31.6, Metal3 152.8
spare_g45_lo_2         27.2         9     Metal2 1.3, Metal3 25.9
spare_g45_lo_3         7.1          6     Metal2 0.8, Metal3 6.2
spare_g45_lo_4         15.8         13    Metal2 9.1, Metal3 6.7
=====================  ===========  ====  ======================================

4 First sign-off
================

Both ECO configurations ran side by side on the first route, before the
work was committed. Every check passed but four: routing and DRC on the
spacing above, faults (the fault patches were not yet tracked, so the
command's copy of the project lacked them) and record (runs/signoff.csv had
no row for either configuration yet). Among the checks that passed:
frozen 9 of 9, slack 42 of 42 with +0.929 and +0.121 ns of setup and
+0.023 ns of hold, equiv and rtl against the copy, gatesim, mutants,
coverage, antenna, LVS and power at 48.02 and 54.01 mW. The layer XOR of
that route against the base passed, with Metal1 to Metal5 and Via1 to
Via4 listed and no base layer, TopVia1 or TopMetal1 changed.

5 Record runs
=============

The candidate is the default build of commit 65980ad in the clone that
built the base, whose content stamps held every stage of the base and
reran the ECO stage with the second route. ``make signoff
SIGNOFF_FLAGS=--record THREADS=14`` ran the two configurations one after
the other on 14 threads, each ending::

    SIGNOFF PASS tgen_eco: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS tgen_150_eco: 31 passed; not applicable: rebuilt, levels, record

and renewed runs/signoff.csv with a row set for each. The frozen figures
were cells added, removed, resized and moved 0 and nets_rerouted 12, the
count of the stage's list. Setup read +0.929 ns and +0.121 ns, hold
+0.023 ns, and power 48.02 and 54.01 mW, as in release 1.5. The own checks
that followed passed: scan shift, the four-state check, the floorplan and
tie checks, the clock report, the spare check with the list (49 groups
complete, spare_g45 in use as listed), the base hash, the layer XOR, and
for each configuration the clock spread (0.201 ns late to late, mean
insertion 1.937 ns, every SRAM lead in its window), the SRAM reads and the
hand-off views with their check. The views' netlist holds the five spares
of spare_g45 wired as listed.
