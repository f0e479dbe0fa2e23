..
   ============================================================================
   plan.rst
   Rolleston-TGEN design specification
   ============================================================================

=============================
Rolleston-TGEN specification
=============================

1 Design
========

Rolleston-TGEN synthesizes up to 64 readout tones for one resonator feedline
by frequency-domain synthesis. For every frame it advances each tone's phase
and frequency, places each enabled tone as one complex coefficient in the
nearest of 256 bins, runs a 256-point inverse FFT and windows and overlap-adds
the result with a hop of 128 samples. The output is a stream of complex
samples to the DAC interface at one sample a cycle in bursts of 128.

The block is one hardened macro, ``tgen``, implemented flat as one level. The
chip has two instances, one per feedline. This specification describes
release 1.4, built and judged in run r25, whose one layout is signed off at
two speed grades: clk_core at 133.3 MHz (``signoff/tgen.toml``) and at
150 MHz (``signoff/tgen_150.toml``, section 12). Release 1.0 (commit
ac6a651, run r16) was the first design; release 1.1 (commit 2c9b307, run
r17) replaced the hand-off timing views and SDC, release 1.2 (commit
175a774, run r18) the testbench, which now holds AXI responses back, and
release 1.3 (commit cdcf404, run r20) the clk_core tree and the SRAM read
enables. Release 1.4 changes the butterfly's adders (section 12.5) and the
flow, and keeps the function, the frame schedule and the outline.

1.1 Clocks and modes
--------------------

The two clocks come from one source outside the macro. clk_cfg is clk_core
divided by two, with rising edges aligned, so every crossing between them is a
plain register-to-register path timed in 7.5 ns. The two pins may arrive up to
150 ps apart in either order at the macro's boundary, and the crossings are
closed with that allowance added to the setup and hold uncertainty between the
clocks.

The clocks in each mode are listed below.

========  ==================  ===================  =========================================
Clock     Period in ``func``  Period in ``shift``  Domain
========  ==================  ===================  =========================================
clk_core  7.5 ns              40 ns                datapath, memories, FIFO, counters
clk_cfg   15.0 ns             40 ns                AXI4-Lite slave, configuration registers
========  ==================  ===================  =========================================

In ``func`` test_mode and scan_en are low. In ``shift`` both are high and both
clocks run at 25 MHz.

1.2 Cycle convention
--------------------

Cycle c of a clock is the interval that starts at its rising edge c. A
register's value in cycle c is the value it took at edge c, and an input's
value in cycle c is the value it has before edge c + 1, where it is sampled.
clk_cfg edges coincide with the even clk_core edges, so clk_cfg cycle k spans
clk_core cycles 2k and 2k + 1.

2 Ports
=======

The ports are grouped by interface below. Budgets are external delays counted
from the mean clock arrival at the registers.

==============  =========  ==========================================================  ========  ===================
Interface       Edge       Ports                                                       Clock     Budget in ``func``
==============  =========  ==========================================================  ========  ===================
Tone updates    west       tone_valid, tone_ready (out), tone_index[5:0],              clk_core  3.4 ns in and out
                           tone_field[1:0], tone_value[31:0]
Frame trigger   west       frame_trigger                                               clk_core  3.0 ns in
DAC stream      east       dac_valid (out), dac_ready, dac_i[15:0] (out),              clk_core  3.75 ns in and out
                           dac_q[15:0] (out)
AXI4-Lite       south      s_axi_awvalid, s_axi_awready (out), s_axi_awaddr[7:0],      clk_cfg   6.0 ns in and out
                           s_axi_wvalid, s_axi_wready (out), s_axi_wdata[31:0],
                           s_axi_wstrb[3:0], s_axi_bvalid (out), s_axi_bready,
                           s_axi_bresp[1:0] (out), s_axi_arvalid, s_axi_arready
                           (out), s_axi_araddr[7:0], s_axi_rvalid (out),
                           s_axi_rready, s_axi_rdata[31:0] (out), s_axi_rresp[1:0]
                           (out)
Clocks, resets  south      clk_core, clk_cfg, rst_core_n, rst_cfg_n
Test            south      scan_en, test_mode, scan_in[7:0], scan_out[7:0] (out)       both      8 ns in ``shift``
==============  =========  ==========================================================  ========  ===================

Every input is driven by sg13g2_buf_2 (clocks by sg13g2_buf_8), and every
output drives 25 fF. The DAC pins lie below the keep-out. The ready outputs
carry their interface's budget, since the sequencer and the DAC interface
register them like the data.

3 Function
==========

3.1 Number formats
------------------

Samples, coefficients, twiddles and window values are 16-bit two's complement
in Q1.15, complex values are (re, im) pairs. Tone state is held per tone as
listed below.

=========  ======  ========================================  ==========
Field      Bits    Unit                                      tone_field
=========  ======  ========================================  ==========
phase      32      2^-32 cycle, wraps                        0
frequency  32      2^-32 cycle per sample, wraps             1
amplitude  16      Q1.15, signed (tone_value[15:0])          2
chirp      32      2^-32 cycle per sample per frame, wraps   3
=========  ======  ========================================  ==========

The following operators are used below. sat16(x) limits x to
[-32768, 32767]. Shifts are arithmetic (floor). A product of two Q1.15 values
is formed exactly and rounded half up once, rmul(a, b) = sat16((a b + 2^14) >> 15).
A complex product rounds each component of its exact result, so
cmul(b, w) = (sat16((br wr - bi wi + 2^14) >> 15), sat16((br wi + bi wr + 2^14) >> 15)).
The three-multiply form computes the same exact components from
k1 = wr (br + bi), k2 = br (wi - wr) and k3 = bi (wr + wi), with re = k1 - k3
and im = k1 + k2, so both forms give the same bits. The pre-sums are 17-bit
signed, so the multiplier is 17 x 16.

3.2 Tables
----------

The three constant tables are defined below. round(x) is floor(x + 0.5), and
every entry is limited to 32767.

================  =========================================  =============
Table             Entry                                      Index
================  =========================================  =============
quarter sine T    round(32768 sin(pi j / 512))               j = 0 .. 256
twiddle C, S      round(32768 cos(2 pi t / 256)),            t = 0 .. 127
                  round(32768 sin(2 pi t / 256))
window w          round(32768 sin(pi (m + 0.5) / 256))       m = 0 .. 255
================  =========================================  =============

The twiddle W^t = (C[t], S[t]) uses W = exp(+j 2 pi / 256). The window is
symmetric, w[255 - m] = w[m].

3.3 Tone advance and placement
------------------------------

Frame n of a tone uses its state (phase(n), frequency(n), amplitude, chirp)
as held at the frame boundary (section 4). The tone is placed in bin

    k = ((frequency(n) + 2^23) mod 2^32) >> 24

and its state advances to

    phase(n+1) = phase(n) + 128 frequency(n) mod 2^32,
    frequency(n+1) = frequency(n) + chirp mod 2^32.

The coefficient's phase is the tone's phase at the window's centre,
theta = phase(n+1) - k 2^31 mod 2^32, which is phase(n+1) with bit 31
inverted for an odd bin. Overlapping frames therefore agree where both window
weights are large, also while a chirp moves the tone from bin to bin. The
sine index is i = ((theta + 2^21) mod 2^32) >> 22 (10 bits). With q = i >> 8
and r = i mod 256, cosine and sine are taken from the quarter table as
follows.

=====  ==========  ==========
q      cos         sin
=====  ==========  ==========
0      T[256-r]    T[r]
1      -T[r]       T[256-r]
2      -T[256-r]   -T[r]
3      T[r]        -T[256-r]
=====  ==========  ==========

The coefficient is (rmul(amplitude, cos), rmul(amplitude, sin)). A tone whose
enable bit is clear places nothing, but its phase and frequency still advance,
so it resumes without a step.

The spectrum of frame n starts at zero, and the enabled tones are added into
their bins in tone order, 0 to 63. Each addition saturates each component,
X[k] = (sat16(Xr[k] + cr), sat16(Xi[k] + ci)).

3.4 Inverse FFT
---------------

The IFFT is radix 2, decimation in time, in eight passes. Bin k starts at
position bitrev8(k). Pass s (s = 0 .. 7, span S = 2^s) takes every pair of
positions i and i + S where bit s of i is clear, with the twiddle index
t = (i mod S) (128 / S):

    p = cmul(x[i + S], W^t)
    x'[i] = sat16((x[i] + p + 1) >> 1)
    x'[i + S] = sat16((x[i] - p + 1) >> 1)

each component separately. After pass 7, x[m] (m = 0 .. 255) is the frame's
time-domain signal, scaled by 1/256.

3.5 Window, overlap-add and scale
---------------------------------

For m = 0 .. 127 the output phase computes, per component,

    y[m] = sat16(rmul(w[m], x[m]) + tail[m])
    tail[m] = rmul(w[m + 128], x[m + 128])   (stored for the next frame)
    dac[m] = sat16((y[m] scale + 2^7) >> 8)

where scale is the unsigned Q8.8 value of OUTPUT_SCALE (0x0100 is a gain of
one) and the products are exact 33-bit values. The samples leave in the order
m = 0 .. 127, as dac_i = re and dac_q = im.

3.6 Saturation events
---------------------

SATURATION_COUNT counts saturation events of the sample path, one for each of
the following in which sat16 changed a result:

* a tone's addition into its bin (either component),
* an IFFT cycle, in either lane (any product or output, section 5),
* an output sample (window product, sum or scale product).

Several events can fall in one clock cycle, and each is counted. An event is
counted no earlier than the read of its operands and no later than 16 clk_core
cycles after its result is written or pushed.

4 Frame schedule
================

4.1 Advancing cycles
--------------------

dac_ready is registered once, as stall_q. A clk_core cycle with stall_q low is
an advancing cycle. While stall_q is high, every pipeline register,
accumulator, sequencer counter and SRAM access holds at the next edge. The
trigger flag, the write side of the update queue, the read side of the output
FIFO, the register block and the two counters with their clear are not held.
The memory clearing after a core reset is not held either.

All cycle numbers below count advancing cycles.

4.2 Frame timeline
------------------

A frame is counted by f, which is 0 in the boundary cycle, and by
g = f - 141 once its IFFT has started. The work of one frame is listed below.

==========  ===============  ============================================================
f           g                Work
==========  ===============  ============================================================
0           .                frame boundary: tone 0 read from TC0 and TC1, mask sampled
0 .. 129    .                tone pass: tone t read at f = 2t, written back at f = 2t + 3
8 .. 137    .                bin placer: read-modify-write of the placement set
141 .. 692  0 .. 551         IFFT: pass p reads at g = 69p .. 69p + 63 and writes 5 later
680         539              earliest next boundary
693         552              output scale sampled, output phase starts
693 .. 820  552 .. 679       output phase: result word m read at g = 552 + m
==========  ===============  ============================================================

Each pass runs 64 cycles of two butterflies and then 5 cycles of drain, so
that the next pass reads only what its predecessor wrote. 128 + 8 x 69 = 680.
The tone pass of a frame starts during the last pass of the previous frame.
With the boundary at g = 539 of the previous frame, the placer's first access
(f = 8, g = 547) comes just after that pass's last read of the placement set
(g = 546), and its last write (f = 137) comes before the first read of this
frame's pass 0 (f = 141).

With a trigger always pending, frames start every 680 cycles. The output
leaves in bursts of 128 samples, one a cycle, then nothing for 552 cycles.

4.3 Sequencer rules
-------------------

The rules are stated for clk_core cycle c. All terms are register values in
cycle c, so tone_ready is a function of registers alone.

=============  ===================================================================
Term           Definition
=============  ===================================================================
up             the core logic is not in reset and memory clearing is done
busy_tone      the current frame's f is 1 to 140
late           g >= 539, or no IFFT or output phase is running
hold           pending and not busy_tone and (g >= 535, or no IFFT or output phase)
boundary       pending and up and not busy_tone and late and queue empty
               and stall_q low
tone_ready     up and queue holds fewer than 4 updates and not hold
drain          up and queue not empty and stall_q low and (not busy_tone or f >= 130)
=============  ===================================================================

An update is accepted in a cycle with tone_valid and tone_ready high. It
enters the four-entry queue at the next edge. In a drain cycle the oldest
update is written into TC0 or TC1. The boundary needs an empty queue, and
tone_ready is low from four cycles before a planned boundary, so an update
accepted in any cycle before the boundary applies to that frame. When a frame
starts from a late trigger, the boundary waits for the queue to drain, at
most four advancing cycles. No update is accepted in the boundary cycle.

The trigger flag is updated every cycle:

    pending(c+1) = up and (frame_trigger or (pending and not boundary))

A trigger that arrives while one is pending and not consumed in that cycle is
dropped and counted in UNDERRUN_COUNT at the next edge. A trigger that arrives
in the boundary cycle becomes the new pending trigger. While not up, triggers
are ignored and not counted.

4.4 Frame sets
--------------

The four IFFT banks form two sets, X (X0, X1) and Y (Y0, Y1). Frame n places
its tones into X when n is even and into Y when n is odd, counting from the
first frame after a core reset. The passes alternate between the sets, so
after eight passes the result lies in the placement set, where the output
phase reads it while the next frame is placed into the other set. A 128-bit
word-valid map marks the words of the placement set that the current frame
has written. An invalid word reads as zero, in place of clearing the set,
and a placer or pass-0 read of an invalid word is not issued to the memory.
The memory keeps its earlier output, which the read select replaces by zero.
A word's valid bit is set at the edge that writes the word, so a read in the
next cycle is issued and finds the word written. Where the placer forwards
the data of a write still in flight to a read of the same word (tones in
consecutive slots), that data replaces the read data, zero or not. The map, the read selects and the memory enable all advance only in
advancing cycles, so a stall holds them together.
Each X and Y bank thereby skips 32 reads a frame on average (the run record
"r17 breakdown: power and clock tree of release 1.1", section 6).

4.5 Output FIFO
---------------

The output phase pushes one sample into the eight-entry FIFO in each of its
advancing cycles. Sample m is pushed in the eighth advancing cycle after the
read of word m (g = 560 + m without stalls). dac_valid
is high while the FIFO holds a sample, and dac_i and dac_q show the oldest.
A sample leaves in a cycle with dac_valid and dac_ready high. Because pushes
stop one cycle after dac_ready falls, the FIFO holds two entries at most.
The DAC side must accept a 128-sample burst at one sample a cycle (at
24 MS/s it needs at least 105 entries of its own buffer), and dac_ready must
not wait for dac_valid.

5 IFFT data layout
==================

5.1 Words, banks and addresses
------------------------------

Each 64-bit word of X and Y holds two complex samples, element 0 in bits
[31:0] and element 1 in bits [63:32], each as {im, re}. Layout L (L = 0 .. 8)
is the layout read by pass L, where layout 0 is written by the placer and
layout 8 is read by the output phase. Its pair bit is b = min(L, 7). A word of
layout L holds positions (n, n + 2^b), where bit b of n is clear. With v the
7-bit number formed by deleting bit b from n,

    bank = XOR of the seven bits of v
    address = v mod 64

The pair (bank, address) is unique, because bit 6 of v follows from the bank
and the other six bits.

5.2 Pass order and lanes
------------------------

In cycle c (c = 0 .. 63) of pass s, the two butterflies are i0 and i1. For
s <= 6, i0 is c with zeros inserted at bits s and s + 1, and i1 = i0 + 2S. For
s = 7, i0 = c and i1 = c + 64. The two butterflies share one twiddle index.
In the last pass i1 uses W^(t+64) = j W^t = (-S[t], C[t]), a quarter turn of
the broadcast twiddle, which is exact.

The words of i0 and i1 differ in one bit of v and lie in different banks.
Lane 0 takes the butterfly whose word is in bank 0, lane 1 the other. For
s <= 6 the four outputs form the two words (x'[i0], x'[i1]) and
(x'[i0 + S], x'[i1 + S]) of layout s + 1, which again lie in different banks,
so each lane sends one output to the other bank. In the last pass each lane
writes its own butterfly's word (x'[i], x'[i + 128]) into its own bank.

In every cycle each pass therefore reads one word from each bank of its
source set and writes one word to each bank of the other set. The reference
model checks this exhaustively.

5.3 Placement and output words
------------------------------

Bin k lies at position bitrev8(k), so bins k and k + 128 share one word of
layout 0, in elements 0 and 1. Its bank is the parity of k mod 128 and its
address is bitrev7(k mod 128) mod 64. The output phase reads word m of layout
8, which holds (x[m], x[m + 128]), from bank parity(m) at address m mod 64.

6 Registers
===========

6.1 Register map
----------------

The register block is an AXI4-Lite slave with 32-bit data on clk_cfg. Its
registers are listed below. Address bits [1:0] are ignored.

=======  ================  ======  ===========  ============================================
Offset   Name              Access  Reset        Contents
=======  ================  ======  ===========  ============================================
0x00     TONE_ENABLE_LO    RW      0x00000000   enable of tones 0 to 31
0x04     TONE_ENABLE_HI    RW      0x00000000   enable of tones 32 to 63
0x08     OUTPUT_SCALE      RW      0x00000100   bits [15:0] unsigned Q8.8, bits [31:16] read 0
0x0C     UNDERRUN_COUNT    RO      0x00000000   dropped triggers, saturating at all ones
0x10     SATURATION_COUNT  RO      0x00000000   saturation events, saturating at all ones
=======  ================  ======  ===========  ============================================

From release 1.6 a write to either counter clears it only when
s_axi_wstrb[0] and s_axi_wdata[0] are both 1, and any other write to a
counter changes nothing. In releases 1.0 to 1.5 any write to a counter clears
it, whatever its data and strobes (section 14.1). Writes to the RW registers
honour s_axi_wstrb. Any other offset responds SLVERR and
reads zero. While the core domain is not up, an access to a counter responds
SLVERR, reads zero and has no effect, where up is taken in clk_core cycle
2k + 3 for a transfer accepted in clk_cfg cycle k + 1. The mask is sampled at
the frame boundary and the scale at the start of each output phase.

6.2 Transfer timing
-------------------

The slave uses registered handshakes. In clk_cfg cycles k:

* If s_axi_awvalid and s_axi_wvalid are high in cycle k, s_axi_bvalid is low
  and s_axi_awready is low, then s_axi_awready and s_axi_wready are high in
  cycle k + 1, where the write is accepted. The register takes the new value
  at edge k + 2, and s_axi_bvalid is high from cycle k + 2 until a cycle with
  s_axi_bready high.
* If s_axi_arvalid is high in cycle k, s_axi_rvalid is low and s_axi_arready
  is low, then s_axi_arready is high in cycle k + 1. s_axi_rdata is captured
  at edge k + 2 and s_axi_rvalid is high from cycle k + 2 until a cycle with
  s_axi_rready high.

The core samples a register at a clk_core edge with the value it held before
that edge. A read accepted in the same cycle as a write to the same register
returns the old value. A counter clear accepted in clk_cfg cycle k + 1 is
held in cycle k + 2 and so clears the counter at clk_core edges 2k + 5 and
2k + 6. An event in clk_core cycle 2k + 4 or 2k + 5 is lost, so a clear wins
over an increment.

7 Resets
========

Each domain has its own active-low reset pin. A two-flip-flop synchronizer
(tgen_reset_sync) samples the pin with the domain's clock, so both the
assertion and the release are synchronous. Every register that has a reset
takes it synchronously from the synchronizer's output, except the valid bits
of the two butterfly lanes, whose clock is gated off in reset. The
synchronizer's output clears these asynchronously. Any write they cause in the
cycle of assertion is overwritten by the memory clearing. In test mode the pin
drives the reset directly.

If the pin is low in cycle a, the domain's logic is in reset in cycle a + 2.
If the pin rises in cycle d, the logic is in reset for the last time in cycle
d + 1 and runs from cycle d + 2, starting from reset values. No port accepts a
transfer while its logic is in reset, because every ready and valid output is
low in those cycles.

A core reset alone clears the datapath, the FIFO, the trigger flag, the queue
and the counters. With rst_core_n rising in cycle d, the 64 cycles d + 2 to
d + 65 write zeros into all seven memories, address 0 in cycle d + 2, whether
stall_q is high or not. The core is up from cycle d + 66. Until then
tone_ready and dac_valid are low, triggers are ignored, and an AXI access to a
counter responds SLVERR. The configuration registers keep their values.

A configuration reset alone returns the mask and the scale to their reset
values and holds every AXI ready and valid low while it lasts. A transfer in
progress is dropped. The core runs on, and frames whose boundary comes after
the mask returned to zero place no tone. Because the output of a frame adds
the tail of the previous one, the first silenced DAC sample is sample 0 of the
second frame whose boundary follows the reset of the mask, and all samples of
the first such frame carry the previous frame's tail alone.

8 Memories
==========

All seven memories are RM_IHPSG13_1P_64x64_c2_bm_bist behind the wrapper
tgen_sram_64x64, with the BIST inputs tied off and A_DLY tied high. Their
contents are listed below.

========  =============================================  ===========
Instance  Word (bits 63 to 0)                            Bit mask
========  =============================================  ===========
TC0       {phase, frequency} of tone (address)           used
TC1       {16'b0, amplitude, chirp} of tone (address)    used
X0, X1    IFFT set X, banks 0 and 1, layout of 5.1       all ones
Y0, Y1    IFFT set Y, banks 0 and 1, layout of 5.1       all ones
T         {tail[2a + 1], tail[2a]} at address a          all ones
========  =============================================  ===========

Reading takes 5.2 to 5.4 ns from the clock at the slow corner, so read data is
registered before any logic. The macro keeps its read data while it is not
enabled, which the stall relies on.

9 Units
=======

The units are listed below, one module per file.

==================  =====================================================================
Module              Function
==================  =====================================================================
tgen                top level, memories and wiring
tgen_frame_seq      frame schedule, trigger flag, stall register, memory clearing
tgen_update_queue   four-entry queue of tone updates, written into TC0 and TC1
tgen_tone_engine    phase and frequency advance, sine table, amplitude times cosine and sine
tgen_bin_placer     nearest bin, merge of tones in one word, read-modify-write, valid map
tgen_ifft           pass and address control, twiddle table, two lanes, write crossbar
tgen_butterfly      one lane: complex multiply, add and subtract, halve, round, saturate
tgen_complex_mult   fused complex multiply, MULTS = 4 or 3
tgen_booth_mult     17 x 16 radix-4 Booth recoding, 4:2 compressor tree, final adder
tgen_ola            window table and multiplies, tail add, output scale
tgen_out_fifo       eight-entry output FIFO and DAC handshake
tgen_regs           AXI4-Lite slave, enable mask, output scale, counter read and clear
tgen_sram_64x64     wrapper of RM_IHPSG13_1P_64x64_c2_bm_bist
tgen_clock_gate     wrapper of sg13g2_slgcp_1, test enable from scan_en
tgen_reset_sync     reset synchronizer with test bypass
==================  =====================================================================

A lane is six edges deep: SRAM read, operand register, product register,
result register, one more register and SRAM write. With three multiplies the
extra register holds the pre-adder ahead of the multiply. With four it
registers the write crossbar between the lanes. Every pass therefore takes 69
cycles in both forms. The product register holds the carry-save rows of each
component with the rounding constant folded in, and the result stage does the
final addition before the saturation, the add and subtract and the halving.
The twiddle register beside each lane applies the quarter turn of the last
pass. The macro is built with MULTS = 3, which comes nearer the planned cell
count than MULTS = 4 (run r05). Every pipeline register group is behind a
tgen_clock_gate whose enable includes the inverse of stall_q.

The placer compares the memory word of each tone with every write still in
flight and merges into the pending word, because bins k and k + 128 share a
word and the bit mask of X and Y is tied high.

10 Floorplan
============

10.1 Outline
------------

The outline is derived from the placed netlist. The floorplan script takes
the cell area after scan replacement and the SRAM area, divides their sum by
the starting utilization of 54% and shapes the die 1.4 times as wide as tall,
with margins of 10.08 um (21 sites) east and west and 11.34 um (three rows)
north and south between core and die. Core height and die width are rounded
to whole rows and sites. Run r09 gives the figures below. The outline is
fixed at RTL freeze.

=====================================  =====================
Figure                                 Value
=====================================  =====================
cell area after scan replacement       688,226 um2
SRAM area (7 x 784.48 x 64.36 um)      353,424 um2
core                                   1646.88 x 1168.02 um
die                                    1667.04 x 1190.70 um
utilization at the start               54.2 %
keep-out, north-east corner            238.14 um square
=====================================  =====================

The RTL is frozen at commit 649fcf7, the last commit that changed rtl/,
and the outline with it: a die of 1667.04 x 1190.70 um (1,984,944.5 um2)
around a core of 1646.88 x 1168.02 um. The die area is a goal of the
sign-off configuration. From here on an RTL change needs a reason from a
report, a review or a failing test, named with the change.

The floorplan script keeps this outline after freeze: it prints the outline
that the netlist would derive beside the frozen one and builds the frozen
one. The late-carry adders of section 12.5 grew the cell area after scan
replacement to 689,813 um2, from which the derivation gives a die of
1672.32 x 1194.48 um, over the die area goal. At the frozen outline that
netlist starts at 54.2% utilization, inside the floorplan check's 54 +/- 2%
(run r23).

10.2 SRAM array and columns
---------------------------

Each SRAM is a strip of 784.48 x 64.36 um with every pin on one long edge.
The SRAM obstructs Metal1 to Metal4 and signals stop at Metal5, so only
horizontal Metal5 crosses a strip. A strip that lies flat is therefore a wall
for every upright route, and a stack of flat strips closes the logic between
them into bands that reach each other only round the stack's end (run r06).
Six strips stand upright instead (rotated a quarter turn), in one row flush
with the west and north core edges. Horizontal Metal5 crosses them, upright
routes pass between them, and every column of logic opens to the south. The
tail memory lies flat along the south core edge, flush with the west edge,
with its pins up, where it walls nothing off. The row is listed below from
west to east.

=====  ==========================================  ==============  ==========
Order  Item                                        Orientation     Width (um)
=====  ==========================================  ==============  ==========
1      u_tc0                                       R90, pins E     64.36
2      tone column: u_tone, u_queue                                180.00
3      u_tc1                                       MXR90, pins W   64.36
4      channel                                                     15.00
5      u_x0                                        R90, pins E     64.36
6      lane-0 column: lane 0, bank-0 registers                     344.64
7      u_y0                                        MXR90, pins W   64.36
8      channel                                                     15.00
9      u_x1                                        R90, pins E     64.36
10     lane-1 column: lane 1, bank-1 registers                     345.12
11     u_y1                                        MXR90, pins W   64.36
=====  ==========================================  ==============  ==========

A strip whose pins face west is mirrored before the turn (MXR90), so that
bit 0 of every memory lies at the south end and the same bit of the two
memories across a column lies at one height. Each lane's column lies between
the two memories of its bank, so its reads and its own-bank writes stay
inside the column, and its cross-bank writes, 64 bits each way, cross one
pair of strips on Metal5. The tone engine lies
between the two tone-state memories. A column's width is its units'
synthesized area, raised by a quarter for the growth seen from synthesis to
placement (run r08), at a density of 65% over the strip height. Strips that
meet back to back stand 15 um apart, and their channel has no rows. A pin
edge keeps 6 um free of cells and a strip's south end 4 um.

The array ends at x = 1296.00 um. South of it lies a region 381.78 um high over
the full width, for the register block, window and overlap-add, FIFO,
sequencer, twiddle table and bin placer, and east of it a region 133 um wide
beside the keep-out and 361 um wide below it. The keep-out square at the
north-east corner holds a placement blockage and Metal1 to Metal5
obstructions. Tone and trigger pins lie on the west edge between the tail
memory and the array, DAC pins on the east edge beside the south region, and
the clock, reset, AXI and test pins on the south edge east of the tail
memory, with the clocks at the middle.

10.3 Placement and repair
-------------------------

The placers take an SRAM's pin offsets from its unrotated master, so with the
strips turned they pulled the cells of SRAM nets towards where the pins would
lie unrotated, a median 720 um from the real pins (run r14). During placement
each upright strip is therefore an upright twin of the SRAM abstract, placed
without rotation so that every pin lies where the turned kit pin lies, and
the kit's SRAM returns after detailed placement. Tie cells are then shared,
at most eight pins to a cell within 40 um, and four to a cell along an SRAM
edge.

After detailed routing the database is extracted as at sign-off, one SPEF
per corner, and repaired on those parasitics: an SRAM pin over its slew or
load limit gets a buffer at the pin edge, then slew, load, setup and hold
are repaired with small margins of their own, the new cells are placed with
the old ones held, and the changed nets are routed again.

10.4 Power grid
---------------

The grid has Metal1 rails and vertical TopMetal1 straps 2.2 um wide, which
are the macro's supply pins. In the logic, VDD and VSS straps alternate every
37.8 um. The SRAM's supplies are Metal4 bars across the strip's short side:
VSS over the full width, VDD over the 38.8 um next to the pin edge and
VDDARRAY over the 18.9 um at the far edge. Over each upright strip three
straps (VDD, VSS, VDD, 17 um apart) land on the bars, one VDD strap in each
supply zone, and the regular straps keep 4 um clear of the strip. Over the
flat tail memory, horizontal Metal5 straps every 8 um, alternating VDD and
VSS, land on its bars and rise to the TopMetal1 straps. VDDARRAY joins VDD.
There is no ring and nothing on TopMetal2.

11 Clocking and scan
====================

11.1 Clocks
-----------

Each clock has one tree from its pin at the middle of the south edge. The
SRAM clock pins must arrive no later than the registers that capture their
read data, which helps both the 5.3 ns read and the SRAM input hold of about
0.9 ns at the slow corner. After the tree each SRAM clock pin is moved up its
branch until it leads the earliest of those registers by 0.10 ns at the slow
corner and 0.03 ns at the fast one. The insertion delays of the two trees are matched,
because the crossings between them are closed with 50 ps of hold uncertainty
plus the 150 ps pin allowance. clk_cfg's own tree is short, so a chain of
buffers at its pin delays it to clk_core's mean register insertion. The chain
scales less than the loaded clk_core tree between the corners, so stages are
added one at a time while the larger of the slow and fast mismatches still
falls, and the post-route repair sizes it again on the extracted parasitics.

11.2 clk_core tree
------------------

clk_core clocks 3,293 registers, 39 clock gates and the seven SRAM clock
pins. Of the registers, 2,951 sit behind the 39 gates, in branches of 32 to
386 registers, and 342 are ungated and spread over the whole core. The tree is built in the order below, and every step finds the
gates, registers and SRAMs by query.

1. Clustering. The Liberty fanout limit of 8 holds on clock nets, so a leaf
   drives at most eight sinks within a cluster diameter of 50 um. On the
   release 1.2 placement the leaves hold a median of four sinks and a median
   load of 25 fF (90% below 44 fF), of which about 10 fF are clock pins.
2. Gate placement. The tree builder moves each clock gate to the centroid of
   the registers that it drives. After placement the gates lie up to 770 um
   from their registers, since the placer keeps them by their enable logic.
3. Trunk and branch roots. The trunk reaches every corner of the
   1646.88 x 1168.02 um core from the middle of the south edge, up to about
   2,000 um of path, and its nets carry up to 0.35 pF. They are driven by sg13g2_buf_16 (150 ps of output slew at the
   typical corner up to 550 fF). With sg13g2_buf_8 there, a trunk net of
   0.30 pF gave its leaf an input slew that cost 0.48 ns in that leaf.
4. Leaf sizes. Each leaf buffer takes the smallest size whose output slew at
   the typical corner stays within 100 ps at its load, which leaves 50 ps of
   the 150 ps limit for the wire and the input slew. The load limits are
   44 fF for sg13g2_buf_2, 85 fF for sg13g2_buf_4 and 176 fF for
   sg13g2_buf_8. Most leaves are therefore sg13g2_buf_2. The limit is a
   typical-corner figure. At the slow corner the same loads give up to
   150 ps, well inside the Liberty limits that sign-off applies there.
5. Gate level. The builder hangs each gate on a leaf of the register tree,
   so a gate sits one leaf and a gate delay above its own branch. A gate
   whose branch is the latest moves up one buffer at a time while its branch
   arrives after 1.90 ns at the slow corner and the parent net drives fewer
   than eight loads. The IFFT lane gates (386 and 380 registers) and the read
   register gates rise this way.
6. Balance. The builder's own delay buffers are removed, since it placed up
   to 1.2 ns of them ahead of the shortest branches. The latest gated branch
   then sets the target insertion, up to a cap of 1.92 ns at the slow corner
   from release 1.5 on. A branch whose gate could not rise in step 5 stays
   above the cap, rather than raising every other branch to it (run r27:
   u_tone/u_gate_trig at 1.977 ns, whose 41 registers lie in the tone and
   lane columns, would have set a mean insertion above the 1.958 ns
   target). A gated branch that arrives earlier than
   the target by more than 40 ps is padded at its gate's clock pin. A leaf
   whose registers still arrive early is padded at its input, or at its
   registers where the leaf also drives other loads. A late leaf or branch
   is not sized down, and a branch above the cap is not reported by the
   step. The pads are sg13g2_dlygate4sd3_1,
   sg13g2_dlygate4sd2_1, sg13g2_dlygate4sd1_1 and sg13g2_buf_1, of about
   0.60, 0.32, 0.24 and 0.13 ns at the slow corner. Each round takes the
   longest pad that passes the target by no more than 65 ps, half the
   shortest pad, and the next round closes the rest. The 342 ungated
   registers, which arrive at the level of the gates, are brought to the
   target at their leaves. Balance is done at the slow corner. The pads
   scale by more than the buffers between the corners, and the flow's hold
   repair at both corners takes what that leaves at the fast corner.
7. SRAM clock pins. Each SRAM clock pin moves up its branch as in section
   11.1 until it leads its capture registers by 0.10 ns. The SRAMs now hang
   near the root, so a lead above 0.30 ns, which would come off the setup of
   every SRAM input, gets sg13g2_buf_4 stages at the pin until it lies in
   the window of 0.10 to 0.30 ns at the slow corner. The window holds at
   the tree. The balance after routing (step 8) delays the capture
   registers and not the SRAMs, so the final leads are larger (0.32 to
   0.54 ns at the slow corner in run r19), and the SRAM inputs' setup is
   left to sign-off's timing.
8. Balance after routing. The placement estimates give every clock wire one
   resistance, so branches with long trunk wires read late and take no pads.
   On sign-off's extraction of the first routed candidate (run r19) the
   branch means lay 0.38 ns apart. The post-route repair therefore runs the
   balance of step 6 again on the extraction, against the latest gated
   branch up to the same cap, before it matches clk_cfg.
9. clk_cfg, as in section 11.1, at the tree and again after routing.

The spread budget of 0.30 ns is shared out as follows. Pads leave a branch
within 65 ps of the target on the late side and within the 40 ps tolerance
on the early side, so the branch means lie within about 0.11 ns. The rest
covers the skew inside a branch, which reaches 0.13 ns across the leaves of
the 386-register lane branches, and the difference between placement
estimates and extraction.

Placement estimates read clk_core's insertion about 0.14 ns above sign-off's
extraction in release 1.2 (a mean of 2.094 ns against 1.958 ns), and the
spread about 0.14 ns below it (0.603 ns against 0.741 ns). For the tree of
steps 1 to 7 the estimate was 0.19 ns high on the insertion and 0.27 ns low
on the spread (run r19), which step 8 corrects.

11.3 Clock and power targets
----------------------------

The targets below hold from release 1.3 on, with sign-off's derates (0.95
early and 1.05 late) at the slow corner. The spread is taken late to late
because a tree with no skew still spreads by about a tenth of its insertion
from early to late, so the insertion is capped as well. Release 1.2's
figures come from its sign-off run r18 and its breakdown.

=================================================  ===========  ===========
Figure                                             Release 1.2  Release 1.3
=================================================  ===========  ===========
Workload power, sign-off's power check             55.17 mW     49.6 mW max
clk_core register arrival spread, late to late     0.741 ns     0.30 ns max
clk_core mean late register insertion              1.958 ns     1.958 ns max
Setup and hold slack, every mode and corner        +0.084 ns,   0 min, with
                                                   +0.022 ns    no exception
                                                                added
SRAM reads above writes, each X and Y bank         32.0         1 max
Reads of TC0, TC1 and the tail                     64           65 max
=================================================  ===========  ===========

The spread and insertion leave out the SRAM clock pins and the clock gates,
and the early-to-late spread is reported beside them. The access counts are
per frame of the workload test. Every other target of release 1.2 stands.

The power target asks for 5.57 mW less than release 1.2. Of release 1.2's
55.17 mW, its clock network took 13.97 mW, and 11.41 mW of that were tree
buffers that are sg13g2_buf_16 throughout, on leaves of a median 25 fF. The
reads whose data is replaced by zero count for about 0.8 mW in the power
check, which weighs the SRAM clock-pin energy by independent pin duties.
The rest must come from the tree. Trials on the release 1.2 placement
estimate a clock network of 7.4 to 7.6 mW for the tree above, and 48.2 to
48.8 mW in all before the read gating (run r19). These are estimates from
placement parasitics, and the release's power check is the figure that
counts.

11.4 Scan
---------

Every flip-flop is a scan flip-flop. Eight chains, balanced within one
flip-flop and stitched by location after placement, run from scan_in[i] to
scan_out[i]. A chain that passes from clk_cfg to clk_core goes through a
lockup latch (sg13g2_dllrq_1), and no chain ends on a synchronizer's first
stage. Run r05 gives chains of 426 and 427 flip-flops.

12 150 MHz grade
================

12.1 Clocks and limits
----------------------

The macro is offered at a second grade, with clk_core at 150 MHz and clk_cfg
at 75 MHz. The two grades share one layout, so one GDS, netlist and LEF serve
both, and each grade has its own hand-off SDC, clock file and timing views.
Function, frame schedule and outline are those of sections 3 to 10, and every
figure that counts cycles stands. The grades differ as listed below.

=====================================  ===============  ===============
Figure                                 133.3 MHz        150 MHz
=====================================  ===============  ===============
clk_core period                        7.5 ns           6.667 ns
clk_cfg period                         15.0 ns          13.334 ns
Setup uncertainty, clk_core / clk_cfg  0.225 / 0.45 ns  0.200 / 0.400 ns
Hold uncertainty                       0.05 ns          0.05 ns
Reset bound (one core period)          7.5 ns           6.667 ns
Scan chain ends in ``func``            3.75 ns          3.333 ns
Output rate, frame of 680 cycles       25.1 MS/s        28.2 MS/s
DAC buffer for a 24 MS/s DAC side      105 entries      108 entries
Trigger interval at 24 MS/s            711.11 cycles    800 cycles
Workload power bar                     49.6 mW          55.8 mW
=====================================  ===============  ===============

The port budgets of section 2 (tone ports 3.4 ns, frame_trigger 3.0 ns, DAC
ports 3.75 ns, AXI4-Lite 6.0 ns) are outside delays of the sequencer, the DAC
interface and the AXI master, so they stay in nanoseconds at both grades and
the internal share of a core port path is 0.81 ns shorter at 150 MHz. A DAC
side that drains at 24 MS/s takes 128 x 24 / 150 = 20.48 samples during a
burst at 150 MHz and must buffer the other 107.52, and it triggers every
128 / 24 MS/s = 5.333 us at both grades. In ``func`` the scan chain ends
have half the core period on each side, and scan shift stays at 40 ns.

One functional SDC serves both grades. Each mode of a sign-off configuration
sets the periods, at 133.3 MHz in ``signoff/tgen.toml`` and at 150 MHz in
``signoff/tgen_150.toml``, and the flow and the project's scripts pass them in
the environment. The uncertainties, the reset bound and the scan budget
follow from the periods, and the SDC keeps every other constraint of release
1.3 (budgets from the mean register arrival, the 150 ps pin allowance between
the clocks, set_max_delay on the resets). No exception is added.

12.2 Release 1.3 at 150 MHz
---------------------------

Release 1.3 (run r20) was timed at the grade's constraints without a rebuild
(run r21, from sign-off's extraction, one corner a session). Hold and every
fast-corner and ``shift`` check pass unchanged, and ``func`` at the slow corner
misses setup by 0.595 ns at 167 endpoints (TNS -23.40 ns). The path classes
are listed below, with the worst slack at 150 MHz.

=====================================  =========  =======  ====================================
Class                                  WNS (ns)   Failing  Worst path
=====================================  =========  =======  ====================================
Placer read-modify-write               -0.595     61       u_ifft place_select to u_placer
                                                           write data
Port paths                             -0.494     35       dac_ready to the FIFO entry gates
Multiplier and butterfly               -0.214     67       product_sum to y1_im in u_lane0
SRAM enables, stall and gate enables   -0.202     4        u_seq ifft_pass to A_MEN of X0/X1
SRAM address and data-in               +0.409     0        to A_DIN of X0
SRAM read                              +0.880     0        TC0 to the tone phase register
Window and overlap-add                 +0.279     0        u_ola scale carry to sat_out
Tone engine                            +0.434     0        u_tone valid_q to magnitude_q
Between clk_core and clk_cfg, resets   above 1.5  0
=====================================  =========  =======  ====================================

The SRAM read takes 5.46 to 5.50 ns from A_CLK to A_DOUT in the slow Liberty
with the late derate, at the measured A_CLK slew of 53 to 58 ps and A_DOUT
loads of 10 to 24 fF. A read captured one cycle later therefore keeps about
0.8 ns of the period for wire, logic and setup before any clock lead. None
of the 432 read paths within 1.5 ns of failing passes a logic cell after
A_DOUT. Those of TC0 pass up to two wire buffers into the tone registers,
and the others land directly in their capture registers.

12.3 Fixes by path class
------------------------

None of the failing paths is long in logic depth alone. Release 1.3 was
closed at 7.5 ns, where every failing class had at least 0.2 ns of slack, so
the repairs never worked on them, and weak cells drive long wires on each.
The first attempt therefore closes the unchanged RTL at the grade's
constraints (section 12.6) and holds the SRAM clock leads in new windows
(section 12.4). The fixes and the slack expected at sign-off are listed below.

=====================================  ===================================================  ========
Class                                  Cause and fix                                        Expected
=====================================  ===================================================  ========
Placer read-modify-write               place_select drives 92 fF from sg13g2_sdfrbpq_1      +0.2 ns
                                       (0.69 ns) and a sg13g2_nand4_1 drives 74 fF
                                       (1.16 ns) across to u_placer. Sizing and buffering
                                       at the grade take about 0.8 ns off.
Port paths                             dac_ready drives 264 FIFO data pins and eight        +0.2 ns
                                       entry gates through sg13g2_buf_1 and
                                       sg13g2_nand2_1 stages (2.07 ns). The gates'
                                       clock arrives 0.9 ns before the mean register
                                       arrival. A buffer tree sized at the grade takes
                                       about 0.7 ns off.
Multiplier and butterfly               Two final adders in series, each mapped with its     +0.1 ns
                                       delay relaxed for area. The second takes the first
                                       one's carry last (section 12.5).
SRAM enables and the stall             A chain of four sg13g2_buf_1 (1.36 ns) carries the   +0.3 ns
                                       pass count to the X and Y enables. Repair at the
                                       grade and the lower X and Y leads of section 12.4.
SRAM address, data-in, read            Held by the lead windows of section 12.4.            +0.3 ns
Window, tone engine, frame_trigger     Unchanged, above +0.08 ns at the grade already.      +0.08 ns
=====================================  ===================================================  ========

Two RTL changes are held back for a second attempt, each to be taken only if
its class stays below -0.1 ns after the tree and its repair. The FIFO would
become a circular buffer, so that dac_ready moves a read pointer of three
bits instead of shifting 256 data bits. The placer would register the
selected read word ahead of its add, which lengthens its read-modify-write
pipeline by one cycle and is taken only if the pass of 69 cycles and the
frame of 680 cycles stay the same bit for bit. The butterfly merges its
addend into the multiplier's carry-save result with one 3:2 counter ahead of
its final adders, and a carry-select form of those adders ("Performance
Analysis of Modified Booth Multiplier with use of Various Adders", section
3.4) was planned as its fallback and taken (section 12.5).

12.4 SRAM clock leads
---------------------

A lead is the earliest capture register's early clock arrival less the
SRAM's late one, at the slow corner unless stated. It adds to every read and
comes off the setup of every SRAM input. The slow Liberty asks about 1 ns more setup at A_MEN,
A_WEN and A_REN than at A_ADDR and A_DIN, and since release 1.3 the enables
carry the word-valid lookup, so each SRAM's window is set from the worst
slack over all of its input pins. The table below gives release 1.3's slacks
at 150 MHz (run r21) at its final leads of 0.32 to 0.54 ns.

======  =================  ====================  =============  ===========
SRAM    Worst read (ns)    Worst input (ns)      Input pin      Window (ns)
======  =================  ====================  =============  ===========
X0      +1.261             -0.202                A_MEN          0.05 - 0.20
X1      +1.120             -0.197                A_MEN          0.05 - 0.20
Y0      +1.172             -0.067                A_MEN          0.05 - 0.20
Y1      +1.054             -0.120                A_MEN          0.05 - 0.20
TC0     +0.880             +0.772                A_ADDR, A_DIN  0.10 - 0.30
TC1     +1.251             +0.716                A_ADDR, A_DIN  0.10 - 0.30
Tail    +1.071             +0.732                A_ADDR, A_DIN  0.10 - 0.30
======  =================  ====================  =============  ===========

For X and Y, every 0.1 ns taken off the lead moves 0.1 ns from the read to
the enables. A lead of at most 0.20 ns gives the enables 0.14 to 0.34 ns
before any repair, and the reads keep at least +0.56 ns at the bottom of the
window (Y1). The lower bound keeps each SRAM clocked ahead of the registers
that capture its data, and the tree keeps 0.03 ns at the fast corner as
before. The lead is taken against the capture registers, while the hold of
an SRAM input depends on the registers that launch it, so the lower X and Y
leads cost the inputs hold slack: about 292 X and Y input pins lose 0.12 to
0.49 ns at the slow corner. The hold repair at the tree buffers them, the
tree-stage power estimate counts those buffers, and sign-off's hold check
at both corners judges the result. The tone and tail memories keep release
1.3's window, where reads and inputs both stay above +0.3 ns.

Both the tree step (section 11.2, step 7) and the balance after routing
(step 8) hold the windows. After padding the register branches on the
extraction, the balance measures each SRAM's lead again and adds
sg13g2_buf_4 stages at the SRAM clock pin until the lead lies in its window.
A stage that takes a lead below its window is removed again. Nothing in
this step raises a lead, so a lead that the branch pads leave below its
window stays there. The clock-spread check reports every lead against its
window on each configuration's sign-off run and fails a lead outside it.

12.5 RTL
--------

The first attempt changed no RTL and missed the placement judgement of
section 12.9 on the butterfly alone (run r22). Its worst path, the class of
run r21 that ends at y1_im of u_lane0 (-0.214 ns in release 1.3 at
150 MHz), ran through two carry-propagate adders in series: the low adder of
bits 14 to 0, whose carry out enters bit 15, and then the adders of the
product range and of y0 and y1, which took that carry at their bit 0. The
synthesis script maps each adder with its delay relaxed for area, so each
one ripples through about 20 gates, and the repair after the tree stopped at
-0.406 ns on that path.

The adders of the product range and of both outputs now take the low carry
last (``tgen_late_carry_adder``). Each forms its prefix generate and
propagate terms from its operands alone, and the carry-in enters after the
prefix tree in one AND-OR level a bit, so the two adders no longer lie in
series ("Performance Analysis of Modified Booth Multiplier with use of
Various Adders", section 3.4: both sums are at hand before the carry
arrives). The sums, the registers and the schedule are those of release
1.3. A SAT proof shows the adder equal to augend + addend + carry_in, and
an equivalence proof shows the butterfly equal to release 1.3's register for
register (``tests/equiv/late_carry.sh``, 9,734 equivalence points). The
locked testbench passes unchanged on the RTL at both periods, and coverage
(95.6% of lines, 91.9% of branches), the mutant draw (all caught) and the
six faults hold.

The structure does not survive synthesis whole. In the mapped netlist of
release 1.4 the worst path of the grade (run r24's census on sign-off's
extraction, +0.033 ns at 150 MHz) still runs from product_sum through 17
cells of the low adder and then about 17 cells of the product adder before
the output adder, so the low carry does not enter the product adder in one
level as planned. The synthesis script maps each adder instance on its own
for area, which does not keep the carry-in late. The grade closes with the
change, and its gain over release 1.3's RTL was measured at placement (run
r22: the butterfly class from -0.453 to -0.330 ns), not derived from the
structure.

With the spare groups of release 1.5 in, the grade missed after the tree on
this class alone (run r27: -0.080 ns at 16 endpoints, all y0_im and y1_im of
u_lane1). The worst path ran from product_carry[1][1] through 17 cells of
u_low and then 17 cells of u_product, as above. From release 1.5 the
synthesis keeps the prefix outputs of every late-carry adder
(group_generate and group_propagate) as nets (flow/hooks/canonicalize.tcl),
so that ABC maps the prefix tree apart from the carry-in, and the carry
enters after it as the RTL intends. The same path then passes three cells
of u_product after the low carry, and on the same spare grid the grade
read as below at 150 MHz, slow corner, with no other change.

=========================  ===============  ===============
Stage                      Adders mapped    Prefix kept
                           whole            (release 1.5)
=========================  ===============  ===============
Placement (check-place)    -0.353 ns        +0.066 ns
Clock tree and its repair  -0.080 ns        +0.010 ns
Global route estimate      -0.510 ns        -0.061 ns
Cells after the tree       58,263           59,163
Cell area after the tree   715,119 um2      721,779 um2
=========================  ===============  ===============

The RTL is unchanged, and the final netlist's comparison with the RTL is
sign-off's rtl and equiv checks. The kept nets do not give the carry-in a
single level everywhere. In release 1.5's synthesis, carry_in reaches each
adder's sum through a sg13g2_buf_4 and one to six further cells (three or
four on the bits that u_product's callers use), 12 of each adder's 34 kept
nets drive nothing, and 15 cells (119.8 um2) in each of the 12 adders, 180
cells and 1,437 um2 in all, feed only those nets. The timing gain in the
table above is measured, and the dead cells stay in release 1.5's base
layers.

The FIFO and placer changes of section 12.3 were not needed: after the
tree their classes meet the grade with the RTL unchanged.

12.6 Synthesis, placement and repair
------------------------------------

The grade's closure is the default build since release 1.4
(``TGEN_GRADE_DEFAULT`` in flow/grade.mk); ``TGEN_GRADE=133`` builds release
1.3's closure at 133.3 MHz in build/grade_133. Before the release commit the
grade built only with ``TGEN_GRADE=150``, in a folder of its own. Synthesis
maps with the ABC delay target at 6,667 ps, and every stage repairs against
the functional SDC at 6.667 and 13.334 ns. A layout closed at 150 MHz meets
133.3 MHz too, since every setup requirement at 133.3 MHz is looser (by at
least 0.39 ns, on the scan chain ends in ``func``, and 0.78 ns on the
crossings) and hold does not depend on the period. The
margins of section 10.3 stay, because their measured estimate-to-extraction
ratios do not depend on the period.

Two steps were added to the post-route repair after the first routed build
of the grade (run r23). The repair at global route works on the global
router's estimate, which read about 0.5 ns pessimistic at 150 MHz, and it
strung chains of up to 48 single-fanout rebuffer cells on side paths, one
of them into a scan input that then missed setup. The post-route repair
removes every such chain of four cells or more before it repairs on the
extraction. Sign-off also holds clock pins to 150 ps of slew at the typical
corner, which neither the flow nor its repairs see, and a pad of the tree
left 290 um from a register that the repairs had moved gave 163 ps there.
The post-route repair therefore sizes up a clock driver whose registers see
more than 0.22 ns at the slow corner. A third step came with the release
candidate (run r24): the balance after routing pads branches by arrival
alone, and it raised the launch registers of a butterfly path by 0.27 ns,
which then missed the grade by 0.031 ns. A pad of that balance on the clock
path of a register whose launch path lies under the repair's setup margin
is taken out again, nearest the register first, where the registers below
it keep their input slack above the pad's delay plus the margin and the
register arrivals stay within the spread bar less the margin. None of the
three steps was part of the reviewed plan.

Placement is timing driven as before. u_x0's nets lie a median 388 um from
its pins because most of them lead to lane-0 logic in the next column. Its
read data has over 1.2 ns of slack at 150 MHz, and its enable path is
carried by the buffer chain above, so no placement constraint is added. The
dac_ready path loses its time in cells driving their loads rather than in
wire (section 12.3), so the port logic gets no placement constraint either.

12.7 Clock tree and power
-------------------------

The tree of section 11.2 stands, with the spread bar of 0.30 ns and the
insertion cap of 1.958 ns, and only the SRAM lead windows change at the
tree. Two faults of the balance after routing (step 8) are mended for the
grade. The clk_cfg chain could only lose stages there, while the branch
pads raise clk_core's insertion, so stages of the chain's own cell are now
added at the pin as well while the larger mismatch falls. The SRAM step of
section 12.4 is new. The balance itself stays as in release 1.3. Its pads
leave a gap of up to 65 ps unfilled on the early side, so the branch means
lie within 0.13 ns rather than the 0.11 ns of section 11.2, which leaves
0.04 ns of the spread bar after the 0.13 ns inside the lane branches. The
late leaves are not resized and the target is not checked against the
insertion cap in that step, so the clock-spread check, which judges both
bars on sign-off's extraction, is the control.

The power bars of both grades fall on one layout. The 133.3 MHz bar of
49.6 mW is a goal of ``signoff/tgen.toml`` and the grade's 55.8 mW is that
bar scaled to 150 MHz. Leakage does not scale with the clock, so the
133.3 MHz bar is the binding one, and release 1.3 lies 2.1 mW under it. That 2.1 mW is the
allowance for everything the grade adds: repair buffers and upsized cells,
hold buffers at the lower X and Y leads, and faster adders. The power of the grade's layout at 133.3 MHz is
estimated at the tree stage, from placement parasitics, before routing as in
run r19, and routing starts only with that estimate within the allowance.

12.8 Targets of release 1.4
---------------------------

Every figure below comes from a ``make signoff`` run on a clean checkout,
which judges one layout with both configurations.

=====================================  ============  ============  ============
Figure                                 Release 1.3   1.4, tgen     1.4, tgen_150
                                       (r20)         (133.3 MHz)   (150 MHz)
=====================================  ============  ============  ============
Setup slack, every mode and corner     +0.213 ns     0 min         0 min
Hold slack, every mode and corner      +0.020 ns     0 min         0 min
Workload power, sign-off's check       47.48 mW      49.6 mW max   55.8 mW max
clk_core register spread, late         0.170 ns      0.30 ns max   0.30 ns max
clk_core mean late insertion           1.931 ns      1.958 ns max  1.958 ns max
SRAM leads in their windows            no            yes           yes
Frame interval                         680 cycles    680 max       680 max
=====================================  ============  ============  ============

Every other check, fault and own script of release 1.3 passes at both
grades. Run r25 (make signoff from a clean checkout of release 1.4) met
every target: setup +0.841 and +0.033 ns, hold +0.023 ns at both grades,
48.03 and 54.02 mW, spread 0.193 ns, mean insertion 1.928 ns, every SRAM
lead in its window and 680 cycles a frame. If the grade is still missed after three different attempts (RTL
structure, skew plan or placement), or its layout loses any 133.3 MHz target,
the default build stays that of release 1.3, and the grade's best build is
judged by ``signoff/tgen_150.toml`` with its misses listed as pending under
that configuration's name. The release's ``make signoff`` then runs the
133.3 MHz configuration alone, and the grade's build and views are a
separate layout that is not handed off.

12.9 Judgement before routing
-----------------------------

Each attempt is judged on the census of section 12.2, taken from the placed
database with ideal clocks and placement estimates at the slow corner, with
scan flip-flops, clock gates, derates and uncertainty in. Its worst setup
slack must lie within about 5% of the core period (0.33 ns) before the tree
is built. After the tree and its repair the slack must be within reach of
zero, and the tree-stage power estimate at 133.3 MHz, from the workload
activity of the same netlist, must lie within the allowance of section 12.7,
before detailed routing starts. Until the release commit the grade built
only with ``TGEN_GRADE=150``, in a folder of its own, and the default build
stayed that of release 1.3; the release commit of 1.4 made it the default.

13 Spare cells
==============

13.1 Group
----------

From release 1.5 the base layers hold groups of spare cells, so that a
functional fix found after the base masks are fixed can be made in the metal
layers alone. The RTL, ports, outline, SRAM array, power grid, clock plan and
the limits of both grades are those of release 1.4. A group holds the cells
that a fix in control logic most often needs, as listed below. The two
multiplexers give each spare flip-flop an enable (its hold path), and the
sg13g2_buf_4 drives a repaired net across a column.

=================  =====  ==========  ========================================
Cell               Count  Area (um2)  Use in a fix
=================  =====  ==========  ========================================
sg13g2_sdfrbpq_1   2      127.01      register, the design's own scan cell
sg13g2_mux2_2      2      39.92       register enable, select
sg13g2_nand2_2     2      21.77       gate
sg13g2_nor2_2      2      21.77       gate
sg13g2_inv_2       2      14.52       polarity
sg13g2_a21oi_2     1      14.52       AND-OR term
sg13g2_o21ai_1     1      9.07        OR-AND term
sg13g2_xor2_1      1      14.52       compare, parity
sg13g2_buf_4       1      14.52       long wire
sg13g2_tielo       5      36.29       tie-off of the group's inputs
Total              19     313.89
=================  =====  ==========  ========================================

The cells lie in three rows of one 37.44 um wide footprint, each row
starting with a tie cell: the two flip-flops between two ties, then the
multiplexers, NAND, NOR, AOI and OAI gates, then the inverters, XOR, buffer
and the last tie. All 35 signal inputs, the flip-flops' CLK, D, SCD, SCE and
RESET_B included, are tied low to the group's own sg13g2_tielo cells, the
nearest tie first and at most eight pins to a tie (the Liberty fanout
limit). A spare flip-flop is therefore held in reset with its clock low. It
is off the clock tree, takes no clock power and changes no branch. Outputs
are left open. The router wires the tie nets from Metal2 up like every
other signal.

Instances are named ``spare_gNN_KIND_I`` (for example ``spare_g07_mux2_1``),
with NN the group, KIND the cell without its prefix and drive (sdfrbpq,
mux2, nand2, nor2, inv, a21oi, o21ai, xor2, buf, tielo) and I the index
within the kind. The tie nets are ``spare_gNN_lo_T``.

13.2 Grid and reach
-------------------

Every standard cell of the function must lie within 200 um (Manhattan) of
a group's centre, the centre of the bounding box of its 19 cells. The groups
lie on a grid over each region that holds standard cells, and the regions
are found from the placed database: the south region below the SRAM strips,
each column between two strips standing more than a 50 um channel apart,
and the east column, which the keep-out splits into a part below it and a
part beside it. A region of width w and height h gets the fewest groups
nx x ny with w / 2nx + h / 2ny at most 195 um, so that no corner of a grid
cell lies farther than that from its centre. The 5 um allowance covers
snapping a group's centre to rows of 3.78 um and sites of 0.48 um, which
moved centres by at most 2.09 um from their targets. The grid by region is
given below.

=================  =====================  ==========  ====  ======  ============
Region             Box (um)               Size (um)   Grid  Groups  Corner (um)
=================  =====================  ==========  ====  ======  ============
South              10.08 - 1656.96,       1646.88 x   9x2   18      186.9
                   11.34 - 393.12         381.78
Tone column        74.44 - 255.40,        180.96 x    1x4   4       188.8
                   393.12 - 1179.36       786.24
Lane column 0      399.12 - 745.68,       346.56 x    2x4   8       184.9
                   393.12 - 1179.36       786.24
Lane column 1      889.40 - 1235.96,      346.56 x    2x4   8       184.9
                   393.12 - 1179.36       786.24
East, below the    1300.32 - 1656.96,     356.64 x    2x3   6       182.4
keep-out           393.12 - 952.56        559.44
East, beside the   1300.32 - 1428.90,     128.58 x    1x1   1       177.7
keep-out           952.56 - 1179.36       226.80
=================  =====================  ==========  ====  ======  ============

Five more groups lie where functional fixes land: at the register block,
the sequencer (south region), the update queue (tone column), the output
FIFO and the IFFT control (u_ifft without its lanes), each at the centre of
the densest 100 um bin of the unit's cells. The plan thus has 50 groups,
950 cells and 15,694.6 um2, which is 2.17% of release 1.4's cell area of
724,176 um2. The bar is 2.5% of the cell area. The 18 groups of the south
region are two more than a 195 um rule with eight columns would allow
(102.9 + 95.4 = 198.3 um at the corners), which left no room for snapping.
On release 1.4's global placement the grid reached every cell on a row
within 185.4 um. In the release candidate (run r27) the spare check read a
worst reach of 187.6 um on both the placed and the final database, and
spare area of 2.26% and 2.11% of their cell areas (695,563 and 744,496 um2).

13.3 Flow
---------

The groups are created by ``flow/spare_cells.tcl`` in the hook after global
placement, once the scan chains are stitched. For each target it searches
the rows for the free footprint whose centre lies nearest, within 100 um.
The SRAMs with a 10 um margin for their pin-edge wiring, the placement
blockages (the SRAM halos and the keep-out), fixed cells and earlier groups
with 10 um around them are not free. The cells are placed FIRM, supply pins
are joined, and then the ties, the gates and the tie nets are made
do-not-touch (global_connect skips do-not-touch cells). The flip-flops stay
touchable, since a do-not-touch flip-flop stops the tree builder
(ODB-0370), and every step that selects cells by master leaves ``spare_*``
out by name. Detailed placement then moves the function's cells off the
groups. Every step of the flow treats the spares as listed below.

=============================  =================================================
Step                           Spares
=============================  =================================================
Scan stitching                 Runs before the groups exist and skips
                               ``spare_*`` by name.
Floorplan and scan check       Leaves spare flip-flops out of the chain count,
                               fails if one is on a chain, and counts spare
                               area in the starting utilization.
Placement check                Passes a register clock pin without a clock
                               only where it is held at a constant, as sign-off
                               does, and fails every other one.
Scan shift simulation          The chain tracer leaves spare flip-flops out
                               of its list of flip-flops on no chain.
Tie sharing                    Skips ``spare_*`` by name and every
                               do-not-touch tie or net.
Repairs (placement, tree,      No timed path passes a spare, because every
global route, post-route)      input is tied and every output open, and tie
                               nets and gates are do-not-touch.
Legalization (every stage)     FIRM cells do not move.
Clock tree and balance pads    A spare CLK pin lies on a tie net, which the
                               tree builder, the leaf sizing and the balance
                               steps never walk.
Rebuffer chain removal         Selects cells named ``*rebuffer*`` only.
Clock-driver slew sizing       Reads every register clock pin, the spares'
                               too, but a spare CLK on its tie net has a slew
                               of about 1 ps and is never over the limit.
Filler                         Fills around the groups.
=============================  =================================================

13.4 Using a spare
------------------

A fix uses Metal2 to Metal5 only, since TopMetal1 holds the power grid. It
cuts a spare input from its tie net and wires it to the function. A spare
flip-flop joins a leaf of the clock gate (or the ungated leaf) that clocks
the registers it joins, where that leaf drives fewer than eight sinks and
has room for the added wire and pin, about 32 fF for 200 um of Metal2 to
Metal5. A leaf of another gate would let the register advance while the
stall holds its neighbours. RESET_B joins the synchronized reset of its
domain (the output of u_rst_core or u_rst_cfg). It is stitched in metal
into the shortest scan chain, next to a flip-flop of that chain on the same
clock, SCD from that flip-flop and SCE from scan_en, because a group holds
no lockup latch. The spare check lists, for each group, the gates with such
a leaf within reach, with the leaf's load and its headroom. A fix release
names the spare cells it uses, and it lists under the except list of its
frozen table whatever the frozen check reports of them (a spare flip-flop
added to a leaf changes the clock tree's sinks). It cannot use the
post-route repair round, which adds and moves base-layer cells. Its
floorplan and scan check, chain count and spare check must then read the
list of spares in use, which the checks of this release do not have.

13.5 Spare check
----------------

``make spare-cells`` reads a database and fails unless every group is
complete, every spare input lies on a tie of its own group, every spare
output is open, every spare is fixed, on no chain and off the clock tree,
the reach is at most 200 um and the spare area at most 2.5% of the cell
area. It runs in ``make signoff`` on the final database and in CI on the
placed one.

13.6 Targets of release 1.5
---------------------------

Every figure below comes from a ``make signoff`` run on a clean checkout of
the release commit, which judges one layout with both configurations.

===================================  =============  =============  =============
Figure                               Release 1.4    1.5, tgen      1.5, tgen_150
                                     (r25)          (133.3 MHz)    (150 MHz)
===================================  =============  =============  =============
Setup slack, every mode and corner   +0.841,        0 min          0 min
                                     +0.033 ns
Hold slack, every mode and corner    +0.023 ns      0 min          0 min
Workload power, sign-off's check     48.03,         49.6 mW max    55.8 mW max
                                     54.02 mW
clk_core register spread, late       0.193 ns       0.30 ns max    0.30 ns max
clk_core mean late insertion         1.928 ns       1.958 ns max   1.958 ns max
SRAM leads                           in windows     in windows     in windows
Spare groups, complete               none           50             the same
Reach to the nearest group           none           200 um max     the same
Spare area                           none           2.5% max       the same
Scan chains                          8, 426 and     8, 426 and     the same
                                     427            427, no spare
===================================  =============  =============  =============

Every other check, fault and own script of release 1.4 passes at both
grades. Each grade is judged at placement and after the tree as in section
12.9, and detailed routing starts only with timing in reach. Spares are
never dropped or thinned to close timing. A group may move off a critical
region where the reach bar still holds. If a target of release 1.4 is lost
after three different attempts (group sites, the adder's mapping, a repair
plan), the default build stays that of release 1.4 and the spare build is
judged apart, with its misses listed as pending.

14 Counter clear fix
====================

14.1 Rule
---------

From release 1.6 a write to UNDERRUN_COUNT (0x0C) or SATURATION_COUNT (0x10)
clears that counter only when s_axi_wstrb[0] is 1 and s_axi_wdata[0] is 1
(write one to clear). Every other write to a counter is answered as before,
OKAY with the core up and SLVERR with it down, and changes nothing. In
releases 1.0 to 1.5 any accepted write to a counter clears it, a write whose
strobes are all low included, although AXI4-Lite defines such a write as one
that updates no byte. A routine that initialises the register window by
writing zeros therefore clears both counters on those releases. Reads, the
other registers, the response timing, the clear's pulse of one clk_cfg
cycle into clk_core (section 6.2) and every port are unchanged. The rule
differs only in the next state of the two clear flip-flops of the register
block, which becomes the old term ANDed with s_axi_wstrb[0] and
s_axi_wdata[0]. The synchronous reset and the core-up condition lie inside
the old term, so reset and a core that is not up keep both clears low.

Software that writes back a value it has read must write zero at 0x0C and
0x10, or leave strobe 0 low there, since an odd count written back clears
the counter.

14.2 Method
-----------

The fix is an ECO on the frozen design of release 1.5, made in the metal
layers alone with the spare cells of section 13. The frozen design's RTL,
model, testbench, cases, design file, flow and the configurations tgen and
tgen_150 stay those of release 1.5, so ``make`` rebuilds release 1.5's
database, and the RTL is locked for this release. The change to the RTL,
the model, the case generator, the model and unit tests and the ECO's design
files is a patch in ``eco/``, which ``make eco-copy`` applies to a copy
under ``build/eco/src``. The copy is synthesized by the flow's own
synthesis stage with the same hooks, the late-carry prefixes kept, and that
netlist is the reference of sign-off's equivalence check. The fix is judged
by configurations of its own, tgen_eco at 133.3 MHz and tgen_150_eco at
150 MHz, which include the limits of the two grades unchanged and add a
frozen table and the goals of section 14.5.

The testbench and its cases are locked, so the ECO's versions of the cases
that write a counter (counters, axi_collision and reset_cfg_axi) are case
folders of their own names, written by the patched generator. The
testbench chains axi_collision after counters and reset_cfg_axi after
reset_cfg by name and allows twelve runs, so a folder of a new name runs
alone. Each ECO folder therefore joins the two cases of a chain in one
stream, as the chaining does (both resets fall at the first case's end and
the second starts in reset on the same clk_cfg phase): counters_w1c holds
counters and axi_collision, and reset_cfg_w1c holds reset_cfg and
reset_cfg_axi, each in its release 1.6 version. The ECO's design files play
them in place of +test=counters and +test=reset_cfg, so the ECO keeps twelve
runs, and the other ten cases run from their locked folders, which the
patched generator writes byte for byte. For both counters the joined cases
carry clears that write one with strobe 0, writes of zero with strobe 0
and writes of one without strobe 0, each followed by a read that the
testbench checks. Release 1.5's clear rule is planted in the copy as a
fault, which the ECO's testbench must fail.

14.3 Netlist patch
------------------

The base is release 1.5's own routed database. Its SHA-256 and the tool
versions are recorded (``eco/base.sha256``), and the ECO stage stops unless
the rebuilt base has that hash. The patch gates the D input of both clear
flip-flops with the new term, as listed below. The cells are those of
spare_g45, the group beside the register block (centre 951.36, 54.81 um).
No flip-flop is used, so the scan chains, the clock tree and the reset tree
are unchanged and no spare is excused in the frozen table.

==============================  ===================  ======================================
Spare                           Cell                 Function
==============================  ===================  ======================================
spare_g45_nand2_0               sg13g2_nand2_2       NAND of s_axi_wstrb[0] and s_axi_wdata[0]
spare_g45_inv_0                 sg13g2_inv_2         inverse of the old underrun clear term
spare_g45_nor2_0                sg13g2_nor2_2        new D of the underrun clear flip-flop
spare_g45_inv_1                 sg13g2_inv_2         inverse of the old saturation clear term
spare_g45_nor2_1                sg13g2_nor2_2        new D of the saturation clear flip-flop
==============================  ===================  ======================================

NOR(INV(old), NAND(strobe, data)) equals old AND strobe AND data. The two
port nets are tapped near the register block, after any hold buffer that
their branch carries, so the hold margin of the existing loads is
unchanged. Both new endpoints are timed at the fast and slow corners, in
both modes and at both grades, on the patched netlist before routing, with
placement estimates for the new nets. The new port paths have about the
whole clk_cfg period less the input budget of 6.0 ns to spare for setup.
For hold they are the shortest AXI input paths: on release 1.5's database
after the tree, with placement estimates, the path from s_axi_wstrb[0]
through the NAND read +0.097 ns at the fast corner, against +0.222 ns for
the shortest AXI input path of the base. The group has no delay cell, so a
hold miss there could be mended only by a longer route or by the group's
buffer, and hold is judged on the routed fix.

14.4 Routing
------------

No cell is added, removed, moved or resized, and only the nets of the patch
are routed: the two old D nets, the five nets that the spares drive, the
two tapped port nets, the three tie nets that lose pins and any net of an
antenna fix. That is 12 nets, and the frozen table's bar on nets routed
again is the count of the stage's own list (``eco_nets.txt``). An antenna
fix by the spare buffer would split a net and add one to both. The flow's incremental router moves neighbouring wires and
clock trunks whatever their wire type, and hold has 23 ps of margin, so
every other net is held. In a session of its own, read from a DEF of the
patched database, every other net, the clock nets included, is made special
with its wires as special wires, the keep-out's routing blockage (which the
final DEF no longer holds) is restored, and the patch's nets are routed on
Metal2 to Metal5. Only their wires are copied back into the patched
database. The router reaches cell pins through Via1, so Metal1 changes by
the via landing pads alone, and Metal5 and Via4 change where the old wires
of the rerouted nets are removed. An antenna violation on a new net is
fixed by the choice of layers or by the group's spare buffer, never by a
diode. The result is the
6_1_fill.odb of the flow variant ``eco``, which the flow's final report and
GDS steps finish. The stage's record lists every net routed with its length
and layers.

14.5 Targets of release 1.6
---------------------------

Every figure below comes from a ``make signoff`` run on a clean checkout of
the release commit, which rebuilds the base, applies the fix and judges the
result with both ECO configurations.

===================================  ==============  ======================  ======================
Figure                               Release 1.5     1.6, tgen_eco           1.6, tgen_150_eco
                                     (r28)           (133.3 MHz)             (150 MHz)
===================================  ==============  ======================  ======================
Counter clear                        any accepted    WSTRB[0] = 1 and        the same
                                     write           WDATA[0] = 1 only
Base database                        released        SHA-256 of the rebuilt  the same
                                                     6_final.odb recorded
Frozen against the base              none            ports, pins, pin        the same
                                                     order, outline,
                                                     placement, base
                                                     layers, clock tree,
                                                     TopMetal1 and TopVia1
Cells added or removed               none            0 each                  the same
Cells moved or resized               none            0 each                  the same
Nets routed again                    none            the patch's nets only   the same
Layer XOR against the base GDS       none            no base layer differs   the same
Equivalence                          pass            equiv with the copy's   the same
                                                     synthesis, rtl with
                                                     the copy's RTL
Testbench                            12 runs         12 runs on the copy's   the same
                                                     RTL and both netlists,
                                                     release 1.5's rule
                                                     fails as a fault
Setup slack, every mode and corner   +0.929,         0 min                   0 min
                                     +0.121 ns
Hold slack, every mode and corner    +0.023 ns       0 min                   0 min
Workload power, sign-off's check     48.02,          49.6 mW max             55.8 mW max
                                     54.01 mW
clk_core register spread, late       0.201 ns        0.30 ns max             0.30 ns max
clk_core mean late insertion         1.937 ns        1.958 ns max            1.958 ns max
SRAM leads                           in windows      in windows              in windows
Spare groups                         50 complete     49 complete, spare_g45  the same
                                                     in use as listed
Scan chains                          8, 426 and 427  unchanged               the same
===================================  ==============  ======================  ======================

Every other check, fault and own script of release 1.5 passes. If a target
is lost after three different attempts in metal alone (tap points and gate
mapping, the held route's method, antenna repair by layers or by the spare
buffer), release 1.5 stays the signed-off release and the misses of the ECO
configurations are listed as pending with their best figures. No base-layer
cell is added and no limit is changed to make the fix pass.
