.. --------------------------------------------------------------------
.. 12_release_1_1.rst
.. Release 1.1 sign-off from a clean checkout
.. --------------------------------------------------------------------

==========================================
Runs 16 to 18: Release 1.1 Sign-off
==========================================

Release 1.1 is commit 8253feb. A clean clone of that commit, with an empty build folder, ran
``make signoff`` without ``--record``, so that the sign-off compared each level's figures with
``runs/signoff.csv`` and every committed view with its rebuild. Run 16 is ``schio`` on the
original kit, run 17 the ECO ``schio-eco`` on the updated kit, and run 18 the 1.2 GHz grade
``schio-fast``. Lines of the three reports are quoted below.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS schio: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  rebuilt      5 of 5 items passed
   PASS  frozen       7 of 7 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS schio-eco: 31 passed; not applicable: antenna, levels, faults

   PASS  rebuilt      5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS schio-fast: 30 passed; not applicable: frozen, antenna, levels, faults

   MAKE SIGNOFF EXIT 0 after 6276 s

The figures of runs 16 and 17 equal those of runs 9 and 10, and those of run 18 equal run 15's,
as the record checks confirm. They are listed below.

=======================================  ==========  ==========  ==========
Figure                                   Run 16      Run 17      Run 18
=======================================  ==========  ==========  ==========
core clock (ps)                          909         909         833
setup slack at SS (ps)                   +41.1       +36.7       +34.3
hold slack at FF (ps)                    +12.6       +12.8       +12.4
static drop, VDD and VSS (%)             1.59, 2.40  1.58, 2.38  1.71, 2.58
power on the workload at TT (mW)         81.5        81.2        88.5
cells after synthesis                    52,600      52,522      54,134
frame interval at D = 2 (cycles)         5,616       5,616       5,616
=======================================  ==========  ==========  ==========

Every own check passed and rejected its bad input. On the grade these were the scan shift
through 16 chains (966 cycles), ``shift_paths`` (worst hold +12.3 ps at FF), ``check_floorplan``
at first placement and on the routed layout, ``slvt_check`` (5.8% SLVT, no banned master),
``decoder_slack`` (+187.0 ps and +83.0 ps), the four-state reset check on the routed netlist,
``fast_views_check`` (abstract and pin order equal to release 1.0's) and ``fast_model_check``
(largest difference -4.9 ps, on ``fe_clk``'s mean insertion at SS), with the bad cases
``fast_views_check_bad``, ``fast_period_check_bad`` and ``banned_check_bad``. The checks of
``schio`` and ``schio-eco`` gave the figures of ``runs/10_release.rst``.

``make signoff`` took 6,276 s (105 minutes) with eight layout threads, from synthesis to the three
sign-offs and every own check. Continuous integration (``make ci``) passed in 22 minutes on a
clean clone of commit 26f47a1, while a sign-off ran on the same machine. The commits after it
change only documents and the record of run 15.
