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
complex samples to a DAC interface. The chip holds two instances, one per
feedline. Each instance is a hard macro on IHP SG13G2, implemented and
checked flat as one level, so its views describe the whole macro. These
notes describe release 1.6 (run r30), which is release 1.5's layout with
the counter clear fixed in the metal layers (section 10). One layout is
signed off at two speed grades, clk_core at 133.3 MHz (configuration
tgen_eco) and at 150 MHz (configuration tgen_150_eco), so one GDS, netlist
and LEF serve both, and each grade has its own timing views, clock files
and hand-off SDC (section 8). The chip picks the grade by the clocks it
supplies and the views it loads. Release 1.6 keeps the ports, outline,
pins, grid, placement and clock tree of release 1.5. Its main figures are
listed below.

==========================  ====================================================
Figure                      Value
==========================  ====================================================
outline                     1667.04 x 1190.70 um, fixed at RTL freeze
signal routing              Metal1 to Metal5
supply pins                 VDD and VSS on TopMetal1, nothing on TopMetal2
memories                    seven RM_IHPSG13_1P_64x64_c2_bm_bist of the kit
logic cells                 50,098 (run r25; 50,006 in release 1.3)
workload power, 133.3 MHz   48.0 mW (run r30, as in releases 1.4 and 1.5)
workload power, 150 MHz     54.0 mW (run r30, as in releases 1.4 and 1.5)
==========================  ====================================================

2 Clocks and resets
===================

2.1 Clocks
----------

Both clocks must come from one source on the chip. clk_cfg is clk_core divided
by two, with rising edges aligned, because every crossing between the two
domains is timed as a plain register-to-register path of one clk_core
period. The periods in each mode are given in the Rolleston-TGEN
specification (sections 1.1 and 12.1) and listed below by grade.

========  ================  ==============  ===================================
Clock     133.3 MHz grade   150 MHz grade   Setup uncertainty (both grades 3%)
========  ================  ==============  ===================================
clk_core  7.5 ns            6.667 ns        0.225 ns, 0.200 ns
clk_cfg   15.0 ns           13.334 ns       0.45 ns, 0.400 ns
========  ================  ==============  ===================================

The port budgets of the specification (section 2) are outside delays in
nanoseconds and are the same at both grades: tone ports 3.4 ns,
frame_trigger 3.0 ns, DAC ports 3.75 ns and AXI4-Lite 6.0 ns. At 150 MHz the
macro's own share of each core port path is therefore 0.81 ns shorter.
Hold uncertainty is 0.05 ns at both grades, and in shift both clocks run at
40 ns at both grades.

The two clock pins may arrive up to 150 ps apart, in either order. The
crossings are closed with this allowance added to the setup and hold
uncertainty between the clocks, so a larger skew at the pins is not covered
by the views. Both pins lie at the middle of the south edge, and each drives
its own tree.

The port budgets of the specification (section 2) are external delays counted
from the mean clock arrival at the macro's registers. Sign-off counts them
from the register whose arrival lies nearest that mean: an input's latest
data from that register's late arrival and its earliest from its early one,
an output's setup from the late arrival and its hold from the early one. The
hand-off SDC of each mode and corner (section 8) moves those arrivals into
the delays, so that its budgets count from the clock edge at the macro's
clock pin and mean what sign-off's mean.

2.2 Insertion delays
--------------------

The insertion delays below are those of the hand-off clock files
(tgen_MODE_CORNER_clocks.txt) of release 1.4, run r25, in the functional
mode. They are the clock arrivals at the macro's registers with sign-off's
derates (early 0.95, late 1.05 on cells and nets), the SRAMs and clock gates
left out, counted from the clock edge at the pin driven as at sign-off
(sg13g2_buf_8). They belong to the layout, not the grade: the files of the
two configurations hold the same figures. Release 1.3 had 1.856 to
2.026 ns late at the slow corner, and releases 1.1 and 1.2 1.574 to
2.315 ns.

========  ======  ======  =======================  =======================
Clock     Count   Corner  Early min, mean, max     Late min, mean, max
                          (ns)                     (ns)
========  ======  ======  =======================  =======================
clk_core  3,293   slow    1.668, 1.744, 1.842      1.844, 1.928, 2.036
clk_cfg   123     slow    1.694, 1.715, 1.734      1.872, 1.896, 1.916
clk_core  3,293   fast    0.694, 0.743, 0.789      0.767, 0.822, 0.872
clk_cfg   123     fast    0.732, 0.742, 0.749      0.809, 0.820, 0.828
========  ======  ======  =======================  =======================

The budgets count from the register nearest the mean, whose early and late
arrivals are listed below (reference lines of the same files).

========  ======  ===========  ===========  ===========  ====================================
Clock     Corner  Mean (ns)    Early (ns)   Late (ns)    Register
========  ======  ===========  ===========  ===========  ====================================
clk_core  slow    1.835        1.743        1.927        u_ifft/g_read_reg[0].word[27]
clk_cfg   slow    1.807        1.716        1.897        u_regs/rvalid_q
clk_core  fast    0.782        0.743        0.821        u_ola/scale_row_carry_re[28]
clk_cfg   fast    0.781        0.742        0.820        u_regs/s_axi_rdata[10]
========  ======  ===========  ===========  ===========  ====================================

With derates, as sign-off times the macro, the mean register insertion delay
of clk_cfg lies 0.028 ns below that of clk_core at the slow corner and
0.001 ns below it at the fast one (the files above). The clock report of the
same run, without derates, gives 0.030 and 0.002 ns. This difference lies
inside the macro and is part of its own timing, so the pin allowance of
section 2.1 comes on top of it.

The clock pins present 99 fF (clk_core) and 12 fF (clk_cfg) to the chip's
clock drivers in the Liberty views of release 1.4, wire and pins of the port
net together, at both grades (104 fF for clk_core in release 1.3, 93 fF up
to release 1.2).

2.3 Resets
----------

rst_core_n and rst_cfg_n are active low and belong to the clk_core and clk_cfg
domains. Each pin is sampled by a two-flip-flop synchronizer of its domain, so
both assertion and release are synchronous and the pins need no timing
relation to the clocks or to each other. The synchronized rst_core_n clears
the six valid bits of the two butterfly lanes asynchronously, since their
clock is gated off in reset. The domain's clock must run while the pin is low,
because the logic enters reset two cycles after the pin falls and leaves it
two cycles after the pin rises (specification, section 7). What each reset
does when asserted alone is listed below.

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
128 cycles of a burst (960 ns at 133.3 MHz) a buffer drained at 24 MS/s
loses only 23.04 samples, so it must hold at least 128 - 23.04 = 104.96,
that is 105 entries. At 150 MHz the burst lasts 853.3 ns, the buffer loses
20.48 samples and must hold 107.52, that is 108 entries. These are the
figures of the Rolleston-TGEN specification (sections 4.5 and 12.1). Run
dac24 of tgen verification (section 3) receives the bursts into a 160-entry
buffer drained at 24 MS/s without underflow at 133.3 MHz; the locked bench
fixes its drain in cycles, so the case is not run at 150 MHz. A DAC side
that accepts only at its average rate stretches every frame to about 1,263
cycles (tgen design review, DR7).

dac_ready must not depend on dac_valid. dac_valid is low while the FIFO is
empty, and a dac_ready that waits for it would stall the datapath that fills
the FIFO, so the macro would hold for good.

Frame triggers must come no faster than the DAC side drains, one trigger for
each 128 samples. At 24 MS/s this is one trigger every 5.333 us, that is
every 711.11 clk_core cycles at 133.3 MHz and every 800 cycles at 150 MHz.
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
cells. The figures of run r25 (release 1.4) at both grades are listed
below.

======  ======  ======================  ======================
Rail    Pins    Worst drop, 133.3 MHz   Worst drop, 150 MHz
======  ======  ======================  ======================
VDD     28      1.33 mV (0.11%)         1.50 mV (0.13%)
VSS     22      1.76 mV (0.15%)         1.98 mV (0.16%)
======  ======  ======================  ======================

The power behind these figures is that of one instance at the workload of
the sign-off bench, run at each grade's period: 48.0 mW at 133.3 MHz and
54.0 mW at 150 MHz (run r25; 47.5 mW in release 1.3 and 55.2 mW up to
release 1.2). Its activity comes from a simulation without cell delays,
so glitch power is not included. The current of a monitor supplied from
the straps in the keep-out is not included either.

The power check evaluates each SRAM's access energy from independent pin
duties, although A_REN is the inverse of A_WEN. The project's estimate
from the Liberty's access states with the measured read and write counts
is given beside the check's figure below (``make breakdown``, run r25); it
was not run as a power check.

=========  ===================  =====================================
Grade      Power check          With the SRAM access-state estimate
=========  ===================  =====================================
133.3 MHz  48.0 mW              52.0 mW (SRAM clock pins +4.0 mW), above the 49.6 mW bar
150 MHz    54.0 mW              58.5 mW (SRAM clock pins +4.5 mW), above the 55.8 mW bar
=========  ===================  =====================================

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
func   low        low      7.5 and 15.0 ns, or    constraints/tgen_func.sdc
                           6.667 and 13.334 ns
shift  high       high     both 40 ns (25 MHz)    constraints/tgen_shift.sdc
=====  =========  =======  =====================  ===================================

In shift every port has a budget of 8 ns in and out, the chains start and end
on clk_core, and the pin allowance of section 2.1 holds between the clocks
as in func. The reset pins are timed as inputs, since test mode passes them
to the registers directly. rst_core_n must be high during scan shift, since it
clears the lane valid bits directly in test mode. A capture cycle (test_mode
high, scan_en low) is not a timed mode of the macro.

7 Physical verification
=======================

Sign-off checks the kit's SRAM as a black box in DRC and LVS. tgen.gds
carries the kit's layout of RM_IHPSG13_1P_64x64_c2_bm_bist under that cell
name, merged from the kit's GDS, so the chip must treat the same cell as a
black box and take any other copy of it from the same kit. Run r16 found no
DRC violation and a clean LVS with the SRAMs as black boxes. Run r17, which
rebuilt the same layout, found none either, and the DRC of its make run also
ran the kit's extra rules. Run r20 found the same for the layout of release
1.3, with the extra rules in its make run. None checked density, so the
chip's fill and density check must cover the macro.

8 Hand-off views
================

8.1 Release
-----------

Release 1.0 (design commit ac6a651, run r16) was signed off with timing views
written by OpenSTA's model writer, which ignores derates and gives one
clock-to-output table per output for both setup and hold; against flat
timing at the slow corner its output hold was about 1.1 ns optimistic and its
input setup 0.29 ns. Release 1.1 keeps the design, netlist and layout of 1.0
and replaces the timing views and the hand-off SDC. Its make signoff from a
clean checkout of commit 2c9b307 and its release run are recorded in
runs/r17_release.rst. Release 1.2 (commit 175a774, run r18) changes only the
testbench, and its make signoff rebuilt the database and the views of 1.1
byte for byte (runs/r18_release.rst). Release 1.3 (commit cdcf404, run r20)
rebuilds the layout with the new clock tree and the gated SRAM reads, and
its views are written and checked by the same scripts
(runs/r20_release.rst). A chip that used the views of 1.1 or 1.2 must take
the new ones, since the insertion delays, the clock-to-output and the
clk_core pin capacitance have changed. Release 1.4 (run r25) rebuilds the
layout with the butterfly's late-carry adders and closes it at 150 MHz,
and its views are written for each grade by the same scripts. A chip that
used the views of 1.3 must take those of 1.4 for the same reason. Release
1.5 (run r28) adds the spare groups and rebuilds the layout again. Release
1.6 (run r30) keeps release 1.5's layout and changes only its metal wiring,
and its views are written from the fix's database (configurations tgen_eco
and tgen_150_eco, in build/views/CONFIG). Its netlist holds the five spares
of spare_g45 wired into the register block, and the timing of
s_axi_wstrb[0] and s_axi_wdata[0] changes with their new loads, so a chip
that used the views of 1.5 must take those of 1.6.

8.2 Files
---------

``make views TGEN_CONFIG=CONFIG`` builds the hand-off views of one grade
into build/views/CONFIG/ from the release's final database, and ``make
check-views TGEN_CONFIG=CONFIG`` checks them. For release 1.6 CONFIG is
tgen_eco (133.3 MHz) or tgen_150_eco (150 MHz), and tgen or tgen_150 with
``TGEN_RELEASE=base`` give release 1.5's. ``make signoff`` runs both for
both grades of the release. The
GDS, LEF, netlist and SPEF of the two folders are the same files of the
one layout; the timing files differ by the periods of the functional mode
and its reset bound. MODE is func or shift and CORNER slow or fast, so each
timing file comes four times for each grade.

==================================  ===============================================
File                                Contents
==================================  ===============================================
tgen.gds                            layout, with the kit's SRAM layout merged
tgen.lef                            abstract: pins, TopMetal1 supply straps, and
                                    Metal1 to Metal5 blocked as an L that leaves
                                    the keep-out free
tgen_MODE_CORNER_late.lib           Liberty model with the late arcs: maximum
                                    clock-to-output, setup and hold constraints
tgen_MODE_CORNER_early.lib          Liberty model with the early arcs: minimum
                                    clock-to-output, the same constraints
tgen_MODE_CORNER_clocks.txt         register insertion delays, early and late,
                                    and the register the budgets count from
tgen_handoff_MODE_CORNER.sdc        clocks, case analysis, loads, port budgets
                                    and exceptions of the mode, plain SDC
tgen.v                              gate-level netlist
tgen_slow.spef, tgen_fast.spef      parasitics, max RC and min RC
==================================  ===============================================

8.3 How the models are made
---------------------------

The project writes the models itself (flow/views_liberty.tcl), one session a
mode, corner and load, from flat timing of the final netlist with the
corner's SPEF, the mode's case analysis and exceptions, sign-off's drivers
and sign-off's derates, with clocks propagated:

* Setup and hold constraints, one per input, edge and related clock, from the
  worst flat max and min path of that input to a register, clock gate or
  SRAM of the clock, asynchronous checks included. A set_max_delay of the
  constraints (the resets in func) is written against its value.
* Clock-to-output of each output, late and early, at seven loads from 1 fF to
  300 fF; the sign-off load of 25 fF is a table point. Each load is timed in
  a session of its own.
* Combinational arcs where an input reaches an output: in shift, the resets
  pass the registers' reset bypass to the outputs.
* min_clock_tree_path and max_clock_tree_path on each clock pin: the earliest
  and latest register insertion with derates.

Every arc counts from the pin as a chip's STA times it: the delay of
sign-off's driving cell into the pin capacitance as one lumped load
(flow/views_drive.tcl) is taken off, so a chip that drives the pins as
sign-off does gets sign-off's slacks. The pin capacitance of an input is the
whole capacitance of its port net, wire included. The constraints are
scalars, taken at the input transition that sign-off's driver gives; a
chip's driver with another transition, or a load off the table points, is
covered only as far as the tables and that transition carry it.

Each session loads the libraries and the SPEF of its own corner and no
other, so that the fast models hold the fast corner's delays and no slow
delay can hide a hold miss at the chip. In run r17, tone_ready's
clock-to-output at 25 fF reads 4.487 ns in tgen_func_slow_late.lib, 1.817 ns
in tgen_func_fast_late.lib and 1.301 ns in tgen_func_fast_early.lib.

8.4 How a chip's STA loads them
-------------------------------

For each mode and corner the chip's STA loads the two models as the corner's
maximum and minimum library and applies no derate of its own to the macro's
arcs, which hold sign-off's derates already. In OpenSTA:

::

   read_liberty -max tgen_func_slow_late.lib
   read_liberty -min tgen_func_slow_early.lib
   # after the chip's own derates
   set_timing_derate -early -cell_delay 1.0 [get_lib_cells */tgen]
   set_timing_derate -late  -cell_delay 1.0 [get_lib_cells */tgen]
   set_propagated_clock [all_clocks]

Setup is timed with the late model and hold with the early one; other chip
STA tools load the pair as the max and min libraries of one corner. The
clocks are propagated to the macro's pins, where the arcs count from. With
ideal clocks OpenSTA takes the model's clock tree path off each arc (its
report calls it macro clock tree delay), which these arcs do not expect, so
the macro is timed with propagated clocks. The two clock pins of an instance
must arrive within the 150 ps of section 2.1.

In func, sign-off bounds the reset inputs by ``set_max_delay 7.5
-ignore_clock_latency`` (6.667 at 150 MHz, one core period) from the pins
to the registers instead of a clock check, and the setup arcs of
rst_core_n and rst_cfg_n in each grade's func models are written for that
grade's bound at the pin. The chip's STA therefore constrains the paths to
the two pins of each instance the same way, for example ``set_max_delay
7.5 -ignore_clock_latency -to [get_pins {u_tgen/rst_core_n
u_tgen/rst_cfg_n}]``. Timed against the clock instead, the period and the
setup uncertainty of the clock apply: in the view check's top of run r17
(func, slow) with the hand-off SDC's set_max_delay left out, rst_cfg_n read
7.06 ns optimistic (15 ns of clk_cfg against 7.5) and rst_core_n 0.17 ns
pessimistic. The view check's top applies the hand-off SDC's bound to the
pins, since it holds no register of its own.

The hand-off SDC of a mode and corner holds the port budgets as sign-off
counts them, from the register nearest the mean clock arrival (section 2.2),
with that register's arrival moved into each delay and the conversion listed
at its end. Drivers and derates stay comments; they are sign-off's, and the
chip sets its own.

8.5 The view check
------------------

``make check-views`` compares the views with flat timing port by port, bit by
bit, in each mode and corner. Three sessions time the ports: the flat macro
with the sign-off constraints (as sign-off), the flat macro with the hand-off
SDC in place of them, and a top that holds the macro from its late and early
models under the hand-off SDC, with sign-off's drivers and derates. Each
port's worst setup and hold slack from the views must lie within 5 ps above
and 100 ps below flat sign-off timing, and the hand-off SDC's within 5 ps
either way. The check writes the table build/views/checks/port_comparison.rst,
one row per mode, corner, port group and check; runs/r17_port_comparison.rst
is the table of run r17.

In run r17 every port of every mode and corner is within 1 ps of flat
sign-off timing through the views, and within 0.1 ps through the hand-off
SDC. The same check fails on the release 1.0 views, optimistic by up to
1.86 ns at hold on data ports and 11.7 ns at setup on rst_core_n in shift mode
(runs/r17_release.rst).

The check also links two instances from the views under the hand-off SDC,
each clock pin driven as at sign-off. The worst slacks of that pair in run
r17 are listed below. In run r25 the views of both grades passed the check,
within 0.1 ps of flat sign-off timing at every port, and the pair's worst
func setup at the slow corner was +0.855 ns at 133.3 MHz and +0.047 ns at
150 MHz, both at dac_ready; its worst hold was +0.191 ns (slow) and
+0.046 ns (fast) at both grades.

=====  ======  ==================================  ==================================
Mode   Corner  Worst setup (ns)                    Worst hold (ns)
=====  ======  ==================================  ==================================
func   slow    +0.285 at dac_ready                 +0.195 at s_axi_bready
func   fast    +2.267 at dac_ready                 +0.0225 at scan_in[4]
shift  slow    +20.010 at tone_ready               +0.195 at s_axi_bready
shift  fast    +21.739 at tone_ready               +0.0225 at scan_in[4]
=====  ======  ==================================  ==================================

9 Spare cells
=============

9.1 Groups
----------

From release 1.5 the macro holds 50 groups of spare cells in its base
layers, for a functional fix made in the metal layers alone. Each group
holds two sg13g2_sdfrbpq_1, two each of sg13g2_mux2_2, sg13g2_nand2_2,
sg13g2_nor2_2 and sg13g2_inv_2, one each of sg13g2_a21oi_2,
sg13g2_o21ai_1, sg13g2_xor2_1 and sg13g2_buf_4, and five sg13g2_tielo
(313.89 um2 in 19 cells, specification, section 13.1). Every input is tied
low to a tie of its own group and every output is open, so a spare
flip-flop is held in reset with its clock low and takes no clock power. The
cells are fixed, and all but the flip-flops are do-not-touch. Instances are
named ``spare_gNN_KIND_I`` and their tie nets ``spare_gNN_lo_T``. Every
standard cell lies within 200 um (Manhattan) of a group's centre. The groups
of the released layout are listed below.

.. include:: spare_inventory.rst

9.2 Using a spare
-----------------

A fix cuts a spare input from its tie net and wires it in Metal2 to Metal5.
TopMetal1 carries the power grid and must not be used. The rules for a spare
flip-flop are listed below.

========  ======================================================================
Pin       Connection
========  ======================================================================
CLK       A leaf of the clock gate (or the ungated leaf) that clocks the
          registers the flip-flop joins, driving fewer than eight sinks and
          with room for the added wire and pin (about 32 fF for 200 um)
RESET_B   The synchronized reset of its domain, the output of u_rst_core or
          u_rst_cfg
SCD       Q of a flip-flop of the shortest scan chain on the same clock
SCE       scan_en
Q         SCD of the flip-flop that followed in that chain
========  ======================================================================

The spare check (``make spare-cells``) lists, for each group, the clock
gates with such a leaf within reach, with the leaf's load and headroom. A
fix release names the spare cells it uses and the tree cells whose load it
changes, and its scan and spare checks must read that list.

From release 1.6 five cells of spare_g45 are in use (section 10.3), and the
spare check of that release reads their list.

10 Counter clear fix
====================

10.1 Register rule
------------------

From release 1.6 a write to UNDERRUN_COUNT (0x0C) or SATURATION_COUNT
(0x10) clears the counter only when s_axi_wstrb[0] and s_axi_wdata[0] are
both 1. Any other write to a counter is answered as before and leaves it
unchanged. Releases 1.0 to 1.5 clear the counter on any accepted write,
whatever its data and strobes (interface, section 5). Software written for
release 1.6 clears a counter by writing 0x00000001 with strobe 0 set. It
must not write back a value it has read: an odd count written back clears
the counter. A routine that restores or initialises the register window
must write zero at 0x0C and 0x10 or leave strobe 0 low there. Software that
must run on both releases can clear by writing 0x00000001 with every strobe
set, which clears on both.

10.2 Masks
----------

The fix changes the metal and via layers listed below and nothing else. The
list comes from the layer XOR of the two GDS files (``make mask-diff``, run
r30), which found no difference on any base layer, TopVia1 or TopMetal1. A
chip team orders these masks again for release 1.6.

==========  =========  ==========  ======  ===============================================
Layer       GDS        XOR (um2)   Shapes  Cause
==========  =========  ==========  ======  ===============================================
Metal1      8/0        0.028       5       via landing pads at spare and function pins
Via1        19/0       0.358       10      pin access of the rewired pins
Metal2      10/0       30.126      47      new and removed wires
Via2        29/0       2.202       61      new and removed vias
Metal3      30/0       107.165     30      new and removed wires
Via3        49/0       0.361       10      new and removed vias
Metal4      50/0       22.978      6       new and removed wires
Via4        66/0       0.072       2       removed vias of the old port-net routes
Metal5      67/0       25.210      1       removed wire of an old port-net route
==========  =========  ==========  ======  ===============================================

The new wires lie on Metal2 to Metal4. Metal5 and Via4 change only where
the old wires of the rerouted nets are removed.

10.3 Spares in use
------------------

The fix uses the five cells of spare_g45 listed below, in place, with their
tie nets cut where they now take a function net. The list that the spare
check reads is ``eco/spares_in_use.txt``.

==================  ===============  =========================================
Spare               Cell             Connection
==================  ===============  =========================================
spare_g45_nand2_0   sg13g2_nand2_2   NAND of s_axi_wstrb[0] and s_axi_wdata[0]
spare_g45_inv_0     sg13g2_inv_2     inverse of the old underrun clear term
spare_g45_nor2_0    sg13g2_nor2_2    D of u_regs/clear_underrun
spare_g45_inv_1     sg13g2_inv_2     inverse of the old saturation clear term
spare_g45_nor2_1    sg13g2_nor2_2    D of u_regs/clear_saturation
==================  ===============  =========================================

spare_g45 keeps two sg13g2_sdfrbpq_1, one sg13g2_nand2_2, two sg13g2_mux2_2,
one each of sg13g2_a21oi_2, sg13g2_o21ai_1, sg13g2_xor2_1 and sg13g2_buf_4,
and its five ties. The other 49 groups are complete (section 9.1).

10.4 Base and tools
-------------------

The fix is drawn on release 1.5's routed database, whose SHA-256 and tool
versions are recorded in ``eco/base.sha256``. The ECO stage stops on a base
with any other hash. The tools that built the base and the fix are listed
below. The kit carries no release number of its own, so its views are named
by their SHA-256 in the record.

==========  ==============================================================
Tool        Version
==========  ==============================================================
OpenROAD    26Q2
Yosys       0.69+post (git sha1 v0.69)
KLayout     0.30.8
Kit         IHP SG13G2 in the machine's PDK folder, views as recorded
==========  ==============================================================
