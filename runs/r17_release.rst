..
   ============================================================================
   r17_release.rst
   Timing views of tgen and the release run of 1.1
   ============================================================================

=====================================================
r17: timing views of tgen and the release run of 1.1
=====================================================

1 Views on the database of release 1.0
======================================

Before the run, the new view steps (flow/views_timing.sh and the sessions it
runs) and the extended view check were built and judged on the final
database of run r16 (release 1.0), with ``make views check-views`` pointed at
that build. Every port of every mode and corner read within 1 ps of flat
sign-off timing through the views and within 0.1 ps through the hand-off
SDC, and the check passed. The views were built twice, before and after the
shared procedures were moved to flow/views_common.tcl, and came out byte for
byte the same.

On the way there the comparison found, in turn:

* The model writer's arcs hold no derates and serve hold with the setup
  clock-to-output (release 1.0, below).
* Sign-off counts an input's latest data from the reference register's late
  arrival, its earliest from its early arrival, an output's setup from the
  late arrival and its hold from the early one. The hand-off SDC now moves
  those arrivals into the delays, and reads within 0.1 ps of sign-off.
* OpenSTA's delay calculation after a second set_load differs from a fresh
  session's (a smaller load was not taken at all), so each table load is
  timed in a session of its own.
* In shift mode the resets reach outputs through the registers' reset
  bypass; read as clock-to-output, those paths made the outputs 1.9 ns
  optimistic at setup. They are combinational arcs now.
* A chip's STA drives each pin into its lumped pin capacitance, flat timing
  into the port net's resistance: 12 ps at clk_core's pin (93 fF) at the slow
  corner. The arcs now count from the pin as a chip's STA times it.
* A reset's set_max_delay ignores clock latency, so its arc holds no clock
  delay at the pin.

The pair of instances in the check had taken clk_cfg from a divider and
used ideal clocks with latencies set from the model's clock tree paths. With
propagated clocks, which these models need, the divider put clk_cfg 0.3 ns
behind clk_core at the pins, outside the 150 ps that the macro allows, and
one clock wire to both instances doubled the clock pin's load. The pair now
gives each instance's clock pins ports of their own, driven as at sign-off.

2 The check on the release 1.0 views
====================================

The check was run on the views of release 1.0, built by ``make views`` at
commit ac6a651 from run r16's database (one Liberty model per corner for
both modes and checks, one hand-off SDC per mode counted from the clock
pin), with the check of commit 2c9b307 (scripts/check_views.py with --views
on that folder, as make check-views runs it). It read the one model of each
corner as both the late and the early model, ended "check-views: 14 failed"
with status 1, and every other line passed. The failing lines were::

   FAIL  views in the form of late and early models per mode and corner, but the folder holds release 1.0's one model per corner, judged below as both
   FAIL  func fast: views within +5/-100 ps of flat sign-off timing, bit by bit (-819.1 to +1745.6 ps); 372 misses: dac_i[0] hold optimistic by 821.7 ps; dac_i[10] hold optimistic by 822.2 ps; dac_i[11] hold optimistic by 821.6 ps; dac_i[12] hold optimistic by 821.8 ps
   FAIL  func fast: hand-off SDC within 5 ps of sign-off's port slacks in a flat session, bit by bit (-877.6 to +877.6 ps); 356 misses: dac_i[0] hold off by +774.5 ps; dac_i[10] hold off by +774.5 ps; dac_i[11] hold off by +774.5 ps; dac_i[12] hold off by +774.5 ps
   FAIL  func slow: views within +5/-100 ps of flat sign-off timing, bit by bit (-1874.5 to +3974.1 ps); 372 misses: dac_i[0] hold optimistic by 1855.3 ps; dac_i[10] hold optimistic by 1856.9 ps; dac_i[11] hold optimistic by 1855.0 ps; dac_i[12] hold optimistic by 1855.6 ps
   FAIL  func slow: hand-off SDC within 5 ps of sign-off's port slacks in a flat session, bit by bit (-2016.4 to +2016.4 ps); 356 misses: dac_i[0] hold off by +1771.2 ps; dac_i[10] hold off by +1771.2 ps; dac_i[11] hold off by +1771.2 ps; dac_i[12] hold off by +1771.2 ps
   FAIL  shift fast: views within +5/-100 ps of flat sign-off timing, bit by bit (-819.1 to +9509.8 ps); 374 misses: dac_i[0] hold optimistic by 821.7 ps; dac_i[10] hold optimistic by 822.2 ps; dac_i[11] hold optimistic by 821.6 ps; dac_i[12] hold optimistic by 821.8 ps
   FAIL  shift fast: hand-off SDC within 5 ps of sign-off's port slacks in a flat session, bit by bit (-877.6 to +877.6 ps); 365 misses: dac_i[0] hold off by +774.5 ps; dac_i[10] hold off by +774.5 ps; dac_i[11] hold off by +774.5 ps; dac_i[12] hold off by +774.5 ps
   FAIL  shift slow: views within +5/-100 ps of flat sign-off timing, bit by bit (-1874.5 to +11670.3 ps); 374 misses: dac_i[0] hold optimistic by 1855.3 ps; dac_i[10] hold optimistic by 1856.8 ps; dac_i[11] hold optimistic by 1855.0 ps; dac_i[12] hold optimistic by 1855.6 ps
   FAIL  shift slow: hand-off SDC within 5 ps of sign-off's port slacks in a flat session, bit by bit (-2016.4 to +2016.4 ps); 365 misses: dac_i[0] hold off by +1771.2 ps; dac_i[10] hold off by +1771.2 ps; dac_i[11] hold off by +1771.2 ps; dac_i[12] hold off by +1771.2 ps
   FAIL  func fast: pair hold slack -0.7029 ns at u_feed0/scan_in[4]
   FAIL  func slow: pair setup slack -0.6667 ns at feed0_dac_valid
   FAIL  func slow: pair hold slack -1.5265 ns at u_feed0/s_axi_bready
   FAIL  shift fast: pair hold slack -0.7029 ns at u_feed0/scan_in[4]
   FAIL  shift slow: pair hold slack -1.5265 ns at u_feed0/s_axi_bready

3 make signoff from a clean checkout
====================================

Release 1.1 is commit 2c9b307. It was cloned into an empty folder beside the
locked files, build/ was made a link to an empty folder under /var/cache, and
``make signoff`` ran with the default THREADS=8 from 11:34 to 12:59. It ended
with status 0 after 5,130 s (85.5 minutes), of which the flow from synthesis
to the final report took about 51 minutes (detailed routing 20, the
post-route repair 16), the sign-off command 26, and the project's own checks,
the views (98 s for the timing views) and the view check the last 8.

The post-route repair sized the clk_cfg delay chain as in r16 (clk_cfg after
clk_core by 0.244 ns slow, then 2 stages removed, 0.049 ns slow and 0.018 ns
fast) and placed 6 SRAM pin-edge buffers. The final netlist written for the
views equals r16's byte for byte, and every figure of the sign-off command
equals r16's. The command ended::

   SIGNOFF PASS tgen: 30 passed; not applicable: frozen, rebuilt, levels, faults

with record passing (16 of 16 items within 2% of runs/signoff.csv, so no
figure moved and no record run was needed) and lock passing, since this
clone had the locked files beside it. The drc check again ran without the
kit's extra rules and without density, as it does for a release of over
10,000 cells. The main figures are listed below.

============================  ==============================
Figure                        r17
============================  ==============================
setup WNS                     +0.0845 ns (func, slow)
hold WNS                      +0.0225 ns (fast)
logic cells, placed cells     49,972, 59,893
cell area                     747,524 um2
routed wire length            2.10 m
DRC, router violations        0, 0
static IR drop                0.21% (VSS)
power, workload               55.2 mW
============================  ==============================

The project's own checks all passed:

============================  ==========================================================
Check                         Result
============================  ==========================================================
scan-shift                    8 chains of 426 and 427 flip-flops shifted intact; its
                              built-in broken chain failed as intended
xcheck                        no unknown control output after reset, RTL and netlist;
                              its built-in unreset copy failed as intended
check-floorplan               every floorplan and scan target met
check-ties                    all passed
clock-report                  clk_cfg after clk_core by 0.054 ns slow and 0.020 ns fast;
                              every SRAM clock ahead of its capture registers (0.039 to
                              0.225 ns slow)
views                         built (timing views in 98 s)
check-views                   all passed: every port of every mode and corner within
                              0.1 ps above and 0.9 ps below flat sign-off timing through
                              the views, and within 0.1 ps through the hand-off SDC
                              (runs/r17_port_comparison.rst); two instances meet the
                              port budgets in both modes at both corners
============================  ==========================================================

The pair of instances in the view check read the worst slacks below.

=====  ======  ==================================  ==================================
Mode   Corner  Worst setup (ns)                    Worst hold (ns)
=====  ======  ==================================  ==================================
func   slow    +0.2853 at u_feed0/dac_ready        +0.1952 at u_feed0/s_axi_bready
func   fast    +2.2672 at u_feed0/dac_ready        +0.0225 at u_feed0/scan_in[4]
shift  slow    +20.0101 at feed0_tone_ready        +0.1952 at u_feed0/s_axi_bready
shift  fast    +21.7388 at feed0_tone_ready        +0.0225 at u_feed0/scan_in[4]
=====  ======  ==================================  ==================================

4 Release run
=============

In the same checkout, ``signoff run signoff/tgen.toml -j 8 --release --out
build/signoff/release`` followed from 12:59 to 13:10 (623 s). Since no
figure had moved, no record run preceded it. It applied the release bars,
compared the figures with runs/signoff.csv and ended::

   SIGNOFF PASS tgen: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the same figures as the make run (record 16 of 16). Its drc check ran
without the kit's extra rules and without density, as the command does for a
release of over 10,000 cells (615 s); the drc check of the make run, which
was no release run, did run the kit's extra rules, and passed with 0
violations in 1,530 s, without density.

5 Not checked
=============

The view check times every port with sign-off's drivers (sg13g2_buf_8 on the
clocks, sg13g2_buf_2 on the inputs) and its 25 fF output load. The models'
constraints are scalars at the transition of sign-off's driver, and the
arcs count from a pin driven into its lumped capacitance, so a chip's driver
of another strength, or a load between table points, was not compared with
flat timing. The check compares the hand-off SDC with sign-off in flat
sessions of the macro; how a chip's own SDC takes the budgets over is the
chip's. In func the reset pins are judged with the hand-off SDC's
set_max_delay applied at the macro's pins, which OpenSTA does in the check's
top because the top holds no register of its own. Timed against the clock
instead (the top of func, slow, with that set_max_delay left out, run once by
hand), rst_cfg_n read 11.400 ns against flat 4.344 ns, 7.06 ns optimistic,
and rst_core_n 4.229 ns against 4.400 ns (doc/integration.rst, section 8.4). The chip's monitor in the keep-out and a chip-level grid were not
built.
