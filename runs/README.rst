..
   ============================================================================
   README.rst
   Table of implementation runs of tgen
   ============================================================================

=========
tgen runs
=========

Every run of the flow that decided something is listed below, with a record
of its own where it changed the design. Slack is func mode at the slow corner
(1.08 V, 125 C) with 5% OCV, from flow/check_place.tcl or the stage's own
report; sign-off rows give the worst of all modes and corners from signoff's
own extraction. Up to r13 the routed figures of the flow came from an
extraction that left every wire without capacitance (runs/r13_correlation.rst)
and are not comparable with sign-off; from r14 on they come from sign-off's
extraction. The r14 det. route row is read before the post-route repair. Hold before the clock tree is listed as read, since it is repaired
only after the tree. A dot marks a figure that the run did not produce. The
overflow of r06F is the global router's at its tenth extra iteration, where
the run was stopped.

=====  =========  ==========  ========  =========  ========  ========  =====  ===================  ===========
Run    Commit     Stage       WNS (ns)  TNS (ns)   Hold      Overflow  DRC    Die (um)             Cell area
                                                   (ns)                                            (um2)
=====  =========  ==========  ========  =========  ========  ========  =====  ===================  ===========
r01    8a6bccd    placement   -2.606    -104.805   -0.636    .         .      .                    .
r02    (a)        placement   -1.985    -156.304   -0.409    .         .      .                    .
r03    (a)        placement   -0.119    -0.192     -0.511    .         .      .                    .
r04    f4c68eb    placement   +0.045    0.000      -0.489    .         .      1704.00 x 1217.16    762,854
r05a   (b)        placement   +0.386    0.000      -0.518    .         .      1682.88 x 1202.04    724,437
r05    649fcf7    placement   +0.193    0.000      -0.498    .         .      1667.04 x 1190.70    707,699
r06    f4c68eb    clock tree  +0.092    0.000      +0.035    .         .      1704.00 x 1217.16    817,344
r06F   f4c68eb    global rt.  .         .          .         3,828     .      1704.00 x 1217.16    .
r07    3cade6b    clock tree  +0.022    0.000      +0.046    .         .      1667.04 x 1190.70    764,004
r08    (c)        placement   .         .          .         .         .      1667.04 x 1190.70    .
r09    d878dec    placement   -0.392    -11.093    -0.500    .         .      1667.04 x 1190.70    .
r09    d878dec    clock tree  +0.003    0.000      +0.075    .         .      1667.04 x 1190.70    778,436
r09    d878dec    global rt.  -0.096    -0.424     -0.155    0         .      1667.04 x 1190.70    793,713
r09D   (d)        det. route  .         .          .         .         30     1667.04 x 1190.70    .
r10    97238d5    global rt.  -0.034    -0.106     -0.081    0         .      1667.04 x 1190.70    793,452
r10    97238d5    det. route  +1.275    0.000      -0.473    .         0      1667.04 x 1190.70    793,512
r11    d8869a5    sign-off    -0.642    .          -0.039    0         2      1667.04 x 1190.70    808,656
r13    1cdedc0    sign-off    -0.002    .          -0.027    0         0      1667.04 x 1190.70    807,802
r14    262076b    det. route  -0.692    -11.408    +0.010    0         0      1667.04 x 1190.70    806,044
r14    8849a76    sign-off    +0.035    .          -0.025    0         0      1667.04 x 1190.70    806,296
r15    962b928    sign-off    +0.084    .          +0.023    0         0      1667.04 x 1190.70    747,473
r16    ac6a651    sign-off    +0.084    .          +0.023    0         0      1667.04 x 1190.70    747,524
r17    2c9b307    sign-off    +0.084    .          +0.023    0         0      1667.04 x 1190.70    747,524
r18    175a774    sign-off    +0.084    .          +0.023    0         0      1667.04 x 1190.70    747,524
r19    33e127f    clock tree  +0.010    0.000      +0.030    .         .      1667.04 x 1190.70    696,069
r19    33e127f    global rt.  -0.001    -0.001     +0.040    0         .      1667.04 x 1190.70    .
r19    (e)        sign-off    +0.208    .          .         0         .      1667.04 x 1190.70    .
r19    (f)        sign-off    +0.213    .          +0.020    0         0      1667.04 x 1190.70    717,477
r20    cdcf404    sign-off    +0.213    .          +0.020    0         0      1667.04 x 1190.70    717,477
r21    cdcf404    sign-off    -0.595    -23.40     .         .         .      1667.04 x 1190.70    717,477
r22a   (g)        placement   -0.453    .          .         .         .      1667.04 x 1190.70    .
r22b   (h)        placement   -0.330    -7.865     .         .         .      1672.32 x 1194.48    .
r22b   (h)        clock tree  -0.014    -0.015     +0.030    .         .      1672.32 x 1194.48    .
r23    (i)        final       +0.015    0.000      +0.030    0         0      1672.32 x 1194.48    .
r24    (j)        clock tree  -0.007    -0.018     +0.030    .         .      1667.04 x 1190.70    700,248
r24    (j)        global rt.  -0.503    -26.613    +0.011    0         .      1667.04 x 1190.70    721,405
r24    (j)        sign-off    +0.033    .          +0.023    0         0      1667.04 x 1190.70    724,176
r25    87736a1    sign-off    +0.033    .          +0.023    0         0      1667.04 x 1190.70    724,176
r27    (k)        sign-off    +0.121    .          +0.023    0         0      1667.04 x 1190.70    744,495
r28    6f3bfd0    sign-off    +0.121    .          +0.023    0         0      1667.04 x 1190.70    744,495
r29a   (l)        sign-off    +0.121    .          +0.023    0         1      1667.04 x 1190.70    744,495
r29    65980ad    sign-off    +0.121    .          +0.023    0         0      1667.04 x 1190.70    744,495
r30    abf989b    sign-off    +0.121    .          +0.023    0         0      1667.04 x 1190.70    744,495
=====  =========  ==========  ========  =========  ========  ========  =====  ===================  ===========

(a) Working tree between commits 101a783 and 73e5814, while the lane's
product stage was being split. (b) RTL of commit 73e5814 with MULTS = 3. (c) A
copy of commit 3cade6b with band placement regions, stopped in global
placement. (d) Detailed routing of r09, stopped in its second pass after 30
shorts had stayed for 40 iterations (the tail memory's Metal5 straps, fixed
in 97238d5). (e) The candidate c3 of run r19 (commit 01d1510), whose
sign-off run was stopped in drc once the clock check had failed. (f) The
same with the branch balance after routing (commit f833994), the
record run of release 1.3. From r21 on the rows give the 150 MHz grade:
slack at 6.667 ns, and sign-off rows from the tgen_150 configuration. r21
timed release 1.3's final database at the grade, with no rebuild. (g)
Release 1.3's RTL with the flow closed at 6.667 ns (``TGEN_GRADE=150``) on
the working tree after commit 79f860c. (h) The late-carry adders of commit
be10036 on the same flow; its outline was still derived from the netlist.
(i) The first routed candidate, as (h) with the post-route steps of commit
19ea527 before the outline was frozen; its record run failed the die area
goal and was stopped. (j) The release candidate: the working tree of the
release commit of 1.4, at the frozen outline and with the launch guard of
commit d6238a7, whose record runs passed both configurations. (k) The
release candidate of 1.5, the working tree of its release commit. (l) The
counter clear fix's first held route on release 1.5's rebuilt database,
before the work was committed; its one DRC item is the Metal2 spacing of
runs/r29_eco_build.rst, section 3. From r29 on the sign-off rows give the
tgen_150_eco configuration.

The records are:

* r01_first_place.rst: the lane product stage misses by up to 2.6 ns, and the
  final adder moves into the result stage.
* r04_place_met.rst: placement meets 7.5 ns with MULTS = 4.
* r05_mults3.rst: MULTS is set to 3 by cell count, with cells and area by
  unit.
* r06_cts_grt.rst: the clock trees meet setup and hold at both corners, and
  global routing does not converge because the SRAM stack walls off the
  bands.
* r07_cts_final_rtl.rst: the clock trees on the final RTL meet setup and
  hold at both corners.
* r08_band_regions.rst: placement regions per band, which did not converge,
  and the congestion of r06 read again.
* r09_upright_strips.rst: the SRAM strips stand upright, and global routing
  converges with an SRAM twin abstract.
* r10_first_route.rst: the first detailed route, with zero violations, and
  a post-route ECO that failed.
* r11_first_signoff.rst: the first make signoff from a clean checkout, and
  its misses.
* r13_signoff_fixes.rst: make signoff after the fixes from r11; one setup
  and one hold endpoint, three SRAM pin limits and the RTL comparison stay
  open.
* r13_correlation.rst: the flow's timing against sign-off on r13's database,
  within 3 ps once each corner reads its own SPEF, and the repair margins.
* r14_rtl_eco.rst: register arrays matched by name, so the RTL comparison
  passes, and the first post-route repair at sign-off's extraction.
* r15_closure.rst: make signoff with the upright placement twin, shared tie
  cells and a repair round for each mode; every sign-off check passes, the
  record is open, and the clock report finds clk_cfg 0.244 ns late.
* r16_release.rst: the release run of tgen 1.0, with the clk_cfg chain sized
  again after routing, the recorded figures and the release bars.
* r17_release.rst: timing views written from flat late and early timing and
  a hand-off SDC counted as sign-off counts, checked port by port
  (r17_port_comparison.rst); the check failing on the 1.0 views; make
  signoff from a clean checkout and the release run of tgen 1.1.
* r17_breakdown.rst: release 1.1's workload power by part, cells by kind,
  clk_core's branches and hold buffers, SRAM accesses and recovery
  candidates.
* r18_axi_backpressure.rst: the testbench stalls bready and rready and holds
  responses through resets; six register-block faults that the 1.1 bench
  passes fail it.
* r18_release.rst: make signoff from a clean checkout and the release run of
  tgen 1.2, with the database of 1.1 rebuilt byte for byte.
* r19_clock_tree.rst: why release 1.2's tree is sg13g2_buf_16 throughout and
  0.74 ns wide, the tree trials, the candidates of release 1.3 and the
  balance after routing.
* r20_release.rst: the record run, make signoff from a clean checkout and the
  release run of tgen 1.3, with the breakdown of 1.3 beside that of 1.1.
* r21_grade_census.rst: release 1.3's database timed at 150 MHz by unit and
  path class, with the twenty worst paths and the SRAM reads.
* r22_grade_attempts.rst: three attempts at the grade judged at placement;
  the late-carry adders are kept.
* r23_grade_candidate.rst: routing the grade, rebuffer chains and clock
  slew after the repairs, and the die area goal that the derived outline
  failed.
* r24_candidate.rst: the release candidate at the frozen outline, the
  balance pad on a launch path, and the record runs of both configurations.
* r25_release.rst: make signoff from a clean checkout and the release runs
  of tgen 1.4 at both grades, with the breakdown of 1.4 beside that of 1.3
  and the grade's worst paths.
* r26_spare_trial.rst: one spare group in release 1.4's placed database,
  judged by sign-off's early run.
* r27_spare_build.rst: the spare grid, the late-carry prefix kept, the cap
  on the balance target and the record runs of release 1.5.
* r28_release.rst: make signoff from a clean checkout and the release runs
  of tgen 1.5.
* r29_eco_build.rst: release 1.5's database rebuilt and hashed, the counter
  clear fix patched, timed, routed with every other net held, and the
  record runs of both ECO configurations.
* r30_release.rst: make signoff from a clean checkout and the release runs
  of tgen 1.6, with the masks that the fix changes.

tgen_place.png is the placed layout of run r09, drawn by
scripts/flow_picture.py from the placed database written as DEF.
tgen_final.png and tgen_units.png are the routed layout of the release run
(r28), drawn by scripts/flow_picture.py from its GDS and by
scripts/unit_boxes.py and scripts/unit_picture.py from its database,
coloured by unit.
tgen_eco.png draws the counter clear fix of the release run (r30): the
shapes of Metal1 to Metal5 and their vias that the fix's GDS has and the
base's lacks, in red over the fix's wiring near spare_g45, by
scripts/eco_picture.py.
tgen_clock.png and tgen_clock_r18.png draw clk_core's register arrivals of
releases 1.3 and 1.2 over the floorplan, by scripts/clock_picture.py from
the sinks that make clock-spread writes.
