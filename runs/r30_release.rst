..
   ============================================================================
   r30_release.rst
   Run r30: make signoff and the release runs of release 1.6
   ============================================================================

==========================================
Run r30: release 1.6 from a clean checkout
==========================================

1 make signoff
==============

A clean clone of commit abf989b with an empty build folder ran ``make
signoff THREADS=14`` from 17:42 to 18:50 (68 minutes). It rebuilt release
1.5's database on the flow's fixed 8 threads, checked its hash, made the
fix (``make eco-fix``), synthesized the patched copy and ran the two ECO
configurations side by side on 7 threads each. It ended with exit status
0::

    base-hash: PASS .../build/flow/results/ihp-sg13g2/tgen/base/6_final.odb
    SIGNOFF PASS tgen_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS tgen_150_eco: 32 passed; not applicable: rebuilt, levels

The fix's final database is byte for byte the candidate's (run r29,
SHA-256 4a39e96d...4889cb), and the ECO stage routed the same 12 nets with
the same lengths. Sign-off's frozen check kept all nine items, with cells
added, removed, moved and resized 0 and nets_rerouted 12, and the record
check found 16 of 16 items within 2% of runs/signoff.csv in each
configuration. Every own check passed. Lines from them::

    scan-shift: PASS, 8 chains of 426 to 427 flip-flops
    pass  3415 of 3415 flip-flops in 8 chains
    check_ties: all passed
    spare-cells: PASS 50 groups, 49 complete, spare_g45 in use as listed, worst reach 187.6 um, spares 2.11% of cell area
    mask-diff: PASS no base layer, TopVia1 or TopMetal1 differs; metal and via changes on 9 layers, 55.2 s
    spread late to late  0.201 ns  (limit 0.300 ns)
    mean late insertion  1.9370 ns  (limit 1.958 ns)
    SRAM lead            0.098 to 0.197 ns  u_x0, u_x1, u_y0, u_y1  window 0.05 to 0.20 ns, inside
    SRAM lead            0.235 to 0.272 ns  u_tail, u_tc0, u_tc1  window 0.10 to 0.30 ns, inside
    check-views: all passed

Sign-off's figures are those of release 1.5: setup +0.929 ns at 133.3 MHz
and +0.121 ns at 150 MHz, hold +0.023 ns, workload power 48.020 and
54.010 mW, cell area 744,495 um2. The copy's synthesis holds 54,612 cells,
11 more than release 1.5's, in the register block.

2 Masks
=======

The layer XOR of the fix's GDS against the rebuilt base found no
difference on any base layer, TopVia1 or TopMetal1. The layers that differ
are listed below, with the XOR area and shape count.

==========  ==========  ======
Layer       XOR (um2)   Shapes
==========  ==========  ======
Metal1      0.028       5
Via1        0.358       10
Metal2      30.126      47
Via2        2.202       61
Metal3      107.165     30
Via3        0.361       10
Metal4      22.978      6
Via4        0.072       2
Metal5      25.210      1
==========  ==========  ======

Metal1 differs by the landing pads of Via1 at the rewired pins, which the
check lists for review rather than failing. Metal5 and Via4 differ only
where the old wires of the rerouted port nets were removed.
runs/tgen_eco.png draws the new shapes of this run (``make eco-picture``).

3 Release runs
==============

``signoff run signoff/CONFIG.toml -j 7 --release`` ran for both
configurations side by side in the same checkout after make signoff, each
into a folder of its own::

    SIGNOFF PASS tgen_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS tgen_150_eco: 32 passed; not applicable: rebuilt, levels

Each ended with exit status 0 and record 16 of 16 items within 2%. The DRC
check notes that the kit's extra rules are not run for a release of over
10,000 cells.

4 Not checked
=============

In commit abf989b eco/cases_check.py stops on a description that had been
taken out of the file, so CI's eco-cases-check step fails there. make
signoff does not run that step. The script was mended in the next commit,
where make ci passed.

The hash of release 1.5's own database of run r28 was not on record, so
the base is judged against the hash of its rebuild (run r29). No bench case
writes a counter while the core is down under the new rule, and Icarus was
not run on the two new cases. The timing of the two new endpoints before
routing rests on placement estimates without derates; after routing they
are part of sign-off's slack check and are not reported apart.
