..
   ============================================================================
   r19_clock_tree.rst
   clk_core tree of release 1.3, cause and trials
   ============================================================================

==================================================
r19 clock tree: cause, trials and the new tree
==================================================

1 Cause
=======

Release 1.2's clock network took 13.97 mW of the 55.17 mW workload power,
and its clk_core registers spread 0.741 ns late to late at the slow corner
(run record "r17 breakdown: power and clock tree of release 1.1", sections 2
and 4). The tree step's log of run r18 gives the reasons.

The flow called the tree builder without a buffer list, root buffer or leaf
buffer, so the builder chose its largest buffer for every role. The log of
run r18 shows::

   clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -distance_between_buffers 200 -sink_clustering_size 8
   [INFO CTS-0050] Root buffer is sg13g2_buf_16.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
   [INFO CTS-0052] The following clock buffers will be used for CTS:
                       sg13g2_buf_16
   [INFO CTS-0097] Characterization used 1 buffer(s) types.

The leaves of that tree carry a median load of 28 fF (90% below 44 fF,
tree-stage estimate), while sg13g2_buf_16 reaches the 150 ps slew limit at
550 fF at the typical corner. Each leaf buffer also loads its parent with
17 fF of input capacitance, so the levels above grew to sg13g2_buf_16 as
well.

The builder builds each of clk_core's 42 nets as a tree of its own (one for
the SRAMs, one for the registers and gates, and one below each of the 39
gates, CTS-0010 and CTS-0011) and then balances their latencies with delay
buffers ("CTS-0033 Balancing latency for clock clk_core", "inserted 82
delay buffers"). The buffers sit ahead of the gates and are again
sg13g2_buf_16. Ahead of u_placer/u_cg_wait there are nine of them, 0.88 ns
of delay at the slow corner, and yet the balance misses. The u_placer gates
end 0.43 ns after u_ola/u_cg_product (tree-stage means of 2.372 and
1.941 ns), because the balance does not see the gates' own delay, the input
slews of its leaves or the mixed depths of 4 and 5 levels inside the lane
and product branches, which alone spread 0.24 to 0.29 ns. The post-CTS hook
then moved the SRAM clock pins up past the delay buffers that the builder
had put in front of them.

The 295 dummy loads (CTS-0207, 0.68 mW) equalise the loads of the leaf
buffers of each net, so that sibling leaves have equal delay. The 82 delay
buffers balance the SRAM tree, the register tree and the gated trees
against the latest of them. After the SRAM lead step 57 of them were left
in the final database (1.53 mW).

2 Trials
========

Each trial built a tree on a placed database with scripts/clock_trial.tcl
and measured it at the tree stage with placement parasitics: clk_core's
register arrivals at the slow corner with sign-off's derates (0.95 early,
1.05 late), the clock cells, and the workload power at the typical corner
from the activity file of run r18's power check. Every figure in this
section is therefore an estimate. Trials t1 to g3 ran on placements without
the post-CTS hook's SRAM, clk_cfg and repair steps. The release 1.2 tree
(run r18's 4_cts.odb, after those steps) read 0.603 ns, 2.094 ns, 14.2 mW and
55.2 mW this way, against sign-off's 0.741 ns, 1.958 ns, 13.97 mW and
55.17 mW, so the power estimate tracks sign-off within 2% and the arrival
estimates do not (about 0.14 ns either way).

The trials are listed below. Spread is late to late, insertion the mean
late arrival, both in ns at the slow corner. Power is in mW.

=====  ======================================  ======  =========  =====  ==========  =====  =====
Trial  Tree                                    Spread  Insertion  Clock  Clock area  Clock  Total
                                                                  cells  (um2)       power  power
=====  ======================================  ======  =========  =====  ==========  =====  =====
t1     release 1.2 settings                    0.603   2.092      1333   50,796      14.6   55.5
t2     buffers 2 to 8, root 16, leaves 4       0.714   2.255      1344   37,509      10.1   51.0
t4     as t2, leaves chosen by the builder     0.716   2.377      1350   36,254      9.8    50.6
t5     root and levels 8, leaves 4             0.846   2.218      1341   25,093      7.9    48.8
t7     as t5, no dummy loads                   0.855   2.216      1047   22,292      7.3    48.2
t8     root and levels 4, leaves 2             1.324   3.040      1341   15,938      5.5    46.3
a1     t7, delay buffers removed, pads         0.201   2.294      1432   25,679      7.2    48.1
c1     a1 with gates lifted (target 1.90)      0.194   2.150      1568   26,810      7.5    48.4
c2     c1 with root and levels 16              0.247   2.000      1392   39,587      9.3    50.2
d1     c2, every buffer sized to its load      0.249   2.876      1493   16,538      5.7    46.5
d3     as d1 with 100% load margin             0.315   2.205      1404   18,901      6.4    47.3
e1     c2, leaves sized to their load          0.199   1.992      1424   22,043      7.4    48.2
f1     e1, late leaves upsized                 0.206   1.990      1424   23,497      7.4    48.2
=====  ======================================  ======  =========  =====  ==========  =====  =====

Smaller buffers alone (t2 to t8) lower the power but raise the insertion
and the spread, since the builder's balance gets worse with them. The
balance was then taken over: the builder's delay buffers go and pads bring
every branch to the latest (a1), which cut the spread to 0.20 ns but left
the insertion at 2.29 ns, set by the IFFT lane branches. Lifting the latest
gates (c1) and a trunk of sg13g2_buf_16 (c2) brought the insertion to
2.00 ns. Sizing every buffer to its load (d1) made the trunk too weak, so
only the leaves are sized (e1). Upsizing late leaves (f1) did not help,
because a larger leaf loads its parent and delays its siblings.

3 Candidates
============

The tree of e1 went into the flow on the release 1.3 RTL. Its first run
stopped in the post-CTS hook on a variable that a procedure could not see,
since the flow sources hooks inside a procedure. The second (c1b) reached
routing with the SRAM clock pins leading their capture registers by 0.61 to
0.95 ns at the slow corner, since they now hang near the root:

   post_cts: u_x1/u_macro slow clock 0.794 ns, capture 1.741 ns, lead 0.947 ns

The design review of the plan (R13-1 and R13-5) asked for a lead window and
for pads that never pass the target by more than half the shortest pad.
Both went into the third run (c2), which was stopped in routing: measured
at the tree stage it spread 0.234 ns, and its late end was leaves that the
fanout split of the post-CTS hook had given a level more after the balance,
and leaves that the upsizing had made load their parents. The fourth run
(c3) removes the upsizing and splits nets above a fanout of 8 before the
balance. The figures below are tree-stage estimates after the whole
post-CTS hook (SRAM window, clk_cfg chain, repair) on the release 1.3
placement. The power of c1b to c3 still uses release 1.2's activity, so it
does not count the gated reads.

=====================================  ===========  ============  ============  ============
Figure                                 Release 1.2  c1b           c2            c3
=====================================  ===========  ============  ============  ============
spread, late to late (ns)              0.603        0.235         0.234         0.168
mean late insertion (ns)               2.094        1.970         1.955         1.953
spread, early to late (ns)             0.772        0.415         0.414         0.348
clock cells                            1335         1255          1354          1383
clock power (mW)                       14.2         7.61          7.70          7.42
total power (mW)                       55.2         48.8          48.9          48.6
setup, slow, after repair (ns)         .            +0.017        +0.004        +0.010
hold, fast, after repair (ns)          .            +0.031        +0.030        +0.030
SRAM clock lead, slow (ns)             .            0.61 to 0.95  0.20 to 0.28  0.20 to 0.28
=====================================  ===========  ============  ============  ============

In c3 the builder's 82 delay buffers were removed, 6 nets were split, 721
leaves were resized (421 of them from sg13g2_buf_16 to sg13g2_buf_2), the
two IFFT lane gates and a read-register gate rose one level, and 376 pads
were placed in three rounds against a target of 1.956 ns::

   clock_tree: target insertion 1.956 ns at the slow corner
   clock_tree: round 0, 35 gate pads, 238 leaf pads
   clock_tree: round 1, 0 gate pads, 97 leaf pads
   clock_tree: round 2, 0 gate pads, 6 leaf pads
   clock_tree: 376 pads, register arrival 1.888 to 2.068 ns, mean 1.952 ns

Its latest branches at the tree stage are u_ola/u_cg_output (2.023 ns)
and the u_fifo, u_tone/u_gate_coef and u_ola/u_cg_sum gates (2.000 to
2.002 ns), and its earliest u_queue/g_entry[3] (1.907 ns). c3 went on to
routing as the release candidate (section 4).

4 Candidate c3 after the tree
=============================

Global routing of c3 ended with one setup miss of 1 ps at the slow corner
and no hold miss, after 151 hold buffers::

   grt: timing slow  setup wns   -0.001 ns  tns     -0.001 ns
   grt: timing fast  hold  wns    0.040 ns  tns      0.000 ns

On sign-off's extraction of the routed database, before the post-route
repair, the worst setup slack was +0.208 ns and the fast-corner hold
-0.021 ns on two endpoints. clk_cfg's registers then arrived 0.300 ns after
clk_core's at the slow corner and 0.139 ns at the fast one, since the routed
clk_core tree reads lower than its placement estimate while the clk_cfg
chain does not. The repair's clock balance removes chain stages while the
larger mismatch falls, and stopped there twice with GRT-0703 ("No segment
was found in the routing that connects to the pin position"). remove_buffers
had taken a second buffer with the stage ("Removed 2 buffers") and left a
net that the incremental global route could not time. The balance now
moves a stage's loads to its input net and deletes the stage in the
database itself. On the same routed database it then removed three stages::

   clock_balance: clk_cfg after clk_core by 0.300 ns slow, 0.139 ns fast
   clock_balance: 3 stages removed, clk_cfg after clk_core by 0.006 ns slow, 0.011 ns fast

5 Sign-off of c3 and the balance after routing
==============================================

c3's final database (flow report: setup +0.208 ns slow, hold +0.020 ns
fast) went into ``signoff run signoff/tgen.toml -j 8 --record``, which was
stopped in drc once the figures below were in, because the clock check
failed. Every check up to then passed, among them slack, power, gatesim, ir,
mutants, rtl and lvs. The project's checks on the same build gave::

   spread late to late  0.434 ns  (limit 0.300 ns)
   spread early to late 0.580 ns
   mean late insertion  1.7653 ns  (limit 1.958 ns)
   FAIL clock-spread spread 0.434 ns above 0.300 ns
   PASS sram-reads

with 47.22 mW of workload power (the sum of the power check's
instances.tsv), no excess SRAM read on any bank, and scan-shift, xcheck,
the floorplan check, the tie check and the clock report passing. The tree
stage had read 0.168 ns and 1.953 ns. On the extraction the branch means
lay from 1.543 ns (u_queue/g_entry[3], u_tone/u_gate_read) to 1.924 ns
(u_ola/u_cg_tail_even), while inside each branch the arrivals spread by
0.13 ns at most. The placement estimate gives clock wires the resistance of
the lowest layers, so branches with long trunk wires read late and took no
pads, and came out early once routed on Metal3 to Metal5.

The post-route repair now runs the same balance on sign-off's extraction
before it matches clk_cfg (flow/clock_balance.tcl, with the procedures of
flow/clock_pads.tcl). On c3's routed database, in the repair's own session
with the extraction and incremental global routes, it placed 206 pads::

   clock_balance: clk_core target insertion 1.924 ns at the slow corner
   clock_balance: round 0, 33 gate pads, 156 leaf pads
   clock_balance: 206 pads, register arrival 1.859 to 1.995 ns, mean 1.907 ns
   clock_balance: clk_cfg after clk_core by 0.165 ns slow, 0.082 ns fast
   clock_balance: 2 stages removed, clk_cfg after clk_core by -0.029 ns slow, -0.003 ns fast
