..
   ============================================================================
   r26_spare_trial.rst
   Run r26: one spare group in release 1.4's placed database
   ============================================================================

======================================================
Run r26: one spare group and sign-off's early run
======================================================

1 Trial
=======

One spare group (specification, section 13.1) was created in the placed
database of release 1.4's default build (3_place.odb of run r25's build),
before the grid was built, with::

    make spare-trial PNR_TRIAL_DATABASE=<release 1.4 build>/flow/results/ihp-sg13g2/tgen/base/3_place.odb

flow/spare_trial.tcl placed spare_g00 at 467.04 to 504.48 um by 680.40 to
691.74 um in lane column 0, tied its 35 inputs to its five ties and left its
outputs open. Detailed placement then moved 0.0 um on average and 7.6 um at
most to clear the footprint, and check_placement passed. Both
configurations then ran ``signoff run --early`` on the database, each with
its own output folder.

2 What sign-off said
====================

Both runs ended SIGNOFF PARTIAL (an early run leaves the layout checks out)
with every check that ran passing, as below.

============  ===========================  ===========================
Check         tgen (133.3 MHz)             tgen_150 (150 MHz)
============  ===========================  ===========================
lock          3 of 3 passed                3 of 3 passed
placement     N/A, this kit needs no taps  N/A, this kit needs no taps
sdc           23 of 23 passed              23 of 23 passed
constrained   19 of 19 passed              19 of 19 passed
exceptions    3 of 3 passed                3 of 3 passed
============  ===========================  ===========================

The three items of interest read as follows.

- The tied clock pins. ``clock/func`` reported "0 register clock pins have
  no clock", so a spare flip-flop whose CLK lies on a tie net is not read as
  an unclocked register. The timed endpoints stayed at 15,080, the count of
  release 1.4's sign-off run, so the spare flip-flops add no endpoint.
- The open outputs. No check reported them. The timing logs of both
  configurations never name a spare cell.
- The tied inputs. ``endpoints/func`` reported "0 endpoints are
  unconstrained", and the placement survey lists every spare with VDD and
  VSS joined.

Nothing still reports on the spares. The early run does not read the
structure, electrical, power, LVS or DRC checks, so what those say of open
outputs and tied inputs is first seen on the routed build.
