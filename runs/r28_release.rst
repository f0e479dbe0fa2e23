..
   ============================================================================
   r28_release.rst
   Run r28: make signoff and the release runs of release 1.5
   ============================================================================

==========================================
Run r28: release 1.5 from a clean checkout
==========================================

1 make signoff
==============

A clean clone of commit 6f3bfd0 with an empty build folder ran ``make
signoff THREADS=14`` from 09:37 to 10:32 (55 minutes), with the flow on its
fixed 8 threads and the two configurations side by side on 7 threads each.
It ended with exit status 0::

    SIGNOFF PASS tgen: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS tgen_150: 31 passed; not applicable: frozen, rebuilt, levels

The final database is byte for byte that of the candidate (run r27). Every
own check passed. Lines from them::

    scan-shift: PASS, 8 chains of 426 to 427 flip-flops
    pass  starting utilization 54.9% with 15695 um2 of spare cells, target 54 +- 2
    spare-cells: PASS 50 groups, worst reach 187.6 um, spares 2.11% of cell area
    spread late to late  0.201 ns  (limit 0.300 ns)
    mean late insertion  1.9370 ns  (limit 1.958 ns)
    SRAM lead            0.098 to 0.197 ns  u_x0, u_x1, u_y0, u_y1  window 0.05 to 0.20 ns, inside
    SRAM lead            0.235 to 0.272 ns  u_tail, u_tc0, u_tc1  window 0.10 to 0.30 ns, inside
    check-views: all passed

Sign-off's figures: setup +0.929 ns at 133.3 MHz and +0.121 ns at 150 MHz,
hold +0.023 ns, workload power 48.019 and 54.009 mW, cell area 744,495 um2,
54,601 synthesized cells.

2 Breakdown
===========

``make breakdown`` on the candidate's sign-off runs, with release 1.4's
breakdown as the baseline, counts the 950 spare cells as a kind of their
own: 15,694.6 um2 and 0.0002 mW of leakage at both grades, against 48.032
and 54.024 mW in all for release 1.4. The first run stopped on a path from
a port ("no clock arrival at dac_ready/CLK"), since the worst setup path of
the candidate starts at dac_ready; the script now reports such an end as a
port.

3 Release runs
==============

``signoff run signoff/CONFIG.toml -j 7 --release`` ran for both
configurations side by side in the same checkout after make signoff, each
with exit status 0 and record 16 of 16 items within 2%::

    SIGNOFF PASS tgen: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS tgen_150: 31 passed; not applicable: frozen, rebuilt, levels

4 Not checked
=============

The spare groups serve no function, so no bench exercises a spare; the
negative test of the spare check is the only test that reads a broken
group. The SRAM access-state power estimate of release 1.4 was not redone.
