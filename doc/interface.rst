..
   ============================================================================
   interface.rst
   Port and register behaviour of tgen
   ============================================================================

====================
tgen port behaviour
====================

1 Overview
==========

This document specifies what is seen at the ports and registers of ``tgen``
fully enough to verify the block from them. Function, number formats and the
frame schedule are given in the specification (Rolleston-TGEN specification,
sections 3 and 4), and cycle numbers follow its cycle convention (section
1.2). Every outcome stated here is checked by the top-level testbench or by
the reference model, as listed in the verification plan, except the
withdrawal of an update before acceptance (section 2.1), which only the
update queue's unit bench drives.

2 Tone updates
==============

2.1 Handshake
-------------

An update is accepted in a clk_core cycle in which tone_valid and tone_ready
are both high. tone_index selects the tone and tone_field the field, as
listed below.

==========  =========  ===============================  ================
tone_field  Field      Bits of tone_value used          Memory, bit mask
==========  =========  ===============================  ================
0           phase      [31:0]                           TC0, [63:32]
1           frequency  [31:0]                           TC0, [31:0]
2           amplitude  [15:0], signed Q1.15             TC1, [47:32]
3           chirp      [31:0]                           TC1, [31:0]
==========  =========  ===============================  ================

tone_ready is high when the core is up, the update queue holds fewer than four
updates and no hold is in force (specification, section 4.3). tone_ready does
not depend on tone_valid in the same cycle. tone_valid may fall before the
update is accepted. An update that is not accepted has no effect.

2.2 Which frame an update applies to
------------------------------------

An update accepted in a cycle before a frame boundary applies to that frame.
An update accepted after it applies to the next frame. No update is accepted
in the boundary cycle itself. The following cases follow from the rules.

==================================================  ============================================================
Case                                                Outcome
==================================================  ============================================================
update accepted while a trigger is pending and      the boundary waits until the queue is empty, at most four
the block is idle or late                           advancing cycles, and the update applies to that frame
update accepted during the tone pass                it is written into TC0 or TC1 once the pass has written back
                                                    tone 63 and applies to the next frame
update to tone 63 right after the tone pass         applied once, after the write-back of tone 63, never lost
two updates to one field before one boundary        both are written in order of acceptance, so the later wins
updates to different fields of one tone             each field keeps its own value (bit masks)
update during a stall                               accepted while the queue has room, written after the stall
update while the core is not up                     not accepted (tone_ready is low)
==================================================  ============================================================

3 Frame trigger
===============

frame_trigger is sampled every clk_core cycle, stalled or not. A high sample
sets the trigger flag at the next edge. The outcomes where triggers meet are
listed below.

==================================================  ============================================================
Case                                                Outcome
==================================================  ============================================================
trigger while no trigger is pending                 becomes pending
trigger while one is pending, not in the            dropped, UNDERRUN_COUNT incremented at the next edge
boundary cycle
trigger in the boundary cycle that consumes the     becomes the new pending trigger, nothing is counted
pending one
trigger high for several cycles                     each high cycle is one trigger
trigger while the core is not up                    ignored and not counted
==================================================  ============================================================

A frame starts in the first advancing cycle in which a trigger is pending,
the previous frame has reached g = 539 or no frame is running, the tone pass
of the previous frame has ended and the update queue is empty. With a trigger
always pending, frames start every 680 advancing cycles.

4 DAC stream
============

The samples of a frame leave in order m = 0 to 127 (specification, section
3.5), dac_i carrying the real part and dac_q the imaginary part, each 16-bit
two's complement. A sample is transferred in a cycle with dac_valid and
dac_ready high. dac_valid stays high while the FIFO holds a sample and does
not depend on dac_ready in the same cycle. dac_i and dac_q are stable while
dac_valid is high and dac_ready is low.

dac_ready is registered once inside the block. A low dac_ready in cycle c
holds the datapath from edge c + 2, so up to two samples enter the FIFO after
dac_ready falls and the FIFO never holds more than two. The output is bursty:
128 samples at one a cycle while dac_ready is high, then 552 cycles without a
sample. The integration requirements on the DAC side follow from this
(integration notes, section 3).

5 AXI4-Lite slave
=================

The registers, their reset values and the transfer timing are given in the
specification (section 6). A write of one to a counter is a write with
s_axi_wstrb[0] and s_axi_wdata[0] both 1. The responses are listed below.

================================================  =======  ============================
Access                                            bresp,   Effect
                                                  rresp
================================================  =======  ============================
write or read of offsets 0x00 to 0x08             OKAY     as the register map states
write of one to 0x0C or 0x10, core up             OKAY     counter cleared
other write to 0x0C or 0x10, core up              OKAY     none
read of 0x0C or 0x10 while the core is up         OKAY     counter value
access to 0x0C or 0x10 while the core is not up   SLVERR   none, read data zero
access to any other offset                        SLVERR   none, read data zero
================================================  =======  ============================

The counter rule above is that of release 1.6 (write one to clear). In
releases 1.0 to 1.5, whose RTL is frozen as the base of the fix, any write
to 0x0C or 0x10 while the core is up clears the counter, a write with every
strobe low included (specification, section 14.1). Software that writes
back a value it has read must write zero at 0x0C and 0x10, or leave strobe 0
low there, since an odd count written back clears the counter.

The slave handles one write and one read at a time. The write and read
channels are independent, so a write and a read can be accepted in the same
clk_cfg cycle. The slave raises s_axi_awready and s_axi_wready together, one
clk_cfg cycle after it sees both valids, so a master must present both before
either is accepted, and a write is never half accepted. An address presented
without its data, or data without its address, waits with its valid high.
s_axi_arprot and s_axi_awprot are not provided.

A response waits for its ready. s_axi_bvalid and s_axi_bresp, and
s_axi_rvalid with s_axi_rresp and s_axi_rdata, hold their values until a
clk_cfg cycle with s_axi_bready or s_axi_rready high (specification, section
6.2). While a B response waits s_axi_awready and s_axi_wready stay low, and
while an R response waits s_axi_arready stays low. A master may therefore
present its next request while a response waits. With the response taken in
cycle t, the request is accepted in cycle t + 2 at the earliest. The outcomes
where requests meet are listed below.

==================================================  ============================================================
Case                                                Outcome
==================================================  ============================================================
read and write of one register accepted in one      both respond in the next clk_cfg cycle and the read returns
clk_cfg cycle                                       the value held before the write (for a counter, the count
                                                    before the clear)
read accepted one clk_cfg cycle after a write to    the read returns the written value
the same register
address presented before the data, or data before   nothing is accepted until both valids are high, then the
the address                                         write proceeds as any other
counter clear and counter increment in one          the counter reads zero afterwards, the increment is lost
clk_core cycle
counter at 0xFFFFFFFF and another event             the counter stays at 0xFFFFFFFF
write of TONE_ENABLE_LO or _HI in the cycle of      the boundary samples the mask held in its own cycle (f = 0).
a boundary                                          A write that takes effect at the edge ending that cycle
                                                    applies from the next frame
write of OUTPUT_SCALE at the start of an output     the output phase samples the scale held in the advancing
phase                                               cycle g = 552 and uses it for all 128 samples
write with s_axi_wstrb zero                         RW register unchanged, response OKAY
==================================================  ============================================================

6 Resets
========

Each reset pin is sampled by a two-flip-flop synchronizer in its domain, so
the domain's logic is in reset from the second edge after the pin is sampled
low until the second edge after it is sampled high (specification, section
7). No ready or valid output is high while its logic is in reset. The
outcomes of a reset of one domain during traffic in the other are listed
below.

==================================================  ============================================================
Case                                                Outcome
==================================================  ============================================================
core reset during an AXI transfer                   the transfer completes, an access to a counter responds
                                                    SLVERR while the core is not up
core reset during a DAC burst                       dac_valid falls, the remaining samples of the frame are lost
core reset with updates in the queue                the queued updates are lost, tone_ready is low from the
                                                    first cycle in reset
core reset and the configuration registers          unchanged
configuration reset during a tone update or a       unaffected
DAC transfer
configuration reset while a request waits for       nothing is accepted while the slave is in reset. A request
acceptance (a read, or a write with one or both     whose valids stay high is accepted after the reset as a new
valids high)                                        transfer and acts on the reset values, so a write with some
                                                    strobes low merges its bytes into the reset value
configuration reset of a transfer accepted in       the response is lost (no s_axi_bvalid or s_axi_rvalid). A
clk_cfg cycle k + 1, with the pin low in cycle k    write has taken effect at edge k + 2, so an RW register
                                                    returns to its reset value with the others and a counter
                                                    clear still clears the counter
configuration reset of a transfer accepted in       the response comes in cycle k + 2 as usual
cycle k + 1, with the pin low from cycle k + 1
configuration reset while a B or R response waits   with the pin low in cycle k, s_axi_bvalid and s_axi_rvalid
for its ready                                       are low from cycle k + 2 and the response is lost. It is
                                                    not shown again after the reset. A write has taken effect
                                                    and then returns to the reset value with the others, and a
                                                    read presented as the pin rises returns the reset value
core reset while an R response waits for its        the slave is not reset. s_axi_rvalid stays high with
ready                                               s_axi_rresp and s_axi_rdata unchanged until s_axi_rready,
                                                    so a counter read returns the count captured when it was
                                                    accepted. A read of a counter presented as the pin rises
                                                    responds SLVERR, since the core is not up
configuration reset and the output                  mask and scale return to their reset values, frames starting
                                                    afterwards place no tone, the first silenced DAC sample is
                                                    sample 0 of the second frame whose boundary samples the reset
                                                    mask
first access after a reset ends                     tone_ready rises once the 64 clearing cycles are over. With
                                                    rst_cfg_n rising in clk_cfg cycle d, the slave samples the
                                                    valids from cycle d + 2, so s_axi_awready and s_axi_arready
                                                    are high in cycle d + 3 at the earliest
==================================================  ============================================================

7 Test ports
============

In functional operation test_mode and scan_en must be low and scan_in is not
read. scan_out is low. In scan shift both clocks run at 25 MHz with test_mode
and scan_en high, every flip-flop is in one of eight chains from scan_in[i]
to scan_out[i], and the reset pins drive the flip-flops' resets directly.
rst_core_n must be high during scan shift, since it clears the lane valid bits
directly in test mode.
