.. --------------------------------------------------------------------
.. 28_fifo_word_gates.rst
.. Input FIFO word gates and the new layouts
.. --------------------------------------------------------------------

==============================================
Runs 86 to 99: Input FIFO Word Gates
==============================================

A front-end reset could make the block apply a configuration that the port never accepted. In
``schio_async_fifo`` each storage word was clocked through ``schio_clock_gate`` with the write
side's reset on its reset input, and the wrapper opens its gate during reset so that a
synchronous reset reaches a bank. The words have no reset, so from ``fe_clk`` edge 3 after the
fall every word loaded ``{packet_start, s_last, s_data}`` from the pins at each edge. The read
side enters reset two ``clk`` edges later and until then still pops words. Where a configuration
packet waited behind a frame header and its buffer was released in that window, the parser took
a rewritten word as the configuration beat and loaded whatever the sender left on the pins.

Commit 55ec796 ties the word gates' reset input low, so a word gate opens only for a push. The
other gate on the ``fe_clk`` to ``clk`` crossing, that of the read data register, opens under the
read side's reset, which lies inside the write side's, and was left as it was. Because the RTL of
every level changed, every level was laid out again from synthesis and signed off. This record
gives the directed test, the first layouts, the failures that they showed, the sign-off of the
final flow, the drop analyses repeated on its layouts and the same sign-off from a clean clone.

1 Directed test (run 86)
========================

``make input_reset_check`` runs ``tests/input_reset_tb.sv`` on the input unit at ``clk`` periods
of 909 ps and 833 ps with ``fe_clk`` at 2,500 ps (testbench notes section 8.6). Edge 3 of the
front-end reset is placed at 272 points over the 17 ``clk`` cycles around a buffer release, with
a configuration C waiting behind a frame header and the configuration beat G left on the pins.
The configuration applied to the next frame is counted below.

==============================  ======  ===  ===  ==
FIFO                            Period  C    P    G
==============================  ======  ===  ===  ==
5f08cb4, before the fix         909 ps  96   160  16
5f08cb4, before the fix         833 ps  96   160  16
55ec796, word gates shut        909 ps  128  144  0
55ec796, word gates shut        833 ps  128  144  0
==============================  ======  ===  ===  ==

Before the fix, every placement of cycle 2 after the release applied G. After it, cycles -8 to 0
gave P and cycles 1 to 8 gave C at both periods. ``make input_reset_check_bad`` keeps the
failing case in the own checks on a sed copy of the FIFO.

2 First layouts (run 87)
========================

All five levels were laid out again from 55ec796 with the flow of release 1.5, and their
timing models were committed in 2adf3dc. The revision's patch derivation then stopped on the new
grade:

.. code-block:: text

   _005739_ in the new netlist has no equal in the base and is not logic

The patch's cone needs the parser's input register bit ``u_input.u_fifo.read_data[3]``, and the
router had put the only base nets that carry it on M5 and M7. The derivation held every base net
wired on M5 or above, as release 1.5's patch on M2 to M4 needed. The revision's frozen check
holds cells, clock tree, ports, pins and outline and no routing layer, because its supply step
already reroutes signal nets on M1 to M7, so 8ea225e routes the patch on M2 to M7 and holds only
nets wired on M8 or above, of which the grade has none. The new patch is one NAND2 on the spare
``spare_i32_c00`` and two moved base pins (``_079148_/B`` and ``_079152_/D``), six nets, where
release 1.5's used 20 spares. Its paths read +231.1 ps setup at SS and +165.3 ps hold at FF,
and the endpoint comparison found 30,994 equal endpoints. The supply step displaced two signal
nets and rerouted them.

3 First sign-off (run 88)
=========================

One ``make signoff SIGNOFF_FLAGS=--record`` ran at f866e6a on the layouts of run 87 with the
revision's new patch. Every level got SIGNOFF PASS. ``schio`` read +55.9 ps setup at SS, +13.7 ps
hold at FF and +34.3 ps at SS, 78.886 mW, drops of 1.4971% and 2.2591%, 52,248 cells after
synthesis and 10,674 um2 of cells. The mutant check drew a new control survivor, 109, the gate
of the check memory's prefetch slice 5 held open by its reset term, and caught 16 of 20 control
mutants against the bar of 14. The other levels' figures were lost with the build machine and are
not given here. Two own checks failed, so ``runs/signoff.csv`` was not committed from this run.

- ``model_check`` on ``schio`` and ``schio-eco``. The ``fe_clk`` mean insertion at SS lay 7.1 ps
  from the midpoint of the models' earliest and latest register, beyond the tolerance of 5 ps.
  The tree builder had given the scan lockup latch a leaf buffer of its own, one level above the
  registers, so the latch was clocked 12 ps ahead of every ``fe_clk`` register and set the models'
  earliest arrival. The grade read 5.0 ps for the same reason, 9 ps ahead.
- ``metal_compare_bad``. On the new netlists ABC's list of failing outputs in the bad case ends
  with "...", which the endpoint comparison did not read, so the bad case stopped with an error
  instead of a rejection.

4 Fixes
=======

The fixes below followed. None of them changes the RTL.

- acfb2fb drops the ellipsis from the list of failing outputs. ``metal_compare_bad`` now rejects
  its bad case with 17 failing endpoints.
- 05f16a5 adds a step to ``flow/cts.tcl``. After the tree is built, a lockup latch alone on its
  leaf is moved to the nearest leaf net that clocks registers of its clock through buffers only,
  and its buffer is removed. On ``schio`` the SS difference fell to 1.2 ps (TT 1.0, FF 0.9).
- e60ca82 keeps the tree builder's leaf on the grade and the derivative
  (``SCHIO_LOCKUP_OWN_LEAF``). On the grade the move gave 5.9 ps, where the builder's leaf gave
  5.0 ps. The cause of the difference was not traced. The revision takes the grade's tree
  unchanged.
- 3cdfcba adds ``make check_memory_clock_check``, which catches mutant 109 by counting the slice
  gates' edges (testbench notes section 8.5). The sign-off's mutant check judges the bench runs
  alone, so 109 still survives there.

5 Final sign-off (runs 89 to 93)
================================

The layouts of the final flow were built from an empty build folder at beecfbf by ``make kit
metal_sources fast_sources`` and ``SCHIO_THREADS=8 make copy_views``, which took about 10
minutes. Only the timing models of ``schio`` and ``schio-eco`` changed against 2adf3dc, because
the lockup latch step is off on the other levels. They were committed in b05fc1a, and ``make
model_check eco_model_check fast_model_check metal_model_check compact_model_check`` passed on all
15 models. Then ``SCHIO_THREADS=8 make signoff SIGNOFF_FLAGS=--record`` ran at b05fc1a from
15:56:18 to 17:26:36 UTC (5,418 s) on the built layouts, and the build folder grew to 28 GB. Its
verdicts are listed below.

.. code-block:: text

   SIGNOFF PASS schio: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS schio-eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS schio-fast: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS schio-fast-metal: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS schio-compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

The target ended with status 0. Every own check passed, and each bad case was rejected (46
rejections, two more than release 1.5's: the front-end reset check and the check memory clock
check). The figures went into ``runs/signoff.csv`` (583e651). The routed DEF files have the sums
below. The revision's patch is that of run 87: ``spare_i32_c00`` and six nets, with two signal
nets displaced by the supply step, so eight nets were rerouted.

====================  ============
Level                 DEF sum
====================  ============
``schio``             2f5782a1...
``schio-eco``         f0b3fc5c...
``schio-fast``        fb04e831...
``schio-fast-metal``  3dbaebaa...
``schio-compact``     5f845b35...
====================  ============

The figures are listed below, with release 1.5's (runs 72 to 76) in the rows marked 1.5. Power
and drop are taken as in that release, at each level's own setting and with the bump model at the
slice's origin. They rest on the SRAMs' typical-only views and are estimates.

===========================  ==========  ==========  ==========  ==========  ==========
Figure                       Run 89      Run 90      Run 91      Run 92      Run 93
                             schio       schio-eco   grade       revision    compact
===========================  ==========  ==========  ==========  ==========  ==========
setup slack at SS (ps)       +43.4       +38.4       +43.0       +42.9       +44.4
setup slack at SS, 1.5       +30.5       +26.4       +27.3       +27.3       +28.2
hold slack at FF (ps)        +14.6       +15.6       +9.0        +9.1        +11.2
hold slack at FF, 1.5        +11.1       +11.8       +6.2        +6.0        +6.7
hold slack at SS (ps)        +36.5       +38.2       +21.7       +21.2       +24.1
power at TT (mW)             78.89       78.56       90.61       93.07       85.24
power at TT, 1.5             78.81       78.48       90.52       92.95       85.27
slice power (mW)             n/a         n/a         57.24       59.70       n/a
drop on VDD (%)              1.50        1.48        1.96        1.62        1.53
drop on VSS (%)              2.26        2.24        2.96        2.11        2.67
cells after synthesis        52,248      52,474      53,487      53,643      52,189
cells after synthesis, 1.5   52,309      52,298      53,690      53,875      51,979
cell area (um2)              10,673      10,673      10,112      10,112      9,989
cell area, 1.5               10,625      10,624      10,176      10,176      9,995
mutants caught               26, 16      26, 16      26, 16      26, 16      26, 16
===========================  ==========  ==========  ==========  ==========  ==========

Release 1.5's drops were equal to these within 0.01 points on every level. Mutants are given as
drawn and control mutants caught, of 30 and 20, and release 1.5 caught 26 and 17 on every level.
The VSS drops read 2.2591%, 2.2401%, 2.9607%, 2.1063% and 2.6704% in the reports. The flow's own
checks gave the figures below.

==============================  ==========  ==========  ==========  ==========  ==========
Figure                          schio       schio-eco   grade       revision    compact
==============================  ==========  ==========  ==========  ==========  ==========
setup slack at placement, SS    +38.8 ps    n/a         +52.0 ps    n/a         +77.9 ps
utilization at placement        48.62%      n/a         48.75%      n/a         61.28%
SLVT share                      0%          0%          5.0%        5.0%        5.6%
decoder loop, turnaround        +257.3,     n/a         +224.8,     +225.0,     +299.6,
                                +101.1 ps               +72.8 ps    +72.5 ps    +141.5 ps
spare reach                     n/a         n/a         30.5 um     30.5 um     23.4 um
model, port arcs                0.63 ps     0.66 ps     0.60 ps     0.60 ps     1.18 ps
model, mean insertion           1.19 ps     1.28 ps     4.97 ps     4.73 ps     4.08 ps
==============================  ==========  ==========  ==========  ==========  ==========

The ECO check of ``schio-eco`` found 74,790 of 74,804 standard cells (99.98%) unchanged in master
and place and no macro moved. The largest model differences are the ``fe_clk`` mean insertion at
SS on every level, and the grade's lies 0.03 ps inside the tolerance of 5 ps.

6 Drop analyses (run 94)
========================

The drop at the deepest setting and over the bump phase (runs 61, 62, 67 to 70 and 77) had been
measured on release 1.5's layouts. Run 94 repeated, on the layouts of runs 89 to 93, the worst
phase of each level and every row phase of section 5 of ``runs/24_bump_phase.rst``. Each phase
was one ``make bump_phase_sweep`` with ``--cores 1``, eight side by side, and took 15 to 20
minutes. ``schio`` and ``schio-eco`` at four iterations after four exchanges took the copies of
``make deep_power_configs DEEP_POWER_FROM=/var/cache/schio/build``, the absolute build path, and
the grade on its default workload took that copy of the grade without the ``[power]`` keys
``workload``, ``from_ns`` and ``to_ns``, as in run 77. The results are listed below, with those of
release 1.5's layouts in the last column.

============================  ============  ==========  =======  =======  ==============
Level, setting                Phase (um)    Power (mW)  VDD (%)  VSS (%)  Release 1.5
============================  ============  ==========  =======  =======  ==============
``schio``, default            (37.5, 0)     78.89       1.73     2.74     2.75 (run 68)
``schio``, 4 x 4              (0, 0)        84.37       1.82     2.74     2.74 (run 61)
``schio``, 4 x 4              (15, 0)       84.37       3.23     1.96     3.23 (run 77)
``schio``, 4 x 4              (37.5, 0)     84.37       2.10     3.33     3.33 (run 77)
``schio-eco``, 4 x 4          (0, 0)        83.91       1.80     2.72     2.72 (run 62)
``schio-eco``, 4 x 4          (15, 0)       83.91       3.20     1.94     3.20 (run 77)
``schio-eco``, 4 x 4          (37.5, 0)     83.91       2.08     3.29     3.30 (run 77)
grade, 4 x 4                  (5.8, 32.9)   90.61       5.35     3.68     5.35 (run 68)
grade, 4 x 4                  (15, 0)       90.61       3.49     2.11     3.49 (run 68)
grade, 4 x 4                  (37.5, 0)     90.61       2.26     3.59     3.59 (run 68)
grade, default                (15, 0)       84.49       2.88     1.73     2.88 (run 77)
grade, default                (37.5, 0)     84.49       1.86     2.96     2.96 (run 77)
revision, 8 x 4               (5.8, 32.9)   93.07       4.48     3.14     4.48 (run 70)
revision, 8 x 4               (15, 0)       93.07       2.80     1.52     2.80 (run 70)
derivative, 8 x 4             (25, 0)       85.24       2.73     1.33     2.73 (run 69)
derivative, 8 x 4             (26.1, 32.9)  85.24       3.65     2.22     3.65 (run 69)
============================  ============  ==========  =======  =======  ==============

Every worse rail equals release 1.5's within 0.01 points, so the conclusions of
``runs/24_bump_phase.rst`` stand for the current layouts. The row at x0 = 0 and dy = 0 keeps
``schio``, the grade on its default, the revision and the derivative within 3%, and ``schio``
(3.33%), ``schio-eco`` (3.29%) and the grade (3.59%) at four iterations exceed it. The worst
phases stay (5.8, 32.9) um for the grade (5.35%) and the revision (4.48%) and (26.1, 32.9) um for
the derivative (3.65%).

7 Clean clone (runs 95 to 99)
=============================

A clean clone of 02697ed, whose sources and flow equal b05fc1a's, with an empty build folder, ran
``SCHIO_THREADS=8 make signoff`` once without ``--record``, so that every level's figures were
compared with the committed ``runs/signoff.csv``. It started at 18:24 UTC, beside a CI run for its
first 10 minutes, and took 5,611 s (1 h 34 min), with a build folder of 23 GB. Its verdicts are
listed below.

.. code-block:: text

   SIGNOFF PASS schio: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS schio-eco: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS schio-fast: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS schio-fast-metal: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS schio-compact: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The target ended with status 0. Every level's record check passed, so each recorded figure equals
its row of runs 89 to 93, every own check passed, and 46 bad cases were rejected. The five routed
DEF files have the sums of section 5, so the clone rebuilt runs 89 to 93's layouts byte for byte.
The lock check was not applicable because the clone had no locked limit folder beside it. The
limit files in the clone are the committed copies, which runs 89 to 93 checked against that folder.

8 Not run
=========

The rest of the phase grids, the crossing phases and the grade's (32.4, 32.9) um phase were not
run again on the current layouts, and their figures stay those of release 1.5's layouts
(runs 67 to 70). The first sign-off's figures for ``schio-eco``, the grade, the revision and the derivative (run 88)
are not kept.
