.. --------------------------------------------------------------------
.. 21_release_1_4.rst
.. Release 1.4 from a clean checkout
.. --------------------------------------------------------------------

=========================================
Runs 43 to 58: Release 1.4
=========================================

Release 1.4 is commit 4f5b1e1. Runs 43 to 48 were made on the first checkout of the release's
work, whose build machine was shut down before the work was merged, so that their commits
09c6b4f and 848327d stand in no commit of this history (see the run table's note). The work was
committed again as e1661b8 to 4f5b1e1, and runs 49 to 53 repeat the release run from a clean
clone of 4f5b1e1 on a new build machine (section 4). Both release runs gave the same figures and
the same layouts.

Commit 09c6b4f's clean clone, with an empty build folder, ran
``SCHIO_THREADS=8 make signoff`` once, without ``--record``, so that every level's figures were
compared with the committed ``runs/signoff.csv``. The run started at 08:28:55 and ended at
11:09:31 UTC, 9,636 s (2 h 41 min) on the build machine's 15 cores, while little else ran. Its
build folder grew to 23.5 GB, most of it the five levels' layouts and the sign-off outputs.

1 Verdicts
==========

The run's verdicts, in the order of the target, are listed below.

.. code-block:: text

   SIGNOFF PASS schio: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS schio-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS schio-fast: 30 passed; not applicable: frozen, antenna, levels, faults
   FAIL  record       16 of 17 items passed, 0 s
           fail listed: 3 figures are not in runs/signoff.csv (--record writes them): bench_sustained_frame_cycles, bench_sustained_from_ns, bench_sustained_to_ns
   SIGNOFF FAIL schio-fast-metal (not signed off): 29 passed; failed: record; open: ir; not applicable: antenna, levels, faults
   SIGNOFF PASS schio-compact: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed on every level it applies to and rejected its bad input, and the target
failed only on the revision's sign-off verdict. The revision's drop on VSS (3.27%) is the open row
of ``signoff/pending``, as planned. Its record check failed because the revision's sustained run
adds three figures, and the partial ``--record`` run of run 34 had written only the power figures.
Commit 848327d added the three rows, written by ``signoff run signoff/schio_fast_metal.toml
--only bench --record`` (15,600, 224,514 and 250,503, equal to run 46's, with
``bench_frame_cycles`` staying 5,616). A clean clone of
848327d then ran ``make metal_signoff`` with an empty build folder (run 48).

Run 48 started at 11:13:10 and rebuilt the kit, the grade and the revision's ECO in its own
folder, with the revision's ECO DEF equal to run 46's. Its sign-off ended as below, with only the
pending row open. Every own check of the revision then passed, and the target ended with status 0
after 2,696 s at 11:58:06, with a build folder of 6.9 GB.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   OPEN  ir           1 of 2 items passed, 1728 s
           fail drop/VSS: 3.2701 % (at most 3), 22.9 mV at u_decoder.u_v2c_buffer.g_regfile[1].u_regfile.u_macro (281.092, 44.16) [open: ...]
   SIGNOFF OPEN schio-fast-metal (not signed off): 30 passed; open: ir; not applicable: antenna, levels, faults

The release is therefore signed off for ``schio``, ``schio-eco``, ``schio-fast`` and
``schio-compact``, and ``schio-fast-metal`` is released with its drop on VSS at eight iterations
open. Runs 43 to 47 and run 48 together cover every level on the same sources, which differ only
in the three recorded rows. Runs 49 to 53 then ran the whole target once on sources that hold
the rows.

2 Layouts
=========

Every level rebuilt the layout of its last signed-off run byte for byte. The routed DEF files of
the clone have the SHA-256 sums listed below.

====================  ============  ==========================================
Level                 DEF sum       Equal to
====================  ============  ==========================================
``schio``             3ecc1a6f...   releases 1.2 and 1.3 (runs 24, 30)
``schio-eco``         d79db3a5...   releases 1.2 and 1.3 (runs 25, 31)
``schio-fast``        a9e555e7...   runs 27 and 32
``schio-fast-metal``  05adf164...   runs 29 and 33
``schio-compact``     2ccaa224...   runs 41 and 42
====================  ============  ==========================================

3 Figures
=========

The figures of the five sign-offs are listed below. The revision and the derivative take power
and drop at eight iterations after each of four exchanges.

==========================  ==========  ==========  ==========  ==========  ==========
Figure                      Run 43      Run 44      Run 45      Run 46      Run 47
                            schio       schio-eco   schio-fast  revision    compact
==========================  ==========  ==========  ==========  ==========  ==========
setup slack at SS           +30.5 ps    +26.4 ps    +27.3 ps    +27.3 ps    +28.2 ps
hold slack at FF            +11.1 ps    +11.8 ps    +6.2 ps     +6.2 ps     +6.7 ps
power at TT                 78.81 mW    78.48 mW    84.45 mW    92.94 mW    85.27 mW
drop on VDD                 1.50%       1.49%       1.61%       2.17%       1.53%
drop on VSS                 2.26%       2.24%       2.44%       3.27%       2.67%
die area                    51,736 um2  51,736 um2  51,736 um2  51,736 um2  41,363 um2
cell area                   10,625 um2  10,624 um2  10,176 um2  10,176 um2  9,995 um2
==========================  ==========  ==========  ==========  ==========  ==========

The power and drop figures rest on the SRAMs' typical-only views and are estimates. Not run: the
grade's power and drop at its deepest setting (four iterations after each of four exchanges),
which the grade's default workload does not exercise.

4 Runs 49 to 53: the release from 4f5b1e1
==========================================

A clean clone of 4f5b1e1, with an empty build folder, ran ``SCHIO_THREADS=8 make signoff`` once,
without ``--record``. The run started at 12:22:22 and ended at 14:00:59 UTC, 5,917 s (1 h 39 min)
on the new build machine's 15 cores; CI ran beside it for its first 13 minutes with four
threads. Its build folder grew to 22 GB. The target ended with status 0, and the verdicts were as
below.

.. code-block:: text

   SIGNOFF PASS schio: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS schio-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS schio-fast: 30 passed; not applicable: frozen, antenna, levels, faults
   OPEN  ir           1 of 2 items passed, 1012 s
           fail drop/VSS: 3.2701 % (at most 3), 22.9 mV at u_decoder.u_v2c_buffer.g_regfile[1].u_regfile.u_macro (281.092, 44.16) [open: ...]
   SIGNOFF OPEN schio-fast-metal (not signed off): 30 passed; open: ir; not applicable: antenna, levels, faults
   SIGNOFF PASS schio-compact: 30 passed; not applicable: frozen, antenna, levels, faults

Every level's record check passed, so each figure that the sign-off reports equals its row in
``runs/signoff.csv``, the figures of section 3 among them. Every own check passed on every level
that it applies to, and each of their bad cases was rejected (36 rejections in the log). The
routed DEF files have the sums of section 2: 3ecc1a6f (``schio``), d79db3a5 (``schio-eco``),
a9e555e7 (``schio-fast``), 05adf164 (``schio-fast-metal``) and 2ccaa224 (``schio-compact``), so
every level rebuilt its last signed-off layout byte for byte.

``schio``, ``schio-eco``, ``schio-fast`` and ``schio-compact`` are signed off at 4f5b1e1.
``schio-fast-metal`` is released with its drop on VSS at eight iterations open, as the pending
row says. The grade's power and drop at its deepest setting were not run here either.

5 Runs 54 to 58: the keep-out edge check
========================================

Commit f931030 adds ``keepout_edge_check`` to ``make signoff`` on ``schio`` and ``schio-compact``
and to CI. It moves one two-input gate of the first placement flush against a register file's
pin keep-out, which the floorplan check must pass, and 1 nm inside it, which the check must
reject for that keep-out alone (review finding R47). A clean clone of f931030 ran
``SCHIO_THREADS=8 make signoff`` once, without ``--record``, from 14:16:03 to 15:53:54 UTC
(5,871 s). CI ran beside it for its first 14 minutes. The build folder grew to 23 GB, and the
target ended with status 0.

.. code-block:: text

   check_floorplan passed the abutting gate and rejected it one unit inside the keep-out, as expected
   SIGNOFF PASS schio: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS schio-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS schio-fast: 30 passed; not applicable: frozen, antenna, levels, faults
   OPEN  ir           1 of 2 items passed, 1008 s
   SIGNOFF OPEN schio-fast-metal (not signed off): 30 passed; open: ir; not applicable: antenna, levels, faults
   SIGNOFF PASS schio-compact: 30 passed; not applicable: frozen, antenna, levels, faults

The verdicts, the record checks and the routed DEF sums equal runs 49 to 53. Every own check
passed, and each bad case was rejected, the new check's on both levels. The commits after
f931030 change documents, run records and comments only.
