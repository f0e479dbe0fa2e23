..
   ============================================================================
   verification.rst
   Testbench and runs of the tgen macro
   ============================================================================

=========================
tgen verification
=========================

1 Testbench
===========

1.1 Design
----------

The top-level testbench ``tgen_tb`` (tb/tgen_tb.sv) is a self-checking case
player. It instantiates ``tgen`` once as ``dut`` with its default parameters,
drives every input from a list of timed events and compares the outputs with
the expected values written by the reference model. The case generator
(tests/gen_cases.py) builds the events of every run from the Rolleston-TGEN
specification and hands them to the reference model (model/tgen_model.py),
which simulates the macro and the bench's own drivers cycle by cycle and
writes the case directory tests/cases/<run>/. The case files are generated
and must not be edited by hand.

The bench is plain SystemVerilog for Verilator 5 (``--binary --timing``) and
Icarus Verilog 13 (``-g2012``). It uses no DPI, writes no files and does not
refer into ``dut``. A run is selected by ``+test=<run>`` and reads its files
relative to the repository root. ``+period_ns`` sets the clk_core period
(7.5 ns by default).

A run plays the case of its own name. The runs counters and reset_cfg then
play a second case, axi_collision and reset_cfg_axi, because the sign-off
command takes twelve runs at most. Between the two cases both reset pins are
held low for eight or nine core cycles, so that the second case starts in
reset as the reference model assumes and clk_cfg keeps its phase. Each case
prints its own summary line, and the run passes only if both pass. A case can
also be played alone by giving its name to ``+test``.

1.2 Clocks and sampling
-----------------------

Core edge n falls at (n + 1/2) periods, and clk_cfg rises with every even
core edge, so clk_cfg cycle k spans core cycles 2k and 2k + 1. Events of
cycle c are applied 1 ps after edge c and outputs of cycle c are sampled
1 ps before edge c + 1. All inputs start low except dac_ready, and scan_en,
test_mode and scan_in stay low in every run.

The bench has four drivers. Their behaviour is listed below.

==============  =============================================================
Driver          Behaviour
==============  =============================================================
Tone updates    One queue in event order. The oldest update is presented from
                its event cycle until the cycle with tone_ready high. While
                tone_valid is low the data pins carry a pseudo-random pattern.
AXI write       One write presented at a time. awvalid and wvalid rise after
                their own delays of 0 to 15 clk_cfg cycles from the start of
                the write and each falls after its own handshake. bready
                follows the RESP events.
AXI read        One read presented at a time. rready follows the RESP events.
DAC side        dac_ready follows the READY events, or with flag bit 1 the
                24 MS/s buffer of section 1.4.
==============  =============================================================

AXI transactions are numbered in event order. A transaction starts in the
first clk_cfg cycle at or after its event cycle in which its channel presents
nothing else and every earlier transaction is accepted. A transaction marked
overlap waits only for its own channel, so a write and a read can be
presented in the same cycle. A transaction can therefore be presented while
the response of the one before waits for its ready, and the slave must hold
it off. Every case sets flag bit 2, which selects this rule. Without it a
transaction waits until every earlier one is done and its channel has no
response waiting, as in release 1.1. A valid that is not yet accepted stays
high through a configuration reset. Idle address and data pins carry a
pseudo-random pattern.

In every case bready and rready are each low in a random 30% of the clk_cfg
cycles from the release of the resets to END, drawn independently and placed
as RESP events. The scenarios that need a response taken at once, or one held
through a reset, force the level over a stretch of cycles.

1.3 Checks
----------

A run passes when its last line is ``BENCH PASS``. Any failed check prints
one line with the cycle, the expected and the received value. The run stops
with ``BENCH FAIL`` at the fifth mismatch or at the END event, whichever
comes first. The checks are listed below.

=====================  ======================================================
Check                  Rule
=====================  ======================================================
DAC samples            Every sample accepted (dac_valid and dac_ready high)
                       equals the next expected sample. A sample shown while
                       dac_ready is low stays on the pins until accepted.
Tone handshakes        Each update is accepted in exactly its expected cycle.
AXI responses          bvalid or rvalid of each transaction first rises in the
                       expected cycle with the expected response, and rdata
                       matches where the model marks it as checked. No
                       response arrives on a channel without an accepted
                       transaction waiting for it, and clk_cfg outputs do not
                       change inside a clk_cfg cycle.
Waiting responses      At every clk_cfg edge, a response shown with its ready
                       low in the cycle before is still shown, bvalid with the
                       same bresp and rvalid with the same rresp and rdata,
                       unless the slave has entered reset.
One at a time          No AW or W handshake while an accepted write has not had
                       its B response taken, and no AR handshake while an
                       accepted read has not had its R response taken.
Response count         At END the accepted writes and reads equal the B and R
                       responses taken plus those lost and withdrawn in
                       resets.
Lost responses         A transaction that is accepted and not yet answered when
                       the bench sees the slave in reset (rst_cfg_n low two
                       clk_cfg cycles earlier) is abandoned. If no response was
                       shown, this passes only if its expected cycle is
                       NO_RESPONSE. If one was shown, it passes only if axi.hex
                       marks it as withdrawn, and a withdrawn response that is
                       taken fails.
Reset windows          tone_ready and dac_valid are low from two cycles after
                       rst_core_n is low until 64 cycles after the logic leaves
                       reset. The AXI ready and valid outputs are low from two
                       clk_cfg cycles after rst_cfg_n is low.
Completeness           At END every expected sample, handshake and response
                       has been seen and no stimulus record is left.
Unknown values         Handshake outputs, and data qualified by a valid, are
                       never X or Z (4-state simulators only).
frame_cycles           With flag bit 0, ``FIGURE frame_cycles N`` is printed
                       and N must not exceed 680.
Case files             Every file exists and holds at least the count given in
                       counts.hex, records are in cycle order, and an END is
                       present.
Watchdog               The run fails if the END of a case is not reached within
                       256 cycles of its stated cycle.
=====================  ======================================================

Outputs are not judged before the reset pins, which are low from time zero,
have reached the logic (two core cycles, and two clk_cfg cycles for AXI), so
the same bench serves gate-level runs that start from random state.

1.4 DAC-side buffer
-------------------

With flag bit 1 the bench models a DAC side at 24 MS/s. Its buffer holds 160
samples and dac_ready is high while it holds fewer. Draining starts in the
cycle after the 128th sample was received. From then on an accumulator adds
72 in every core cycle and removes one sample each time it reaches 400
(0.18 samples a cycle). A drain from an empty buffer fails the run. The
buffer cannot overflow, because dac_ready is withheld at 160.

The drain is counted in core cycles, so it models 24 MS/s only at 7.5 ns. At
the 150 MHz grade's 6.667 ns the same drain is 27 MS/s, while a 24 MS/s DAC
side drains 0.16 samples a cycle and needs 108 entries. The drain is a
constant of the locked testbench and no plusarg sets it, so the buffer case
of review finding DR7 is unchecked at 150 MHz.

2 Case files
============

2.1 Files
---------

Each case directory contains five files of hexadecimal words, one per line,
read with ``$readmemh``. They are listed below.

============  ===========  ====================================================
File          Word width   Contents
============  ===========  ====================================================
counts.hex    32           number of events, DAC samples, tone updates and AXI
                           transactions, then the flags (bit 0 frame_cycles,
                           bit 1 DAC-side buffer, bit 2 AXI start rule)
stim.hex      96           events in cycle order: cycle [95:64], kind [63:60],
                           payload [59:0]
dac.hex       32           expected samples {dac_i, dac_q} in order
tone.hex      32           expected handshake cycle of each tone update
axi.hex       72           per transaction: first response cycle [71:40],
                           withdrawn [37], check rdata [36], response [33:32],
                           rdata [31:0]
============  ===========  ====================================================

A transaction whose response is lost in a configuration reset before it was
shown carries 0xFFFFFFFF (NO_RESPONSE) as its response cycle. One whose
response was shown and then lost while it waited for its ready carries the
cycle in which it was first shown, with the withdrawn bit set. The bench
abandons either in the first clk_cfg cycle that the slave spends in reset
while the response is not taken, and the reference model predicts the same
transactions by the same rule. The case reset_cfg_axi holds five lost and two
withdrawn responses.

2.2 Events
----------

The event kinds are listed below. AXI and RESP events fall on even cycles.

====  ========  ==============================================================
Kind  Name      Payload and effect
====  ========  ==============================================================
0     END       stop after this cycle and check completeness
1     TONE      {index[5:0], field[1:0], value[31:0]} enters the tone queue
2     TRIGGER   frame_trigger high in this cycle only
3     READY     dac_ready takes payload[0] from this cycle on
4     RSTCORE   rst_core_n takes payload[0] from this cycle on
5     RSTCFG    rst_cfg_n takes payload[0] from this cycle on
6     AXIWR     {addr[7:0], strb[3:0], data[31:0]} in [43:0] enters the AXI
                queue, with the wvalid delay in [55:52] and the awvalid delay
                in [51:48]
7     AXIRD     addr[7:0] enters the AXI queue
8     RESP      bready takes payload[0] and rready payload[1] from this cycle
                on
====  ========  ==============================================================

Bit 59 of an AXI payload marks the transaction as overlap (section 1.2).

3 Runs
======

Every case starts with both reset pins low, releases them in cycle 8, writes
the enable mask and is up in cycle 74. Scenario cycles that depend on a
boundary are taken from a first pass of the reference model and placed
relative to it. The generator checks that every burst leaves at least 20
cycles before END, so a cut burst can only come from a core reset. Every case
stalls bready and rready as section 1.2 describes. The cases are listed
below. Findings are those of the tgen design review, section 1,
and sections are those of the Rolleston-TGEN specification.

=============  ==================================================================  ==============
Case           Scenario and checks                                                 Covers
=============  ==================================================================  ==============
workload       All 64 tones at random phase, frequency and chirp, amplitudes up    DR4, DR8, DR9,
               to 4000, OUTPUT_SCALE 0x0100, a trigger every 300 cycles (about     3, 4.2, 5
               one in two counted as an underrun), dac_ready high, one update
               every 137 cycles, 12 frames. Two streams of 32 register
               transfers (reads of every offset, rewrites of the held values
               under random strobes, unmapped offsets, a quarter marked
               overlap) run under the response stalls, and at least ten
               requests on each channel must wait behind a response. Measures
               frame_cycles (680) and gives the activity for power.
stalls         As workload with dac_ready low in 30% of the cycles and four gaps   DR5, 4.1, 4.3,
               of 37 cycles, updates singly and in bursts of six throughout,       4.5
               upper amplitude bits set to noise, 8 frames. Tone 63's
               amplitude is rewritten with its own value every other cycle, so
               tone_valid is high most of the time and tone_ready is compared
               in nearly every cycle.
boundary       Updates 7 to 5 cycles before a pending-trigger boundary, in the     DR10, DR12,
               hold, in the boundary cycle and just after. A trigger in the        R1, 4.3
               consuming cycle (kept) and one in the cycle before (dropped).
               Seven updates to tone 63 from f = 122 to 131. From idle with
               dac_ready low four queued updates then a trigger. A stream of
               40 updates with a trigger pending while idle, where the frame
               must start within six cycles.
chirp          A steady tone and eight chirping tones crossing bin edges, at       DR1, 3.3
               rates from 0.001 to 0.6 bin per frame, upwards and downwards,
               across 127/128 and across the wrap from 255 to 0, 11 frames.
placer         Tones in bins k and k + 128 in a row, k, k + 128, k, one bin in     DR2, 3.3, 4.4
               tones 5 and 7, four tones in one bin with the third disabled,
               all near full scale so the saturation order shows.
               Tones move by one bin between frames 1 and 2, frame 3 places
               nothing and frame 4 only two tones, testing the word-valid map.
fullscale      Bins 32, 160, 96 and 224 filled to corner values by saturating      DR3, 3.1, 3.4,
               additions, so pass 2 multiplies (-32766, -32766) by the 45-degree   3.5, 3.6
               twiddle with a pre-sum of -65532. 48 more tones at full scale.
               OUTPUT_SCALE 0x8000, 0xC000, 0xFFFF and 0x0100 in frames 1 to 4,
               SATURATION_COUNT read when quiet.
counters       Two triggers in a row while stalled. Clears of both counters        DR5, 6.1, 6.2
               while stalled. A trigger in every cycle for 40 cycles with a
               clear in the middle. SATURATION_COUNT cleared at f = 400 while
               stalled. Unmapped offsets (SLVERR), ignored address bits, byte
               strobes on the RW registers, strobe 0 on a counter.
dac24          DAC-side buffer at 24 MS/s with a trigger every 711.11 cycles       DR7, 4.5
               rounded, 7 frames, no buffer underflow, UNDERRUN_COUNT zero.
reset_core     Core reset at f = 300 of an IFFT and in the middle of a burst,      DR11, R2, 7
               with updates and AXI traffic around it. A tone update, a trigger
               and a counter read in the first cycle with the pin high (SLVERR,
               trigger ignored), configuration registers kept, output exact
               after the clearing. The second reset falls one cycle before the
               clk_cfg edge that captures a counter read, which still sees the
               core up and returns a count of two. rready stays low until the
               pin rises, so this R response waits through the whole reset and
               must be taken unchanged in the first cycle after it, when a
               read of SATURATION_COUNT (SLVERR) is presented.
reset_cfg      Configuration reset during a write to TONE_ENABLE_LO, after a       DR11, DR12,
               read, in the odd core cycle two before a boundary (that frame       R2, 6.2, 7
               still places tones, the next burst is the tail alone, the one
               after is silent) and just before an output phase samples
               OUTPUT_SCALE (the old scale still applies). The core keeps
               running.
idle_start     From idle with dac_ready low four updates fill the queue, a fifth   R1, 4.3
               waits, then a trigger. The queue full when dac_ready returns
               with a trigger in that cycle. Four updates queued in a tone pass
               with a trigger pending.
rounding       Lane products whose exact value v has (v + 2^14) mod 2^15 equal     3.1, 3.4, 5.2
               to 0, 1, 32766 or 32767, in both parts. Three frames put one
               tone in each bin 4m + 1 and solve the tones so that
               x[128 + c] = x[192 + c] places the products of pass 7 with W^c
               in one lane and with its quarter turn in the other. One frame
               does the same for pass 6 with bins 4m + 3, and one fills the
               positions 0 to 31 with 16384 or 16385 and 32 to 63 with -16384
               or -16383, which places the W^0 products of passes 0 to 5. A
               last frame without tones carries the tail. The generator checks
               the run with the pass-by-pass trace of tests/ifft_trace.py,
               which must match the model. Each lane must have at least 20
               such products in pass 7 with and without the quarter turn, in
               pass 6 and in passes 0 to 5, and an inverted bit 0 to 14 of
               each rounding constant in either lane must change the expected
               samples.
axi_collision  Second case of the counters run. A write and a read of one          6.2
               register accepted in one clk_cfg cycle, on TONE_ENABLE_LO in
               both event orders, on TONE_ENABLE_HI with two byte strobes, on
               OUTPUT_SCALE with the upper half set, and on both counters while
               idle (read and clear, the SATURATION_COUNT clear without
               strobes). Reads one clk_cfg cycle after and before a write. Six
               writes and six reads of OUTPUT_SCALE on both channels at once,
               in step and with the reads one cycle behind. Each register is
               read back afterwards, and six frames with tones 6 and 7
               saturating show the mask and scale at the DAC. The generator
               checks that every pair responds in one cycle and that the
               collided reads return the old values. Both readies are held
               high around each pair, since a response left waiting on one
               channel would split it.
reset_cfg_axi  Second case of the reset_cfg run. Configuration resets with the     7, 6.2
               slave holding a write whose address is presented without its
               data (the data follows the reset) and one whose data is
               presented without its address (the address comes during the
               reset), each together with a read accepted in the cycle before
               the slave enters reset, whose response is lost. Reads with the
               pin low one clk_cfg cycle earlier (answered after the reset)
               and one cycle later (answered before it). A clear of
               UNDERRUN_COUNT and an OUTPUT_SCALE write that lose their
               responses. Registers are read back after every reset and frames
               run throughout. A B response, then an R response, waits with
               its ready low through a configuration reset, and a read
               presented as the pin rises in cycle d must be answered in
               cycle d + 4 with the reset value. The generator checks that
               exactly the five intended responses are lost and the two
               waiting ones withdrawn, that the held writes merge into the
               reset values and that the lost clear took effect.
=============  ==================================================================  ==============

DR6, the skew allowance between the clock pins, cannot be seen in a
zero-delay simulation and is left to the timing constraints.

4 Running
=========

The cases are rebuilt with ``python3 tests/gen_cases.py`` (all cases, or the
cases named). The bench is built from the repository root with
``verilator --binary --timing -Wno-fatal --top-module tgen_tb tb/tgen_tb.sv
rtl/*.sv`` together with models of the SRAM macro and of sg13g2_slgcp_1, and
each run is started with ``+test=<run> +period_ns=7.5``, or
``+period_ns=6.667`` for the 150 MHz grade (``make function-150``, also a step
of ``make ci``). The twelve runs,
with their fourteen cases, took 0.8 s of simulation together in Verilator in
the sign-off bench check of section 10 (24 s for the check with its build).
Under Icarus a run takes minutes, so it serves only for the 4-state checks.

5 Limitations
=============

The following cases are not covered by the runs.

* bready and rready change only at clk_cfg edges, as every other AXI input
  of the bench does. A master that drives them from clk_core is not modelled.
* A core reset while a B response waits. The write path holds no core state,
  and only the R response of a counter read is held through a core reset.
* A write half accepted by the slave, which cannot occur because
  s_axi_awready and s_axi_wready rise together. The runs cover the address
  or the data presented alone instead.
* Test mode and scan, since scan_en and test_mode stay low.
* The DAC latency. Samples are compared in order and not by cycle, so only a
  core reset that cuts a burst exposes it.
* tone_ready and the DAC pins in cycles without a handshake, apart from the
  reset windows and the held sample.
* SATURATION_COUNT during activity, since the specification allows 16 cycles
  before an event is counted.

6 Known misses
==============

No run fails. The new checks of section 10 found no fault in the released
RTL. The run reset_core failed while the reference model pushed a
sample six cycles after its read and the macro eight. The specification now
fixes the push at the eighth advancing cycle after the read (section 4.5), and
the model and the cases follow it.

7 Mutants
=========

The mutant check of the sign-off command draws 30 mutants over all modules
and 20 more in control logic. With MULTS = 3 the sign-off command set aside
two of them by its own rule (a memory's idle pins or unused reads) and
redrew them, and one survives every run. It changes only state that no output
can observe, as described below, so no test can catch it. It is left in the
draw. Up to release 1.2 the draw numbered it 33.

=======  =========================================  ===========================================
Mutant   Change                                     Why no output can show it
=======  =========================================  ===========================================
32       bit 1 of u_ola.input_m inverted            the bit is address bit 0 of the tail
                                                    memory, and the same inverted index travels
                                                    with the word to its write, so the tail is
                                                    stored at swapped addresses and read back
                                                    from them
=======  =========================================  ===========================================

The rounding run was added for a mutant that moved a rounding constant of
lane 1 and survived the first eleven runs. It is caught now.

The butterfly change of release 1.4 (specification, 12.5) changed the RTL
and so the draw. On that RTL the check caught 30 of 30 mutants and 20 of 20
in control logic, with three and four others proved equivalent and one of
each set aside. Mutant 32 above is not in the new draw, and the change
leaves the state it describes as it was.

A placer or pass-0 read of a word that the word-valid map marks empty is not
issued to its memory. A mutant that only undoes this gating, for example a
term of an X or Y memory enable stuck at 1, changes no output and is set aside
by the rule above, as mutant 103 of the release 1.2 draw was. Neither the
bench nor the mutant check can see such a change. The read count of section 8
(make sram-reads) sees it in a build, and it fails on the build of release
1.2, which has no gating, with 32.0 extra reads a frame on each X and Y
memory. No mutant of the present draw lies on the enable terms.

8 Own checks beside the bench
=============================

The checks that the sign-off command does not make are scripts of the
project, run by ``make signoff`` and by hand as listed below.

====================  ==========================================================  ===========================================
Target                What it does                                                Seen failing on
====================  ==========================================================  ===========================================
make scan-shift       traces the eight chains in a placed or routed database,     a copy of the netlist in which one
                      writes its netlist with cell models made from Liberty and   flip-flop takes its neighbour's scan input
                      shifts a pseudo-random pattern through every chain in
                      shift mode (Verilator), comparing each scan output with
                      the pattern delayed by the chain's length
make xcheck           four-state simulation (Icarus) of the RTL and of the        a copy of the RTL in which bvalid_q has no
                      netlist from an unknown start: after reset no control       reset
                      output may be X or Z for 1,193 cycles of updates, AXI
                      transfers and a frame, and the netlist's DAC stream must
                      equal the RTL's
make check-floorplan  holds the placed database and the flow's settings to the    a copy with tone_valid moved to the south
                      floorplan and scan targets (utilization, aspect, keep-out,  edge, a copy with u_x0 turned to MX (flat
                      pin sides, macro orientations and their pin sides,          stack), and a copy of the r09 placement with
                      column widths, chains, routing layers)                      u_x0 turned to MXR90 (pins west)
make check-ties       compares the tied pins before and after tie sharing, pin    a copy with one tied-low pin moved onto a
                      by pin through ties, buffers and inverters: each keeps its  tie-high net, and r13's unshared placement
                      constant, no pin is newly tied, fanout is at most 8 and     (fanout 21, 777 um)
                      no tie lies over 40 um from its pin
make clock-report     insertion delay, skew and SRAM clock lead of the final      r13's tree, where clk_cfg's mean register
                      database at sign-off's extraction: the two clocks' mean     insertion exceeded clk_core's by 0.168 ns
                      register insertion must match within the 150 ps pin         at the slow corner
                      allowance, and no SRAM clock may arrive after its
                      capture registers
make clock-spread     clk_core's register arrivals at sign-off's slow corner,     the build of release 1.2 (run r18), with a
                      with its constraints, derates and extraction, SRAM clock    spread of 0.741 ns and a mean of
                      pins and clock gates left out: the late arrivals may        1.9584 ns, and a build folder without the
                      spread by at most 0.30 ns and their mean may not exceed     timing check's files
                      1.958 ns (specification, 11.3)
make clock-spread     with the 150 MHz grade's closure, also each SRAM's clock     the build of release 1.3 (run r20), whose
(grade 150)           lead at sign-off's slow corner against its window           leads of 0.32 to 0.54 ns lie outside every
                      (specification, 12.4)                                       window
make late-carry       runs tests/equiv/late_carry.sh, a SAT proof that the        a butterfly whose output adders also take
                      late-carry adder equals augend + addend + carry_in, and     the carry at bit 0 of the addend (65
                      equivalence of the butterfly with release 1.3's, register   points unproven), a proof target without
                      for register: both must close, with at least one            the carry-in, a run without Yosys, and a
                      equivalence point and none unproven                         butterfly proof without equivalence
                                                                                  points, which the script alone passes
make sram-reads       reads and writes a frame of every SRAM on the sign-off      the build of release 1.2 (run r18), with
                      workload, from the A_MEN and A_WEN duties of the power      32.0 extra reads a frame on each X and Y
                      activity: an X or Y memory may read at most one word a      memory, and a build folder without the
                      frame more than it writes, and TC0, TC1 and the tail at     activity file
                      most 65 words a frame
make check-views      the hand-off views: LEF and Liberty pins and sides equal    a view without frame_trigger, a fast view
                      the RTL's ports and the floorplan's sides, the fast view's  written with both corners loaded, a LEF
                      clock-to-output lies below the slow one's, every port's     without the outline that frees the keep-out,
                      setup and hold slack through the views lies within 5 ps     and the views of release 1.0 (run r17:
                      above and 100 ps below flat sign-off timing and through     up to 1.86 ns optimistic at hold, and the
                      the hand-off SDC within 5 ps of it, bit by bit in each      hand-off SDC up to 2.0 ns off)
                      mode and corner, and two instances linked in OpenSTA
                      meet the port budgets at both corners
====================  ==========================================================  ===========================================

On the routed database of run r11 all three pass: eight chains of 426 and 427
flip-flops flush intact, and neither the RTL nor the netlist shows an unknown
control output. The netlist check first found scan_out unknown after
reset on six chains, which end on data flip-flops without a reset, and each
scan output is now gated by scan_en.

9 AXI channel and reset cases
=============================

The cases axi_collision and reset_cfg_axi came with the two AXI channel
drivers, and both pass against the RTL. Without overlap marks and valid
delays the drivers issue one transaction at a time as the single queue did,
so the twelve earlier cases were regenerated byte for byte.

The function checks of the sign-off command (lock, design, bench, coverage
and mutants, four threads) on this bench gave the figures below. They equal
the figures recorded for sign-off run r13, before the change.

=================  ===========================================================
Check              Result
=================  ===========================================================
bench              12 runs with 14 cases, every run BENCH PASS
coverage           lines 95.6 % (738 of 772), branches 91.4 % (415 of 454)
mutants, all       29 of 30 caught, survivor 33 as in section 7
mutants, control   20 of 20 caught
=================  ===========================================================

Under Icarus the runs counters and reset_cfg, each with both of its cases,
pass as well, in 53 s and 82 s. The gate-level runs of the sign-off command
were not repeated for this change.

Each check that came with these cases was seen to fail once on a bad input,
by hand and outside the repository, as listed below.

======================  ======================================  ==============================================
Check                   Bad input                               Seen
======================  ======================================  ==============================================
read data of a          axi_collision written by the model      the counters run fails in its second case,
collided read           with the write applied before the       first at cycle 380: read of TONE_ENABLE_LO
                        read (``write_before_read``)            expected 0x3F, got 0xFF
lost response           axi.hex of reset_cfg_axi with           "response expected in cycle 480, lost in
expected, none given    transaction 6 given cycle 480           configuration reset"
lost response given,    transaction 9 marked NO_RESPONSE        "expected RVALID in cycle -1 ... got cycle
answered                                                        526"
response without a      a copy of tgen_regs that raises         "s_axi_bvalid with no write outstanding" from
transaction, per        s_axi_bvalid, then s_axi_rvalid, in     cycle 14, "s_axi_rvalid with no read
channel                 the handshake cycle                     outstanding" from cycle 378
watchdog of each case   a copy of the bench with the limit at   "watchdog expired" in cycle 3263 of reset_cfg
                        half the END cycle
second case played      the counters run before                 "cannot open
                        tests/cases/axi_collision existed       tests/cases/axi_collision/counts.hex",
                                                                BENCH FAIL
model tests             test_read_and_write_in_one_cycle with   each test fails with an assertion; the first
                        ``write_before_read``,                  is kept in the suite as
                        test_write_valids_apart with the        test_collision_check_fails_on_write_before_read
                        delays dropped, the lost-transfer test
                        with a master that never abandons, the
                        lost-clear test with clears dropped
                        before a reset
generator checks        the read of the first pair one          "pair at cycle 376 answered in 380 and 382",
                        clk_cfg cycle late, the overlap mark    "pair at cycle 1156 answered in 1160 and
                        taken off the OUTPUT_SCALE read, the    1166", "lost responses [13, 29, 30, 34]",
                        first reset pulse one cycle late, the   "lost responses [6, 13, 21, 29, 30, 34]",
                        early read's pulse one cycle late, the  "clear not seen"
                        lost clear sent to an unmapped offset
======================  ======================================  ==============================================

10 Response backpressure
========================

Release 1.2 of the testbench stalls both response channels in every case and
lets a request wait behind a response, as sections 1.2 and 1.3 describe. Every
run passes against the released RTL, so no change to the design follows from
it. The AXI tallies that the bench printed for each case in the function
checks of run r18 are listed below.

=============  ========  ========  =====  =========  ======  =================
Case           Writes    Reads     Lost   Withdrawn  Waited  Requests held off
                                                             (write, read)
=============  ========  ========  =====  =========  ======  =================
workload       30        40        0      0          15      15, 29
counters       16        19        0      0          9       7, 8
axi_collision  22        28        0      0          8       19, 13
reset_core     4         10        0      0          6       6, 3
reset_cfg      11        6         0      0          3       5, 1
reset_cfg_axi  28        20        5      2          14      15, 7
other eight    2 to 7    1 or 2    0      0          0 to 4  1 to 8, 0 to 3
=============  ========  ========  =====  =========  ======  =================

"Waited" counts responses taken later than the clk_cfg cycle in which they were
first shown. A request is counted as held off in each clk_cfg cycle in which
it is presented while an accepted transfer on its channel still waits for its
response to be taken, including the normal cycle between acceptance and
response. The reference model counts the same figures, and the generator
requires at least ten held-off cycles on each channel in workload.

The function checks of the sign-off command (lock, design, bench, coverage,
mutants and faults, four threads) on this bench gave the figures below.

=================  ===========================================================
Check              Result
=================  ===========================================================
bench              12 runs with 14 cases, every run BENCH PASS
coverage           lines 95.6 % (738 of 772), branches 91.9 % (417 of 454)
mutants, all       29 of 30 caught, survivor 33 as in section 7
mutants, control   20 of 20 caught
faults             6 of 6 caught
=================  ===========================================================

Under Icarus, built by hand with the RTL and the unit-test models, the runs
counters, reset_core, reset_cfg and workload pass with this bench in 36 s,
15 s, 59 s and 65 s, each with all of its cases and four-state values.

The faults are patches of tgen_regs that a master holding its ready low can
see and the release 1.1 testbench cannot. Each is marked as a deliberate test
bug, and the faults check of every full sign-off run plants them one at a
time. They are listed below with the runs that fail, from
scripts/fault_benches.sh on commit 90dc36e and on the release 1.1 commit
2c9b307 (runs/r18_axi_backpressure.rst).

=====================  ===============================================  ==========  ===========
Patch                  Bug                                              1.1 bench   This bench
=====================  ===============================================  ==========  ===========
regs_bvalid_drop       s_axi_bvalid falls after one cycle without       passes      9 of 12
                       s_axi_bready                                                 runs fail
regs_bresp_follow      s_axi_bresp follows the bus while a B response   passes      9 of 12
                       waits
regs_rdata_reload      s_axi_rdata reloaded while an R response waits   passes      7 of 12
regs_rdata_core_reset  a waiting R response loses its data while the    passes      1 of 12
                       core is not up                                               (reset_core)
regs_write_while_b     a write accepted while its B response waits      passes      12 of 12
regs_read_while_r      a read accepted while its R response waits       passes      6 of 12
=====================  ===============================================  ==========  ===========

The checks that came with these cases were each seen to fail once on a bad
input, as listed below. The bench and case probes were run by hand on copies
outside the repository, and the model probe on a copy of the model.

======================  ==========================================  ==============================================
Check                   Bad input                                   Seen
======================  ==========================================  ==============================================
waiting response held   regs_bvalid_drop, regs_bresp_follow,        "B response of AXI transaction 0 not held
                        regs_rdata_reload, regs_rdata_core_reset    while s_axi_bready was low", and the same for
                                                                    bresp, rdata and the core reset
one write, one read     regs_write_while_b, regs_read_while_r       "write of AXI transaction 1 accepted while the
                                                                    B response of transaction 0 waits", and the
                                                                    same for a read
withdrawn response      axi.hex of reset_cfg_axi with the           "response shown in cycle 3880 and withdrawn
expected as taken       withdrawn bit of transaction 37 cleared     by configuration reset before its ready"
taken response          axi.hex of reset_cfg_axi with the           "B response taken, expected to be withdrawn by
expected as withdrawn   withdrawn bit set on transaction 36         configuration reset"
response count          a copy of the bench that does not count     "AXI 28 writes and 20 reads accepted, 25 B and
                        lost responses                              16 R responses taken, 0 lost, 2 withdrawn"
model tests             a copy of the model whose bvalid and        the five new tests of waiting responses fail
                        rvalid fall after one cycle
generator checks        the rready hold taken off the counter       "counter read ... taken in 2790, not waiting
                        read of reset_core, the bready hold taken   through the reset", "withdrawn responses
                        off reset_cfg_axi, its first access         [41]", "first accesses after the reset not
                        presented three clk_cfg cycles late, the    answered in cycle d + 4", "few requests held
                        register traffic taken out of workload      back {6: 2, 7: 3}"
======================  ==========================================  ==============================================

11 Counter clear fix (release 1.6)
==================================

11.1 Patched copy
-----------------

From release 1.6 a write to UNDERRUN_COUNT or SATURATION_COUNT clears that
counter only when s_axi_wstrb[0] and s_axi_wdata[0] are both 1
(Rolleston-TGEN specification, section 14.1). The frozen design of release
1.5 stays as it is: the RTL, the model, the testbench, the existing case
folders, the generator, the model and unit tests and both design files. The
fix is one patch, ``eco/counter_clear.patch``, with 23 hunks over five
files, listed below.

===========================  =====================================================
File                         Change
===========================  =====================================================
rtl/tgen_regs.sv             ``s_axi_wstrb[0] & s_axi_wdata[0]`` added to the
                             next state of clear_underrun and clear_saturation
model/tgen_model.py          the same rule in the register write, and the option
                             ``any_write_clears`` that restores release 1.5's
                             rule for the negative tests
tests/gen_cases.py           release 1.6 versions of counters, axi_collision and
                             reset_cfg_axi, and the two joined case folders of
                             section 11.2 with their checks
tests/model/test_model.py    the four tests that cleared by writing zero now
                             write one; ten new tests of the rule
tests/unit/regs_tb.sv        the expected clear follows the rule; the counter
                             scenario adds eight writes that keep or clear, and
                             two clears while the core is not up
===========================  =====================================================

``make eco-copy`` copies rtl/, model/, tests/gen_cases.py,
tests/ifft_trace.py, tests/model and tests/unit to a scratch folder, applies
the patch with ``patch -p1 --fuzz=0`` and fails on any offset, fuzz,
reversed or rejected hunk. The result replaces build/eco/src only when its
content differs, so the builds that read the copy keep their dates. Every
other target of eco/eco.mk depends on it.

The ECO's design files, eco/design.json and eco/design_150.json, equal
design.json and the 150 MHz design file except that "files" and "model"
name the copy and the runs counters and reset_cfg become counters_w1c and
reset_cfg_w1c. The locked testbench reads them unchanged from the
repository root.

11.2 Cases
----------

The testbench is locked and chains counters to axi_collision and reset_cfg
to reset_cfg_axi by name, and a case folder of any other name runs alone,
so three new folders would need fourteen runs where twelve are allowed. The
patched generator therefore joins two cases in one stream as the chaining
does: both reset pins fall in the END cycle of the first case, dac_ready
and both response readies return high, and the second case starts, in
reset, nine or ten cycles later on the same clk_cfg phase. counters_w1c
holds counters then axi_collision and reset_cfg_w1c holds reset_cfg then
reset_cfg_axi, each in its release 1.6 version, and the ten other cases run
from their locked folders. The generator simulates each joined stream and
both of its cases apart, and requires the samples, handshake cycles,
responses, lost and withdrawn responses and boundaries of the stream to
equal those of the two cases shifted to its cycles, so a joined run checks
what the two chained runs would. ``make eco-cases-check`` requires the
patched generator to write each of the ten locked folders and reset_cfg
byte for byte, so their expected values hold under the new rule.

The release 1.6 versions add the following to the scenarios of section 3.

=============  ==================================================================
Case           Additions and changes
=============  ==================================================================
counters       After frame 0, with both counters non-zero (1 each), four writes
               to each counter that keep it: zero and 0xFFFFFFFE with strobe 0
               set, one with strobes 0xE and all ones with no strobe. Each is
               read back 20 cycles later while the block is quiet. The clears
               while stalled write 0x12345679 (all strobes) and one (strobe 0
               alone) and are read back; the clear among the 40 triggers
               writes one, the SATURATION_COUNT clear at f = 400 0x80000001
               with strobes 0x9. The generator requires every read back to
               be checked by the model and to return the count before the
               writes, or zero after a clear.
axi_collision  Before the collided clears, a write of zero with all strobes
               and a write of one with strobes 0xE to each counter, each met
               by a read in the same clk_cfg cycle and read back 20 cycles
               later. The UNDERRUN_COUNT clear writes one, the
               SATURATION_COUNT clear all ones with strobe 0 alone (release
               1.5's version had no strobes). The generator requires the
               collided and later reads to return the unchanged counts (3 and
               5), checked, and the reads after the clears zero.
reset_cfg_axi  In frame 3 at f = 150, a write of zero to UNDERRUN_COUNT and a
               read accepted just before a configuration reset lose their
               responses, and the count read after the reset equals the one
               before, with no trigger between the two reads. The lost clear
               at f = 300 writes one.
=============  ==================================================================

On the copy's RTL the joined runs print the tallies below. Run against the
release 1.5 RTL by hand, counters_w1c fails at cycle 1200 (read of
UNDERRUN_COUNT expected 1, got 0) and reset_cfg_w1c at cycle 8936; the locked
runs counters and reset_cfg fail on the copy's RTL (cycle 1192, and cycle
2560 of reset_cfg_axi), which is why they are not played.

=============  ========  ========  =====  =========  ======  =================
Run            Writes    Reads     Lost   Withdrawn  Waited  Requests held off
                                                             (write, read)
=============  ========  ========  =====  =========  ======  =================
counters_w1c   50        65        0      0          25      32, 29
reset_cfg_w1c  42        29        7      2          18      22, 8
=============  ========  ========  =====  =========  ======  =================

11.3 Model tests and unit bench
-------------------------------

The patched model tests (77, against 67 in release 1.5) write one in the
four tests that clear, and add a test of eight writes to both counters once
two frames have saturated six times and one trigger was dropped: one with
strobe 0 alone, all ones, and 0x12345679 with strobes 0x9 clear; zero,
0xFFFFFFFE, one with strobes 0xE, all ones with no strobe and 0x100 with
strobe 1 keep both counts. A test runs the same check with
``any_write_clears`` and requires it to fail, and one requires SLVERR for
clears while the core is not up. The patched unit bench regs_tb expects the
clear pulse only under the rule, in the directed writes and in the 3,000
random transfers, and runs with +break as the other control benches do.

11.4 Faults
-----------

The ECO configurations plant each fault in the copy, which is what their
bench reads. The patches lie in eco/faults/, each marked as a deliberate
test bug. The first three are new and must fail the run counters_w1c; the
last six are release 1.5's faults of the register block, moved to the copy.

=========================  =================================================  ============================
Patch                      Bug                                                Caught by (both grades)
=========================  =================================================  ============================
regs_any_write_clears      release 1.5's rule: any write to a counter clears  counters_w1c, cycle 1200
regs_clear_ignores_strobe  data bit 0 alone clears                            counters_w1c, cycle 1320
regs_clear_ignores_data    strobe 0 alone clears                              counters_w1c, cycle 1200
regs_bvalid_drop           s_axi_bvalid falls without s_axi_bready            workload
regs_bresp_follow          s_axi_bresp follows the bus while a B waits        workload
regs_rdata_reload          s_axi_rdata reloaded while an R waits              workload
regs_rdata_core_reset      a waiting R loses its data while the core is down  reset_core
regs_write_while_b         a write accepted while its B waits                 workload
regs_read_while_r          a read accepted while its R waits                  workload
=========================  =================================================  ============================

11.5 Make targets
-----------------

eco/eco.mk holds the targets below. The five marked CI are steps of
``make ci``, in this order after function-150; eco-copy runs as their
first prerequisite. The times were measured on this machine. The first
column is a call without earlier output: eco-copy to eco-unit in a copy of
the work tree with an empty build folder, as CI starts, and eco-synth in
the work tree with build/eco/synth empty. The second is a call after an
earlier one; the signoff steps redo all their work on every call.

=====================  ====  ==========  ==========  ===============================================
Target                 CI    Fresh       Again       What it does
=====================  ====  ==========  ==========  ===============================================
eco-copy               no    0.2 s       0.2 s       the patched copy, as in section 11.1
eco-model-test         yes   11.8 s      10.1 s      pytest of the patched model tests on the copy:
                                                     77 passed
eco-cases-check        yes   11.3 s      8.2 s       the patched generator writes every case in the
                                                     copy; eco/cases_check.py compares the folders and
                                                     the runs of both ECO design files: 44 passed
eco-cases              no    not timed   8.1 s       writes the two release 1.6 folders into
                                                     tests/cases from the copy's generator
eco-unit               yes   38.1 s      0.3 s       the patched regs_tb by the copy's ctrl.mk, with
                                                     +break: 64,924 checks, and the +break run fails
function-eco-mutants   yes   not run     181, 196 s  lock, design, bench, coverage, mutants and faults
                                                     of tgen_eco, four threads
function-150-eco       yes   not run     13, 9 s     lock, design and bench of tgen_150_eco
eco-synth              no    47 s        not timed   the flow's synthesis stage with its hooks on the
                                                     copy, into build/eco/synth
=====================  ====  ==========  ==========  ===============================================

Where a step was timed twice both times are given, since the machine was
shared with other work. The five CI steps add 250 to 270 s, four to five
minutes, to a CI run that starts from an empty build folder. The signoff
steps were timed in the work tree only, since the lock check reads the
project's locked files beside it. eco-synth ran with ``PNR_THREADS=4``; it
wrote 54,619 cells against 54,608 for the same stage on release 1.5's RTL
(56 s), of which tgen_regs has 861 against 850.

11.6 Results
------------

=============================  ============================================  ==============================
Configuration and checks       Result                                        Time
=============================  ============================================  ==============================
tgen_eco: lock, design,        every check passes; 12 runs BENCH PASS;       181 and 196 s (make
bench, coverage, mutants,      lines 95.64 % (745 of 779), branches 91.85 %  function-eco-mutants)
faults                         (417 of 454); mutants 30 of 30 and 20 of 20;
                               faults 9 of 9
tgen_150_eco: lock, design,    every check passes                            13 and 9 s (make
bench                                                                        function-150-eco)
tgen_150_eco: coverage,        the same figures as tgen_eco; faults 9 of 9   182 s, by hand with gatesim
mutants, faults
gatesim, both ECO              every run passes on the copy's synthesis      56 s and 63 s
configurations                 from three random starts and all ones; the
                               final netlist item fails, since the ECO's
                               routed database does not exist yet
tgen (release 1.5): make       every check passes; the same coverage and     147 and 184 s
function-mutants               mutant figures as tgen_eco; faults 6 of 6
tgen_150 (release 1.5): make   every check passes                            11 and 12 s
function-150
=============================  ============================================  ==============================

No mutant of the default draw lies on the two new terms; the three new
faults stand for them. A review draw (``--seed 2``) on the copy left two
survivors, mutant 18 (a constant address bit of u_ifft.read_pending) and
mutant 107 (u_lane0.rst_n stuck at 1 at the placer's request_valid), both
outside the register block; the same draw on release 1.5's RTL leaves the
same two, and both bars still pass.

11.7 Checks seen failing
------------------------

Each check that came with the fix was seen to fail once on a bad input, in
copies outside the repository or with a bad patch named on the command
line, as listed below.

========================  ==========================================  ==============================================
Check                     Bad input                                   Seen
========================  ==========================================  ==============================================
eco-copy                  the patch with the tgen_regs hunk moved     "Hunk #1 succeeded at 95 (offset 2 lines)",
                          two lines, and with one context line        "Hunk #1 FAILED at 95", each ending "does not
                          changed; a tree with a comment of that      apply exactly"; a changed input outside the
                          hunk reworded                               patch gave "made", an unchanged tree "up to
                                                                      date"
eco-cases-check           a byte changed in a committed release 1.6   "FAIL counters_w1c: the patched generator's
                          folder and in a generated release 1.5       folder equals ...", "FAIL chirp ...", "run
                          folder; a design file with +test=counters;  counters plays counters then axi_collision, a
                          one with a thirteenth run                   release 1.5 folder that writes a counter", "13
                                                                      runs, at most 12"
joined stream             the second case started 400 cycles before   "counters_w1c: DAC samples differ from the two
                          the first's END, and dac_ready left low at  cases played apart", both times
                          the junction
generator checks          the copy's generator with                   "counters: write (1180, 0, 0, 0) then read
                          ``any_write_clears`` on by default          (1200, 1, 0, 0), count 1 expected",
                                                                      "axi_collision: counters were zero",
                                                                      "reset_cfg_axi: clear not seen"
model tests               the patched tests on release 1.5's model;   6 of 77 fail, the five writes that must keep
                          a copy of the patched model that clears on  a count and the option's test; 4 of the 10
                          data bit 1 and answers OKAY while the core  counter tests fail, two clears, one keeping
                          is not up                                   write and the test of the core not up
unit bench                the patched regs_tb on release 1.5's        "underrun clear in k+2 is 1, expected 0" from
                          tgen_regs                                   cycle 744, FAIL regs_tb
ECO bench                 release 1.5's RTL and the two faults that   each fails counters_w1c, as in section 11.4
                          drop one new term
========================  ==========================================  ==============================================

11.8 Not run or not covered
---------------------------

* The gate-level runs on the ECO's final netlist and the checks after
  synthesis (equivalence, structure, timing, the frozen table) ran in the
  sign-off runs of both ECO configurations (runs r29 and r30), not in CI.
* Icarus runs of counters_w1c and reset_cfg_w1c.
* ``make ci`` as a whole passed on clean clones of commit 65980ad (17
  steps, 849 s beside a sign-off run) and of commit fa837d8 (899 s).
* No bench case writes a counter while the core is not up; the unit bench
  and a model test cover the SLVERR answer and the missing clear.
* At the junction of a joined case the testbench keeps its pseudo-random
  pattern on idle pins, where the chaining restarts it; the reference model
  does not read those pins.
* eco-cases-check compares with the work tree, which in CI is the commit; in
  a work tree it does not see whether the folders are committed.
* The model's own notes (tgen reference model, section 1.1) are frozen and
  do not list its new option.

12 Spare check with spares in use
=================================

12.1 Operation
--------------

The spare check (``make spare-cells``) judges the 50 spare groups of a
database as described in the specification, section 13.5. A fix in metal
wires some spares into the function, so the check can also read a list of
the spare pins in use, which is passed with ``SPARE_IN_USE``. Without a list
the check is that of release 1.5 and every group must be untouched. CI runs
it in this way on the placed base, and its report is unchanged. Release 1.6
keeps its list in ``eco/spares_in_use.txt``. With the release variant set
to the fix (``TGEN_RELEASE=eco``, the default), ``make spare-cells`` and
``make signoff`` check the fix's final database with that list.

12.2 List of spares in use
--------------------------

The list holds one row for each spare pin that the fix wires, with the
instance, the pin and the net separated by blanks. A net is written as the
database names it, or as @INSTANCE/PIN for the net that holds another pin.
The second form is used where the fix makes a net toward a pin of the
function, so that the function's side of the connection is checked as well.
Text after # is a comment. The rows of release 1.6 follow the netlist patch
of the specification, section 14.3, and are listed below.

==================  =====  =============================================  =====================================
Spare               Pin    Net                                            Signal
==================  =====  =============================================  =====================================
spare_g45_nand2_0   A      net7412                                        s_axi_wstrb[0] after input7413
spare_g45_nand2_0   B      net7380                                        s_axi_wdata[0] after input7381
spare_g45_nand2_0   Y      eco_clear_enable_n                             NAND of strobe and data
spare_g45_inv_0     A      u_regs/_0090_                                  old underrun clear term
spare_g45_inv_0     Y      eco_underrun_term_n                            its inverse
spare_g45_nor2_0    A      eco_underrun_term_n
spare_g45_nor2_0    B      eco_clear_enable_n
spare_g45_nor2_0    Y      @u_regs/clear_underrun$_SDFF_PN0_/D            new D of the underrun clear
spare_g45_inv_1     A      u_regs/_0091_                                  old saturation clear term
spare_g45_inv_1     Y      eco_saturation_term_n                          its inverse
spare_g45_nor2_1    A      eco_saturation_term_n
spare_g45_nor2_1    B      eco_clear_enable_n
spare_g45_nor2_1    Y      @u_regs/clear_saturation$_SDFF_PN0_/D          new D of the saturation clear
==================  =====  =============================================  =====================================

The port taps and old terms are the nets of release 1.5's final database,
and the new nets carry the names that the patch step gives them.

12.3 Rules
----------

A listed pin is exempt from the tie, output, do-not-touch and function-net
rules of an untouched spare, and is judged by the rules below instead. Every
other spare pin, those of a listed spare included, keeps the rules of release
1.5, so an unlisted input must stay on a tie of its own group and an unlisted
output must stay open. A spare in use must still be fixed.

=========================================================  ==================================================
Rule                                                       Finding when broken
=========================================================  ==================================================
Every row parses and names a signal pin of a spare once    Unparsed line, unknown cell, pin or net, or a
                                                           pin listed twice
A listed pin lies on its listed net                        Pin open, on a tie net or on another net
A listed net is no tie net                                 Row names a tie net
A listed net has exactly one driver                        Net undriven or driven twice
A listed spare is no longer fully tied                     Every input on a tie and every output open
Every group without a listed spare is complete and tied    Findings of items 1 to 3, as in release 1.5
=========================================================  ==================================================

A list that names no pin fails, and so does a list that cannot be read. A
listed flip-flop is not checked against the clock and scan rules of the
specification, section 13.4, which release 1.6 does not need.

12.4 Report
-----------

With a list, the report gains item 9, which gives every listed pin with its
net, one line for each group with the spares used and the spares left by
kind, and the placement and do-not-touch state of each spare in use. Groups
without a listed spare count as complete when all 19 cells are present and
tied. The verdict line names the groups in use, as in the line below from a
copy of the rebuilt final database of release 1.5, wired as listed::

    spare-cells: PASS 50 groups, 49 complete, spare_g45 in use as listed, worst reach 187.6 um,
    spares 2.11% of cell area, 2.3 s

12.5 Negative test
------------------

``make spare-cells-in-use-negative`` makes its inputs from ``SPARE_DATABASE``
with ``scripts/spare_break.py``. It wires a copy as the list says, then moves
one more pin of that copy (``SPARE_UNLISTED``, by default spare_g45_xor2_0/A
onto u_regs/_0090_). The target passes only if every run ends as listed
below. On the rebuilt final database of release 1.5 it passed in 15 to 20 s.

==============================  =============  ======  =========================================================
Input                           List           Result  Findings seen
==============================  =============  ======  =========================================================
Copy wired as listed            release 1.6    PASS    49 complete, spare_g45 in use as listed
Same copy, one pin unlisted     release 1.6    FAIL    2, both on spare_g45_xor2_0/A (off its tie, on a
                                                       function net)
Copy wired as listed            none           FAIL    every moved input off its tie, every used output driving
Rebuilt base, unwired           release 1.6    FAIL    each listed spare still fully tied, each listed pin on
                                                       a tie or a missing net
==============================  =============  ======  =========================================================

The older ``make spare-cells-negative`` (a copy without spares and a copy
with a gate removed and a tie cut) still passes.

13 Layer XOR against the base
=============================

13.1 Operation
--------------

``make mask-diff`` compares the GDS of the fix (``MASK_ECO``, by default the
``eco`` variant's 6_final.gds) with the base (``MASK_BASE``, the ``base``
variant's 6_final.gds) below the top cell tgen. Every layer and datatype
present in either file is XORed exactly, in one flat pass over tiles of
250 um on 4 threads, with KLayout's Python module (``PYTHON_EXE``). Texts
are compared apart, by string and position. The report is written to
``build/flow/checks/mask_diff.txt`` and ends with a PASS or FAIL line.

13.2 Layer classes
------------------

Each layer is judged by its class, given below by GDS layer number. Via1
counts as a layer of the fix, since the fix reaches Metal1 cell pins through
it.

=============  ======================================================  ======================================
Class          GDS layers, every datatype                              A difference
=============  ======================================================  ======================================
fix            Via1 19, Metal2 10, Via2 29, Metal3 30, Via3 49,        Listed with its XOR area and shape
               Metal4 50, Via4 66, Metal5 67                           count
review         Metal1 8                                                Listed and marked for review
frozen metal   TopVia1 125, TopMetal1 126                              Fails
base           Every other layer (wells, implants, Activ, GatPoly,     Fails
               Cont, boundaries, TopVia2, TopMetal2 and the rest)
=============  ======================================================  ======================================

The check also fails on a missing or unreadable file, a file without the
cell tgen, a layer holding shapes that are neither polygons nor texts, a
crash, and a run that exceeds ``MASK_TIMEOUT`` (1800 s).

13.3 Results on the rebuilt base
--------------------------------

The rebuilt final GDS of release 1.5 holds 34 layers, 194 cells and 1,129,620 placements
below tgen. Against itself the check passed in two runs, with the figures
below.

==========================  ==============================
Figure                      Base against base
==========================  ==============================
Wall time of the target     50.5 and 55.5 s
XOR pass, 34 layers         34.8 s in the first run
Peak memory                 0.72 GB
Result                      PASS, no layer differs
==========================  ==============================

On the fix's GDS against the rebuilt base (run r29) the check passed in
57 s. It found no difference on any base layer, TopVia1 or TopMetal1, and
listed Metal1 (via landing pads, for review), Via1 to Via4 and Metal2 to
Metal5 (integration notes, section 10.2).

13.4 Negative test
------------------

``make mask-diff-negative`` writes three copies of ``MASK_BASE`` with
``scripts/mask_edit.py`` and runs the check on each and on the base itself.
It passes only if every run ends as listed below. On the rebuilt base it took
3 min 35 s and 4 min 13 s in two runs, each check between 47 and 65 s.

=================================================  ======  ====================================================
Copy                                               Result  Seen
=================================================  ======  ====================================================
The base itself                                    PASS    no layer differs
A 10 x 1 um box on Metal3 at (100, 100) um         PASS    Metal3.drawing listed, 10.000 um2 in 1 shape
First sg13g2_nand2_2 moved by one site (0.48 um)   FAIL    Activ 1.766, GatPoly 1.754, Cont 0.715 and pSD
                                                           0.626 um2, Metal1 listed for review
A 10 x 1 um box on TopMetal1 at (100, 100) um      FAIL    TopMetal1.drawing, 9.620 um2 in 1 shape
=================================================  ======  ====================================================
