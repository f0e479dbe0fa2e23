# Rolleston-TGEN

Rolleston-TGEN is the readout-tone synthesizer macro `tgen` on IHP SG13G2. It
advances up to 64 tones, places each one in the nearest of 256 bins, runs a
256-point inverse FFT in two butterfly lanes and windows and overlap-adds the
result, giving 128 complex samples to the DAC interface every 680 cycles of
clk_core. One layout is signed off at two speed grades, clk_core at
133.3 MHz and at 150 MHz. Seven 64x64 SRAMs hold the tone context, the two
IFFT buffer sets and the overlap tail. The macro is implemented flat as one
level, so its flat timing is the level's own timing. A chip holds two
instances, one per resonator feedline (doc/integration.rst).

![tgen placed and routed, coloured by unit, spare groups framed, run r28](runs/tgen_units.png)

The picture shows the routed database of release 1.5 (run r28) coloured by
unit, with the 50 spare groups framed in magenta and the six SRAM strips
standing upright along the north edge, the tail memory along the south edge
and the monitor keep-out hatched at the north-east corner. Release 1.6
changes only metal wiring near the register block, drawn below in red over
its neighbours' wiring: the counter clear fix on spare_g45 (run r30).
runs/tgen_final.png is the layout drawn from its GDS. runs/tgen_clock.png
draws the clk_core register arrivals of release 1.3 (run r20).

![the counter clear fix: new Metal1 to Metal5 shapes in red, run r30](runs/tgen_eco.png)

## Release 1.6

Release 1.6 of tgen is commit abf989b. It fixes one register rule in the
metal layers of release 1.5 alone: a write to UNDERRUN_COUNT (0x0C) or
SATURATION_COUNT (0x10) now clears the counter only when s_axi_wstrb[0]
and s_axi_wdata[0] are both 1 (write one to clear), where releases 1.0 to
1.5 clear it on any accepted write, a write with every strobe low included
(specification, section 14; doc/interface.rst, section 5). The frozen
design's RTL, model, bench, cases, flow and configurations stay those of
release 1.5, so make rebuilds release 1.5's database, whose recorded
SHA-256 the ECO stage checks before it edits anything. The RTL and test
changes are a patch in eco/ that make applies to a copy, and the fix is
judged by configurations of its own, tgen_eco (133.3 MHz) and tgen_150_eco
(150 MHz), which include the limits of the two grades unchanged and a
frozen table against release 1.5's database.

The record runs on the candidate, built as the default build of commit
65980ad (run r29), renewed runs/signoff.csv in the release commit. `make signoff THREADS=14` from a clean checkout of
abf989b then took 68 minutes: it rebuilt release 1.5's database with the
recorded hash, made the fix and ended as below, with every own check
passing (the spare check with the list of spares in use, the layer XOR and
the base hash included) and the view check of each grade. The fix's final
database is byte for byte the candidate's, and the release runs `signoff
run signoff/CONFIG.toml -j 7 --release`, side by side in the same checkout,
ended the same way with exit status 0 and record 16 of 16 items within 2%
in each (runs/r30_release.rst).

    SIGNOFF PASS tgen_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS tgen_150_eco: 32 passed; not applicable: rebuilt, levels

In the release commit eco/cases_check.py, the script behind CI's
eco-cases-check step, stops before it compares anything, because a
description it read had been taken out of the file. make signoff does not
run it, and it reads no built file. The next commit restores it, and CI
passes there.

The figures of release 1.6 against release 1.5 are listed below.

| Figure | Release 1.5 (r28) | Release 1.6, tgen_eco (133.3 MHz) | Release 1.6, tgen_150_eco (150 MHz) |
|---|---|---|---|
| Counter clear | any accepted write | only with WSTRB[0] = 1 and WDATA[0] = 1 | the same |
| Base database | released | SHA-256 d80d49b9...8011b1 of the rebuilt 6_final.odb, as recorded | the same |
| Sign-off frozen check against the base | none | 9 of 9: ports, pins, pin order, outline, placement, base layers, clock tree, TopMetal1 and TopVia1 kept | the same |
| Cells added, removed, moved, resized | none | 0, 0, 0, 0 | the same |
| Nets routed again | none | 12, the ECO stage's own list | the same |
| Layer XOR against the base GDS | none | no base layer, TopVia1 or TopMetal1 differs; Metal1 (via pads) to Metal5 and Via1 to Via4 listed | the same |
| Equivalence | pass | equiv with the copy's synthesis, rtl with the copy's RTL | the same |
| Bench | 12 runs | 12 runs on the copy's RTL and both netlists; 9 of 9 faults caught, release 1.5's rule among them | the same |
| Setup slack, every mode and corner, 5% OCV | +0.929, +0.121 ns | +0.929 ns | +0.121 ns |
| Hold slack, every mode and corner | +0.023 ns | +0.023 ns | +0.023 ns |
| Workload power, sign-off's power check | 48.02, 54.01 mW | 48.02 mW (bar 49.6) | 54.01 mW (bar 55.8) |
| clk_core spread late to late, mean late insertion | 0.201 ns, 1.937 ns | 0.201 ns, 1.937 ns (bars 0.30, 1.958) | the same |
| SRAM clock leads, slow corner | in their windows | 0.098 to 0.272 ns, each in its window | the same |
| Spare groups | 50 complete | 49 complete, spare_g45 in use as listed | the same |
| Scan chains | 8, 426 and 427 | 8, 426 and 427, shifted intact | the same |

What 1.6 changed:

* eco/: the patch (RTL, model, case generator, model and unit tests), the
  ECO's design files, nine fault patches planted in the copy (release 1.5's
  rule among them), the list of spares in use and the base's hash.
  `make eco-copy` applies the patch to build/eco/src, and `make eco-synth`
  synthesizes the copy by the flow's own synthesis stage (files.synth of the
  ECO configurations).
* Cases: the locked bench chains its second case by name and allows twelve
  runs, so counters_w1c and reset_cfg_w1c join counters with axi_collision
  and reset_cfg with reset_cfg_axi, each in its release 1.6 version
  (doc/verification.rst, section 11).
* ECO stage (`make eco-fix`, flow/eco_stage.mk): the base hash, the netlist
  patch on five cells of spare_g45 (flow/eco_patch.tcl), both new endpoints
  timed at both corners, in both modes and at both grades before routing
  (flow/eco_timing.tcl), the held route of the 12 patch nets in a session
  read from DEF with every other net special (flow/eco_route.py), and the
  flow's final report and GDS in the flow variant eco.
* Own checks and views read the release's database through one make
  variable (TGEN_RELEASE, default eco; flow/release.mk). The spare check
  reads eco/spares_in_use.txt for the fix's database, `make mask-diff` XORs
  the two GDS files layer by layer, and `make eco-base` checks the base's
  hash. `make eco-base-negative`, `make mask-diff-negative` and
  `make spare-cells-in-use-negative` show each failing on a bad input.
* CI adds the model, case and unit tests of the copy and the function
  checks of both ECO configurations, mutants, coverage and faults included.
* Review: section 14 and release 1.5's two unreviewed changes were reviewed
  before the build (doc/design_review.rst, section 5).

## Release 1.5

Release 1.5 of tgen is commit 6f3bfd0. It adds 50 groups of spare cells to
the base layers, so that a functional fix can later be made in the metal
layers alone (specification, section 13; doc/integration.rst, section 9).
The RTL, ports, outline, SRAM array, power grid, clock plan and the limits
of both grades are those of release 1.4. The record runs on the candidate
built as the default build of that commit (run r27) renewed
runs/signoff.csv in it. `make signoff THREADS=14` from a clean checkout of
6f3bfd0 then took 55 minutes and ended as below, with every own check
(spare-cells included) and the view check of each grade passing. Its final
database is byte for byte the candidate's, and the release runs `signoff
run signoff/CONFIG.toml -j 7 --release`, side by side in the same
checkout, ended the same way with record 16 of 16 items within 2% in each
(runs/r28_release.rst).

    SIGNOFF PASS tgen: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS tgen_150: 31 passed; not applicable: frozen, rebuilt, levels

| Figure | Release 1.4 (r25) | Release 1.5, tgen (133.3 MHz) | Release 1.5, tgen_150 (150 MHz) |
|---|---|---|---|
| Setup slack, worst | +0.841, +0.033 ns | +0.929 ns | +0.121 ns |
| Hold slack, worst | +0.023 ns | +0.023 ns | +0.023 ns |
| Workload power, sign-off's power check | 48.03, 54.02 mW | 48.02 mW (bar 49.6) | 54.01 mW (bar 55.8) |
| Spare cells in the power check | none | 0.0002 mW (leakage) | the same |
| Register arrival spread, late to late | 0.193 ns | 0.201 ns | the same |
| Mean late register insertion | 1.928 ns | 1.937 ns | the same |
| SRAM clock leads, slow corner | in their windows | 0.098 to 0.272 ns, each in its window | the same |
| Spare groups, complete | none | 50 of 50, 950 cells | the same |
| Reach to the nearest group's centre | none | 187.6 um (bar 200) | the same |
| Spare area | none | 15,694.6 um2, 2.11% of the cell area (bar 2.5%) | the same |
| Scan chains | 8, 426 and 427 | 8, 426 and 427, no spare on a chain | the same |
| Cell area | 724,176 um2 | 744,495 um2 | the same |
| Starting utilization with spares | 54.2% | 54.9% | the same |

What 1.5 changed:

* Spares: flow/spare_cells.tcl creates the groups after global placement on
  a grid by region and beside five control units, ties every input low to
  the group's own ties and fixes them; every step and check that selects by
  master leaves `spare_*` out by name. `make spare-cells` checks them (in
  `make signoff` on the final database and in CI on the placed one), and
  `make spare-cells-negative` shows it failing on a copy without spares and
  on one with a spare removed and a tie cut. One group was tried first with
  sign-off's early run (runs/r26_spare_trial.rst).
* Synthesis keeps the prefix outputs of the late-carry adders as nets, so
  the low carry passes three cells of the product adder instead of 17.
  With the spares in and the adders mapped whole, the grade missed by
  0.080 ns after the tree (runs/r27_spare_build.rst).
* Clock: the branch balance pads up to the latest gated branch but no
  further than 1.92 ns at the slow corner, at the tree and after routing.
* Post-route repair: the clock-driver sizing runs ahead of the balance and
  again on its pads, a rebuffer chain keeps its last cell, and
  check-place passes only clock pins held constant (review R15-1 to R15-12).
* Review: the spare plan and release 1.4's three post-route steps were
  reviewed before the build (doc/design_review.rst, section 4); the
  synthesis change and the target cap came during the build and were not.
* `make late-carry` runs the late-carry proofs; `make breakdown` counts
  spares as a kind of their own, beside a baseline (BREAKDOWN_BASELINE).

## Release 1.4

Release 1.4 of tgen is commit 87736a1, built from a clean checkout and
judged in run r25 (runs/r25_release.rst). One layout is signed off at two
speed grades: clk_core at 133.3 MHz by signoff/tgen.toml, whose limits and
goals are those of release 1.3, and at 150 MHz by signoff/tgen_150.toml
(specification, section 12). The GDS, netlist and LEF serve both grades,
and each grade has its own timing views, clock files and hand-off SDC in
build/views/tgen and build/views/tgen_150. The record runs on the
candidate built as the default build of that commit (run r24) renewed
runs/signoff.csv in it. `make signoff` from a clean checkout of 87736a1
then took 79.5 minutes on 8 threads and ended as below for the two
configurations, with every one of the project's own checks and the view
check of each grade passing, and the release runs `signoff run
signoff/CONFIG.toml -j 7 --release`, side by side in the same checkout,
ended the same way in 9.5 minutes, with record 16 of 16 items within 2%
in each.

    SIGNOFF PASS tgen: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS tgen_150: 31 passed; not applicable: frozen, rebuilt, levels

The figures of sign-off, of the project's checks and of `make breakdown`
are listed below against release 1.3. Spread and insertion are clk_core's
register arrivals at the slow corner with sign-off's derates, SRAM clock
pins and gates left out, and belong to the layout, so both grades read the
same.

| Figure | Release 1.3 (r20, 133.3 MHz) | Release 1.4, tgen (133.3 MHz) | Release 1.4, tgen_150 (150 MHz) |
|---|---|---|---|
| Setup slack, worst | +0.213 ns | +0.841 ns | +0.033 ns |
| Hold slack, worst | +0.020 ns | +0.023 ns | +0.023 ns |
| Workload power, sign-off's power check | 47.48 mW | 48.03 mW (bar 49.6 mW) | 54.02 mW (bar 55.8 mW) |
| Clock network power (tree and gates) | 7.52 mW | 7.83 mW | 8.81 mW |
| Register arrival spread, late to late | 0.170 ns | 0.193 ns | 0.193 ns |
| Register arrival spread, early to late | 0.347 ns | 0.368 ns | 0.368 ns |
| Mean late register insertion | 1.931 ns | 1.928 ns | 1.928 ns |
| SRAM clock leads, slow corner | 0.32 to 0.54 ns | 0.104 to 0.249 ns, each in its window | the same |
| Clock-network cells (tree, gates) | 1,587, 39 | 1,788, 39 | the same |
| Setup and slew repair buffers | 3,931 (30,683 um2) | 4,308 (34,664 um2) | the same |
| Logic cells upsized by repair | not measured | 96 (+381 um2) | the same |
| Hold buffers | 541 | 554 | the same |
| Cell area | 717,477 um2 | 724,176 um2 | the same |
| Checks passed | 31 | 31 | 31 |

The grade's worst setup paths at 150 MHz on sign-off's extraction, slow
corner (run r24's census of the same layout, runs/r25_release.rst):

| Slack | From | To | Class |
|---|---|---|---|
| +0.033 ns | u_ifft/u_lane0/product_sum[1][2] | u_ifft/u_lane0/y1_im[5] | butterfly |
| +0.046 ns | dac_ready | u_fifo/g_entry[5].u_gate | port (DAC budget 3.75 ns) |
| +0.065 ns | u_ifft/u_lane0/multiply_w_re[9] | u_ifft/u_lane0/product_sum[1][24] | multiplier |
| +0.087 ns | u_ifft/u_lane1/product_sum[1][1] | u_ifft/u_lane1/y1_im[9] | butterfly |
| +0.246 ns | u_seq/ifft_step[2] | u_x1/u_macro A_MEN | SRAM enable (word-valid lookup) |
| +0.830 ns | u_y1/u_macro A_DOUT | u_ifft/g_read_reg[3].word[47] | SRAM read |

What 1.4 changed:

* Grade: the flow closes at 150 MHz by default (flow/grade.mk;
  `TGEN_GRADE=133` builds release 1.3's closure in build/grade_133), and
  `make signoff` runs both configurations on the one final database, each
  with its own folder under build/signoff, then every own check, and the
  views and view check of each grade.
* Constraints: one functional SDC for both grades, with the periods set by
  each configuration's mode; the port budgets stay in nanoseconds, so the
  macro's share of a core port path is 0.81 ns shorter at 150 MHz.
* RTL: the butterfly's product and output adders take the low adder's carry
  last (rtl/tgen_booth_mult.sv, tgen_late_carry_adder), proved equal to
  release 1.3's butterfly register for register (tests/equiv/late_carry.sh).
  The mapped netlist keeps less of that structure than planned
  (specification, section 12.5).
* Clock: each SRAM's clock lead is held in a window set from its worst
  input slack, at the tree and again after routing (0.104 to 0.249 ns,
  against 0.32 to 0.54 ns in release 1.3), and the balance after routing
  takes out a pad that leaves a launch path under the repair margin.
* Post-route repair: removes chains of rebuffer cells that the repair at
  global route strung on side paths, and sizes up clock drivers over the
  slew limit.
* Floorplan: the outline frozen at RTL freeze is built as such; the
  derivation from the netlist is only printed.
* Review: the grade's plan and the balance after routing were reviewed
  before the build (doc/design_review.rst, section 3). The three post-route
  steps above came after that review and have not been reviewed.

A clean checkout of release 1.3's commit cdcf404 now fails sign-off's lock
check, because the 150 MHz grade's limits file was added to the lock after
that release and cdcf404 does not hold it. Run r20's verdict on cdcf404
stands.

## Release 1.3

Release 1.3 of tgen is commit cdcf404, judged in run r20
(runs/r20_release.rst). It gates the SRAM enable of reads whose data is
replaced by zero and replaces the clock tree, and it keeps every target of
release 1.2. The record run on the candidate build (run r19) renewed
runs/signoff.csv in that commit. `make signoff` from a clean checkout of
cdcf404 then took 54.8 minutes on 8 threads and ended as below, with every one
of the project's own checks and the view check passing, and the release
run `signoff run signoff/tgen.toml -j 8 --release` in the same checkout
ended the same way in 7 minutes.

    SIGNOFF PASS tgen: 31 passed; not applicable: frozen, rebuilt, levels

The figures of sign-off, of the project's checks and of `make breakdown` on
the two releases are listed below (release 1.2's breakdown is that of its
layout, run r17, which r18 rebuilt byte for byte). Spread and insertion are clk_core's register arrivals at the
slow corner with sign-off's derates, SRAM clock pins and gates left out.

| Figure | Release 1.2 (r18) | Release 1.3 (r20) | Target of 1.3 |
|---|---|---|---|
| Workload power, sign-off's power check | 55.17 mW | 47.48 mW | at most 49.6 mW |
| Clock network (tree and gates) | 13.97 mW | 7.52 mW | . |
| Register arrival spread, late to late | 0.741 ns | 0.170 ns | at most 0.30 ns |
| Register arrival spread, early to late | 0.891 ns | 0.347 ns | reported |
| Mean late register insertion | 1.958 ns | 1.931 ns | at most 1.958 ns |
| Clock-network cells (tree, gates) | 1,333, 39 | 1,587, 39 | . |
| Clock-network area | 50,469 um2 | 24,455 um2 | . |
| Hold buffers | 812 | 541 | . |
| Setup and hold slack, worst | +0.084 ns, +0.022 ns | +0.213 ns, +0.020 ns | both at least 0 |
| Cell area | 747,524 um2 | 717,477 um2 | . |
| SRAM reads above writes, X and Y banks | 32.0 a frame | 0.0 a frame | at most 1 a frame |

What 1.3 changed:

* Clock tree: release 1.2's tree builder was given no buffer list and used
  sg13g2_buf_16 for every role, on leaves of a median 28 fF, and its own
  latency balance left the gated branches 0.6 ns apart (runs/r19_clock_tree.rst,
  section 1). The tree of 1.3 keeps sg13g2_buf_16 on the trunk, sizes every
  leaf to its load against 100 ps of typical slew, removes the builder's
  delay buffers and dummy loads, lifts the latest gates, pads early branches
  at their gates and early leaves at the leaf, and keeps each SRAM clock
  ahead of its capture registers (flow/clock_tree.tcl, flow/hooks/post_cts.tcl).
  The post-route repair balances the branches again on sign-off's
  extraction (flow/clock_balance.tcl). The derivation is in the
  specification, section 11.2.
* SRAM reads: a placer or pass-0 read of a word that the frame has not
  written is no longer issued (rtl/tgen_ifft.sv, specification section
  4.4), the one RTL change, with the release 1.1 breakdown as its reason.
* Checks: the power goal of 49.6 mW in the sign-off configuration, and two
  own checks in `make signoff`, `make clock-spread` (spread and insertion)
  and `make sram-reads` (reads per frame of every SRAM), each seen failing
  on release 1.2's build (doc/verification.rst, section 8).
* Review: the tree plan and the enable change were reviewed against the
  requirements and the specification while the first candidate was built
  (doc/design_review.rst, section 2). The balance after routing came later
  and was not reviewed on its own.
* The clock network has more cells than before (1,587 against 1,333,
  among them 582 balance pads), at half the area and 54% of the power.

## Release 1.2

Release 1.2 of tgen is commit 175a774, built from a clean checkout and judged
in run r18 (runs/r18_release.rst). It keeps the RTL, constraints, flow,
database and timing views of release 1.1 and releases a testbench that stalls
both AXI response channels. `make signoff` from a clean checkout of 175a774
took 82.0 minutes on 8 threads and ended as below, with every one of the
project's own checks and the view check passing; the release run
`signoff run signoff/tgen.toml -j 8 --release` that followed in the same
checkout (no figure had moved, so no record run) ended the same way in 11
minutes.

    SIGNOFF PASS tgen: 31 passed; not applicable: frozen, rebuilt, levels

The final database is byte for byte release 1.1's, and so are the timing
views. The power figure moved from 55.168 to 55.169 mW with the new workload
traffic; every other figure is unchanged.

What 1.2 changed:

* Response backpressure: in every case bready and rready are each low in a
  random 30% of the clk_cfg cycles, and the master presents a request as
  soon as the earlier ones are accepted, so requests wait behind responses.
  At every clk_cfg edge the bench checks that a waiting response holds its
  valid and payload, that no request is accepted while its channel's
  response waits, and at the end that the accepted transfers equal the
  responses taken, lost and withdrawn (doc/verification.rst, sections 1.2,
  1.3 and 10).
* Reset cases: a configuration reset while a B response waits and while an
  R response waits, and a core reset while the R response of a counter read
  waits, each with an access presented as its pin rises. Their outcomes are
  stated in doc/interface.rst (section 6) and every case passes on the
  released RTL, so no ECO was needed.
* Faults: six patches of the register block, each marked as a deliberate
  test bug, are planted by the faults check of every `make signoff` and of
  `make ci`. The release 1.1 bench passes all six and the new bench fails
  each (runs/r18_axi_backpressure.rst).
* Breakdown: `make breakdown` splits a signed-off build's workload power,
  cells and clock tree; its record of release 1.1 is runs/r17_breakdown.rst.

Commits after 175a774 up to 783dfaa add the breakdown scripts with their
make target, records and documents; none changes what make signoff builds
or checks. The commits after 783dfaa are release 1.3.

## Release 1.1

Release 1.1 of tgen is commit 2c9b307, built from a clean checkout and judged
in run r17 (runs/r17_release.rst). It keeps the design, netlist and layout of
release 1.0 and replaces the hand-off timing views and SDC, which now agree
with flat sign-off timing port by port. `make signoff` from a clean checkout
of 2c9b307 took 85.5 minutes on 8 threads and ended as below, with every
one of the project's own checks and the view check passing; the release run
`signoff run signoff/tgen.toml -j 8 --release` that followed in the same
checkout (no figure had moved, so no record run) ended the same way in 10
minutes.

    SIGNOFF PASS tgen: 30 passed; not applicable: frozen, rebuilt, levels, faults

lock passed, since the checkout had the locked files beside it. The release
run's drc ran without the kit's extra rules and without density, as the
command does for a release of over 10,000 cells; the make run's drc ran
the extra rules and passed, still without density. Every figure equals
release 1.0's.

What 1.1 changed:

* Timing views: a late and an early Liberty model for each mode and corner,
  written by the project from flat timing of the final netlist with
  sign-off's derates (flow/views_liberty.tcl), in place of OpenSTA's model
  writer, which ignored derates and served hold with the setup
  clock-to-output. A chip loads the late model for setup and the early one
  for hold (doc/integration.rst, section 8).
* Hand-off SDC: one for each mode and corner, plain SDC, with each budget
  counted from the register clock arrival that sign-off counts it from
  (flow/views_sdc.tcl).
* View check: every port, bit by bit, in each mode and corner, against flat
  sign-off timing, through the views and through the hand-off SDC
  (runs/r17_port_comparison.rst). In r17 the views read within 1 ps of flat
  sign-off timing at every port, and the hand-off SDC within 0.1 ps; the 1.0
  views fail the same check, optimistic by up to 1.86 ns at hold on data
  ports and 11.7 ns at setup on rst_core_n (shift mode).

Commits after 2c9b307 up to release 1.2 added records, documents and a
Makefile comment only.

## Release 1.0

Release 1.0 of tgen is design commit ac6a651, built and judged in run r16
(runs/r16_release.rst). It is signed off: the release run, `make signoff
SIGNOFF_FLAGS=--release` after a run of its own had written
runs/signoff.csv, ended as follows, and every one of the project's own checks and
the view check passed.

    SIGNOFF PASS tgen: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

lock is not applicable in a clone without the locked files beside it. The
drc check ran without the kit's extra rules and without density, as the
command does for a release of over 10,000 cells. Its timing views were
optimistic against flat timing (about 1.1 ns of output hold at the slow
corner), which release 1.1 corrects.

## Targets

The targets below come from run r25 (release 1.4). Releases 1.5 and 1.6
keep every target, and their own figures are given in their sections
above. Where the grades differ, the figure at 133.3 MHz (tgen) comes first
and that at 150 MHz (tgen_150) second.

| Target | Specification | Measured in r25 | Source |
|---|---|---|---|
| clk_core period, slow corner with OCV | 7.5 ns and 6.667 ns, setup WNS >= 0 | +0.841 ns, +0.033 ns | signoff slack |
| Hold, both modes, every corner | >= 0 | +0.023 ns (fast corner), both grades | signoff slack |
| Frame interval, sustained run | at most 680 cycles | 680 cycles at both periods | signoff bench |
| Bit-exact output against the model | every run | every run, RTL and final netlist (14 cases in 12 runs), at both periods | signoff bench, gatesim |
| Coverage (lines, branches) | 90%, 90% | 95.6%, 91.9% | signoff coverage |
| Mutants caught (all, control) | 85%, 70% | 100%, 100% | signoff mutants |
| Register-block faults | each fails a check | 6 of 6 fail the bench | signoff faults |
| Cells | about 50,000 (limit 96,000) | 50,098 logic cells, 60,601 placed | signoff size, placement |
| Outline | 1.4:1, fixed at RTL freeze | 1667.04 x 1190.70 um, 1,984,944.5 um2 | signoff goals |
| Starting utilization | 54% | 53.8% | floorplan and scan target check |
| Keep-out, north-east | side H/5 | 238.14 um, no cell, no Metal1-5 shape | floorplan and scan target check |
| Scan | 8 balanced chains | 8 chains of 426 and 427 flip-flops, shifted intact | scan shift simulation |
| Power, workload | at most 49.6 mW at 133.3 MHz, 55.8 mW at 150 MHz | 48.03 mW, 54.02 mW (47.48 mW in release 1.3) | signoff power and goals |
| clk_core register spread, late to late, slow | at most 0.30 ns | 0.193 ns (early to late 0.368 ns) | make clock-spread |
| clk_core mean late register insertion, slow | at most 1.958 ns | 1.928 ns | make clock-spread |
| SRAM clock leads, slow | X, Y 0.05 to 0.20 ns; TC0, TC1, tail 0.10 to 0.30 ns | 0.104 to 0.200 ns; 0.169 to 0.249 ns | make clock-spread |
| SRAM reads per frame | X, Y at most 1 above writes; TC0, TC1, tail at most 65 | 0.0 above writes; 64 | make sram-reads |
| Insertion delay, clk_cfg minus clk_core | within the 150 ps pin allowance | -0.030 ns slow, -0.002 ns fast | clock report |
| SRAM clock ahead of its capture registers | lead >= 0 | +0.104 to +0.249 ns slow, +0.041 to +0.109 ns fast | clock report |
| Tie cells | shared among nearby pins | 1,700, every tied pin at its constant | tie check |
| Routing | no violation | 0 router violations, 0 antenna violations | signoff routing, antenna |
| DRC, LVS | clean | 0 violations, LVS clean (SRAM as black box) | signoff drc, lvs |
| Static IR drop | at most 3% | 0.15% (1.76 mV), 0.16% (1.98 mV) | signoff ir |
| Electrical limits | none over | none over | signoff electrical |
| RTL against the final netlist | proved or matched | matched; 36 of 12,282 points rest on random cycles | signoff rtl |
| Hand-off views | within 5 ps of flat sign-off timing at every port, bit by bit | all passed, both grades | view check |
| Recorded figures | within 2% of runs/signoff.csv | 16 of 16 items within 2% in each configuration | signoff record |

The design holds about 50,000 logic cells (50,098 in r25), against the
32,000 that the plan first estimated: three Booth multiplies in each of two
butterfly lanes and the window and scale multiplies dominate. The locked
limits now plan about 50,000, with a ceiling of 96,000.

## Closed and open

Closed since the first full run (r13): setup and hold in both modes at every
corner, the SRAM input slews and output loads, the comparison of the final
netlist with the RTL, the recorded figures (runs/signoff.csv), the flow's
timing against sign-off (within 3 ps, runs/r13_correlation.rst), the
post-route repair as a flow stage, the placement of cells beside the rotated
SRAMs, shared tie cells, the insertion delays of the two clocks within the
pin allowance, the hand-off views with their check, the AXI collision and
configuration-reset bench cases, (release 1.1) timing views and a
hand-off SDC that agree with flat sign-off timing at every port, and
(release 1.2) AXI responses held back by the master, with resets while they
wait, and (release 1.3) a clock tree sized to its loads with its branches
balanced, and no SRAM read whose data is replaced by zero, and (release
1.4) the 150 MHz grade on the same layout, with the SRAM clock leads held
in their windows after routing. Release 1.4's review covered the balance
after routing as planned for the grade (the branch pads, the SRAM lead
stages and the clk_cfg chain), not the pad removal on failing launch paths
that was added to flow/clock_balance.tcl in run r24. That removal, the
removal of rebuffer chains and the clock-driver slew sizing were reviewed
with release 1.5 (doc/design_review.rst, section 4).

Open, and listed where they are measured:

* The view check times the ports with sign-off's drivers and its 25 fF
  output load. The models' constraints are scalars taken at the input
  transition of sign-off's driver, and the clock-to-output tables hold seven
  loads, so a chip's driver or load away from those is covered only as far as
  the tables carry it (doc/integration.rst, section 8.3).
* In func the resets' setup arcs are written for sign-off's set_max_delay of
  one core period (7.5 ns, or 6.667 ns at 150 MHz) at the pin; a chip's STA
  that times those pins against the clock instead reads rst_cfg_n 7.06 ns
  optimistic at 133.3 MHz (doc/integration.rst, section 8.4).
* The models count from a clock pin driven into its lumped pin capacitance.
  clk_core's port net holds 99 fF of wire and pins in release 1.4 (104 fF
  in release 1.3, 93 fF before), so a chip's clock driver sees that much
  load at the pin.
* The sine window's hop-rate ripple of 2.97 dB (review finding R3) is a
  property of the specified window that the chip sees.
* The macro's TopMetal1 supply straps cross the monitor keep-out, which is
  free on the device layers and Metal1 to Metal5.
* u_x0's SRAM nets lie a median 388 um from their pins after placement, and
  lane 1 spreads east of u_y1 (runs/r15_closure.rst).
* The bench changes bready and rready only at clk_cfg edges, and holds no
  B response through a core reset (doc/verification.rst, section 5).
* The power check evaluates the SRAMs' access energy from independent pin
  duties, although A_REN is the inverse of A_WEN. With the measured read and
  write counts the SRAM clock pins of release 1.4 take 4.0 mW more at
  133.3 MHz and 4.5 mW more at 150 MHz, so its workload power would be
  about 52.0 and 58.5 mW, above both bars (49.6 and 55.8 mW), as release
  1.3's was about 51.5 mW. This is an estimate from the typical Liberty and
  the activity file; the power check was not run with the states joined
  (runs/r25_release.rst, section 4.4).
* The clock tree is balanced at the slow corner only. Its pads scale by more
  than buffers between the corners, and the flow's hold repair covers what
  that leaves at the fast corner (review finding R13-2).
* Two findings of release 1.5's review are left as they are: clock drivers
  over the slew limit that the sizing cannot size (clock gates, delay cells,
  sg13g2_buf_16) are only counted, and the launch guard removes a pad
  without asking for hold, leaving that to the hold repair of the same
  round (R15-3 and R15-4, doc/design_review.rst, section 4). Sign-off
  judges both results.
* Release 1.5's two changes after its review were reviewed with release
  1.6 (doc/design_review.rst, section 5). Three minor findings stay, since
  release 1.6 keeps the base: 12 of the 34 kept late-carry nets in each
  adder drive nothing and 180 cells (1,437 um2) feed only them (L1); the
  1.92 ns cap leaves 1 to 7 ps under the 1.958 ns insertion bar if the
  post-route balance reaches its target (C1); and a branch above the cap is
  neither bounded nor reported (C2). A rebuild of the base must take them up.
* The spare check reads the list of spares in use for the fix's database.
  The floorplan and scan check and the chain count read the placed base,
  which the fix does not change, and need no list while no spare flip-flop
  is used (review finding R15-10).
* Release 1.5's database of run r28 was not kept and its hash not recorded
  then. The hash in eco/base.sha256 is that of a rebuild of 6f3bfd0 with
  the recorded tools (run r29), whose unit picture equals r28's byte for
  byte.
* The fix's wires reach cell pins through Via1, so the Metal1 mask changes
  by via landing pads (0.028 um2 in 5 shapes); the XOR lists Metal1 for
  review rather than failing it (doc/integration.rst, section 10.2).
* The new paths from s_axi_wstrb[0] are the shortest AXI input paths for
  hold (+0.100 ns at the fast corner before routing, placement estimates);
  the group has no delay cell, so a hold miss there could be mended only by
  a longer route (review finding F3). Sign-off's hold after routing is the
  worst of the design, +0.023 ns, elsewhere.
* No bench case writes a counter while the core is down under the new rule;
  the unit bench and a model test cover it (doc/verification.rst, section
  11).
* spare_g44, beside the keep-out, has no clock leaf with room for a spare
  flip-flop within 200 um in the candidate (the spare check's list); a fix
  there must take a register spare from a neighbouring group.
* The locked bench drains the DAC side in clk_core cycles, so its 24 MS/s
  buffer case (review finding DR7) runs at 133.3 MHz only and is unchecked
  at 150 MHz (doc/verification.rst, section 1.4).
* Placement estimates read the tree's spread 0.27 ns narrower than sign-off's
  extraction in run r19, which the balance after routing corrects. A tree
  change must therefore be judged after routing, not at the tree stage
  (runs/r19_clock_tree.rst).
* Recovery candidates of the release 1.1 breakdown not taken: gating
  u_ifft's 175 ungated registers (about 0.23 mW, which would stop the
  word-valid bits and the output selects, review finding P6) and shorter
  SRAM-facing nets (runs/r17_breakdown.rst, section 6).

## Hand-off views

`make views TGEN_CONFIG=CONFIG` builds the views below for one grade into
build/views/CONFIG/ from the final database in about two minutes on 8
threads, and `make check-views TGEN_CONFIG=CONFIG` checks them; CONFIG is
tgen (133.3 MHz, the default) or tgen_150 (150 MHz), and `make signoff`
runs both for both grades. The GDS, LEF, netlist and SPEF are the same for
both grades; the timing files differ. None is committed.
doc/integration.rst says how the chip places, connects, times and tests the
macro with them. MODE is func or shift, CORNER slow (1.08 V, 125 C) or fast
(1.32 V, -40 C).

| View | File | Contents |
|---|---|---|
| GDS | tgen.gds | layout, with the kit's SRAM layout merged |
| LEF | tgen.lef | pins on the floorplan's sides, TopMetal1 supply pins, Metal1 to Metal5 blocked except the keep-out |
| Liberty, late | tgen_MODE_CORNER_late.lib | the maximum library of the corner: late clock-to-output, setup and hold constraints, with sign-off's derates |
| Liberty, early | tgen_MODE_CORNER_early.lib | the minimum library of the corner: early clock-to-output, the same constraints |
| Clock insertion | tgen_MODE_CORNER_clocks.txt | register insertion delays, early and late, and the register the budgets count from |
| SDC | tgen_handoff_MODE_CORNER.sdc | clocks and port budgets of the mode, counted as sign-off counts them, plain SDC |
| Netlist | tgen.v | final gate-level Verilog |
| SPEF | tgen_slow.spef, tgen_fast.spef | max RC at the slow corner, min RC at the fast one |

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | specification: function, number formats, frame schedule, IFFT layout, registers, resets, floorplan, placement and repair, clocking |
| doc/interface.rst | behaviour at the ports and registers, with the outcome wherever requests meet |
| doc/design_review.rst | review findings, fixes and the runs that cover them |
| doc/verification.rst | testbench, case files, runs, mutants and the project's own checks |
| doc/integration.rst | what the chip must provide, and the hand-off views |
| runs/ | table of runs and a record of each run that decided something |

## Tools

The project needs the tools of the `chip` machine image: Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts with the ihp-sg13g2 platform,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff`
command, which is the project's sign-off. Only its SIGNOFF PASS counts as
signed off. `make deps` installs pytest from PyPI.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, case check, unit tests, `signoff run --only lock,design,bench,coverage,mutants,faults`, the bench at 150 MHz (`make function-150`), the same for the patched copy and both ECO configurations (`eco-model-test`, `eco-cases-check`, `eco-unit`, `function-eco-mutants`, `function-150-eco`), the flow through placement with its checks, the floorplan and scan target check, the spare check on the placed base and `signoff run --early` on the placed database; 17 steps in 899 s on a clean clone of fa837d8 |
| `make place` | synthesis, floorplan and placement into build/flow |
| `make cts`, `make route`, `make eco`, `make final` | the later flow stages, each redone when the content of its inputs changed; `eco` is the post-route repair at sign-off's extraction |
| `make signoff` | full rebuild to GDS of release 1.5's base, the counter clear fix on it (`make eco-fix`) and the copy's synthesis, then sign-off of the release's configurations (TGEN_RELEASE=eco, the default: signoff/tgen_eco.toml and signoff/tgen_150_eco.toml; TGEN_RELEASE=base: signoff/tgen.toml and signoff/tgen_150.toml) on the one final database, each in build/signoff/CONFIG, the project's own checks (the base hash and the layer XOR included) and each grade's hand-off views and view check; `SIGNOFF_FLAGS=--release` applies the release bars, and `SIGNOFF_FLAGS=--record` renews runs/signoff.csv, one configuration after the other (the command refuses both flags in one run); `TGEN_GRADE=133 TGEN_RELEASE=base` builds release 1.3's closure in build/grade_133 and judges it with signoff/tgen.toml alone, since the fix's base is the 150 MHz build |
| `make eco-fix`, `make eco-picture` | the counter clear fix on release 1.5's routed database into the flow variant eco, and the picture of its new wires |
| `make eco-copy`, `make eco-synth` | the patched copy under build/eco/src, and its synthesis by the flow's synthesis stage |
| `make eco-base`, `make mask-diff`, `make spare-cells` | the base's hash, the layer XOR of the two GDS files, and the spare check with the list of spares in use; `make eco-base-negative`, `make mask-diff-negative` and `make spare-cells-in-use-negative` show each failing on a bad input |
| `make views`, `make check-views` | the hand-off views and their check, from the release's final database |
| `make scan-shift`, `make xcheck`, `make check-floorplan`, `make check-ties`, `make clock-report` | the project's own checks of the layout |
| `make clock-spread`, `make sram-reads` | clk_core's register spread, insertion and SRAM clock leads, and the SRAM reads per frame, of one configuration's sign-off run (`TGEN_CONFIG`, default tgen); `CLOCK_SINKS=FILE` also writes the sinks for scripts/clock_picture.py |
| `make unit-picture` | the placement coloured by unit, of any database |
| `make breakdown`, `make resized-cells` | power by part, cells by kind, clk_core branches, hold buffers and SRAM accesses of a signed-off build at one configuration's power run (`BREAKDOWN_FROM`, default build; `TGEN_CONFIG`, default tgen), and the logic cells that the flow resized after synthesis |
| `make cases` | regenerates tests/cases from the reference model |

build/ is a link to a folder under /var/cache, made by hand and not committed.
