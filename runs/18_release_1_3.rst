.. --------------------------------------------------------------------
.. 18_release_1_3.rst
.. Release 1.3 sign-off from a clean checkout
.. --------------------------------------------------------------------

==========================================
Runs 30 to 33: Release 1.3 Sign-off
==========================================

Release 1.3 is commit c712802. A clean clone of that commit, with an empty build folder, ran
``make signoff`` without ``--record``, so that the record check compared every level's figures
with the committed ``runs/signoff.csv`` (the rows of runs 24, 25, 27 and 28). The first pass
rebuilt ``schio`` and signed it off with its own checks, then stopped at the kit ECO's first
copy because the build machine's disk had filled with other builds. After space was freed, the
rest of the target, ``make eco_signoff``, ``make fast_signoff`` and ``make metal_signoff`` in
that order, ran in the same clone, each from the RTL or the patches through its layout, views,
sign-off and own checks. Run 30
is ``schio`` on the original kit, run 31 the ECO ``schio-eco`` on the updated kit, run 32 the
1.2 GHz grade ``schio-fast`` with its spares, and run 33 the eight-iteration revision
``schio-fast-metal``.

All four levels got SIGNOFF PASS, and every own check passed. Lines of the four reports are
quoted below.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS schio: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  frozen       7 of 7 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS schio-eco: 31 passed; not applicable: antenna, levels, faults

   PASS  goals        3 of 3 items passed
           pass slice_power_mw: 51.079 (at most 83.3)
   PASS  record       17 of 17 items passed
   SIGNOFF PASS schio-fast: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  frozen       16 of 16 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS schio-fast-metal: 31 passed; not applicable: antenna, levels, faults
   frozen figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 41

``schio`` and ``schio-eco`` rebuilt release 1.2's layouts byte for byte: the clone's
``build/schio/final.def`` and ``build/eco/eco.def`` have the SHA-256 sums of release 1.2's
(3ecc1a6f... and d79db3a5...). The grade's routed DEF equals run 27's and the revision's ECO DEF
equals run 29's, byte for byte, and every figure of the four levels lay within the record check's
2% of the committed rows. The figures are listed below.

============================  ==========  ==========  ==========  ==========
Figure                        Run 30      Run 31      Run 32      Run 33
============================  ==========  ==========  ==========  ==========
setup slack at SS             +30.5 ps    +26.4 ps    +27.3 ps    +27.3 ps
hold slack at FF              +11.1 ps    +11.8 ps    +6.2 ps     +6.2 ps
power_mw at TT                78.81 mW    78.48 mW    84.45 mW    84.45 mW
slice_power_mw at TT          n/a         n/a         51.08 mW    51.08 mW
cell area                     10,625 um2  10,624 um2  10,176 um2  10,176 um2
============================  ==========  ==========  ==========  ==========

The power and drop figures rest on the SRAMs' typical-only views and are estimates. Not run:
power and drop of the revision at eight iterations, which the sign-off's default workload does
not exercise.
