..
   ============================================================================
   r17_breakdown.rst
   Power and clock-tree breakdown of release 1.1
   ============================================================================

=======================================================
r17 breakdown: power and clock tree of release 1.1
=======================================================

1 Source
========

Every figure below comes from the sign-off run r17 of release 1.1 (commit
2c9b307), read from the build folder of that run, which was only read. Nothing in the design was changed. The tables were made by::

   make -j2 breakdown BREAKDOWN_FROM=<build folder of r17>

which wrote its work files and tables.txt to the folder breakdown/ beside
the build's own in 1 min 15 s from an empty folder
(OpenROAD at 4 threads, two jobs at a time). The steps are listed below.

==========================  ====================================================================
Script                      Work
==========================  ====================================================================
breakdown_power.tcl         the power check's session again (its Liberty, final.odb, typical
                            SPEF, ports.sdc and activity.tcl, as power.tcl names them), once
                            as annotated and once with the clock pins alone
breakdown_cells.tcl         every instance of flow 6_final.odb with master, type and area
clock_branches.tcl          clk_core arrival at every clock pin and the hold path through each
                            hold buffer, per corner, with the timing check's libraries, SPEF and
                            effective.sdc
power_breakdown.py          the tables, from the files above and instances.tsv, clocks.log,
                            report.json, activity.tcl, run.log, macro0.lib and the sta.tsv facts
==========================  ====================================================================

The first table of the re-run matched instances.tsv byte for byte, so the
split in section 2 is taken on the same netlist, parasitics, activity,
corner (typ_1p20V_25C) and period as the power check. The workload is the
bench's workload test on the flat netlist: 8756 clk_core cycles, 12 frames
of 680 cycles, with the case enabling all 64 tones and dac_ready held high throughout
(density 0, duty 1.000).

2 Workload power
================

2.1 Power by part
-----------------

The table below splits the 55.168 mW of the power check. Its rows add to
55.168 mW with a residual of -1.1e-12 mW, and the groups agree with the
check's own: clock tree and gates 13.967 mW (check's clock group 13.967 mW),
registers 11.926 mW (sequential group 11.926 mW) and SRAMs 19.422 mW (macro
group 19.422 mW).

=====================================  ========  =========  =======  ======  =======
Part                                   Internal  Switching  Leakage  Total   Share
                                       (mW)      (mW)       (mW)     (mW)    (%)
=====================================  ========  =========  =======  ======  =======
clock tree buffers and inverters       9.485     4.348      0.0016   13.835  25.1
clock gates                            0.104     0.028      0.0000   0.132   0.2
register clock pins                    6.679     0.000      0.0000   6.679   12.1
SRAM A_CLK pins (access and clock)     17.865    0.000      0.0000   17.865  32.4
registers, data pins, Q nets, leakage  3.955     1.289      0.0024   5.247   9.5
SRAM other pins, output nets, leakage  1.509     0.048      0.0003   1.557   2.8
combinational, u_ifft                  2.416     5.016      0.0031   7.435   13.5
combinational, u_ola                   0.419     0.831      0.0021   1.252   2.3
combinational, u_tone                  0.129     0.279      0.0006   0.408   0.7
combinational, top level               0.102     0.126      0.0001   0.229   0.4
combinational, u_x0                    0.049     0.109      0.0000   0.158   0.3
combinational, u_y0                    0.051     0.069      0.0000   0.120   0.2
combinational, u_y1                    0.028     0.062      0.0000   0.090   0.2
combinational, u_placer                0.021     0.028      0.0001   0.049   0.1
combinational, u_x1                    0.008     0.018      0.0000   0.026   0.0
combinational, u_tc0                   0.006     0.016      0.0000   0.022   0.0
combinational, u_regs                  0.004     0.012      0.0001   0.016   0.0
combinational, u_queue                 0.003     0.009      0.0000   0.012   0.0
combinational, u_seq                   0.005     0.005      0.0001   0.010   0.0
combinational, u_fifo                  0.003     0.007      0.0001   0.010   0.0
combinational, u_tail                  0.003     0.006      0.0000   0.009   0.0
combinational, u_tc1                   0.001     0.006      0.0000   0.007   0.0
total of the rows                      42.844    12.312     0.0108   55.168  100.0
=====================================  ========  =========  =======  ======  =======

The rules behind the rows are these. The clock network is the check's own
clock group (clocks.log, every instance with a clock on an output, 1372
instances), with the 39 sg13g2_slgcp_1 as clock gates. Registers are the
check's sequential group less the SRAMs (3416 instances, the lockup latch
included). A unit is the first level of the instance name (u_ifft and so on),
and cells without one (ports, scan and the repair buffers placed at the top)
are the top level. Hold and repair buffers count as combinational logic of
their unit. The u_x0 to u_tc1 rows hold the buffers and hold buffers placed
in the SRAM wrappers. Ties, antenna diodes and fill cells count with the unit
in their name or with the top level, and carry leakage only.

2.2 Clock pins
--------------

OpenSTA reports one internal power per instance, so the clock pin's part was
found by a second pass in the same session. Every pin of a register or SRAM
other than CLK, GATE_N or A_CLK kept its duty and lost its toggles (19465
pins on 3423 instances), and the internal power left on the instance is
taken as the clock pin's. The rest of the register's internal power belongs
to its data, scan, reset and Q pins. Of the registers' 10.635 mW internal
power, 6.679 mW (62.8%) is on the clock pins, 1.96 uW for each.

Two limits apply. The SRAM's Liberty puts its access energy on A_CLK, under
the states of A_MEN, A_WEN and A_REN, so the SRAM A_CLK row is the access
power and cannot be split further from instances.tsv. The switching power of
the clock nets, including the register and SRAM pin capacitance, sits with
the tree buffer that drives each net, not with the pins.

The clock network splits as follows.

==========================================  =====  ========  =========  =======  ======
Part                                        Cells  Internal  Switching  Leakage  Total
                                                   (mW)      (mW)       (mW)     (mW)
==========================================  =====  ========  =========  =======  ======
tree buffers                                956    7.584     3.826      0.0014   11.411
CTS delay buffers of clk_core (delaybuf)    57     1.105     0.424      0.0001   1.529
dummy loads (clkload)                       295    0.676     0.000      0.0001   0.676
clock gates                                 39     0.104     0.028      0.0000   0.132
clock split buffers                         10     0.047     0.078      0.0000   0.125
delay chain of clk_cfg                      15     0.073     0.020      0.0000   0.093
==========================================  =====  ========  =========  =======  ======

2.3 SRAM access power as the check takes it
-------------------------------------------

OpenSTA evaluates a when condition from the pin duties as if the pins were
independent. A_REN is the inverse of A_WEN in tgen_sram_64x64, and A_WEN is
high only in enabled cycles on X, Y and the tail, so the independent product
gives weight to states that never occur (A_WEN and A_REN both high) and too
little to real reads and writes. The table below evaluates the typical
Liberty's A_CLK energies (read 39.05 pJ, write 50.50 pJ) both ways at
133.3 MHz. The independent evaluation reproduces the check within 1%, and
the script fails otherwise. The access states come from section 5.

======  ===========  ==============  =============  ==========
SRAM    Power check  Independent     Access states  Difference
        (mW)         duties (mW)     (mW)           (mW)
======  ===========  ==============  =============  ==========
u_tc0   1.032        1.032           1.244          +0.212
u_tc1   0.615        0.615           0.664          +0.049
u_x0    3.834        3.834           4.756          +0.922
u_x1    3.798        3.798           4.712          +0.914
u_y0    3.834        3.834           4.756          +0.922
u_y1    3.798        3.798           4.712          +0.914
u_tail  0.954        0.954           1.124          +0.170
all     17.865       .               21.968         +4.103
======  ===========  ==============  =============  ==========

The workload power is therefore about 4.1 mW above the signed-off 55.168 mW
on this estimate (typical Liberty, measured access counts). This is an
estimate from the Liberty and the activity file, not a run of the power
check, and the sign-off figure is left as it stands.

3 Placed cells
==============

The instances of flow 6_final.odb are counted by kind below. The rules are
tried in the order SRAM, fill, antenna diode, tie, clock gate, register,
clock tree, hold buffer, repair buffer and port buffer, and the first that
matches sets the kind. What is left is logic.

=============================  ======  ===========  ===============================================
Kind                           Count   Area (um2)   Rule
=============================  ======  ===========  ===============================================
logic                          46101   408,483.1    every other cell
registers and lockup latch     3416    216,907.9    master sg13g2_sdfr... or sg13g2_dllr...
clock tree                     1333    50,469.4     output net of type CLOCK, or name clkload<n>
clock gates                    39      1,202.9      master sg13g2_slgcp_1
hold buffers                   812     13,259.6     name hold<n>
setup and slew repair buffers  3901    30,443.8     name place, fanout, wire, max_cap, load_slew,
                                                    rebuffer<n>
port buffers                   173     1,255.6      name input<n>, output<n>
ties                           1701    12,345.2     master sg13g2_tiehi or sg13g2_tielo
antenna diodes                 2417    13,156.2     type CORE_ANTENNACELL
fill, decap and tap            79827   704,047.1    type CORE_SPACER or master sg13g2_fill
SRAM macros                    7       353,423.9    type BLOCK
all instances                  139727  1,804,994.7
=============================  ======  ===========  ===============================================

The clock tree and gates by these rules (1372) are the same count as the
power check's clock group. The clock tree is mostly sg13g2_buf_16 (1048),
then sg13g2_inv_1 (129), sg13g2_inv_4 (58) and sg13g2_buf_8 (49). Every hold
buffer is sg13g2_dlygate4sd3_1, and the repair buffers are mostly
sg13g2_buf_1 (3490). The database has no tap or decap cells, so that row is
fill alone. Hold and repair buffers placed inside a unit carry its name as a
prefix (u_ifft/hold18010), so the rules read the last level of the name.

4 Clock insertion of clk_core
=============================

4.1 Branches at the slow corner
-------------------------------

clk_core's arrival was read at every clock pin at slow_1p08V_125C with the
slow SPEF and the timing check's own constraints (effective.sdc, derates
0.95 early and 1.05 late, on-chip variation), read as sta.tcl reads them.
A sink's branch is the nearest clock gate above it, or, without one, the
buffer just below the root buffer of its tree. The branches are listed below
by mean late arrival. Clock gates themselves are left out as sinks. The mean
over all 3300 sinks (3293 registers, 7 SRAMs) is 1.958 ns.

=====================================  ======  =====  ====  =====  =====  =====  =====  ==========
Branch root                            Kind    Sinks  SRAM  Early  Late   Late   Late   Mean
                                                            min    min    mean   max    - all
                                                            (ns)   (ns)   (ns)   (ns)   (ns)
=====================================  ======  =====  ====  =====  =====  =====  =====  ==========
clkbuf_1_1_0_clk_core                  buffer  2      2     1.268  1.402  1.464  1.526  -0.494
delaybuf_67_clk_core                   buffer  5      5     1.355  1.498  1.658  1.839  -0.300
u_placer/u_cg_write.u_cell             gate    71     0     1.534  1.696  1.713  1.729  -0.245
u_ifft/g_beside[0].u_cg_beside.u_cell  gate    40     0     1.523  1.684  1.717  1.760  -0.241
u_ifft/g_beside[0].u_cg_lane.u_cell    gate    386    0     1.424  1.574  1.742  1.810  -0.216
u_ola/u_cg_input.u_cell                gate    103    0     1.593  1.761  1.787  1.817  -0.170
u_ola/u_cg_product.u_cell              gate    267    0     1.482  1.638  1.797  1.841  -0.160
u_ifft/g_read_reg[3].u_cg_read.u_cell  gate    64     0     1.622  1.793  1.804  1.811  -0.153
u_ifft/u_cg_twiddle.u_cell             gate    46     0     1.612  1.782  1.813  1.832  -0.144
u_tone/u_gate_mask.u_cell              gate    64     0     1.657  1.831  1.838  1.844  -0.120
u_ifft/g_read_reg[0].u_cg_read.u_cell  gate    64     0     1.664  1.839  1.844  1.854  -0.113
u_ola/u_cg_sum.u_cell                  gate    33     0     1.665  1.840  1.849  1.857  -0.109
u_ifft/g_read_reg[1].u_cg_read.u_cell  gate    64     0     1.697  1.876  1.885  1.897  -0.073
u_ifft/g_beside[1].u_cg_beside.u_cell  gate    38     0     1.704  1.883  1.904  1.949  -0.053
u_tone/u_gate_read.u_cell              gate    118    0     1.721  1.902  1.912  1.927  -0.045
u_ifft/g_beside[1].u_cg_lane.u_cell    gate    380    0     1.615  1.786  1.930  1.966  -0.028
u_tone/u_gate_stage.u_cell             gate    113    0     1.741  1.924  1.940  1.957  -0.018
u_ola/u_cg_scale.u_cell                gate    131    0     1.764  1.950  1.964  1.976  +0.007
u_tone/u_gate_trig.u_cell              gate    41     0     1.790  1.978  1.986  2.005  +0.028
u_queue/g_entry[1].u_gate.u_cell       gate    40     0     1.826  2.018  2.022  2.029  +0.065
u_queue/g_entry[0].u_gate.u_cell       gate    40     0     1.823  2.015  2.023  2.029  +0.065
u_fifo/g_entry[6].u_gate.u_cell        gate    32     0     1.855  2.051  2.055  2.058  +0.097
u_fifo/g_entry[7].u_gate.u_cell        gate    32     0     1.859  2.054  2.059  2.061  +0.101
u_fifo/g_entry[0].u_gate.u_cell        gate    32     0     1.864  2.061  2.063  2.067  +0.105
u_fifo/g_entry[5].u_gate.u_cell        gate    32     0     1.863  2.059  2.064  2.068  +0.106
u_fifo/g_entry[3].u_gate.u_cell        gate    32     0     1.863  2.059  2.064  2.068  +0.106
u_fifo/g_entry[2].u_gate.u_cell        gate    32     0     1.866  2.062  2.067  2.070  +0.109
u_fifo/g_entry[1].u_gate.u_cell        gate    32     0     1.869  2.066  2.070  2.073  +0.113
u_fifo/g_entry[4].u_gate.u_cell        gate    32     0     1.879  2.077  2.083  2.088  +0.125
u_ola/u_cg_output.u_cell               gate    32     0     1.885  2.083  2.090  2.096  +0.132
clkbuf_1_0_0_clk_core_regs             buffer  166    0     1.779  1.967  2.092  2.136  +0.134
u_queue/g_entry[3].u_gate.u_cell       gate    40     0     1.895  2.095  2.099  2.102  +0.141
clkbuf_1_1_0_clk_core_regs             buffer  176    0     1.797  1.986  2.104  2.178  +0.146
u_queue/g_entry[2].u_gate.u_cell       gate    40     0     1.913  2.115  2.120  2.124  +0.162
u_ifft/g_read_reg[2].u_cg_read.u_cell  gate    64     0     1.954  2.160  2.166  2.172  +0.208
u_ola/u_cg_window.u_cell               gate    72     0     1.959  2.165  2.176  2.187  +0.218
u_tone/u_gate_mult.u_cell              gate    87     0     1.988  2.197  2.212  2.236  +0.254
u_ola/u_cg_tail_read.u_cell            gate    64     0     1.999  2.209  2.216  2.227  +0.258
u_ola/u_cg_tail_even.u_cell            gate    32     0     2.043  2.258  2.263  2.266  +0.305
u_placer/u_cg_request.u_cell           gate    40     0     2.079  2.297  2.300  2.304  +0.342
u_tone/u_gate_coef.u_cell              gate    40     0     2.081  2.300  2.307  2.312  +0.349
u_placer/u_cg_wait.u_cell              gate    40     0     2.080  2.299  2.307  2.313  +0.350
u_placer/u_cg_add.u_cell               gate    41     0     2.088  2.308  2.312  2.315  +0.354
=====================================  ======  =====  ====  =====  =====  =====  =====  ==========

The two buffer branches at the top hold the SRAM clock pins, which the flow
moves up their branches on purpose (Rolleston-TGEN specification, section 11), and the
two clk_core_regs branches hold the 166 and 176 registers without a gate. Among the
gated branches, u_placer/u_cg_write (-0.245 ns), the lane-0 beside and lane
gates (-0.241 and -0.216 ns) and u_ola/u_cg_input (-0.170 ns) arrive early.
u_placer/u_cg_add, u_cg_wait and u_cg_request with u_tone/u_gate_coef arrive
0.342 to 0.354 ns late, followed by u_ola/u_cg_tail_even (+0.305 ns).

4.2 Spread
----------

The spreads were measured as follows.

==========================================  ==========  ============================================
Measure                                     Value (ns)  Ends
==========================================  ==========  ============================================
registers, late arrival                     0.741       lane-0 gate (1.574) to u_placer/u_cg_add
                                                        (2.315)
registers, early minimum to late maximum    0.891       lane-0 gate (1.424 early) to
                                                        u_placer/u_cg_add (2.315 late)
registers and SRAMs, late arrival           0.913       u_y1 A_CLK (1.402) to u_placer/u_cg_add
registers and SRAMs, early to late          1.046       u_y1 A_CLK (1.268 early) to u_placer/u_cg_add
==========================================  ==========  ============================================

The 0.89 ns of the earlier finding is confirmed as the register spread from
early minimum to late maximum (0.891 ns), and its earliest end is the clock
gate u_ifft/g_beside[0].u_cg_lane as found (``u_ifft/u_lane0/product_carry[1][16]``).
Its latest end is corrected. On r17 it is ``u_placer/add_coef[9]`` under
u_placer/u_cg_add (2.315 ns late), while ``u_seq/ifft_active`` on
clkbuf_1_1_0_clk_core_regs arrives at 2.098 ns late and 1.898 ns early, so
it is not an end of the spread.

4.3 Hold buffers
----------------

The 812 hold buffers (sg13g2_dlygate4sd3_1, 13,259.6 um2, 0.440 mW on the
workload) were traced at both corners. Hold is closest at the fast corner
(worst 0.022 ns in func, against 0.159 ns at the slow corner), where the buffers give
209.37 ns of delay in all (0.258 ns each), and 505.32 ns (0.622 ns each) at
the slow corner. The table below sorts them by the worst hold path through
each at the fast corner, with the capture clock's late arrival less the
launch clock's early arrival from the same session.

================  ==========  =======  ==========  ===============  ============
Launch            Capture     Buffers  Delay (ns)  Capture late     Capture
                                                   - launch early   later
                                                   (ns, mean)
================  ==========  =======  ==========  ===============  ============
register          SRAM input  590      153.14      -0.029           205
register          register    121      30.85       +0.222           121
clk_cfg register  register    55       13.97       .                .
input port        register    43       10.70       .                .
no hold path                  2        0.47        .                .
input port        other       1        0.24        .                .
================  ==========  =======  ==========  ===============  ============

Most hold buffers (590) sit on SRAM data and control inputs, where the SRAM
clock arrives on average 0.029 ns before the launching register's (205 of
the 590 capture later), so they
serve the SRAM's own input hold time and not the spread. The spread calls
for the 121 register-to-register buffers (30.85 ns at the fast corner,
74.11 ns at the slow). On every one of them the capture clock arrives after
the launch clock, by 0.222 ns on average at the fast corner (0.508 ns at the
slow). These paths are launched from early branches into late ones, which is
the direction hold needs, not from late branches into early ones. The
branch pairs with the most buffers are listed below (fast corner).

===================================  =====================================  =======  ==========  ==============
Launch branch                        Capture branch                         Buffers  Delay (ns)  Capture late
                                                                                                 - launch early
                                                                                                 (ns)
===================================  =====================================  =======  ==========  ==============
u_ola/u_cg_product.u_cell            u_ola/u_cg_window.u_cell               14       3.45        +0.246
u_ifft/g_beside[0].u_cg_lane.u_cell  u_placer/u_cg_add.u_cell               8        2.13        +0.301
u_ifft/g_beside[0].u_cg_lane.u_cell  u_ifft/g_read_reg[2].u_cg_read.u_cell  8        2.11        +0.251
u_tone/u_gate_read.u_cell            u_tone/u_gate_mult.u_cell              6        1.53        +0.216
u_ifft/g_beside[0].u_cg_lane.u_cell  u_placer/u_cg_wait.u_cell              5        1.46        +0.302
u_ola/u_cg_input.u_cell              u_ola/u_cg_window.u_cell               4        1.03        +0.236
u_tone/u_gate_mask.u_cell            u_ola/u_cg_window.u_cell               4        0.98        +0.230
u_ola/u_cg_input.u_cell              clkbuf_1_0_0_clk_core_regs             4        1.07        +0.230
u_ola/u_cg_product.u_cell            u_ola/u_cg_tail_read.u_cell            3        0.76        +0.257
clkbuf_1_0_0_clk_core_regs           u_placer/u_cg_wait.u_cell              3        0.75        +0.148
===================================  =====================================  =======  ==========  ==============

The early gates of section 4.1 (lane 0, u_ola/u_cg_product and u_cg_input)
launch, and the late ones (u_placer/u_cg_add and u_cg_wait, u_ola/u_cg_window,
u_ifft g_read_reg[2]) capture. The 121 buffers take 1,975.9 um2 and
0.037 mW. The setup side runs the other way. The worst setup path of r17
(+0.084 ns, func slow) is launched by ``u_ifft/place_select[1][2]`` on
clkbuf_1_0_0_clk_core_regs (2.133 ns late) and captured by
``u_placer/place_wdata[48]`` under the early gate u_placer/u_cg_write
(1.540 ns early).

5 SRAM accesses
===============

5.1 Accesses per frame
----------------------

The accesses were counted from the duties of A_MEN and A_WEN in activity.tcl
over the 8756 cycles of the workload, less the 64 clearing cycles after the
core reset, and divided by the 12 frames. A read is an enabled cycle with
A_WEN low. That holds on X, Y and the tail because A_WEN rises there only in
enabled cycles while nothing stalls. On TC0 and TC1 A_WEN is also high in
drains to the other memory, so their reads, write-backs and drains were
solved from the four duties together (309.9 drains in all against the
bench's 310 tone updates).

The accesses the function needs per frame come from the frame schedule and
the IFFT layout (Rolleston-TGEN specification, sections 4.2, 5.2 and 5.3). Each bank
of X and Y takes 256 reads and 256 writes from the IFFT, and, averaged over
the two sets, 32 output reads and 16 placer reads and writes with 64 tones.
Pass 0 reads every word of the placement set and the placer reads the word
of every tone, and a read whose word-valid bit is clear is replaced by zero
after the read register. Those reads add to exactly 128 a frame in the
placement set whatever the bins (each word is either read by pass 0 while
invalid or first read by the placer while invalid), which is 32 a bank.

======  ======  =====  ======  ======  ======  ======  ======  ======
SRAM    A_MEN   A_MEN  A_WEN   Reads   Writes  Reads   Writes  Extra
        duty    edges  duty                    needed  needed  reads
======  ======  =====  ======  ======  ======  ======  ======  ======
u_tc0   0.1998  9.4    0.1304  64.0    76.5    64.0    76.5    -0.0
u_tc1   0.1133  67.2   0.0427  64.0    13.3    64.0    13.3    -0.0
u_x0    0.8002  39.8   0.3818  305.3   273.3   272.0   272.0   +33.3
u_x1    0.7929  39.7   0.3782  302.6   270.6   272.0   272.0   +30.6
u_y0    0.8002  39.8   0.3818  305.3   273.3   272.0   272.0   +33.3
u_y1    0.7929  39.8   0.3782  302.6   270.6   272.0   272.0   +30.6
u_tail  0.1827  2.9    0.0950  64.0    64.0    64.0    64.0    -0.0
======  ======  =====  ======  ======  ======  ======  ======  ======

A_MEN edges are its rising edges (enable bursts) per 680 cycles. The counts match the
schedule. The banks' extra reads (30.6 to 33.3) are the 32 reads a bank whose
data is never used. Their writes differ from the schedule by 1.4 at most,
which was not traced further. TC0, TC1 and the tail take no access beyond the function. The tone
pass reads and writes back every tone, disabled ones too, because a disabled
tone still advances (Rolleston-TGEN specification, section 3.3). No memory is enabled
while its unit idles on this workload, because every enable term includes
an access request. At 39.05 pJ a read, the 128 unused reads cost 0.980 mW.

5.2 Units against their working time
------------------------------------

A gate's open fraction is its GCLK toggle rate over clk_core's, over the
whole 8756-cycle run. The lane gates of u_ifft are open 0.756 of the time,
the beside and twiddle gates 0.702, the read-register gates 0.415 to 0.418,
u_ola's gates 0.175 (tail gates 0.088), u_placer's 0.088, u_tone's 0.003 to
0.175 and the queue's 0.009. Of the eight FIFO entry gates only entry 0
opens (0.175), because with dac_ready high the FIFO never holds a second
sample. The table below sets each unit's power against them. Its cells
column is the unit's cells other than the clock tree, with the SRAM macro in
the wrapper rows.

=========  =========  =====  =======  =====  =====  ======  =========  =============
Unit       Registers  Gated  Ungated  Gates  Most   Cells   Switching  Ungated clock
                                             open   (mW)    (mW)       pins (mW)
=========  =========  =====  =======  =====  =====  ======  =========  =============
top level  5          3      2        0      .      0.248   0.126      0.012
u_fifo     264        256    8        8      0.175  0.111   0.010      0.045
u_ifft     1321       1146   175      9      0.756  15.758  6.123      0.931
u_ola      758        734    24       8      0.175  2.499   0.935      0.133
u_placer   197        192    5        4      0.088  0.280   0.048      0.027
u_queue    167        160    7        4      0.009  0.486   0.010      0.034
u_regs     120        .      0        0      .      0.364   0.012      0.000
u_seq      108        0      108      0      .      0.626   0.012      0.589
u_tail     1          .      0        0      .      1.054   0.008      0.000
u_tc0      1          .      0        0      .      1.195   0.018      0.000
u_tc1      1          .      0        0      .      0.697   0.008      0.000
u_tone     476        463    13       6      0.175  0.975   0.328      0.068
u_x0       1          .      0        0      .      4.304   0.118      0.000
u_x1       1          .      0        0      .      4.136   0.027      0.000
u_y0       1          .      0        0      .      4.268   0.080      0.000
u_y1       1          .      0        0      .      4.200   0.074      0.000
=========  =========  =====  =======  =====  =====  ======  =========  =============

u_regs runs on clk_cfg, so its registers have no clk_core branch and show no
gated count. u_ifft carries 6.123 mW of switching while its lanes work 0.756
of the run, and its 175 ungated registers spend 0.931 mW on their clock
pins, of which 0.227 mW falls in the time its gates are closed. The
activity file holds averages only, so switching while a unit idles could
not be told from switching while it works.

6 Recovery candidates
=====================

The candidates are listed below with the measured power or area behind each
and what they would cost in timing. The slacks are r17's: setup +0.084 ns
(func slow, u_placer/place_wdata from u_ifft/place_select), hold +0.022 ns
(func fast, a scan input), X and Y A_MEN setup at least 2.033 ns slow and
hold at least 0.252 ns fast, X and Y A_ADDR setup at least 1.452 ns slow.

=============================================  ====================  ==========================================
Candidate                                      Saving                Cost at setup and hold
=============================================  ====================  ==========================================
Gate the SRAM enable of pass-0 and placer      0.980 mW (128 reads   the word-valid lookup joins the A_MEN path,
reads with the word-valid bit                  a frame at 39.05 pJ)  which has 2.033 ns of setup slack and
                                                                     0.252 ns of hold. It is an RTL change
                                                                     after freeze, with this record as reason
Balance the gated branches (raise lane 0,      up to 121 hold        lifts the worst setup path, whose capture
u_placer/u_cg_write, u_ola/u_cg_product and    buffers, 1,975.9 um2  gate u_cg_write is 0.245 ns early. Paths
u_cg_input, lower u_placer/u_cg_add,           and 0.037 mW          launched from a raised gate lose the same
u_cg_wait, u_cg_request, u_tone/u_gate_coef)                         setup slack, not measured per path
Fewer CTS delay buffers (delaybuf, 57          at most 1.529 mW and  they set the insertion of the branches
sg13g2_buf_16)                                 2,585.5 um2           they feed, so every change needs a new
                                                                     tree and timing, not estimated here
Fewer CTS dummy loads (clkload, 295)           at most 0.676 mW and  the same, they balance branch loads
                                               3,712.3 um2
Gate u_ifft's 175 ungated registers with the   0.227 mW              a gate adds its delay to those sinks,
lane enable                                                          which sit on the clk_core_regs branches
                                                                     0.134 to 0.146 ns late already
=============================================  ====================  ==========================================

The 590 hold buffers on SRAM inputs (153.14 ns at the fast corner) follow
the SRAM's hold time, not the spread, and no branch balance removes them.

7 Failure check and open points
===============================

The make target fails on a bad input. It was run on a copy of the build
folder (bad-build, links to run r17's files) whose
instances.tsv was cut at 6,000,000 bytes (46605 lines), with
BREAKDOWN_WORK=bad-build-out, and it stopped with
exit status 2 after the OpenROAD steps::

   FAIL  .../bad-build/signoff/tgen/power/instances.tsv does not end in a newline (truncated)
   make: *** [scripts/breakdown.mk:48: .../bad-build-out/tables.txt] Error 1

A missing input file stops make before any step, and power_breakdown.py
fails on a line it cannot read, a missing report section (the power check's
figures, the workload line of run.log, the A_CLK states of the SRAM
Liberty, the slacks of sta.tsv), a re-run that differs from instances.tsv,
or rows that do not add to the check's total.

The following were estimated or not measured.

* The SRAM access power of section 2.3 and the 0.980 mW of unused reads use
  the typical Liberty's A_CLK energies with access counts from duties. The
  power check was not run again with the states joined.
* The needed accesses of section 5.1 follow the specification's schedule for
  64 enabled tones. The 128 unused reads are a lower bound, because a read of
  a word still in flight in the placer is also replaced.
* The savings of section 6 for delay buffers, dummy loads and branch balance
  are upper bounds from the cells' present power and area. No tree was built
  again and no timing was run on a changed design.
* Switching of a unit while idle could not be separated, because the
  activity file holds one average per pin.
* The two hold buffers without a hold path (0.47 ns at the fast corner) were
  not traced further.
* The shift mode and the typical corner were not looked at for the clock tree.
* signoff itself was not run. Of the sign-off folder only the power,
  activity, timing (func), parasitics and layout inputs named above were
  read, and the flow's own stage reports were not.
