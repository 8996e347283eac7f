.. --------------------------------------------------------------------
.. 25_release_1_5.rst
.. Release 1.5 sign-off from a clean checkout
.. --------------------------------------------------------------------

=========================================
Runs 72 to 76: Release 1.5
=========================================

Release 1.5 is commit 4c0d00b. It holds the revision's supply change (runs 64 to 66 and 71), the
grade's sign-off at four iterations after four exchanges (runs 59 to 63) and the scripts of the
bump phase sweep (runs 67 to 70). A clean clone of 4c0d00b, with an empty build folder and the
locked limit files beside it, ran ``SCHIO_THREADS=8 make signoff`` once, without
``--record``, so that every level's figures were compared with the committed
``runs/signoff.csv``. The run started at 20:12:36 and ended at 21:46:32 UTC, 5,636 s (1 h 34 min)
on the build machine's 15 cores, with nothing else running. Its build folder grew to 23 GB.

A first run of the same target from the same commit had started at 18:58:43 on the previous build
machine. It had given SIGNOFF PASS for ``schio``, ``schio-eco``, ``schio-fast`` and
``schio-fast-metal``, with their DEF sums equal to those below, when that machine was shut down
during the derivative's layout. Its log went with the machine, so it is not counted here.

1 Verdicts
==========

The run's verdicts, in the order of the target, are listed below.

.. code-block:: text

   SIGNOFF PASS schio: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS schio-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS schio-fast: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS schio-fast-metal: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS schio-compact: 30 passed; not applicable: frozen, antenna, levels, faults

The target ended with status 0. Every level's record check passed, so each figure that
the sign-off records equals its row in ``runs/signoff.csv``. Every own check passed on every level
that it applies to, and each of their bad cases was rejected (44 rejections in the log),
among them those that this release adds: a bump phase outside one pitch, a grid that the splice
must not take, and a changed beat in the grade's sustained vectors, both in the file check and in
the sustained test.
``signoff/pending`` is empty, so no row of any level is open.

2 Layouts
=========

The routed DEF files of the clone have the SHA-256 sums listed below. ``schio``, ``schio-eco``,
``schio-fast`` and ``schio-compact`` rebuilt release 1.4's layouts byte for byte. The grade's
sign-off changed its workload only, so its layout is release 1.4's. ``schio-fast-metal`` changed
by its supply step and rebuilt the layout of runs 65 and 71.

====================  ============  ==========================================
Level                 DEF sum       Equal to
====================  ============  ==========================================
``schio``             3ecc1a6f...   releases 1.2 to 1.4 (runs 24, 30, 49, 54)
``schio-eco``         d79db3a5...   releases 1.2 to 1.4 (runs 25, 31, 50, 55)
``schio-fast``        a9e555e7...   releases 1.3 and 1.4 (runs 27, 32, 51, 56)
``schio-fast-metal``  c6346c2c...   runs 65 and 71
``schio-compact``     2ccaa224...   release 1.4 (runs 41, 42, 53, 58)
====================  ============  ==========================================

3 Figures
=========

The figures of the five sign-offs are listed below. The grade takes power and drop at four
iterations after each of four exchanges, and the revision and the derivative at eight. ``schio``
and ``schio-eco`` take them on the default workload. Drop is taken with the bump model at each
slice's own origin.

==========================  ==========  ==========  ==========  ==========  ==========
Figure                      Run 72      Run 73      Run 74      Run 75      Run 76
                            schio       schio-eco   schio-fast  revision    compact
==========================  ==========  ==========  ==========  ==========  ==========
setup slack at SS           +30.5 ps    +26.4 ps    +27.3 ps    +27.3 ps    +28.2 ps
hold slack at FF            +11.1 ps    +11.8 ps    +6.2 ps     +6.0 ps     +6.7 ps
power at TT                 78.81 mW    78.48 mW    90.52 mW    92.95 mW    85.27 mW
slice power                 n/a         n/a         57.15 mW    59.58 mW    n/a
drop on VDD                 1.50%       1.49%       1.96%       1.62%       1.53%
drop on VSS                 2.26%       2.24%       2.96%       2.11%       2.67%
die area                    51,736 um2  51,736 um2  51,736 um2  51,736 um2  41,363 um2
cell area                   10,625 um2  10,624 um2  10,176 um2  10,176 um2  9,995 um2
==========================  ==========  ==========  ==========  ==========  ==========

The drops read 1.497% and 2.2593% (``schio``), 1.4851% and 2.2413% (``schio-eco``), 1.9641% and
2.9617% (grade), 1.6209% and 2.1067% (revision) and 1.5284% and 2.6713% (derivative) in the reports.
The power and drop figures rest on the SRAMs' typical-only views and are estimates.

4 Not run
=========

The target runs no bump phase sweep and no analysis at four iterations of ``schio`` and
``schio-eco``. Those figures are runs 61, 62 and 67 to 70, made at the commits that the run table
gives, on the layouts that their records name.
