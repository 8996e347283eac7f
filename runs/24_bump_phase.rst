.. --------------------------------------------------------------------
.. 24_bump_phase.rst
.. Static drop of each grid over the bump array's phase
.. --------------------------------------------------------------------

==================================================
Runs 67 to 70 and 77: Drop over the Bump Phase
==================================================

Every sign-off so far took the bump array at the slice's own origin. In the receiver's row the
slices abut at their width, 287.712 um released and 257.04 um for the derivative, so each slice
sees the 50 um array at its own phase (specification section 19.2). These runs measure each grid
over one period of the array with ``scripts/bump_phase_sweep.py``, which writes a copy of the
level's configuration for each phase with the feed points of ``scripts/power_sources.py
--offset`` and runs ``signoff run COPY --only power,ir`` on it. The configurations in
``signoff/`` keep the origin. A phase (dx, dy) shifts the array east and north by dx and dy um.
Unless ``--crossing`` is named, a pad that crosses the outline feeds nothing, as in the sign-off.

The sweeps are repeated by ``make bump_phase_sweep`` with the level's configuration and layout,
for example ``PHASE_CONFIG=signoff/schio_fast.toml PHASE_DEF=build/fast/final.def`` and
``PHASE_ARGS="--phase 5.8,32.9 --phase 32.4,32.9"``.

1 Runs
======

The runs are listed below. Each phase took 25 to 40 minutes, most of it in the drop analysis,
with six to twelve side by side. Run 67 lost one phase to the machine's memory at twelve side by
side (the drop analysis was killed), and the phase was run again alone.

=====  =====================================  ==========================  =======================
Run    Layout                                 Setting                     Phases
=====  =====================================  ==========================  =======================
67     revision before its supply change,     8 iterations, 4 exchanges   grid of 8
       release 1.4 (``eco.def`` 05adf164...)
68     grade, release 1.4 (``final.def``      4 iterations, 4 exchanges   6, and 2 crossing
       a9e555e7...), and ``schio``            (grade), default (schio)    (grade), 2 (schio)
69     derivative, release 1.4                8 iterations, 4 exchanges   grid of 8, 4, and 2
       (``final.def`` 2ccaa224...)                                        crossing
70     revision with its supply change        8 iterations, 4 exchanges   8 of the grid, 3, and
       (``eco.def`` c6346c2c..., run 65)                                  2 crossing
77     ``schio``, ``schio-eco`` and grade,    4 x 4 (``schio``,           3 (``schio``, 4 x 4),
       release 1.5 (runs 72 to 74)            ``schio-eco``), default     2 (``schio-eco``), 3
                                              (grade, ``schio``)          (grade), 1 (``schio``)
=====  =====================================  ==========================  =======================

The grid is dx = 0, 12.5, 25 and 37.5 um by dy = 0 and 25 um. Neighbouring grid phases differ by
more than 0.2 points almost everywhere, because the feed points jump where a strap enters or
leaves a pad, so the phases added to the grid were taken from the intervals of
``power_sources.py --intervals`` (specification section 19.2). Phases with dy = 32.9 um lie at
the edge of the one-row band, those with dy = 0 and dx = 15 um inside the interval in which the
second of the four clusters of a released row stands when slice 0 sits at the array's origin, and
the crossing phases inside each rail's worst interval of the crossing model.

2 Released grid
===============

Run 67 swept the grid with the revision before its supply change, a setting above any that
``schio``, ``schio-eco`` or the grade accepts on this grid. Every phase, the origin included,
exceeded 3%.

============  ==========  ==========  =======================================
Phase (um)    VDD (%)     VSS (%)     Worst point
============  ==========  ==========  =======================================
(0, 0)        2.17        3.27        VSS, variable-to-check file 1
(12.5, 0)     4.29        2.62        VDD, file 0
(25, 0)       3.13        2.14        VDD, file 1
(37.5, 0)     2.50        3.97        VSS, file 1
(0, 25)       2.76        4.13        VSS, file 0
(12.5, 25)    5.03        3.42        VDD, file 0
(25, 25)      3.79        3.01        VDD, file 0
(37.5, 25)    3.13        4.78        VSS, file 1
============  ==========  ==========  =======================================

Run 68 measured the grade at four iterations after four exchanges, its deepest setting, at the
phases below, with the origin from run 63, and ``schio`` on its signed-off default workload at
two of them.

============================  ==========  ==========  ==========  ==========
Phase (um)                    Grade VDD   Grade VSS   schio VDD   schio VSS
============================  ==========  ==========  ==========  ==========
(0, 0), runs 63 and 54        1.96        2.96        1.50        2.26
(15, 0)                       3.49        2.11        2.67        1.61
(25, 0)                       2.83        1.94        n/a         n/a
(37.5, 0)                     2.26        3.59        1.73        2.75
(12.5, 25)                    4.57        3.11        n/a         n/a
(5.8, 32.9)                   5.35        3.69        n/a         n/a
(32.4, 32.9)                  3.73        5.00        n/a         n/a
(17.95, 17), crossing         3.88        2.24        n/a         n/a
(40.36, 17), crossing         2.59        3.80        n/a         n/a
============================  ==========  ==========  ==========  ==========

The worst phase of the released grid at the grade's deepest setting is (5.8, 32.9) um, 5.35% on
VDD at variable-to-check file 0 (281.1, 16.1) um, where the nearest VDD column stands 47.7 um west
of the file and one bump row crosses the east arm. Crossing bumps landed on the slice do not
bring the grade within 3%.

3 Derivative
============

Run 69 swept the derivative's own grid at eight iterations after four exchanges.

============================  ==========  ==========  =======================================
Phase (um)                    VDD (%)     VSS (%)     Worst point
============================  ==========  ==========  =======================================
(0, 0), run 53                1.53        2.67        VSS, file 0
(12.5, 0)                     1.14        1.80        VSS, file 1
(25, 0)                       2.73        1.33        VDD, file 0
(37.5, 0)                     2.14        0.95        VDD, file 0
(26.1, 5.7)                   3.29        1.88        VDD, file 2
(49.5, 5.7)                   2.18        3.10        VSS, file 1
(0, 25)                       2.12        3.10        VSS, file 0
(12.5, 25)                    1.76        2.23        VSS, file 0
(25, 25)                      3.25        1.73        VDD, file 0
(37.5, 25)                    2.72        1.42        VDD, file 0
(26.1, 32.9)                  3.65        2.22        VDD, file 0
(49.5, 32.9)                  2.56        3.53        VSS, file 0
(11.57, 17), crossing         1.52        2.39        VSS, file 0
(33.4, 17), crossing          2.82        1.39        VDD, file 0
============================  ==========  ==========  =======================================

With two bump rows over the east arm (dy = 0) the derivative stays within 3% at every x phase,
because its origin and dx = 25 um already lie in the worst x intervals of VSS and VDD (48.4 and
45.8 um from the files). With one row it exceeds 3% by up to 0.65 points, worst at
(26.1, 32.9) um. With crossing bumps landed it stays within at the worst x intervals.

4 Revision with its supply change
=================================

Run 70 swept the dense layout of run 65 at eight iterations after four exchanges.

============================  ==========  ==========  =======================================
Phase (um)                    VDD (%)     VSS (%)     Worst point
============================  ==========  ==========  =======================================
(0, 0), run 65                1.62        2.11        VSS, file 0
(12.5, 0)                     3.18        1.58        VDD, file 0
(15, 0)                       2.80        1.52        VDD, file 0
(25, 0)                       2.08        1.61        VDD, file 0
(37.5, 0)                     1.62        2.75        VSS, file 0
(0, 25)                       2.41        2.86        VSS, file 0
(12.5, 25)                    3.99        2.36        VDD, file 0
(25, 25)                      2.89        2.37        VDD, file 0
(37.5, 25)                    2.47        3.41        VSS, file 0
(5.8, 32.9)                   4.48        3.14        VDD, file 0
(32.4, 32.9)                  2.87        4.36        VSS, file 0
(17.95, 17), crossing         3.21        2.06        VDD, file 0
(40.36, 17), crossing         2.21        3.13        VSS, file 0
============================  ==========  ==========  =======================================

The supply change takes 0.5 to 1.4 points off the worse rail at every phase against run 67, and
the worst phase stays (5.8, 32.9) um at 4.48%. With dy = 0 the revision stays within 3% wherever
both rails' nearest columns lie at most 38.8 um from the files, and (12.5, 0) um, 41.9 um from the
VDD column, reads 3.18%.

5 Row
=====

An abutted row of 24 released slices puts slice k at an x phase of x0 + 37.712 k modulo 50 um,
with x0 the array's offset against slice 0. These phases form four clusters, 0 to 4.24, 13.14 to
17.38, 25.42 to 29.66 and 37.71 to 41.95 um from x0. With x0 = 0 and dy = 0 every cluster lies in
an x interval whose worst phase was measured above: the origin's (to 4.72 um), the one of 36.2 um
to the VDD column (12.72 to 19.68 um, measured at 15 um), the one of 24.6 um (24.24 to 29.72 um,
at 25 um) and the one of 38.8 um to the VSS column (35.76 to 40.88 um, at 37.5 um), with the rest
of the fourth cluster nearer. The row then holds as listed below. The offset may move from -0.41
to +0.05 um before a cluster enters an interval that was not measured or read above 3%.

====================================  ===================  ==========================
Level and setting                     Worst slice (%)      Within 3%
====================================  ===================  ==========================
``schio``, default                    2.75 (37.5, 0)       yes
``schio``, 4 x 4                      3.33 (37.5, 0)       no, 3.23% at (15, 0) too
``schio-eco``, 4 x 4                  3.30 (37.5, 0)       no, 3.20% at (15, 0) too
grade, default                        2.96 (37.5, 0)       yes
grade, 4 x 4                          3.59 (37.5, 0)       no, 3.49% at (15, 0) too
revision with supply change, 8 x 4    2.80 (15, 0)         yes
derivative, 8 x 4                     2.73 (25, 0)         yes, at every x0
====================================  ===================  ==========================

The figures of ``schio``, ``schio-eco`` at four iterations and the grade on its default workload
are run 77's (section 6). ``schio-eco`` on its default workload was not swept. Its drop was
within 0.02 points of ``schio``'s at the origin on both workloads (runs 55, 61 and 62) and at two
row phases at four iterations (run 77), and it is taken as ``schio``'s. The grade's default was
not run at (25, 0) um, where its deepest setting, which draws more, reads 2.83%.

6 Run 77
========

Run 77 measured the row phases that section 5 had left as estimates, after the release, in the
clean clone of release 1.5 (runs 72 to 76), on its routed layouts. ``schio`` and ``schio-eco``
at four iterations after four exchanges took the copies of ``make deep_power_configs
DEEP_POWER_FROM=BUILD`` with BUILD the clone's absolute build path. The grade on its default
workload took a copy of the grade's copy without the ``[power]`` keys ``workload``, ``from_ns``
and ``to_ns``, so that power follows the default run as in release 1.4. That copy read 84.45 mW
and 1.61% and 2.44% at the origin, release 1.4's figures (run 51). ``schio`` on its default was
run at (25, 0) um, the phase that section 5 had bounded. Each phase was one
``bump_phase_sweep.py`` run with ``--cores 1``, eight side by side and a ninth once CI had ended, and took 14 to 22 minutes.

============================  ==========  ==========  =======  =======  ===============
Level, setting                Phase (um)  Power (mW)  VDD (%)  VSS (%)  Worst point
============================  ==========  ==========  =======  =======  ===============
``schio``, 4 x 4              (15, 0)     84.29       3.23     1.96     VDD, file 0
``schio``, 4 x 4              (25, 0)     84.29       2.62     1.80     VDD, file 1
``schio``, 4 x 4              (37.5, 0)   84.29       2.10     3.33     VSS, file 1
``schio-eco``, 4 x 4          (15, 0)     83.83       3.20     1.94     VDD, file 0
``schio-eco``, 4 x 4          (37.5, 0)   83.83       2.08     3.30     VSS, file 1
grade, default                (0, 0)      84.45       1.61     2.44     VSS, file 1
grade, default                (15, 0)     84.45       2.88     1.74     VDD, file 0
grade, default                (37.5, 0)   84.45       1.86     2.96     VSS, file 1
``schio``, default            (25, 0)     78.81       2.16     1.48     VDD, file 1
============================  ==========  ==========  =======  =======  ===============

The estimate of about 3.3% for ``schio`` at four iterations held (3.33%), so ``schio`` and
``schio-eco`` at their deepest setting exceed 3% in a row with one uniform array at the best
alignment, as the grade does. On the default workload ``schio`` and the grade stay within it.

7 Not run
=========

No phase of the grid at dx = 6.25 um steps was run, because the drop cannot change between
events, and the intervals between the measured phases are judged by their distance to the
nearest column, not measured. Phases with one bump row were run at the band's edge only. The
grid was not swept with ``schio-eco``'s layout, which was run at two row phases at four
iterations only, and ``schio`` was run at the three row phases of x0 = 0 and dy = 0, on both
workloads, and at no other shifted phase.
