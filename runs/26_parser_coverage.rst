.. --------------------------------------------------------------------
.. 26_parser_coverage.rst
.. Coverage of every level with the parser's SEEK arm counted
.. --------------------------------------------------------------------

================================================
Runs 78 to 83: Coverage of the Parser's SEEK Arm
================================================

Up to commit 5ff32eb the coverage configuration of every level excluded the line
``default: begin`` of ``schio_packet_parser``, with the reason that the state register holds only
the listed codes. That reason was wrong. The ``case (state)`` of the packet state lists FRAME,
CONFIG and SKIP, so its ``default`` arm is the SEEK state's. It runs for every beat without a start
mark that is taken in SEEK, which is the rest of a packet cut by a core reset (interface sections
2.5 and 4.2). The exclusion dates from before both reset pins were sampled on ``fe_clk``, when every
reset still restarted the marking, and it was carried into the four later configurations.

Commit bd1a0f6 deletes the five exclusions. The sign-off's coverage check then ran on each level
with ``signoff run signoff/NAME.toml --only coverage``, each with its own ``--out``, on the sources
of bd1a0f6 (runs 78 to 82). The patched sources of the revision and the derivative came from
``make metal_sources``, the grade's bench from ``make fast_sources``, and the updated kit from
``make kit``. Run 83 repeated the check for ``schio`` with the configuration of 5ff32eb, to give
the counts with the exclusion.

1 Results
=========

The figures of each run are listed below. Every level covers the arm with its released
testbench, and no run was added.

===  ====================  ===================  ==================  =========================
Run  Level                 Lines                Branches            Exclusions
===  ====================  ===================  ==================  =========================
78   ``schio``             743 of 743, 100%     276 of 276, 100%    none
79   ``schio-eco``         743 of 743, 100%     276 of 276, 100%    none
80   ``schio-fast``        743 of 743, 100%     276 of 276, 100%    none
81   ``schio-fast-metal``  743 of 743, 100%     276 of 276, 100%    none
82   ``schio-compact``     743 of 743, 100%     276 of 276, 100%    none
83   ``schio``, 5ff32eb    741 of 741, 100%     275 of 275, 100%    the parser's SEEK arm
===  ====================  ===================  ==================  =========================

Run 78's check printed the first two lines below, and run 83's the last three.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 24 s
           note: 8 points in constant functions, or in code that constants switch off, are not counted

   PASS  coverage     4 of 4 items passed, 20 s
           note: 8 points in constant functions, or in code that constants switch off, are not counted
           note: 1 of 406 points left out, in schio_packet_parser: the parser's state register holds only the four listed codes, so its default arm is unreachable

The arm's execution counts in run 78's coverage data are listed below by bench run. The other
levels give the same runs. The grade and the revision count 675 and 669 in ``core_reset`` and
8,200 in ``reset_sweep``, because their clock period changes where the resets fall.

==================  =====  ===================================================================
Bench run           Count  Beats taken in SEEK
==================  =====  ===================================================================
``core_lure``       2      the last two symbol beats of the lure frame, cut by ``rst_n``
``core_reset``      643    the rest of the packet in progress when ``rst_n`` falls (637 for seed 2)
``parser_reset``    421    the rest of a frame cut by ``rst_n`` after symbol beat 600
``reset_sweep``     8,198  the rests of the packets cut by ``rst_n`` at the swept points
others              0      no core reset inside a packet
==================  =====  ===================================================================

2 Not run
=========

Only the coverage check ran. The arm's line and branch are now counted in ``make ci``, whose
sign-off step includes coverage for ``schio``, and in every level's ``make signoff``. No whole
sign-off was run, because the change touches the coverage configuration alone.
