..
   ============================================================================
   r15_closure.rst
   make signoff with the placement twin, tie sharing and repair rounds
   ============================================================================

===========================================================
r15: make signoff with the placement twin and repair rounds
===========================================================

1 Run
=====

``make signoff THREADS=8`` on a clean clone of commit a6f61c2, with build/
linked to an empty folder. While detailed routing ran, the clone was moved
to commit 8849a76 and then ff24fd7, which change only the post-route repair
scripts and the clock report. The repair stopped on RSZ-0074 (section 4), so
the clone was moved to commit 962b928 and ``make signoff`` was started again
in it. The content stamps held synthesis through detailed routing up to
date, so every stage from the repair on ran from commit 962b928, and every
earlier one from inputs of the same content.

2 Verdict
=========

::

   SIGNOFF OPEN tgen (not signed off): 28 passed; open: record; not
   applicable: lock, frozen, rebuilt, levels, faults

Every check passed except record, which was open because runs/signoff.csv
did not exist yet. lock is not applicable in a clone, which has no locked
files beside it. Of the project's own checks, scan-shift (8 chains of 426 and
427 flip-flops), xcheck, check-floorplan, check-ties (8,491 of 8,491 tied
pins), views (about 51 s) and check-views passed, and the clock report
failed::

   FAIL  mean register insertion of clk_cfg and clk_core differs by 0.244 ns
         at slow, over the 0.150 ns pin allowance

3 Changes since r13
===================

The figures of r13 and r15 are compared below. Slack, electrical figures and
wire length are sign-off's; cells and tie cells are the flow's.

============================  ==============  ==============
Figure                        r13             r15
============================  ==============  ==============
setup WNS, func slow          -0.002 ns       +0.084 ns
hold WNS, fast                -0.027 ns       +0.023 ns
electrical violations         3               0
rtl check                     379 differ      passed
placed cells                  66,703          59,889
tie cells                     7,337           1,701
cell area                     807,802 um2     747,473 um2
global-route wire length      4.24 m (r14)    2.91 m
routed wire length            .               2.10 m
static IR drop                0.14%           0.21%
power, workload               57.0 mW         55.2 mW
============================  ==============  ==============

Placement used the upright twin of the SRAM abstract (flow/sram_upright.tcl).
In the global placement of r14 the cells of two-pin SRAM nets lay a median
700 um from their pins, closer to where the pins would lie unrotated for
most nets. In r15 the medians after detailed placement were 47, 56, 64, 189
and 198 um for u_tc0, u_tc1, u_x1, u_y0 and u_y1. u_x0's nets stayed at a
median of 388 um, since most of them lead to lane logic in the next column.
Tie sharing after detailed placement turned 3,892 tie-high and 3,445 tie-low
cells into 999 and 702 (1,699 groups), and check-ties found every tied pin
at its constant within 29.3 um.

4 Post-route repair
===================

At sign-off's extraction the routed database read -0.049 ns setup at the
slow corner (1 endpoint) and -0.016 ns hold at the fast one (11 endpoints)
in functional mode. The functional round buffered 6 SRAM pins at their edge,
repaired the rest and routed 50 changed nets again (0 violations, one round
of antenna repair). The shift round, on a fresh extraction of that, found
one hold miss at rst_core_n into u_rst_core.sync_q[0] (-0.063 ns fast) and
mended it with two hold buffers. The final stage then read, with the same
extraction as sign-off:

=====  ======  ===============  ===============
Mode   Corner  Setup WNS (ns)   Hold WNS (ns)
=====  ======  ===============  ===============
func   slow    +0.084           +0.159
func   fast    +2.269           +0.021
shift  slow    +17.281          +0.159
shift  fast    +18.132          +0.021
=====  ======  ===============  ===============

Sign-off read +0.0843 ns and +0.0228 ns for the worst setup and hold. The
first start of this stage stopped on RSZ-0074 in a second design repair after
the hold repair (the incremental global route had no tree for a net that the
hold repair had split), and that second pass was removed (commit 962b928).

5 Clock figures
===============

The clock report read the final database at sign-off's extraction. The
mean register insertion delays are listed below in ns.

========  ======  =======  =======  =======  ======================
Clock     Corner  Min      Mean     Max      clk_cfg less clk_core
========  ======  =======  =======  =======  ======================
clk_core  slow    1.424    1.865    2.315    .
clk_cfg   slow    1.997    2.109    2.225    +0.244
clk_core  fast    0.627    0.815    1.004    .
clk_cfg   fast    0.868    0.918    0.974    +0.103
========  ======  =======  =======  =======  ======================

At the tree the chain at clk_cfg's pin (17 stages) had been sized on
placement estimates, which gave mean register insertions of 1.994 ns for
clk_core and 2.071 ns for clk_cfg at the slow corner, and 0.989 and 0.916 ns
at the fast one. At sign-off's extraction clk_core's tree, which spreads
over the die, came out 0.13 ns faster at the slow corner and 0.17 ns faster
at the fast one, while the chain, whose stages sit together at the pin,
stayed within 0.04 ns of its estimate. clk_cfg therefore arrived 0.244 ns
after clk_core at the slow corner, against the 150 ps allowance. The repair now sizes
the chain again at sign-off's extraction (commit ac6a651). On r15's final
database that takes two stages out and leaves 0.049 ns slow and 0.018 ns
fast, which run r16 judges.

The skew within clk_core is 0.89 ns at the slow corner, from 1.42 to
2.32 ns. Its largest part comes from the gated branches: report_clock_skew
names u_seq/ifft_active (2.10 ns) against the clock gate
u_ifft/g_beside[0].u_cg_lane (0.63 ns), since a gate's clock pin is the root
of its branch and arrives early. The SRAM clocks lead their capture
registers by 0.04 to 0.23 ns at the slow corner (u_x0 least, u_tc1 most),
which the plan asks for. The worst setup path (u_ifft/place_select[1][2] to
u_placer/place_wdata[48], +0.084 ns) and the worst hold path (scan_in[4]
into u_seq/place_set) were not read for their clock share in this run.

6 Not checked
=============

The release bars and the record were not applied in this run. The clock
balance of the repair was tried only on r15's final database in a session
of its own, not through a routed run.
