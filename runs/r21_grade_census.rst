..
   ============================================================================
   r21_grade_census.rst
   Run r21: release 1.3 timed at the 150 MHz grade
   ============================================================================

==================================================
Run r21: release 1.3 at the 150 MHz grade's limits
==================================================

1 Run
=====

Release 1.3's final database (run r20, commit cdcf404) was timed with the
grade's constraints and not rebuilt. Sign-off's timing group ran once for
each configuration on that database (``signoff run ... --only timing -D
flow=<r20 build>``), and ``scripts/grade_census.tcl`` then timed it one mode
and one corner a session on sign-off's extraction, at 6.667 and 13.334 ns
and again at 7.5 and 15.0 ns. ``scripts/grade_census.py`` sorted the path
ends into the classes of the specification (section 12.2) and wrote the
tables of section 3. The 7.5 ns sessions reproduce run r20's figures
(setup +0.2134 ns, hold +0.0205 ns).

Sign-off's own timing of the same database ended as follows::

    tgen      PASS  slack   42 of 42 items passed
    tgen_150  FAIL  slack   41 of 42 items passed
      fail setup/func/slow_1p08V_125C: -0.59462 ns (at least 0),
      u_ifft/place_select[1][1]$_SDFFCE_PN0P_/Q to u_placer/place_wdata[51]$_DFF_P_/D;
      167 of 7457 endpoints miss, by 23.4 ns in all

2 Findings
==========

Only ``func`` at the slow corner fails. Hold, the fast corner and ``shift``
pass unchanged, and no crossing between the clocks or reset bound comes
within 1.5 ns of failing. Four classes fail, each on paths that release 1.3
never had to repair because they met 7.5 ns with 0.2 ns or more to spare.

* Placer read-modify-write (-0.595 ns). place_select in u_ifft drives 92 fF
  from a sg13g2_sdfrbpq_1 (0.69 ns), and a sg13g2_nand4_1 drives 74 fF
  across to u_placer (1.16 ns) ahead of the saturating add.
* Port paths (-0.494 ns). dac_ready reaches the eight FIFO entry gates and
  264 data pins through sg13g2_buf_1 and sg13g2_nand2_1 stages, and the
  gates are clocked at 1.04 ns against the reference register's 1.93 ns.
* Multiplier and butterfly (-0.214 ns), from the product's carry-save
  registers through the merged final adder into y0 and y1.
* SRAM enables (-0.202 ns), from u_seq's pass count through four
  sg13g2_buf_1 (1.36 ns) and the word-valid lookup into A_MEN of X0, X1, Y0
  and Y1. At release 1.3's leads of 0.32 to 0.54 ns the X and Y reads keep
  1.05 to 1.26 ns.

The SRAM read takes 5.46 to 5.50 ns from A_CLK to A_DOUT in the slow
Liberty with the late derate, at A_CLK slews of 53 to 58 ps and A_DOUT loads
of 10 to 24 fF. None of the 432 read paths within 1.5 ns of failing passes
a logic cell after A_DOUT, and those of TC0 pass up to two wire buffers.

3 Census
========

The tables below were written by ``scripts/grade_census.py`` from the
sessions of section 1. Stage delays start at the launching register's
output, so its clock-to-output delay is not among them.

Worst slack, total negative slack and failing endpoints, each session with one corner loaded:

==============  =====  ======  =====  ========  ========  =======
Session         Mode   Corner  Check  WNS (ns)  TNS (ns)  Failing
==============  =====  ======  =====  ========  ========  =======
150_func_slow   func   slow    setup  -0.5946   -23.4039  167
150_func_slow   func   slow    hold   0.1905    0.0000    0
150_func_fast   func   fast    setup  1.4519    0.0000    0
150_func_fast   func   fast    hold   0.0205    0.0000    0
150_shift_slow  shift  slow    setup  17.3943   0.0000    0
150_shift_slow  shift  slow    hold   0.1829    0.0000    0
150_shift_fast  shift  fast    setup  18.1622   0.0000    0
150_shift_fast  shift  fast    hold   0.0205    0.0000    0
133_func_slow   func   slow    setup  0.2134    0.0000    0
133_func_slow   func   slow    hold   0.1905    0.0000    0
133_func_fast   func   fast    setup  2.2599    0.0000    0
133_func_fast   func   fast    hold   0.0205    0.0000    0
133_shift_slow  shift  slow    setup  17.3943   0.0000    0
133_shift_slow  shift  slow    hold   0.1829    0.0000    0
133_shift_fast  shift  fast    setup  18.1622   0.0000    0
133_shift_fast  shift  fast    hold   0.0205    0.0000    0
==============  =====  ======  =====  ========  ========  =======

Setup path ends of 150_func_slow within 1.5 ns of failing, by path class:

==========================================  ========  ========  =======  =============
Class                                       WNS (ns)  TNS (ns)  Failing  Within window
==========================================  ========  ========  =======  =============
Reset bounds                                -         0.000     0        0
Port paths                                  -0.494    -4.117    35       319
Between clk_core and clk_cfg                -         0.000     0        0
SRAM read                                   0.880     0.000     0        432
SRAM enables, stall and clock-gate enables  -0.202    -0.586    4        18
SRAM address and data-in                    0.409     0.000     0        240
Multiplier and butterfly                    -0.214    -5.527    67       392
Placer read-modify-write                    -0.595    -13.175   61       65
Tone engine                                 0.434     0.000     0        17
Window and overlap-add                      0.279     0.000     0        119
Other                                       0.359     0.000     0        36
==========================================  ========  ========  =======  =============

The same path ends by the unit of the endpoint:

========  ========  ========  =======  =============
Unit      WNS (ns)  TNS (ns)  Failing  Within window
========  ========  ========  =======  =============
port      0.719     0.000     0        2
u_fifo    -0.494    -4.117    35       272
u_ifft    -0.214    -5.527    67       684
u_ola     0.279     0.000     0        183
u_placer  -0.595    -13.175   61       65
u_queue   0.762     0.000     0        11
u_regs    1.397     0.000     0        1
u_seq     0.088     0.000     0        33
u_tail    0.732     0.000     0        24
u_tc0     0.772     0.000     0        62
u_tc1     0.716     0.000     0        18
u_tone    0.434     0.000     0        129
u_x0      -0.202    -0.202    1        51
u_x1      -0.197    -0.197    1        33
u_y0      -0.067    -0.067    1        44
u_y1      -0.120    -0.120    1        26
========  ========  ========  =======  =============

The worst read of each SRAM, with its A_CLK slew and arrival, the load on A_DOUT and the A_CLK to A_DOUT delay, and the cells between A_DOUT and the capture register:

==============  ==========  =========  =========  ===========  ==========  =======================================  =====
SRAM            A_CLK (ns)  Slew (ps)  Load (fF)  A_DOUT (ns)  Slack (ns)  Capture                                  Cells
==============  ==========  =========  =========  ===========  ==========  =======================================  =====
u_tail/u_macro  1.355       58.1       10.7       5.466        1.071       u_ola/tail_word[20]$_DFF_P_/D            0
u_tc0/u_macro   1.196       53.4       22.4       5.491        0.880       u_tone/phase_q[25]$_DFF_P_/D             2
u_tc1/u_macro   1.192       53.9       24.3       5.495        1.251       u_tone/amplitude_q[14]$_DFF_P_/D         0
u_x0/u_macro    1.196       54.3       10.4       5.464        1.261       u_ifft/g_read_reg[0].word[55]$_DFF_P_/D  0
u_x1/u_macro    1.365       56.1       10.7       5.465        1.119       u_ifft/g_read_reg[1].word[24]$_DFF_P_/D  0
u_y0/u_macro    1.312       52.7       15.4       5.475        1.172       u_ifft/g_read_reg[2].word[62]$_DFF_P_/D  0
u_y1/u_macro    1.389       58.0       12.4       5.470        1.054       u_ifft/g_read_reg[3].word[27]$_DFF_P_/D  0
==============  ==========  =========  =========  ===========  ==========  =======================================  =====

The twenty worst setup paths, with the clock arrival at the launching and capturing pins (for a port, at the reference register):

==  ======  =======================================  ================================  ======  =======  ======
#   Slack   Start                                    End                               Launch  Capture  Class
==  ======  =======================================  ================================  ======  =======  ======
1   -0.595  u_ifft/place_select[1][1]$_SDFFCE_PN0P_  u_placer/place_wdata[51]$_DFF_P_  1.908   1.729    placer
2   -0.565  u_ifft/place_select[1][1]$_SDFFCE_PN0P_  u_placer/place_wdata[19]$_DFF_P_  1.908   1.727    placer
3   -0.494  dac_ready                                u_fifo/g_entry[3].u_gate.u_cell   5.681   1.041    port
4   -0.492  u_ifft/place_select[1][1]$_SDFFCE_PN0P_  u_placer/place_wdata[52]$_DFF_P_  1.908   1.740    placer
5   -0.473  u_ifft/place_select[1][1]$_SDFFCE_PN0P_  u_placer/place_wdata[20]$_DFF_P_  1.908   1.727    placer
6   -0.452  dac_ready                                u_fifo/g_entry[5].u_gate.u_cell   5.681   1.056    port
7   -0.437  u_ifft/place_select[1][2]$_SDFFCE_PN0P_  u_placer/place_wdata[56]$_DFF_P_  1.953   1.737    placer
8   -0.422  u_ifft/place_select[1][1]$_SDFFCE_PN0P_  u_placer/place_wdata[53]$_DFF_P_  1.908   1.740    placer
9   -0.396  dac_ready                                u_fifo/g_entry[2].u_gate.u_cell   5.681   1.062    port
10  -0.392  u_ifft/place_select[1][2]$_SDFFCE_PN0P_  u_placer/sat_place$_SDFF_PN0_     1.953   1.774    placer
11  -0.389  u_ifft/place_select[1][1]$_SDFFCE_PN0P_  u_placer/place_wdata[54]$_DFF_P_  1.908   1.729    placer
12  -0.375  u_ifft/place_select[1][1]$_SDFFCE_PN0P_  u_placer/place_wdata[22]$_DFF_P_  1.908   1.728    placer
13  -0.370  u_ifft/place_select[1][2]$_SDFFCE_PN0P_  u_placer/place_wdata[16]$_DFF_P_  1.953   1.735    placer
14  -0.370  u_ifft/place_select[1][1]$_SDFFCE_PN0P_  u_placer/place_wdata[21]$_DFF_P_  1.908   1.728    placer
15  -0.365  u_ifft/place_select[1][2]$_SDFFCE_PN0P_  u_placer/place_wdata[48]$_DFF_P_  1.953   1.740    placer
16  -0.351  u_ifft/place_select[1][2]$_SDFFCE_PN0P_  u_placer/place_wdata[49]$_DFF_P_  1.953   1.716    placer
17  -0.346  u_ifft/place_select[1][2]$_SDFFCE_PN0P_  u_placer/place_wdata[25]$_DFF_P_  1.953   1.742    placer
18  -0.342  u_ifft/place_select[1][2]$_SDFFCE_PN0P_  u_placer/place_wdata[17]$_DFF_P_  1.953   1.736    placer
19  -0.340  u_ifft/place_select[1][2]$_SDFFCE_PN0P_  u_placer/place_wdata[55]$_DFF_P_  1.953   1.737    placer
20  -0.339  u_ifft/place_select[1][2]$_SDFFCE_PN0P_  u_placer/place_wdata[57]$_DFF_P_  1.953   1.741    placer
==  ======  =======================================  ================================  ======  =======  ======

Stage delays of the same paths (cell, ns), in order from the launching pin:

::

     1  buf_1 0.430 nand2_1 0.144 nand4_1 1.161 nand2_1 0.275 nand3_1 0.197 buf_4 0.171 a21oi_1 0.156 o21ai_1 0.222 nand2_2 0.086 nand2_2 0.118 nand2_1 0.098 nand2_2 0.088 nand3_1 0.103 nand2_2 0.105 nand3_1 0.086 nand2_2 0.117 nand2_1 0.088 nand2_2 0.084 nand3_1 0.106 nand3_1 0.171 nand3_1 0.126 nand2_2 0.115 nand2_2 0.077 nand2_2 0.104 nand2_2 0.068 nand2_2 0.210 buf_1 0.302 buf_1 0.234 nand2_1 0.090 nand2_1 0.265 nand2_1 0.125 nand2_1 0.137 end 0.001
     2  buf_1 0.430 nand2_1 0.144 nand4_1 1.161 nand2_1 0.275 nand3_1 0.197 buf_4 0.171 a21oi_1 0.156 o21ai_1 0.222 nand2_2 0.086 nand2_2 0.118 nand2_1 0.098 nand2_2 0.088 nand3_1 0.103 nand2_2 0.105 nand3_1 0.086 nand2_2 0.117 nand2_1 0.088 nand2_2 0.084 nand3_1 0.106 nand3_1 0.171 nand3_1 0.126 nand2_2 0.115 nand2_2 0.077 nand2_2 0.104 nand2_2 0.068 nand2_2 0.210 buf_1 0.302 buf_1 0.234 nand2_1 0.090 nand2_1 0.265 nand2_1 0.134 nand2_1 0.100 end 0.000
     3  buf_1 0.192 nor2b_2 0.287 buf_1 0.291 nand2_1 0.441 nand2_2 0.265 buf_1 0.316 o21ai_1 0.272 end 0.003
     4  buf_1 0.430 nand2_1 0.144 nand4_1 1.161 nand2_1 0.275 nand3_1 0.197 buf_4 0.171 a21oi_1 0.156 o21ai_1 0.222 nand2_2 0.086 nand2_2 0.118 nand2_1 0.098 nand2_2 0.088 nand3_1 0.103 nand2_2 0.105 nand3_1 0.086 nand2_2 0.117 nand2_1 0.088 nand2_2 0.084 nand3_1 0.106 nand3_1 0.171 nand3_1 0.126 nand2_2 0.115 nand2_2 0.077 nand2_2 0.104 nand2_2 0.068 nand2_2 0.210 buf_1 0.302 buf_1 0.234 nand2_1 0.089 nand2_1 0.208 nand2_1 0.111 nand2_1 0.126 end 0.001
     5  buf_1 0.430 nand2_1 0.144 nand4_1 1.161 nand2_1 0.275 nand3_1 0.197 buf_4 0.171 a21oi_1 0.156 o21ai_1 0.222 nand2_2 0.086 nand2_2 0.118 nand2_1 0.098 nand2_2 0.088 nand3_1 0.103 nand2_2 0.105 nand3_1 0.086 nand2_2 0.117 nand2_1 0.088 nand2_2 0.084 nand3_1 0.106 nand3_1 0.171 nand3_1 0.126 nand2_2 0.115 nand2_2 0.077 nand2_2 0.104 nand2_2 0.068 nand2_2 0.210 buf_1 0.302 buf_1 0.234 nand2_1 0.089 nand2_1 0.208 nand2_1 0.110 nand2_1 0.092 end 0.000
     6  buf_1 0.192 nor2b_2 0.287 buf_1 0.291 nand2_1 0.431 nand2_2 0.226 buf_1 0.290 o21ai_1 0.308 end 0.003
     7  buf_4 0.303 buf_2 0.290 nand2_1 0.106 nand4_1 0.756 mux2_1 0.544 a21oi_1 0.258 xnor2_1 0.269 nand2_2 0.143 nand2_2 0.095 nand2_1 0.118 nand2_2 0.075 nand3_1 0.182 nand2_2 0.100 nand3_1 0.144 nand2_2 0.100 nand2_1 0.105 nand2_2 0.070 nand3_1 0.190 nand3_1 0.134 nand3_1 0.180 nand2_2 0.104 nand2_2 0.099 nand2_2 0.078 nand3_1 0.536 buf_1 0.423 nand2_2 0.144 nand2_1 0.129 nand2_1 0.144 end 0.001
     8  buf_1 0.430 nand2_1 0.144 nand4_1 1.161 nand2_1 0.275 nand3_1 0.197 buf_4 0.171 a21oi_1 0.156 o21ai_1 0.222 nand2_2 0.086 nand2_2 0.118 nand2_1 0.098 nand2_2 0.088 nand3_1 0.103 nand2_2 0.105 nand3_1 0.086 nand2_2 0.117 nand2_1 0.088 nand2_2 0.084 nand3_1 0.106 nand3_1 0.171 nand3_1 0.126 nand2_2 0.115 nand2_2 0.077 nand2_2 0.104 nand2_2 0.068 nand2_2 0.210 buf_1 0.302 buf_1 0.234 nand2_2 0.080 nand2_2 0.156 nand2_1 0.105 nand2_1 0.124 end 0.001
     9  buf_1 0.192 nand3_1 0.170 buf_4 0.171 buf_1 0.208 buf_1 0.219 a21oi_2 0.257 nand2_2 0.247 buf_1 0.291 o21ai_1 0.245 end 0.002
    10  buf_4 0.303 buf_2 0.290 nand2_1 0.106 nand4_1 0.756 mux2_1 0.544 a21oi_1 0.258 xnor2_1 0.269 nand2_2 0.143 nand2_2 0.095 nand2_1 0.118 nand2_2 0.075 nand3_1 0.182 nand2_2 0.100 nand3_1 0.144 nand2_2 0.100 nand2_1 0.105 nand2_2 0.070 nand3_1 0.190 nand3_1 0.134 nand3_1 0.180 nand2_2 0.104 nand2_2 0.099 nand2_2 0.078 nand3_1 0.536 nand2_1 0.412 nor2_2 0.323 nor2_2 0.127 end 0.000
    11  buf_1 0.430 nand2_1 0.144 nand4_1 1.161 nand2_1 0.275 nand3_1 0.197 buf_4 0.171 a21oi_1 0.156 o21ai_1 0.222 nand2_2 0.086 nand2_2 0.118 nand2_1 0.098 nand2_2 0.088 nand3_1 0.103 nand2_2 0.105 nand3_1 0.086 nand2_2 0.117 nand2_1 0.088 nand2_2 0.084 nand3_1 0.106 nand3_1 0.171 nand3_1 0.126 nand2_2 0.115 nand2_2 0.077 nand2_2 0.104 nand2_2 0.068 nand2_2 0.210 buf_1 0.302 buf_1 0.234 nand2_2 0.076 nand2_2 0.148 nand2_2 0.082 nand2_1 0.112 end 0.001
    12  buf_1 0.430 nand2_1 0.144 nand4_1 1.161 nand2_1 0.275 nand3_1 0.197 buf_4 0.171 a21oi_1 0.156 o21ai_1 0.222 nand2_2 0.086 nand2_2 0.118 nand2_1 0.098 nand2_2 0.088 nand3_1 0.103 nand2_2 0.105 nand3_1 0.086 nand2_2 0.117 nand2_1 0.088 nand2_2 0.084 nand3_1 0.106 nand3_1 0.171 nand3_1 0.126 nand2_2 0.115 nand2_2 0.077 nand2_2 0.104 nand2_2 0.068 nand2_2 0.210 buf_1 0.302 buf_1 0.234 nand2_2 0.076 nand2_2 0.148 nand2_2 0.088 nand2_1 0.090 end 0.000
    13  buf_4 0.303 buf_2 0.290 nand2_1 0.106 nand4_1 0.756 mux2_1 0.544 a21oi_1 0.258 xnor2_1 0.269 nand2_2 0.143 nand2_2 0.095 nand2_1 0.118 nand2_2 0.075 nand3_1 0.182 nand2_2 0.100 nand3_1 0.144 nand2_2 0.100 nand2_1 0.105 nand2_2 0.070 nand3_1 0.190 nand3_1 0.134 nand3_1 0.180 nand2_2 0.104 nand2_2 0.099 nand2_2 0.078 nand3_1 0.536 nand2_1 0.528 nand2_1 0.169 nand2_1 0.096 end 0.000
    14  buf_1 0.430 nand2_1 0.144 nand4_1 1.161 nand2_1 0.275 nand3_1 0.197 buf_4 0.171 a21oi_1 0.156 o21ai_1 0.222 nand2_2 0.086 nand2_2 0.118 nand2_1 0.098 nand2_2 0.088 nand3_1 0.103 nand2_2 0.105 nand3_1 0.086 nand2_2 0.117 nand2_1 0.088 nand2_2 0.084 nand3_1 0.106 nand3_1 0.171 nand3_1 0.126 nand2_2 0.115 nand2_2 0.077 nand2_2 0.104 nand2_2 0.068 nand2_2 0.210 buf_1 0.302 buf_1 0.234 nand2_2 0.080 nand2_2 0.156 nand2_2 0.082 nand2_1 0.081 end 0.000
    15  buf_4 0.303 buf_2 0.290 nand2_1 0.106 nand4_1 0.756 mux2_1 0.544 a21oi_1 0.258 xnor2_1 0.269 nand2_2 0.143 nand2_2 0.095 nand2_1 0.118 nand2_2 0.075 nand3_1 0.182 nand2_2 0.100 nand3_1 0.144 nand2_2 0.100 nand2_1 0.105 nand2_2 0.070 nand3_1 0.190 nand3_1 0.134 nand3_1 0.180 nand2_2 0.104 nand2_2 0.099 nand2_2 0.078 nand3_1 0.536 nand2_1 0.528 nand2_1 0.170 nand2b_1 0.096 end 0.000
    16  buf_4 0.303 buf_2 0.290 nand2_1 0.106 nand4_1 0.756 mux2_1 0.544 a21oi_1 0.258 xnor2_1 0.269 nand2_2 0.143 nand2_2 0.095 nand2_1 0.118 nand2_2 0.075 nand3_1 0.182 nand2_2 0.100 nand3_1 0.144 nand2_2 0.100 nand2_1 0.105 nand2_2 0.070 nand3_1 0.190 nand3_1 0.134 nand3_1 0.180 nand2_2 0.104 nand2_2 0.099 nand2_2 0.078 nand3_1 0.536 nand2_1 0.486 nand2_1 0.172 nand2b_1 0.093 end 0.000
    17  buf_4 0.303 buf_2 0.290 nand2_1 0.106 nand4_1 0.756 mux2_1 0.544 a21oi_1 0.258 xnor2_1 0.269 nand2_2 0.143 nand2_2 0.095 nand2_1 0.118 nand2_2 0.075 nand3_1 0.182 nand2_2 0.100 nand3_1 0.144 nand2_2 0.100 nand2_1 0.105 nand2_2 0.070 nand3_1 0.190 nand3_1 0.134 nand3_1 0.180 nand2_2 0.104 nand2_2 0.099 nand2_2 0.078 nand3_1 0.536 buf_1 0.423 nand2_2 0.165 nand2_1 0.114 nand2_1 0.078 end 0.000
    18  buf_4 0.303 buf_2 0.290 nand2_1 0.106 nand4_1 0.756 mux2_1 0.544 a21oi_1 0.258 xnor2_1 0.269 nand2_2 0.143 nand2_2 0.095 nand2_1 0.118 nand2_2 0.075 nand3_1 0.182 nand2_2 0.100 nand3_1 0.144 nand2_2 0.100 nand2_1 0.105 nand2_2 0.070 nand3_1 0.190 nand3_1 0.134 nand3_1 0.180 nand2_2 0.104 nand2_2 0.099 nand2_2 0.078 nand3_1 0.536 nand2_1 0.486 nand2_1 0.169 nand2b_1 0.108 end 0.000
    19  buf_4 0.303 buf_2 0.290 nand2_1 0.106 nand4_1 0.756 mux2_1 0.544 a21oi_1 0.258 xnor2_1 0.269 nand2_2 0.143 nand2_2 0.095 nand2_1 0.118 nand2_2 0.075 nand3_1 0.182 nand2_2 0.100 nand3_1 0.144 nand2_2 0.100 nand2_1 0.105 nand2_2 0.070 nand3_1 0.190 nand3_1 0.134 nand3_1 0.180 nand2_2 0.104 nand2_2 0.099 nand2_2 0.078 nand3_1 0.536 buf_1 0.423 nand2_2 0.140 nand2_2 0.124 nand2_1 0.079 end 0.000
    20  buf_4 0.303 buf_2 0.290 nand2_1 0.106 nand4_1 0.756 mux2_1 0.544 a21oi_1 0.258 xnor2_1 0.269 nand2_2 0.143 nand2_2 0.095 nand2_1 0.118 nand2_2 0.075 nand3_1 0.182 nand2_2 0.100 nand3_1 0.144 nand2_2 0.100 nand2_1 0.105 nand2_2 0.070 nand3_1 0.190 nand3_1 0.134 nand3_1 0.180 nand2_2 0.104 nand2_2 0.099 nand2_2 0.078 nand3_1 0.536 buf_1 0.423 nand2_2 0.165 nand2_1 0.103 nand2_1 0.079 end 0.001
