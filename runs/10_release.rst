.. --------------------------------------------------------------------
.. 10_release.rst
.. Release 1.0 sign-off from a clean checkout
.. --------------------------------------------------------------------

=========================================
Runs 11 and 12: Release 1.0 Sign-off
=========================================

Release 1.0 is commit 1ef764f. A clean clone of that commit, with an empty
build folder, ran ``make signoff`` without ``--record``, so that the sign-off compared its
figures with ``runs/signoff.csv`` of runs 9 and 10 and every committed view with its rebuild.
Run 11 is the original kit and run 12 the ECO on the updated kit. Lines of both reports are
quoted below.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS schio: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  rebuilt      5 of 5 items passed
   PASS  frozen       7 of 7 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS schio-eco: 31 passed; not applicable: antenna, levels, faults

The figures of both runs equal those of runs 9 and 10, which the record check confirms.

=======================================  ==========  ==========
Figure                                   Run 11      Run 12
=======================================  ==========  ==========
setup slack at SS (ps)                   +41.1       +36.7
hold slack at FF (ps)                    +12.6       +12.8
static drop, VDD and VSS (%)             1.59, 2.40  1.58, 2.38
cells after synthesis                    52,600      52,522
frame interval at D = 2 (cycles)         5,616       5,616
=======================================  ==========  ==========

Every own check passed and rejected its bad input, among them the scan shift through 16 chains
(966 cycles), the four-state reset check on the RTL and the routed netlist, the late
synchronizer runs (27 and 33 runs with late edges, the two-edge copy rejected in 8 of 21 runs),
the reset mutant runs, ``decoder_slack`` (+266.2 ps and +109.5 ps), ``shift_paths``, the views
and model checks of both kits, ``kit_check`` and ``eco_check`` (99.98% of the frozen standard
cells unchanged, one slew buffer added, 14 banned cells swapped, no macro moved).

``make signoff`` took 4,144 s (69 minutes) with eight layout threads, from synthesis to both
sign-offs and every own check. Continuous integration (``make ci``) passed in 16 minutes on a clean clone of
commit db373d2, which differs from the release only in the tool notes and the specification's
text.
