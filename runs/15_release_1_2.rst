.. --------------------------------------------------------------------
.. 15_release_1_2.rst
.. Release 1.2 sign-off from a clean checkout
.. --------------------------------------------------------------------

==========================================
Runs 24 to 26: Release 1.2 Sign-off
==========================================

Release 1.2 is commit 64f6d61. A clean clone of that commit, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--record``, which rebuilt all three levels from the RTL, signed them
off and wrote their figures to ``runs/signoff.csv``, committed afterwards from that clone. Run 24
is ``schio`` on the original kit, run 25 the ECO ``schio-eco`` on the updated kit, and run 26 the
1.2 GHz grade ``schio-fast``. Lines of the three reports are quoted below.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS schio: 29 passed; not applicable: frozen, antenna, levels, faults, record

   PASS  frozen       7 of 7 items passed
   SIGNOFF PASS schio-eco: 30 passed; not applicable: antenna, levels, faults, record

   PASS  power        4 of 4 items passed
   OPEN  goals        2 of 3 items passed
           fail power_mw: 84.381 (at most 83.3) [open: 84.4 mW on the workload at TT (run 23) ...]
   SIGNOFF OPEN schio-fast (not signed off): 28 passed; open: goals; not applicable: frozen,
   antenna, levels, faults, record

The grade is therefore not signed off at the receiver's power budget. Its only open item is the
goal ``power_mw``, listed in ``signoff/pending``. The record check had nothing to compare,
because the run wrote the figures, so ``schio`` and ``schio-eco`` were compared with runs 20 and
21 by hand: their rows of ``runs/signoff.csv`` came out unchanged, and the grade's figures equal
run 23's. The figures are listed below.

=======================================  ==========  ==========  ==========
Figure                                   Run 24      Run 25      Run 26
=======================================  ==========  ==========  ==========
core clock (ps)                          909         909         833
setup slack at SS (ps)                   +30.5       +26.4       +22.8
hold slack at FF (ps)                    +11.1       +11.8       +7.8
static drop, VDD and VSS (%)             1.50, 2.26  1.49, 2.24  1.61, 2.44
power on the workload at TT (mW)         78.8        78.5        84.4
cells after synthesis                    52,309      52,298      53,690
frame interval at D = 2 (cycles)         5,616       5,616       5,616
=======================================  ==========  ==========  ==========

Every own check passed and rejected its bad input. On the grade these were the scan shift
through 16 chains (966 cycles), ``shift_paths`` (worst hold +9.3 ps at FF), ``check_floorplan`` at
first placement and on the routed layout, with the cut chain of ``check_floorplan_routed_bad``
rejected, ``slvt_check`` (4.2% SLVT, no banned master), ``decoder_slack`` (+206.7 ps and +58.3 ps
on the sign-off's parasitics), the four-state reset check on the routed netlist,
``fast_views_check`` (abstract and pin order equal to release 1.0's) and ``fast_model_check``
(largest difference -2.8 ps, on ``fe_clk``'s mean insertion at SS), with their bad cases. On
``schio``, ``decoder_slack`` gave +213.9 ps and +108.8 ps, the model check 1.8 ps at most, and
the ECO kept 99.98% of the frozen cells with no macro moved. The ECO level's abstract and pin
order equal release 1.0's (``eco_views_check``), and the register file collision checks passed.

``make signoff`` took 6,064 s (101 minutes) with eight layout threads. Continuous integration
(``make ci``) passed on a clean clone of the same commit in 20 minutes (1,220 s of steps), while
the sign-off ran on the same machine.
