..
   ============================================================================
   r18_axi_backpressure.rst
   Response backpressure in the tgen testbench
   ============================================================================

===================================================
r18: response backpressure in the tgen testbench
===================================================

1 Cause
=======

Up to release 1.1 the testbench held s_axi_bready and s_axi_rready high in
every run, so no response ever waited for its ready. A register block that
dropped s_axi_bvalid without s_axi_bready, reloaded s_axi_rdata under a
waiting R response or accepted a write while its B response waited passed
every run. The master also issued a request only after the response before it
had been taken, so the slave was never asked to hold a request off.

2 Change
========

The reference model and the bench take a new event kind, RESP, which sets
bready and rready at a clk_cfg edge. The case generator draws each of them low
in a random 30% of the clk_cfg cycles of every case, with a seed of its own per
case, and forces the level where a scenario needs it. Under flag bit 2, which
every case now sets, the master presents a transaction once the earlier ones
are accepted, so a request waits behind a response. The bench checks at every
clk_cfg edge that a waiting response holds, that no request is accepted while
its channel's response waits, and at END that the accepted transfers equal
the responses taken, lost and withdrawn (tgen verification, sections 1.3
and 10).

Three reset cases were added to existing runs, since the sign-off command
takes twelve runs. reset_cfg_axi holds a B response, then an R response,
through a configuration reset, and a read presented as the pin rises returns
the reset value in cycle d + 4. reset_core holds the R response of an
UNDERRUN_COUNT read (count two) through a core reset and takes it unchanged as
the pin rises, with a read of SATURATION_COUNT presented in that cycle
(SLVERR). The outcomes were first written into the reset table of the port
behaviour document (tgen port behaviour, section 6). workload gained two streams of 32 register
transfers that leave the mask and scale as they are.

Every run passes on the released RTL, so the design, netlist and layout of
release 1.1 stand, and no ECO follows.

3 Results
=========

The function checks of the sign-off command were run on commit 90dc36e with
four threads (``signoff run signoff/tgen.toml --only
lock,design,bench,coverage,mutants,faults -j 4``) and gave the results
below, against release 1.1's run r17.

================  =====================  =====================
Check             r17 (release 1.1)      r18
================  =====================  =====================
bench             12 runs, 14 cases      12 runs, 14 cases
                  pass, 0.9 s            pass, 0.8 s
coverage, lines   95.6 % (738 of 772)    95.6 % (738 of 772)
coverage,         91.4 % (415 of 454)    91.9 % (417 of 454)
branches
mutants, all      29 of 30               29 of 30
mutants, control  20 of 20               20 of 20
faults            none listed            6 of 6 caught, 84 s
================  =====================  =====================

The six faults were then played by scripts/fault_benches.sh on commit
90dc36e and on the release 1.1 commit 2c9b307, each patch on a fresh copy
with the command's bench check (``--only design,bench``). The release 1.1
bench passed every patch::

    regs_bresp_follow      bench PASS, 0 of 12 runs failed
    regs_bvalid_drop       bench PASS, 0 of 12 runs failed
    regs_rdata_core_reset  bench PASS, 0 of 12 runs failed
    regs_rdata_reload      bench PASS, 0 of 12 runs failed
    regs_read_while_r      bench PASS, 0 of 12 runs failed
    regs_write_while_b     bench PASS, 0 of 12 runs failed

The new bench failed each of them. The first mismatch of one failing run per
patch is quoted below, from the same script.

=====================  ===========  ===========================================================
Patch                  Runs failed  First mismatch
=====================  ===========  ===========================================================
regs_bvalid_drop       9 of 12      counters, cycle 19: B response of AXI transaction 0 not
                                    held while s_axi_bready was low: bvalid 0 bresp 0, shown
                                    with bresp 0
regs_bresp_follow      9 of 12      dac24, cycle 25: B response of AXI transaction 1 not held
                                    while s_axi_bready was low: bvalid 1 bresp 2, shown with
                                    bresp 0
regs_rdata_reload      7 of 12      workload, cycle 1941: R response of AXI transaction 14 not
                                    held while s_axi_rready was low: rvalid 1 rresp 0 rdata
                                    00000000, shown with rresp 0 rdata ffffffff
regs_rdata_core_reset  1 of 12      reset_core, cycle 2793: R response of AXI transaction 9 not
                                    held while s_axi_rready was low: rvalid 1 rresp 0 rdata
                                    00000000, shown with rresp 0 rdata 00000002
regs_write_while_b     12 of 12     counters, cycle 19: write of AXI transaction 1 accepted
                                    while the B response of transaction 0 waits
regs_read_while_r      6 of 12      stalls, cycle 8821: read of AXI transaction 3 accepted
                                    while the R response of transaction 2 waits
=====================  ===========  ===========================================================

In the other failing runs of regs_write_while_b and regs_read_while_r the
response check fires first, since the early acceptance moves the response
ahead of its expected cycle (boundary, cycle 20: expected BVALID in cycle 22,
got cycle 20). regs_rdata_core_reset is seen only by the core-reset case,
which is the one case where an R response waits while the core is not up.

4 Not run
=========

The gate-level bench runs (gatesim), Icarus and the rest of sign-off were not
part of this run. They follow in the release run of 1.2, which rebuilds the
design from a clean checkout.
