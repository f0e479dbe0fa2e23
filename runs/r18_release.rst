..
   ============================================================================
   r18_release.rst
   Make signoff and the release run of tgen 1.2
   ============================================================================

===============================================
r18: make signoff and the release run of 1.2
===============================================

1 Make signoff
==============

Release 1.2 is commit 175a774. It carries the testbench with response
backpressure, the three reset cases and the six register-block faults of
runs/r18_axi_backpressure.rst, and leaves the RTL, constraints and flow of
release 1.1 as they were. A fresh clone of 175a774 with an empty build folder
ran ``make signoff THREADS=8`` from 14:45 to 16:07 (82.0 minutes). The
sign-off command ended::

   SIGNOFF PASS tgen: 31 passed; not applicable: frozen, rebuilt, levels

and every one of the project's own checks that follow it passed
(``scan-shift: PASS, 8 chains of 426 to 427 flip-flops``, ``xcheck: PASS``,
the floorplan and scan target check with 0 failed, ``check_ties: all
passed``, the clock report, the views and ``check-views: all passed``). make
exited with status 0. The faults check, not applicable in release 1.1, now
planted the six patches in copies of the project and caught each in 55 s.

The layout is release 1.1's. 6_final.odb is byte for byte the database of
run r17. The synthesized netlist differs from r17's only in the source
paths of its attributes (``work/r17/rtl`` against ``work/r18/rtl``), and
the 17 timing views, LEF and hand-off SDC files that were compared are byte
for byte the same. The GDS files differ in 1,158 bytes, which were not traced
further. The database they are written from is the same.

2 Figures
=========

The main figures of the make run are listed below against run r17.

=========================  =====================  =====================
Figure                     r17 (release 1.1)      r18 (release 1.2)
=========================  =====================  =====================
setup slack, worst         +0.0845 ns             +0.0845 ns
hold slack, worst          +0.0225 ns             +0.0225 ns
frame_cycles               680                    680
coverage, lines            95.6 % (738 of 772)    95.6 % (738 of 772)
coverage, branches         91.4 % (415 of 454)    91.9 % (417 of 454)
mutants, all and control   29 of 30, 20 of 20     29 of 30, 20 of 20
faults                     none listed            6 of 6 caught
power, workload            55.168 mW              55.169 mW
static IR drop             0.21 % (2.51 mV)       0.21 % (2.51 mV)
DRC, LVS                   0, clean               0, clean
record                     16 of 16               16 of 16
checks passed              30                     31
=========================  =====================  =====================

The power figure moved by 0.001 mW, because the workload case now carries
70 AXI transfers under response stalls instead of six. Every
other figure is unchanged.

3 Release run
=============

In the same checkout, ``signoff run signoff/tgen.toml -j 8 --release --out
build/signoff/release`` followed from 16:09 to 16:20 (642 s). No figure had
moved beyond rounding, so no record run preceded it, and the record check
passed 16 of 16. It ended::

   SIGNOFF PASS tgen: 31 passed; not applicable: frozen, rebuilt, levels

with the same figures as the make run. Its drc check ran without the kit's
extra rules, as the command does for a release of over 10,000 cells (579 s).
The drc check of the make run ran them and passed with 0 violations in
1,344 s. Neither checked density.

4 Not checked
=============

What release 1.1 left unchecked stands (runs/r17_release.rst, section 5).
The GDS difference to r17 was not traced. The breakdown of power and clock
tree (runs/r17_breakdown.rst) was made on release 1.1's build and was not
repeated on this one, whose database is the same.
