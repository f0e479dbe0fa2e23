..
   ============================================================================
   r01_first_place.rst
   First placement of the full-size tgen
   ============================================================================

==========================================
r01: first placement, lane product stage
==========================================

1 Run
=====

The first placement of the full-size RTL (commit 8a6bccd, MULTS = 4) on the
generated floorplan, read by flow/check_place.tcl at both corners with the
sign-off SDC and placement parasitics.

2 Result
========

The check reported the following slack in func mode.

::

   slack func  slow max worst  -2.606 ns  total  -104.805 ns
   slack func  slow min worst  -0.636 ns  total  -102.382 ns
   slack func  fast max worst   2.425 ns  total     0.000 ns
   slack func  fast min worst  -0.263 ns  total   -43.777 ns

A slow-corner report of the endpoints on the database as it stood a few
minutes later listed only product registers of the two lanes at the top:

::

   u_ifft/u_lane1/product_re[12]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.94    8.51   -1.57 (VIOLATED)
   u_ifft/u_lane1/product_re[15]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.87    8.43   -1.57 (VIOLATED)
   u_ifft/u_lane0/product_im[17]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.89    8.43   -1.53 (VIOLATED)

3 Diagnosis
===========

The lane's product stage held the whole fused complex multiply: Booth
recoding, the 4:2 tree over two products and the rounding constant, and a
33-bit final adder. Synthesis of the lane alone with the flow's ABC script
gave 8.85 ns for that stage against 7.5 ns. The window multiplies of tgen_ola
had the same form and measured 7.03 ns before placement. The lane may not
take another stage, because every pass would then grow by a cycle.

4 Fix
=====

The product register now holds the carry-save rows of each component with
the rounding constant folded in, and the final adder moved into the result
stage, where the carry-in also supplies the +1 of the halving. The window
and scale multiplies of tgen_ola register carry-save rows and add in the next
stage. No result bit changed, and the bench passes all twelve runs. Run r04
records the placement that followed.
