..
   ============================================================================
   r14_rtl_eco.rst
   Register arrays by name and the first post-route repair
   ============================================================================

=====================================================
r14: register arrays by name and post-route repair
=====================================================

1 Run
=====

Run r14 built commit 262076b through detailed routing (``make route``,
8 threads), in which synthesis maps the unpacked register arrays to
flip-flops as it reads them. The post-route repair of commit cc9a434
(flow/eco.tcl, then one round) and the final stage were then run on its
routed database by hand, and the sign-off command judged the result
(``signoff run signoff/tgen.toml -j 4`` in a clone of commit 8849a76 whose
build/ held r14's flow folder).

2 RTL comparison
================

In r13 the rtl check found 379 of 3,333 registers differing from the RTL.
points.txt named three registers that matched by name and differed in
content, and every other entry lay downstream of them::

   differs registers u_ifft.lane_select[0]
   differs registers u_ifft.out_select[0]
   differs registers u_ifft.place_select[0]

The front end reads an unpacked register array such as
``logic lane_select [2][4]`` as a memory of two 4-bit words. The sign-off
command maps it word by word, and the flow's coarse script, which runs twice
in hierarchical synthesis, merged the two words into one 8-bit word named
lane_select[0], so bit names of the netlist no longer meant the same
elements. The same happened to product_sum and product_carry in both lanes
(the 54 netlist registers without a partner, such as product_carry[0][33]).
No register was removed or merged as a constant. flow/hooks/canonicalize.tcl
now maps every memory with a write port to flip-flops as it is read, before
any word can be merged. The check on r14's synthesized netlist passed (7 of
7 items, 36 of 12,282 points resting on random cycles), and synthesized
cell area changed by 0.002%.

3 Post-route repair
===================

The repair reads the sign-off command's extraction of the routed database,
one SPEF per corner (runs/r13_correlation.rst). Before it, r14 read as
follows at that extraction, with the functional SDC and the test controls
free::

   eco_before: timing slow  setup wns   -0.692 ns  tns    -11.408 ns
   eco_before: timing fast  hold  wns    0.010 ns  tns      0.000 ns
   eco_before: violating endpoints  setup 44  hold 0

It placed 7 buffers at SRAM pin edges (A_DIN slews and A_DOUT loads),
repaired slew, load and fanout with 6 buffers, resized 6 cells for setup,
inserted 4 hold buffers, and routed 47 changed nets again: 0 router
violations after three rounds of antenna repair, in 16 minutes at 8 threads.
The final stage then read:

=====  ======  ======  ==================  ==================
Mode   Corner  Check   Before repair (ns)  After repair (ns)
=====  ======  ======  ==================  ==================
func   slow    setup   -0.692              +0.035
func   fast    hold    +0.010              +0.015
shift  fast    hold    .                   -0.026
=====  ======  ======  ==================  ==================

The sign-off command read -0.025 ns for the shift hold miss, 1 ps from the
flow's figure. In shift mode the reset pins are timed inputs
(rst_core_n into u_rst_core.sync_q[0]), while the functional SDC that the
repair read holds them false. The repair therefore now has a round for each
mode, each with its own SDC (commit 8849a76); a trial of the shift round on
r14's repaired database mended the miss with two hold buffers and routed
again with 0 violations. One buffer left driving 10 pins by the functional
round's timing repair was mended by a second pass of slew, load and fanout
repair (commit ff24fd7).

4 Sign-off
==========

The sign-off command's verdict on r14 after the functional round was::

   SIGNOFF FAIL tgen (not signed off): 27 passed; failed: slack; open:
   record; not applicable: lock, frozen, rebuilt, levels, faults

slack failed only on the shift-mode hold miss above (1 of 7,457 endpoints,
-0.025 ns). rtl passed (7 of 7 items) on the final netlist, as did
electrical (19 of 19: the SRAM pin-edge buffers mended the A_DIN slews and
the A_DOUT load of r13), drc, lvs, routing, antenna, gatesim, equiv, ir and
power. lock was not applicable, since the clone had no locked files beside
it. record stays open until a run is recorded.

The run was not repeated after the fixes of section 3: run r15 carries them.
