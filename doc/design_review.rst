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
     - Every reset is synchronized at assertion and release and applied
       synchronously (specification, 7).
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
       write path (specification, 7).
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
