..
   ============================================================================
   r16_release.rst
   Release run of tgen 1.0
   ============================================================================

=============================
r16: release run of tgen 1.0
=============================

1 Run
=====

Run r16 is release 1.0, whose design is commit ac6a651. It ran in the clone
of run r15, moved to that commit, with ``make signoff THREADS=8``. The
content stamps held synthesis through detailed routing up to date from r15,
so the post-route repair, the final stage, the sign-off command, the
project's own checks and the hand-off views ran from commit ac6a651, and
every earlier stage from inputs of the same content. Three runs of the
sign-off command followed:

1. ``make signoff SIGNOFF_FLAGS="--release --record"``, which the command
   refused with SIGNOFF ERROR ("CI and releases compare figures with the
   record; write it in a run of your own"). The flow, the own checks and the
   views of this make run are those of the release.
2. ``signoff run signoff/tgen.toml -j 8 --record``, which wrote
   runs/signoff.csv.
3. ``make signoff SIGNOFF_FLAGS=--release``, the release run, in which the
   sign-off command compared the figures with that record and applied the
   release bars, and the own checks and views ran again.

2 Post-route repair
===================

The functional round first sized the clk_cfg delay chain again at sign-off's
extraction::

   clock_balance: clk_cfg after clk_core by 0.244 ns slow, 0.103 ns fast
   clock_balance: 2 stages removed, clk_cfg after clk_core by 0.049 ns slow, 0.018 ns fast

and then repaired as in r15 (6 SRAM pin-edge buffers, 63 changed nets routed
again with 0 violations). The shift round added two hold buffers for
rst_core_n. The final stage read, at sign-off's extraction:

=====  ======  ===============  ===============
Mode   Corner  Setup WNS (ns)   Hold WNS (ns)
=====  ======  ===============  ===============
func   slow    +0.084           +0.159
func   fast    +2.269           +0.021
shift  slow    +16.798          +0.159
shift  fast    +17.937          +0.021
=====  ======  ===============  ===============

3 Verdicts
==========

The record run (2) ended::

   SIGNOFF PASS tgen: 28 passed; not applicable: lock, frozen, rebuilt,
   levels, faults, record

with record not applicable, since it wrote the 14 figures of
runs/signoff.csv. The release run (3) ended::

   SIGNOFF PASS tgen: 29 passed; not applicable: lock, frozen, rebuilt,
   levels, faults

with record passing (16 of 16 items within 2% of the file). lock is not
applicable in a clone, which has no locked files beside it. The drc check
noted that the kit's extra rules were not run for a release of over 10,000
cells and that density was not checked; the SRAMs are black boxes in DRC and
LVS. The main figures are listed below.

============================  ==============================
Figure                        r16
============================  ==============================
setup WNS                     +0.0845 ns (func, slow)
hold WNS                      +0.0225 ns (fast)
logic cells, placed cells     49,972, 59,893
cell area                     747,524 um2
routed wire length            2.10 m
DRC, router violations        0, 0
static IR drop                0.21% (VSS), 0.13% (VDD)
power, workload               55.2 mW
============================  ==============================

4 Own checks and views
======================

The project's own checks all passed in the first make run, and again in the
release run, which exited with status 0:

============================  ==========================================================
Check                         Result
============================  ==========================================================
scan-shift                    8 chains of 426 and 427 flip-flops shifted intact; its
                              built-in broken chain failed as intended
xcheck                        no unknown control output after reset, RTL and netlist
check-floorplan               every floorplan and scan target met (aspect 1.4001,
                              starting utilization 53.7%, keep-out free)
check-ties                    8,491 of 8,491 tied pins keep their constant, fanout at
                              most 8
clock-report                  clk_cfg after clk_core by 0.054 ns slow and 0.020 ns fast;
                              every SRAM clock ahead of its capture registers (0.039 to
                              0.225 ns slow)
views                         built in 104 s (LEF 17 s, SPEF and netlist 25 s, Liberty
                              30 s and 31 s)
check-views                   all passed: pins and sides, fast clock-to-output below
                              slow, two instances meet the port budgets in both modes
                              at both corners (worst setup 0.585 ns at dac_ready, worst
                              hold 0.109 ns at scan_in[4], fast)
============================  ==========================================================

5 Not checked
=============

The views' Liberty is optimistic against flat timing where the writer ignores
derates (about 1.1 ns of output hold at tone_ready and 0.29 ns of input setup
at dac_ready, slow corner), which doc/integration.rst states. The chip's
monitor in the keep-out and a chip-level grid were not built.
