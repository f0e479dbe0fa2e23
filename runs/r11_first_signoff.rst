..
   ============================================================================
   r11_first_signoff.rst
   First make signoff from a clean checkout
   ============================================================================

==================================================
r11: first make signoff from a clean checkout
==================================================

1 Run
=====

``make signoff THREADS=8`` on a clean clone of commit d8869a5, with build/
linked to an empty folder. It rebuilt everything from synthesis to GDS
(42 minutes, 8 threads), ran ``signoff run signoff/tgen.toml -j 8`` with
every check in both modes at every corner (about 25 minutes), then the
project's own checks, and took 72 minutes in all. The clone has no lock
folder beside it, so the lock check had nothing to compare (N/A). The
working tree's lock comparison passes.

The project's own checks all passed: the scan shift simulation (8 chains of
426 and 427 flip-flops returned intact, and a chain broken on purpose
failed), the four-state simulation of the RTL and the final netlist (1,193
cycles, no unknown control output, and a register left without reset
failed on purpose), the floorplan and scan target script (0 failed) and
the clock report.

2 Verdict
=========

::

   SIGNOFF FAIL tgen (not signed off): 6 passed; failed: gatesim, equiv,
   placement, macros, grid, routing, antenna, power, ir, lvs, corners,
   parasitics, clocks, sdc, constrained, exceptions; open: rtl, structure,
   crossings, drc, slack, electrical, record

Sixteen of the failed checks fail only because signoff/pending still held a
row for them while nothing under the row failed ("nothing fails under the
pending row ...: remove the row"). Their rows are removed. The checks that
found something are listed below.

==========  ===================================================================
Check       Finding
==========  ===================================================================
slack       func, slow: setup -0.642 ns at u_y0 A_DIN[58], 32 endpoints. The
            path passes three delay cells (2.5 ns) that the 0.5 ns SRAM hold
            margin at global routing put in front of the SRAM input. Shift,
            fast: hold -0.039 ns from rst_core_n to the first stage of its
            synchronizer.
electrical  slow: 21 SRAM A_DIN pins over their 0.595 ns slew limit (worst
            0.821 ns, behind the delay cells); 46 SRAM A_DOUT pins over
            64 fF (worst 88.0 fF); clkbuf_0_clk_cfg drives 32 buffers against
            a fanout of 8; 15 scan ports meet logic without a port buffer.
drc         2 NW.b1 at (399.23, 393.31) and (741.73, 393.31), where a cell at
            the corner of a strip's end and pin halos came within 1.8 um of
            the SRAM's NWell.
structure   2 constant outputs (s_axi_bresp[0], s_axi_rresp[0]) and 4 unread
            inputs (address bits 1 and 0), which the specification fixes.
crossings   the shift-mode reset entry matched nothing, since shift mode is
            not searched.
rtl         379 of 3,333 registers' next states differ from the RTL over
            random cycles, 69 registers of the RTL and 54 of the netlist have
            no partner, and 16 points are undecided.
record      runs/signoff.csv does not exist.
==========  ===================================================================

Passed or found nothing: design, size, bench (16 items, frame 680 cycles),
coverage (95.6% lines, 91.4% branches), mutants (96.7%, control 100%),
gatesim, equiv, placement, macros, grid, routing (0 router violations),
antenna, power (57.0 mW on the workload), ir (0.13%, 1.53 mV), lvs, corners,
parasitics, clocks (clock slew 75 ps), sdc, constrained and exceptions.

3 Diagnosis and fixes
=====================

- The flow's own figures had passed what sign-off failed: after detailed
  routing the flow's OpenRCX extraction read a setup WNS of +1.275 ns and
  A_DOUT loads under 64 fF. Sign-off extracts slow at 1.12 times the
  nominal capacitance. Commit f0de691 repairs slew and capacitance with 30%
  and 40% margins and lowers the SRAM hold margin to 0.25 ns (run r12).
- Commit 1cdedc0 adds port buffers at the scan ports, splits clock nets
  above a fanout of 8, widens the strips' end halos past their corners,
  lists the fixed response bits and ignored address bits under [[allow]]
  and drops the shift-mode reset crossing entry (run r13).
- The rtl check is not understood yet. The three registers that differ
  (u_ifft lane_select[0], out_select[0], place_select[0]) have copies
  ([1]) in the RTL that have no partner in the netlist, which suggests that
  synthesis merged registers that the RTL duplicates, so that a comparison
  from random states sees the copies disagree. This was not checked
  further. The bench passes on the synthesized and the final netlist
  (gatesim) and the final netlist is proved equal to the synthesized one
  (equiv).
- The shift-mode hold miss at the reset synchronizer has no fix yet. The
  flow repairs hold in functional mode only.
- runs/signoff.csv needs a whole run with --record.

4 Figures
=========

=============================  ====================
Figure                         r11
=============================  ====================
die                            1667.04 x 1190.70 um
placed cells, cell area        66,802, 808,656 um2
utilization (cells + SRAMs)    60.4%
wire length                    3.43 m, 375,966 vias
setup WNS, func slow           -0.642 ns
hold WNS, func (slow, fast)    +0.032, +0.005 ns
hold WNS, shift fast           -0.039 ns
power, workload                57.0 mW
IR drop                        0.13% (1.53 mV)
DRC                            2 (NW.b1)
=============================  ====================
