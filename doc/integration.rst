..
   ============================================================================
   integration.rst
   Integration requirements of the tgen macro
   ============================================================================

=======================
tgen integration notes
=======================

1 Views
=======

The macro is delivered as GDS, LEF, Liberty timing views at the slow
(1.08 V, 125 C) and fast (1.32 V, -40 C) corners, a gate-level netlist, SPEF
and one SDC for each mode. ``make handoff`` builds them from the repository.

2 Clocks and resets
===================

clk_cfg must be clk_core divided by two, with rising edges aligned. The chip
must deliver the two clocks to the macro's pins within 150 ps of each other,
in either order, because the crossings between them are closed with that
allowance and no more. Both clock pins lie at the middle of the south edge.

rst_core_n and rst_cfg_n may be asserted and released at any time. Each is
synchronized inside the macro at assertion and release, so the clock of its
domain must run for two edges before the reset takes effect. A core reset is
followed by 64 clk_core cycles of memory clearing before tone_ready rises.

3 DAC interface
===============

The output leaves in bursts of 128 samples at one sample a clk_core cycle,
followed by 552 cycles without a sample, so the average rate is 25.1 MS/s
while frames follow each other. The DAC side must therefore:

* accept a 128-sample burst at one sample a cycle, which at a 24 MS/s drain
  needs at least 105 entries of its own buffer,
* drive dac_ready without waiting for dac_valid,
* send frame triggers no faster than it drains, one frame of 128 samples per
  trigger.

A DAC side that accepts only at its average rate stretches the output phase
and halves the frame rate.

4 Sequencer interface
=====================

frame_trigger is a one-cycle pulse for each frame. One trigger can be pending
inside the macro, and a second one before the first is consumed is dropped
and counted in UNDERRUN_COUNT. Updates apply at the next frame boundary, as
the port behaviour document states.

5 Floor and supplies
====================

The macro is a rectangle 1.4 times as wide as tall. A square at the north-east
corner, of side one fifth of the height, holds no cell and no Metal1 to Metal5
shape, and is kept for the chip's process and temperature monitor. The
macro's TopMetal1 supply straps do cross it. The supply pins VDD and VSS are
vertical TopMetal1 straps, 2.2 um wide, at irregular positions, since three
of them lie over each upright SRAM. The macro uses nothing on
TopMetal2, which belongs to the chip. The static IR-drop limit of 3% per rail
is shared between the macro and the chip, since the drops add.
