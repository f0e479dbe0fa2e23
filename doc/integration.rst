..
   ============================================================================
   integration.rst
   Integration requirements of the tgen macro
   ============================================================================

=======================
tgen integration notes
=======================

1 Macro
=======

tgen synthesizes up to 64 readout tones for one resonator feedline and streams
complex samples to a DAC interface at a clk_core rate of 133.3 MHz. The chip
holds two instances, one per feedline. Each instance is a hard macro on IHP
SG13G2, implemented and checked flat as one level, so its views describe the
whole macro. These notes describe release 1.0, whose design is commit
ac6a651, built and judged in run r16. Its main figures are listed below.

==========================  ====================================================
Figure                      Value
==========================  ====================================================
outline                     1667.04 x 1190.70 um, fixed at RTL freeze
signal routing              Metal1 to Metal5
supply pins                 VDD and VSS on TopMetal1, nothing on TopMetal2
memories                    seven RM_IHPSG13_1P_64x64_c2_bm_bist of the kit
logic cells                 49,972 (run r16)
==========================  ====================================================

2 Clocks and resets
===================

2.1 Clocks
----------

Both clocks must come from one source on the chip. clk_cfg is clk_core divided
by two, with rising edges aligned, because every crossing between the two
domains is timed as a plain register-to-register path of 7.5 ns. The periods
in each mode are given in the Rolleston-TGEN specification (section 1.1).

The two clock pins may arrive up to 150 ps apart, in either order. The
crossings are closed with this allowance added to the setup and hold
uncertainty between the clocks, so a larger skew at the pins is not covered
by the views. Both pins lie at the middle of the south edge, and each drives
its own tree.

The port budgets of the specification (section 2) are external delays counted
from the mean clock arrival at the macro's registers. The chip's interface
timing therefore takes the mean register insertion delay of section 2.2 as
the macro's clock latency.

2.2 Insertion delays
--------------------

The insertion delays below are those of the hand-off timing views
(tgen_slow_clocks.txt and tgen_fast_clocks.txt) of release 1.0, run r16.
They are the clock arrivals at the macro's registers without derates, with
the SRAMs and clock gates left out.

========  ==========  ======  ======  ==========  ==========  ==========
Clock     Sinks       Count   Corner  Min (ns)    Mean (ns)   Max (ns)
========  ==========  ======  ======  ==========  ==========  ==========
clk_core  registers   3,293   slow    1.405       1.771       2.110
clk_cfg   registers   123     slow    1.889       1.896       1.905
clk_core  registers   3,293   fast    0.634       0.789       0.929
clk_cfg   registers   123     fast    0.823       0.828       0.837
========  ==========  ======  ======  ==========  ==========  ==========

With derates, as sign-off times the macro, the mean register insertion delay
of clk_cfg exceeds that of clk_core by 0.054 ns at the slow corner and
0.020 ns at the fast one (clock report of run r16). This difference lies
inside the macro and is part of its own timing, so the pin allowance of
section 2.1 comes on top of it.

2.3 Resets
----------

rst_core_n and rst_cfg_n are active low and belong to the clk_core and clk_cfg
domains. Each pin is sampled by a two-flip-flop synchronizer of its domain, so
both assertion and release are synchronous and the pins need no timing
relation to the clocks or to each other. The domain's clock must run while
the pin is low, because the logic enters reset two cycles after the pin falls
and leaves it two cycles after the pin rises (specification, section 7). What
each reset does when asserted alone is listed below.

==========  ====================================================================
Reset       Effect
==========  ====================================================================
rst_core_n  Clears the datapath, the output FIFO, the trigger flag, the update
            queue and both counters. After release, 64 clk_core cycles write
            zeros into all seven memories. Until they end, tone_ready and
            dac_valid are low, triggers are ignored and an AXI access to a
            counter responds SLVERR. The configuration registers keep their
            values.
rst_cfg_n   Returns TONE_ENABLE_LO, TONE_ENABLE_HI and OUTPUT_SCALE to their
            reset values and holds every AXI ready and valid low while it
            lasts. A transfer in progress is dropped. The core runs on, and
            frames whose boundary follows the reset of the mask place no tone.
==========  ====================================================================

The outcome of a reset of one domain during traffic in the other is given in
tgen port behaviour (section 6). In test mode each reset pin bypasses its
synchronizer and drives the registers' resets directly.

3 DAC interface
===============

3.1 Bursts and the receiving buffer
-----------------------------------

The samples of a frame leave in a burst of 128, one each clk_core cycle, and
a sample is transferred in a cycle with dac_valid and dac_ready high. With a
trigger always pending, a burst is followed by 552 cycles without a sample,
which gives an average of 128 samples in 680 cycles (25.1 MS/s). dac_ready is
registered once inside the macro, and a low dac_ready holds the whole
datapath from the second edge after it, so at most two samples follow its
fall.

The DAC side must accept a whole burst at one sample a cycle. During the
128 cycles of a burst (960 ns) a buffer drained at 24 MS/s loses only 23.04
samples, so it must hold at least 128 - 23.04 = 104.96, that is 105 entries.
This is the figure of the Rolleston-TGEN specification (section 4.5). Run
dac24 of tgen verification (section 3) receives the bursts into a 160-entry
buffer drained at 24 MS/s without underflow. A DAC side that accepts only at
its average rate stretches every frame to about 1,263 cycles (tgen design
review, DR7).

dac_ready must not depend on dac_valid. dac_valid is low while the FIFO is
empty, and a dac_ready that waits for it would stall the datapath that fills
the FIFO, so the macro would hold for good.

Frame triggers must come no faster than the DAC side drains, one trigger for
each 128 samples. At 24 MS/s this is one trigger every 711.11 clk_core cycles.
A trigger that arrives while another is pending is dropped and counted in
UNDERRUN_COUNT.

3.2 Hop-rate ripple
-------------------

The output of a steady tone is not flat. The sine window is applied once and
its overlapping halves do not sum to a constant, since w[m] + w[m + 128] runs
from 1.0 to 1.414. A tone on a bin therefore ripples by 2.97 dB with a period
of 128 output samples, as measured with the reference model (tgen design
review, R3), and a tone half a bin from its bin loses up to 3 dB midway
between window centres. At the DAC the ripple repeats at the sample rate
divided by 128 (187.5 kHz at 24 MS/s). The finding is open and the macro has
no correction for it in this revision, so the readout chain must tolerate the
ripple or calibrate it out.

4 Placement
===========

4.1 Pins
--------

Coordinates are in um from the lower-left corner of the outline, in the
macro's own orientation. Signal pins on the west and east edges are on
Metal3, those on the south edge on Metal2, and the north edge has none. The
positions of run r13 are listed below. The LEF abstract gives the final ones.

======  =======  ===================================================  =================
Edge    Layer    Pins                                                 Span (um)
======  =======  ===================================================  =================
west    Metal3   tone_valid, tone_ready, tone_index, tone_field,      y 268.38 to 378.42
                 tone_value, frame_trigger
east    Metal3   dac_valid, dac_ready, dac_i, dac_q                   y 364.98 to 392.70
south   Metal2   clk_core, clk_cfg                                    x 826.08 to 827.04
south   Metal2   rst_core_n, rst_cfg_n                                x 853.92 to 854.88
south   Metal2   s_axi_*                                              x 903.84 to 996.96
south   Metal2   scan_en, test_mode, scan_in, scan_out                x 1313.76 to 1330.08
======  =======  ===================================================  =================

4.2 Orientation
---------------

The macro's Metal1 to Metal5 tracks start at its origin with a pitch of
0.48 um across and 0.42 um upright, and the outline is exactly 3,473 by 2,835
of these pitches. A mirrored instance placed with its origin on the chip's
track grid therefore keeps every pin on a track. Mirroring changes no wire
length, so the timing views and parasitics hold in every allowed orientation.
The orientations are listed below.

=============  ========================  ==============================================
DEF            OpenROAD                  Result
=============  ========================  ==============================================
N              R0                        allowed, as drawn
FN             MY                        allowed, west and east pins swap sides,
                                         keep-out at the north-west corner
FS             MX                        allowed, south pins on the north edge,
                                         keep-out at the south-east corner
S              R180                      allowed, both mirrorings
W, E, FW, FE   R90, R270, MYR90, MXR90   not allowed, because the TopMetal1 supply
                                         straps would run parallel to the chip's
                                         horizontal TopMetal2, and the Metal2 and
                                         Metal3 pins would lie across their layer's
                                         direction
=============  ========================  ==============================================

4.3 Monitor keep-out
--------------------

A square of side 238.14 um (one fifth of the outline height) at the
north-east corner, from (1428.90, 952.56) to (1667.04, 1190.70), is reserved
for the chip's process and temperature monitor. The macro places no cell
there, and the LEF abstract leaves the square free on Metal1 to Metal5, with
no device of the macro under it.

The macro's TopMetal1 supply straps do cross the square. Three VDD straps
(centres at x = 1460.08, 1535.68 and 1611.28) and three VSS straps (centres at
x = 1497.88, 1573.48 and 1649.08), each 2.2 um wide, run through it up to
y = 1179.58. In the layout of run r13 these six straps and the cell boundary
are the only shapes in the square.

The monitor is placed inside the square as a fixed instance, so the chip's
floorplan must accept an instance within the outline of each tgen instance.
Its own shapes stay on the device layers and Metal1 to Metal5. The rest of
the macro is obstructed on those layers, so the monitor's routes leave the
square across the macro's edge, on the north and east sides in orientation
N. The monitor can take VDD and VSS from the straps above it through TopVia1
and Metal5 shapes of the chip. A monitor with a supply of its own brings it
in on Metal5 or below across the same edges.

5 Supplies
==========

5.1 Supply pins
---------------

VDD and VSS are the only supply pins, since the SRAM array supply joins VDD
inside the macro. Both are vertical TopMetal1 straps 2.2 um wide that run the
full core height, 28 for VDD and 22 for VSS in run r13. Over each upright SRAM
three straps lie 17 um apart (VDD, VSS, VDD), and elsewhere VDD and VSS
alternate every 37.8 um, so the positions are irregular. The macro has no
ring and uses nothing on TopMetal2.

The chip connects its horizontal TopMetal2 straps to the macro's straps with
TopVia2 wherever they cross. In OpenROAD this is a macro grid in the chip's
voltage domain, and the chip's equivalent serves as well.

::

   define_pdn_grid -name tgen -macro -cells tgen -voltage_domains CORE
   add_pdn_connect -grid tgen -layers {TopMetal1 TopMetal2}

The chip's own TopMetal1 straps must stay off the macro.

5.2 IR drop
-----------

The macro's static IR-drop limit is 3% of the supply on each rail. It covers
the drop inside the macro only, measured with an ideal supply along the whole
length of every TopMetal1 strap. The drop of the chip's grid up to the straps,
and along the straps between TopMetal2 crossings, adds to it at the macro's
cells. The figures of run r16 are listed below.

======  ======  ==================  =====================
Rail    Pins    Worst drop          Share of 1.20 V
======  ======  ==================  =====================
VDD     28      1.61 mV             0.13%
VSS     22      2.51 mV             0.21%
======  ======  ==================  =====================

The power behind these figures is 55.2 mW for one instance at the workload of
the sign-off bench (run r16). Its activity comes from a simulation without
cell delays, so glitch power is not included. The current of a monitor supplied from the
straps in the keep-out is not included either.

6 Scan
======

Every flip-flop of the macro is a scan flip-flop. Eight chains, stitched by
location after placement, run from scan_in[i] to scan_out[i]. In run r16 they
hold 3,415 flip-flops in seven chains of 427 and one of 426, and the scan
shift simulation passed them intact. The one place where a chain passes from
clk_cfg to clk_core holds a lockup latch (sg13g2_dllrq_1). scan_out is gated
by scan_en, so it is low in functional operation.

The views are timed in the two modes listed below.

=====  =========  =======  =====================  ===================================
Mode   test_mode  scan_en  Clocks                 Constraints
=====  =========  =======  =====================  ===================================
func   low        low      7.5 ns and 15.0 ns     constraints/tgen_func.sdc
shift  high       high     both 40 ns (25 MHz)    constraints/tgen_shift.sdc
=====  =========  =======  =====================  ===================================

In shift every port has a budget of 8 ns in and out, the chains start and end
on clk_core, and the pin allowance of section 2.1 holds between the clocks
as in func. The reset pins are timed as inputs, since test mode passes them
to the registers directly. A capture cycle (test_mode high, scan_en low) is not a
timed mode of the macro.

7 Physical verification
=======================

Sign-off checks the kit's SRAM as a black box in DRC and LVS. tgen.gds
carries the kit's layout of RM_IHPSG13_1P_64x64_c2_bm_bist under that cell
name, merged from the kit's GDS, so the chip must treat the same cell as a
black box and take any other copy of it from the same kit. Run r16 found no
DRC violation and a clean LVS with the SRAMs as black boxes. Its DRC did not
check density, so the chip's fill and density check must cover the macro.

8 Hand-off views
================

Release 1.0 is signed off: the sign-off command's release run of run r16
ended SIGNOFF PASS with 29 checks passed (runs/r16_release.rst).

``make views`` builds the hand-off views into build/views/ from the final
database, and ``make check-views`` checks them. ``make signoff`` runs both.
The views are listed below.

===========================  =================================================
File                         Contents
===========================  =================================================
tgen.gds                     layout, with the kit's SRAM layout merged
tgen.lef                     abstract: pins, TopMetal1 supply straps, and
                             Metal1 to Metal5 blocked as an L that leaves the
                             keep-out free
tgen_slow.lib                Liberty timing view, slow corner (1.08 V, 125 C)
tgen_fast.lib                Liberty timing view, fast corner (1.32 V, -40 C)
tgen_slow_clocks.txt         mean register clock arrival of the slow view
tgen_fast_clocks.txt         mean register clock arrival of the fast view
tgen.v                       gate-level netlist
tgen_slow.spef               parasitics, slow corner (max RC)
tgen_fast.spef               parasitics, fast corner (min RC)
tgen_handoff_func.sdc        clocks and port budgets, functional mode
tgen_handoff_shift.sdc       clocks and port budgets, scan shift
===========================  =================================================

Each Liberty view is written in a session with its own corner alone, from
the mode's constraints without driving cells, so the fast view keeps its own
clock-to-output. The writer ignores derates and gives one clock-to-output
table per output, which also serves hold. Against flat timing at the slow
corner, output hold from the view is therefore about 1.1 ns optimistic
(tone_ready) and input setup about 0.29 ns optimistic (dac_ready). The chip
must keep that margin at the macro's ports or time the macro flat. The
hand-off SDC is plain SDC, generated from the mode constraints with each
budget counted from the clock itself.
