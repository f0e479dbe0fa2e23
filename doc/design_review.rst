..
   ============================================================================
   design_review.rst
   Design review findings and their cover
   ============================================================================

====================
tgen design review
====================

1 Findings
==========

The plan was reviewed against the requirements alone before design work, and
again later by reading the plan. The floorplan change of run r09 (upright
SRAM strips) was reviewed in the same way, against the requirements and the
plan's sections 5, 10 and 11 alone (R4, R5). Each finding below gives the failing case,
its severity, the fix now in the specification and the test or run that
covers it. Runs are those of the verification plan (section 2).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR1
     - The coefficient took the phase at m = 0, where the window is zero. A
       tone at 10.3 bins chirping by 0.01 bin per frame gave two overlapping
       frames about pi apart at the window's crossing point, and the output
       fell to 0.009 of its amplitude.
     - serious
     - The coefficient's phase is the phase at the window's centre,
       phase(n+1) - k 2^31 (specification, 3.3).
     - model check of amplitude and phase against the ideal tone, run chirp
   * - DR2
     - Bins k and k + 128 share one IFFT word and the X and Y bit masks are
       tied high. Tone 0 in bin 10 and tone 1 in bin 138 in a row: tone 1
       reads the word before tone 0's write lands, so tone 0 vanishes.
     - serious
     - The placer compares memory words with every write in flight and merges
       into the pending word (specification, 9).
     - run placer (k, k + 128 in a row; k, k + 128, k; one bin not in a row)
   * - DR3
     - Three-multiply pre-sums reach 17 bits, and an unsigned Q8.8 scale of
       0xC000 read as 16-bit signed becomes -64.
     - serious
     - A 17 x 16 multiplier serves every product (specification, 3.1).
     - run fullscale (45-degree twiddle at full scale, scales 0x8000, 0xC000,
       0xFFFF), at the MULTS in use
   * - DR4
     - With lanes bound to butterflies, half of each lane's words in passes 2
       to 7 come from the bank across the stack, with no stage to spend on
       the distance.
     - serious
     - Lanes are bound to banks, the quarter turn of the last pass is applied
       in the twiddle register beside each lane, the write crossbar stays
       (specification, 5).
     - model's exhaustive layout check, placed timing of the read paths
   * - DR5
     - Counters held by the stall lose a clear when dac_ready is low for both
       clk_core edges of the clear, and two triggers in a row during a stall
       drop one without counting it.
     - serious
     - The counters and their clear are not held by the stall
       (specification, 4.1).
     - run counters
   * - DR6
     - A crossing closed with 50 ps of hold uncertainty fails by any skew
       between the clk_core and clk_cfg pins beyond that, and the timing views
       do not show it to the chip.
     - serious
     - The pins may differ by 150 ps in either order. The crossings are closed
       with that added to the uncertainty between the clocks, and the
       integration notes require it.
     - sign-off SDC, timing report of the crossings at both corners in runs/
   * - DR7
     - Output leaves in 128-sample bursts. A DAC side that accepts only at its
       average 24 MS/s stretches the frame to about 1,263 cycles.
     - serious
     - The integration notes require a DAC side that takes a burst at one
       sample a cycle (at least 105 entries) and a dac_ready that does not
       wait for dac_valid.
     - run dac24 (DAC side at 24 MS/s, triggers at its frame rate, no
       underrun)
   * - DR8
     - With the tone pass after the last pass's reads, the last placement
       write landed in the last output cycle, with no room for a register.
     - minor
     - The tone pass starts so that the placer's first access follows the
       last pass's last read of the set, and the placer's read-modify-write
       spans at most six cycles (specification, 4.2).
     - run workload (frame_cycles)
   * - DR9
     - A five-edge lane gave 68-cycle passes and 672-cycle frames with four
       multiplies.
     - minor
     - Every pass takes 69 cycles in both forms, with the spare register on
       the write crossbar for four multiplies (specification, 9).
     - run workload (frame_cycles = 680)
   * - DR10
     - Tone 63's write-back landed after the pass was counted idle and
       overwrote a queued update to that tone.
     - minor
     - The tone pass ends with its last write-back, and updates drain only
       from f = 130 (specification, 4.3).
     - run boundary
   * - DR11
     - rst_cfg_n falling near the clk_core edge that samples OUTPUT_SCALE can
       capture a mix of old and reset bits for a whole output phase.
     - minor
     - rst_cfg_n is synchronized at assertion and release and applied
       synchronously to every register of its domain (specification, 7).
     - runs reset_core and reset_cfg
   * - DR12
     - "Tones fall silent from the next boundary" is wrong at the DAC port, a
       trigger in the consuming cycle was dropped, and an idle block with a
       steady stream of updates could delay a frame.
     - minor
     - The specification gives the first silenced sample, a trigger in the
       consuming cycle becomes pending, and tone_ready falls as soon as a
       trigger is pending while idle (specification, 4.3 and 7).
     - runs boundary, reset_cfg
   * - R1
     - The block is idle with dac_ready low. Four updates fill the queue and a
       trigger follows. When dac_ready returns the tone pass started at once,
       so the accepted updates took effect one frame late.
     - serious
     - A boundary needs an empty update queue, so a frame from a late trigger
       waits for the queue to drain, at most four advancing cycles
       (specification, 4.3).
     - run idle_start
   * - R2
     - Only registers whose outputs cross domains had a synchronous reset,
       while the AXI write control that feeds them was cleared
       asynchronously. A reset just before a clk_cfg edge during a mask write
       could load some mask bits and not others, and the next boundary would
       sample a mask that was never set.
     - serious
     - Each reset is synchronized at assertion as well as release, and every
       register with a reset takes it synchronously, including the whole AXI
       write path, except the butterfly lanes' valid bits, which the
       synchronizer's output clears asynchronously because their clock is
       gated off in reset (specification, 7).
     - run reset_cfg, recovery and setup timing of the reset nets
   * - R3
     - A steady tone on a bin ripples by 2.97 dB at the 128-sample hop rate,
       measured with the reference model, because the sine window is applied
       once and w[m] + w[m + 128] runs from 1.0 to 1.414. A tone half a bin
       from its bin loses up to 3 dB midway between window centres.
     - open
     - None in this revision, since the requirements name a fixed sine
       window. A window whose overlapping halves sum to a constant (sine
       squared) would remove the ripple and is raised for decision.
     - model check of fidelity (tolerances stated in the model's notes)
   * - R4
     - In each column the strip facing east (R90) and the strip facing west
       (R270) store their bits in opposite directions. Bit 0 of A_DOUT of X0
       lies 10.75 um from the south end and that of Y0 773.73 um from it, so
       the two sources of one operand bit are up to 1,108 um apart, about
       415 um on average.
     - minor
     - West-facing strips are placed MXR90, so that bit 0 of every memory
       lies at the south end (specification, 10.2).
     - floorplan and scan target script (orientation and pin side of each
       strip), run r09
   * - R5
     - The outline table stated one margin of 10.08 um and a utilization of
       53.7%, while the die is 1190.70 um tall with 11.34 um margins north
       and south and the script gives 54.2%. The 1.4 ratio holds for the die,
       not the core.
     - minor
     - The outline section states both margins, the ratio of the die and
       54.2% (specification, 10.1).
     - floorplan and scan target script (outline and utilization)

2 Release 1.3 review
====================

Release 1.3 changes the clock tree and gates the memory enable of reads
whose data is replaced by zero. Its plan was read against the requirements,
the release 1.1 breakdown and the released scripts before work on it began
(P1 to P7). The clock-tree plan of the specification (section 11.2) and the
enable change (section 4.4) were then reviewed by a reviewer with no part in
them, against the requirements and the specification alone, who worked
concrete cases through both (R13-1 to R13-9). That review ran while the
first candidate of run r19 was built, and its fixes went into the second.
The findings are listed below, with the reviewer's severity (serious,
moderate or minor).

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - P1
     - A bar of 272 reads a bank ignores the placer's share, which differs
       between banks (X0 writes 273.3 words a frame, X1 270.6), so a
       correctly gated X0 would fail it.
     - serious
     - An X or Y bank may read at most one word a frame more than it
       writes, and TC0, TC1 and the tail at most 65 (specification, 11.3).
     - make sram-reads, seen failing on run r18's build
   * - P2
     - Early arrivals are 0.95 and late 1.05 of nominal, so a tree without
       skew spreads about a tenth of its insertion early to late (0.187 ns
       at 1.958 ns), and single branches of release 1.2 already span 0.35 to
       0.39 ns.
     - serious
     - The spread bar is late to late (0.30 ns), with the mean insertion
       capped at release 1.2's 1.958 ns. Early to late is reported.
     - make clock-spread
   * - P3
     - The candidates of the release 1.1 breakdown give about 3 mW as the
       power check counts them, against the 5.57 mW needed.
     - serious
     - Leaf and trunk sizing is the main lever, and the clock network is
       estimated at the tree stage before routing (specification, 11.3).
     - run r19 estimates, the power goal of the sign-off configuration
   * - P4
     - The record allows 2%, so a clean sign-off of a design 10% lower in
       power fails the record check against release 1.2's figures.
     - serious
     - The record is renewed on the candidate build and committed with the
       design as the release commit, which is then signed off from a clean
       checkout.
     - release record of release 1.3
   * - P5
     - A missed power goal under a key without a colon still fails, and a
       release run accepts nothing open.
     - minor
     - A power miss is listed as tgen:goals:power_mw and a spread miss
       under the own check's key. The verdict is then open and no release
       run is made.
     - README, pending list
   * - P6
     - Gating the 175 ungated registers of u_ifft with the lane enable
       stops the word-valid bits, the output selects and the synchronous
       reset, which need edges while the lanes are idle.
     - serious
     - Not taken.
     - none needed, the testbench would fail it
   * - P7
     - A power window that starts after the clearing cycles moves the
       average by about 0.34 mW without a design change.
     - minor
     - No power window or workload setting is added, and the record gives
       the workload time beside release 1.2's.
     - sign-off configuration, release record
   * - R13-1
     - The pads come in steps of 0.13 to 0.60 ns. Taking the pad nearest
       the gap sends a branch 0.47 ns early to 0.13 ns late, and one 41 to
       64 ps early to up to 89 ps late, so the branch means alone span
       0.17 ns.
     - serious
     - Each round takes the longest pad that passes the target by no more
       than 65 ps, the next round closes the rest, and the spread budget is
       stated (specification, 11.2).
     - make clock-spread, run r19
   * - R13-2
     - Balance is done at the slow corner. At the fast corner a padded
       branch arrives later than the unpadded latest one, since delay cells
       scale by more than buffers, and hold paths from late into padded
       branches, scan shift paths among them, lose the difference.
     - moderate
     - None in the tree. The flow repairs hold at both corners, and the
       number of hold buffers is reported.
     - sign-off timing at the fast corner, release breakdown (hold buffers)
   * - R13-3
     - The leaves are sized against the 150 ps slew limit at the typical
       corner, while sign-off checks slews at the slow and fast corners.
     - moderate
     - The specification states the corner of the limit and the slow-corner
       slew of the same loads (up to 150 ps), which lies within the Liberty
       limits.
     - sign-off slew checks
   * - R13-4
     - Lifting a gate makes its clock earlier by a buffer delay, which comes
       off the setup of its enable path, and that path carries the stall.
     - moderate
     - None in the plan. The gate's enable is timed as a clock-gating check
       with no exception, and the flow repairs it after the tree.
     - sign-off setup timing
   * - R13-5
     - The SRAM clock lead had only a lower bound. Once the tree builder's
       delay buffers are gone the SRAMs hang near the root and lead their
       capture registers by up to 0.95 ns, which comes off the setup of
       every SRAM input, the gated enable among them.
     - moderate
     - A lead above 0.30 ns gets buffer stages at the SRAM clock pin until
       it lies in the window of 0.10 to 0.30 ns (specification, 11.2).
     - clock report (SRAM lead), sign-off setup timing
   * - R13-6
     - The power target was not derived from figures in the specification.
     - moderate
     - The specification gives release 1.2's clock power, the expected
       saving of the read gating and the tree estimate (section 11.3).
     - sign-off power check
   * - R13-7
     - The enable change left unstated at which edge a valid bit is set and
       whether forwarded data wins over the zero select. With the bit set
       one edge late, the third of three tones in one word would read a
       zeroed word and lose the first.
     - minor
     - The bit is set at the edge that writes the word, forwarded data
       replaces the read data, and the map, selects and enable hold with the
       stall (specification, 4.4). The design already did so.
     - runs placer and stalls, unit testbench of tgen_ifft
   * - R13-8
     - The tree plan gave the core as 1,500 x 1,070 um, against 1646.88 x
       1168.02 um in the outline section.
     - minor
     - Corrected.
     - none needed
   * - R13-9
     - The tree plan counted 39 gates but assigned the gated registers to
       38.
     - minor
     - Corrected: all 39 gates are on clk_core, with 2,951 registers behind
       them.
     - none needed

The reviewer also worked the gated read through a stall before, in and
after the cycle of the read, a core reset in mid-frame with the first frame
after it, and two tones in one word in consecutive slots, and found each
sound. The clk_cfg match and scan shift with the gates were found sound as
well.

Step 8 of the tree plan (balance after routing, specification 11.2) was
added after this review, when sign-off's extraction of the first routed
candidate showed a spread of 0.434 ns (run r19). It repeats step 6 on
extracted parasitics, and the release 1.4 review (section 3) covers it.

3 Release 1.4 review
====================

Release 1.4 adds a 150 MHz grade of the same layout. Its plan was read
against the requirements, the release 1.3 specification, constraints, flow
and records, and the SRAM's slow Liberty before it was issued (G1 to G5 and
four minor items, M1 to M4). The grade's plan in the specification (section
12) and the balance after routing (flow/clock_balance.tcl with the pad
procedures it reads) were then reviewed before any build of the grade by a
reviewer with no part in them, against the requirements, the specification,
the limits of both grades and those scripts alone (R14-1 to R14-7).

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - G1
     - With the default build kept at release 1.3 until the grade passed, a
       clean sign-off of the release commit rebuilds the 1.3 layout, which
       reads about -0.60 ns at 150 MHz, and flipping the default afterwards
       makes a commit that was never signed off.
     - serious
     - The release commit itself makes the grade's closure the default
       build, and the record is made on that commit's default build. In the
       fallback the default stays release 1.3's, and the two configurations
       are stated to judge different layouts.
     - release record of release 1.4
   * - G2
     - SRAM clock leads priced on the address and data-in slack alone fail
       at A_MEN first, since the slow Liberty asks about 1 ns more setup at
       the enables and the enable carries the word-valid lookup.
     - serious
     - Enables and the stall form their own path class, and each SRAM's
       lead window comes from the worst slack over all of its inputs
       (specification, 12.2 and 12.4).
     - run r21, sign-off setup
   * - G3
     - On one layout the 49.6 mW bar at 133.3 MHz and 55.8 mW at 150 MHz are
       nearly one bar, release 1.3 sits 2.1 mW under it, and nothing priced
       the stages that the grade adds.
     - serious
     - The 2.1 mW is the grade's stated allowance, estimated at the tree
       stage before routing, and losing a 133.3 MHz target counts as a grade
       miss (specification, 12.7 and 12.8).
     - tree-stage estimate, both power checks
   * - G4
     - Port budgets scaled with the period shift 0.33 to 0.67 ns onto the
       sequencer, the DAC interface and the AXI master, and hide about
       0.4 ns of the grade's port problem.
     - serious
     - The budgets stay in nanoseconds, and port paths are a class of
       their own (specification, 12.1 and 12.2).
     - sign-off timing of tgen_150
   * - G5
     - The bench's drain of 72 samples in 400 cycles is 27 MS/s at 150 MHz,
       so its 24 MS/s case does not cover DR7 at the grade, and the DAC-side
       figures were those of 133.3 MHz.
     - serious
     - Both grades' DAC-side figures are given (specification, 12.1). The
       drain is a constant of the locked testbench, so the case is listed as
       unchecked at 150 MHz.
     - verification plan
   * - M1
     - Sign-off's mutant check uses the locked testbench alone, so a new
       survivor cannot be caught by an extra test.
     - minor
     - A new survivor is listed with its reason in the verification plan.
     - mutant check of both configurations
   * - M2
     - Two configurations writing one output folder, and own checks reading
       the wrong one.
     - minor
     - Each configuration runs with its own folder, and each own check reads
       its configuration's run.
     - make signoff
   * - M3
     - Once the grade's limits are locked, a clean checkout of release 1.3
       fails the lock check.
     - minor
     - The README states it. Release 1.3's verdict stands.
     - README
   * - M4
     - The timing views differ by grade (the func reset arcs do).
     - minor
     - Only the GDS, netlist and LEF are shared, and each grade has its own
       views and hand-off SDC.
     - make views, make check-views of each configuration
   * - R14-1
     - The balance after routing never times an SRAM. Its pads delay only
       registers, so a lead set to 0.20 ns at the tree can end near 0.58 ns
       (release 1.3 ended at 0.32 to 0.54 ns), which puts X0 A_MEN back at
       -0.202 ns at 150 MHz.
     - serious
     - After the branch pads, each SRAM's lead is measured again on the
       extraction and gets sg13g2_buf_4 stages until it lies in its window,
       and a stage that takes a lead below its window is removed
       (specification, 12.4). A lead left below its window is not raised,
       and the own check fails it rather than the flow stopping.
     - make clock-spread with the grade's windows, seen failing on run r20
   * - R14-2
     - The lead is taken against the capture registers, while input hold
       depends on the launching ones. About 292 X and Y inputs lose 0.12 to
       0.49 ns of hold slack at the lower leads, the hold cells were not
       counted, and the fast-corner bound of 0.03 ns was dropped.
     - minor
     - The fast-corner bound stays at the tree. Hold repair at the tree
       buffers the inputs, the tree-stage estimate counts those cells and
       their power, and sign-off's hold check judges the inputs at both
       corners.
     - tree-stage estimate, sign-off hold
   * - R14-3
     - The clk_cfg chain step after routing could only remove stages, while
       the branch pads before it raise clk_core's insertion, so clk_cfg
       could be left early with nothing done.
     - minor
     - Stages of the chain's own cell are added at the pin while the larger
       mismatch falls (specification, 12.7).
     - make clock-report
   * - R14-4
     - The balance after routing leaves gaps of up to 65 ps, so branch
       means lie within 0.13 ns rather than 0.11 ns. It does not resize late
       leaves or check the insertion cap, and in run r19 the target was
       34 ps under the cap.
     - minor
     - The budget is corrected in the specification (12.7). The spread and
       the insertion cap are judged on sign-off's extraction by the own
       check.
     - make clock-spread
   * - R14-5
     - The 49.6 mW bar is not among the locked limits of the 133.3 MHz
       design, and the 150 MHz bar lets the 133.3 MHz power exceed it by a
       ninth of the leakage.
     - minor
     - The bar is a goal of the 133.3 MHz sign-off configuration, so every
       sign-off of that configuration judges it.
     - power goal of signoff/tgen.toml
   * - R14-6
     - In the fallback the grade's views would describe another netlist
       than the GDS that ships, and the grade's misses would leave the
       133.3 MHz design without a pass.
     - minor
     - In the fallback the release's make signoff runs the 133.3 MHz
       configuration alone, and the grade's build and views are not handed
       off (specification, 12.8).
     - README
   * - R14-7
     - Setup at 133.3 MHz is looser than at 150 MHz by only 0.39 ns on the
       scan chain ends, not 0.78 ns, and the rule of half the period was
       cited from a section that does not state it.
     - minor
     - Corrected (specification, 12.1 and 12.6).
     - none needed

The reviewer recomputed and found sound the uncertainties (0.200 and
0.400 ns), the port share (0.808 ns), the crossing margin (0.783 ns), the
output rates (25.10 and 28.24 MS/s), the DAC buffers (105 and 108 entries),
the trigger intervals (711.11 and 800 cycles at 5.333 us), the power scaling,
the sum of the failing endpoints, the expected slack of each fix and the
frame schedule (680 cycles). The reads keep +0.564 ns at the bottom of the X
and Y windows (Y1), not the +0.7 ns first stated, which the specification
now gives.

Three steps of the post-route repair were added while the grade was built,
after this review: removing chains of four or more rebuffer cells, sizing
up clock drivers whose registers see more than 0.22 ns of slew at the slow
corner (run r23), and taking out a balance pad that leaves a launch path
under the repair's setup margin (run r24). They were not reviewed. Sign-off
of both grades (run r25) and the clock-spread check judge their result,
not the steps themselves.

4 Release 1.5 review
====================

Release 1.5 puts spare cells into the base layers (specification, section
13). Its plan was read against the requirements, the release 1.4
specification, flow scripts and figures, the kit's Liberty and LEF and the
sign-off command's notes before it was issued (S1 to S5 and four minor
items, M5-1 to M5-4). Before the build, the spare section of the
specification, the spare scripts and the exclusions by name, together with
the three post-route steps that release 1.4 added after its review, were
worked through case by case by a reviewer with no part in them, on release
1.4's build and on a placed database with one trial group (R15-1 to R15-12).

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - Scan stitching collects every sg13g2_sdf* after global placement. A
       spare flip-flop's clock walk ends at a tie cell and stops the step,
       and once skipped, the floorplan and scan check counts it as a
       flip-flop missing from the chains.
     - serious
     - The groups are created after stitching, and every step and check
       that selects by master leaves ``spare_*`` out by name. A fix stitches
       a spare flip-flop in metal (specification, 13.3 and 13.4).
     - floorplan and scan check, scan shift simulation on the spare build
   * - S2
     - Tie sharing skips only do-not-touch ties and nets, so it would
       regroup the spare inputs with function pins and move the spare ties.
     - serious
     - The ties, gates and tie nets of a group are do-not-touch, the
       flip-flops are not (ODB-0370) and are skipped by name.
     - spare check: every input on a tie of its own group, every spare fixed
   * - S3
     - Group area, count and reach did not add up, and counting reach to a
       group's farthest cell needed 58 groups, over the plan's 2%.
     - serious
     - Reach is counted to a group's centre, the grid is laid out region by
       region, and the bar is 2.5% of the cell area.
     - spare check: reach and area figures
   * - S4
     - A register joined to the nearest leaf may sit on another clock gate
       and advance while the stall holds its neighbours, a leaf may already
       drive eight sinks, and one multiplexer a group holds one register
       with an enable.
     - serious
     - A fix joins a leaf of its registers' own gate with fewer than eight
       sinks and room for the load, the spare check lists such gates for
       each group, and each group has two multiplexers.
     - spare check: gates per group
   * - S5
     - Spares in the RTL are removed at the floorplan, which drops cells
       that drive nothing and gives each tied pin its own tie.
     - serious
     - The groups are created in the placement database by a script after
       global placement.
     - spare check on the placed database in CI
   * - M5-1
     - Sign-off may read a tied clock pin as unclocked or an open output as
       a fault.
     - minor
     - One group was tried with ``signoff run --early`` before the grid.
     - run r26
   * - M5-2
     - "Beside the sequencer and update queue" named two regions about
       380 um apart.
     - minor
     - Each gets a group.
     - spare_cells.txt of the build
   * - M5-3
     - A metal-only fix release cannot use the post-route repair round,
       which adds and moves base-layer cells.
     - minor
     - Stated for the fix release (specification, 13.4).
     - none needed
   * - M5-4
     - The lowest signal layer is Metal2.
     - minor
     - The router wires the tie nets from Metal2 up.
     - LVS and DRC of the spare build
   * - R15-1
     - flow/check_place.tcl failed on any output of check_setup, and on the
       trial database it reported the two spare CLK pins as unclocked, so
       the CI step check-place would fail with 100 such pins.
     - serious
     - A register clock pin without a clock passes only where it is held at
       a constant, as sign-off reads it, and any other one fails.
     - check-place on the placed spare build, and a copy with a spare CLK on
       an undriven net, which fails
   * - R15-2
     - The clock-driver sizing ran after the balance, so a sized leaf could
       move registers that the balance and the launch guard had already
       measured, and nothing measured them again.
     - minor
     - The sizing runs ahead of the balance, and again after it on the
       balance's own pads only.
     - eco log of the build, clock-spread check
   * - R15-3
     - Drivers that the sizing cannot size (clock gates, delay cells,
       sg13g2_buf_16) were only reported.
     - minor
     - Left as they are, and now counted in the eco log. Sign-off's clock
       slew limit judges them.
     - sign-off clocks and electrical checks
   * - R15-4
     - The launch guard removes a pad without asking for hold, and the
       registers below then launch earlier.
     - minor
     - Not changed. The hold repair of the same round follows the guard, and
       sign-off judges hold at both corners.
     - sign-off hold
   * - R15-5
     - A cell below a pad without a CLK pin (a diode, a latch) would stop
       the guard with a Tcl error. None was present in release 1.4.
     - minor
     - Such cells are skipped.
     - eco log of the build
   * - R15-6
     - tgen_drop_buffer moved a buffer's loads before it checked for a
       port, leaving a half-edited database on error.
     - minor
     - The port check comes first.
     - none on this layout (no rebuffer drove a port in release 1.4)
   * - R15-7
     - The last cell of a rebuffer chain can fan out widely, and removing
       it moved every load onto the first driver. An antenna diode on a
       link split a chain.
     - minor
     - Every cell of a chain but the last goes, and antenna cells do not
       count as loads.
     - eco log of the build
   * - R15-8
     - The slew sizing was said to read clock drivers only, while it also
       reads the spare CLK pins on their tie nets.
     - minor
     - Corrected (specification, 13.3).
     - none needed
   * - R15-9
     - The room for about 32 fF on a leaf was not checked, and of release
       1.4's 767 leaves 708 have fewer than eight sinks, many driven by
       sg13g2_buf_2 or by balance pads.
     - minor
     - The spare check lists each leaf with its load and headroom and
       leaves out leaves driven by balance pads.
     - spare check report
   * - R15-10
     - "The shortest chain" ignored the clock domain, and with one spare in
       use the scan checks and the spare check fail by construction.
     - minor
     - A fix stitches next to a flip-flop on the same clock, and a fix
       release must give its checks the list of spares in use
       (specification, 13.4).
     - none in this release
   * - R15-11
     - The targets said about 48 groups while the grid gives 50, and the
       spare check did not count the groups.
     - minor
     - 50 groups are stated, and the spare check compares the count.
     - spare check
   * - R15-12
     - The site search aligned its x to the origin, not to the row's first
       site.
     - minor
     - It aligns to the row.
     - spare_cells.txt of the build, unchanged

The reviewer found sound the group's cells and ties (loads of 7, 8, 8, 4
and 8 pins, the longest tie wire 28.3 um, supply pins joined before
do-not-touch is set), the grid against the specification's table, the
keep-out split, the reach at global placement (185.41 um), the legalization
around a group (7.6 um at most), the starting utilization with spares
(54.57%), every step that selects by master or walks the tree, and a chain
of exactly four rebuffer cells. The reviewer did not check the ODB-0370
behaviour, whether mirroring and antenna repair leave FIRM and do-not-touch
cells alone, power and the scan shift simulation with spares, the timing of
nets rewired after the extraction was read, why release 1.4's eco log
counts 521 changed nets and 0 destroyed wires, or reset recovery for a
spare joined to a reset tree. Of these, the build's sign-off run and own
checks cover the mirroring, antenna, power and scan shift results, not the
steps themselves.

Two changes came during the build, after this review: the synthesis keeps
the prefix outputs of the late-carry adders (specification, 12.5), and the
clock balance caps its target at 1.92 ns (specification, 11.2, step 6).
Neither was reviewed with release 1.5. Both were worked through with the
release 1.6 review (section 5, L1, C1 and C2).

5 Release 1.6 review
====================

Release 1.6 fixes the counter clear in the metal layers of release 1.5
(specification, section 14). Its plan was read against the requirements,
the release 1.5 RTL, case generator, flow makefiles, spare inventory and
run records and the sign-off command's notes on frozen, equivalence, ECOs
and the lock before it was issued (E1 to E4 and minor items, M6-1 to
M6-5). Before the build, section 14 of the specification and the two
changes that release 1.5 made after its review (the late-carry prefix kept
as nets, the 1.92 ns cap on the balance target) were worked through case by
case by a reviewer with no part in them, on the rebuilt release 1.5
synthesis, placed and globally routed databases, with placement estimates
of timing (F1 to F6, L1, C1 and C2).

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - The base was built from the new RTL: with the fix in rtl/ and
       design.json pointing at it, CI's placement and make signoff would
       put the new term into the base, and the frozen check would compare
       the patch with a base that was never released.
     - serious
     - rtl/, the model, the cases, design.json, the flow and the two
       grades' configurations stay those of release 1.5. The change is a
       patch in eco/ applied to a copy and judged by tgen_eco and
       tgen_150_eco (specification, 14.2).
     - base hash check, frozen check
   * - E2
     - No hash of release 1.5's database was on record, so a change of
       tool or kit would move the rebuilt base and the XOR reference
       together. A GDS hash cannot serve, since the writer stamps the time.
     - serious
     - The SHA-256 of the base's 6_final.odb and the tool and kit versions
       are recorded, and the ECO stage stops on any other hash.
     - ``make eco-base``, seen failing on a changed database
   * - E3
     - The own checks and the views read the unpatched base, and the spare
       check with a list of spares in use would fail CI's check on the
       placed base.
     - serious
     - The list applies to the ECO database alone, and every own check of
       release 1.6 and the views read the database of the release variant
       (TGEN_RELEASE).
     - make signoff of release 1.6, view check
   * - E4
     - The incremental router moves neighbouring wires and clock trunks
       whatever their wire type, with 23 ps of hold and 121 ps of setup at
       150 MHz left, and the final DEF lacks the keep-out's routing
       blockage.
     - serious
     - Held route only: every other net special with its wires in a
       session read from DEF, the blockage restored, only the patch's wires
       copied back (specification, 14.4).
     - frozen check, nets_rerouted goal, sign-off timing at both grades
   * - M6-1
     - The model and unit tests expect any write to clear.
     - minor
     - They are patched with the model and run on the copy.
     - eco-model-test, eco-unit
   * - M6-2
     - Mutants of one term survive unless, for both counters, writes of one
       without strobe 0 and writes of zero with strobe 0 are each followed
       by a checked read. A write of one with the core down cannot be seen.
     - minor
     - The ECO's cases carry those writes and reads, and drop the case with
       the core down.
     - mutants on the copy
   * - M6-3
     - Software that writes back a value it read clears an odd counter.
     - minor
     - The integration notes say to write zero or leave strobe 0 low at
       0x0C and 0x10.
     - none needed
   * - M6-4
     - The reference synthesis of the copy must be the flow's own stage
       with the same hooks, or equivalence meets undecided points in the
       multipliers.
     - minor
     - ``make eco-synth`` runs the flow's synthesis stage on the copy.
     - equiv of both ECO configurations
   * - M6-5
     - The targets counted 50 complete groups and left the antenna-fix net
       out of nets_rerouted.
     - minor
     - 49 complete groups and spare_g45 in use, and nets_rerouted counts
       any antenna-fix net.
     - spare check, frozen check
   * - F1
     - The six register faults of the ECO configurations patch rtl/, which
       the ECO testbench does not read, so none can be caught; remaking the
       copy after the patch fails for one of them, whose lines shift the
       fix's hunk; and release 1.5's rule was not planted as a fault.
     - serious
     - The faults are planted in the copy, and release 1.5's rule is a
       fault of its own.
     - faults of both ECO configurations
   * - F2
     - nets_rerouted at most 12 leaves no room for the antenna fix by the
       spare buffer, which splits a net into two.
     - minor
     - The bar is the count of the stage's own net list. An antenna fix
       adds its net to the list and the bar together, with its reason.
     - frozen check against eco_nets.txt
   * - F3
     - The new paths were said to have two gates more than comparable AXI
       input paths for hold. They are the shortest: +0.097 ns at the fast
       corner from s_axi_wstrb[0] against +0.222 ns for the shortest
       existing path, and the group has no delay cell.
     - minor
     - Corrected (specification, 14.3). The stage times hold at both D
       pins and both ports before routing and stops on a miss.
     - eco_timing reports, sign-off hold at both grades
   * - F4
     - The locked testbench chains counters to axi_collision and reset_cfg
       to reset_cfg_axi by name, so three ECO folders would need 13 runs,
       and +test=reset_cfg would still play the locked reset_cfg_axi,
       which clears by writing 0.
     - minor
     - The ECO's folders join each pair in one case (specification, 14.2),
       in 12 runs.
     - bench of both ECO configurations
   * - F5
     - The views and make signoff still read release 1.5's database and
       configurations, so the hand-off netlist would lack the fix.
     - serious
     - The release variant (TGEN_RELEASE=eco) selects the database of the
       own checks and views and the configurations of make signoff.
     - check-views on the ECO database
   * - F6
     - Section 13.4 said a fix release lists the spares it uses under the
       frozen table's except list, against 14.3, and the integration notes
       said every spare is tied.
     - minor
     - 13.4 lists only what the frozen check reports, and the integration
       notes give the spares in use.
     - none needed
   * - L1
     - The kept late-carry prefix does not give the structure of 12.5: in
       all 12 adders carry_in reaches the sum through a buf_4 and up to six
       cells, 12 of the 34 kept nets drive nothing, and 180 cells
       (1,437 um2) feed only those nets.
     - minor
     - 12.5 is corrected to what the netlist shows. The dead cells are part
       of release 1.5's base layers and stay, since the base is frozen.
     - none in this release
   * - C1
     - With the cap at 1.92 ns and sign-off reading the mean 0.031 to
       0.037 ns later, a post-route balance that reaches its target leaves
       1 to 7 ps under the 1.958 ns bar, less than a pad's overshoot.
     - minor
     - None in release 1.6, whose tree is frozen. A rebuild of the base
       must lower the cap or check the predicted mean.
     - clock-spread on the ECO database
   * - C2
     - A branch above the cap is neither bounded nor reported, and 11.2
       says a late leaf takes the next buffer size, which no script does.
     - minor
     - 11.2 is corrected. A bound on a stuck branch is left to the next
       rebuild of the tree.
     - clock-spread on the ECO database

The reviewer found sound the rule's logic (the reset and core-up terms lie
inside the old next state), the worked cases of section 6 and the
interface's reset table, scan (with SCE high the new gates are not
selected), the register names that synthesis gives both copies, the cells
of spare_g45 and their reach (97.6 and 167.8 um to the flip-flops), the
drive of the spare gates, setup at both grades (+5.56 ns and more on the
new port paths at 150 MHz), the frozen table's keep list, the late-carry
keep's count of 24 and its function (three adders proved equal to their
sum), and the cap's effect on the SRAM leads. It did not check the routed
base, the held-route script, how the sign-off command counts rerouted nets,
the layers that the mask XOR treats as base, or the content of the ECO's
cases.
