.. --------------------------------------------------------------------
.. 19_revision_deep_power.rst
.. Power and static drop of the revision at eight iterations
.. --------------------------------------------------------------------

==========================================================
Runs 34 and 35: Revision's Power at Eight Iterations
==========================================================

The commits named below belong to a checkout whose build machine was shut down before its work
was merged. They stand in no commit of this history; the work's final state was committed again
as e1661b8 to 4f5b1e1 (see the run table's note).

Runs 28, 29 and 33 measured the power and static drop of ``schio-fast-metal`` on the default
configuration's workload, in which the decoder is busy 61% of a frame, while the revision allows
eight iterations after each of four exchanges, 86% of a frame. The revision's bench therefore
gained a sustained test, four frames of ``iterations8_exchanges4`` back to back at the full
input rate (testbench notes, section 10.3). It follows the configuration run's other tests, so
the level keeps twelve runs, and ``[power]`` of ``signoff/schio_fast_metal.toml`` names that run
and counts its activity between the figures ``sustained_from_ns`` and ``sustained_to_ns``, two
frame intervals of 15,600 cycles in steady state.

1 Frame figure
==============

Two bench-only sign-offs (``--only bench``) and run 34 showed how the sign-off picks the run of
``bench_frame_cycles``. Two used a copy of the bench whose sustained test also printed
``FIGURE frame_cycles 15600``. Without ``[power] workload`` the figure stayed 5,616, from the run
named after the workload. With the key naming the configuration run it became 15,600, which
would fail the goal of 7,248 cycles. The committed test prints no such line, and run 34 gave
5,616 with a minimum and maximum of 5,616 over the runs, so only ``+test=workload`` printed it.

2 Run 34
========

Run 34 is ``signoff run signoff/schio_fast_metal.toml --only bench,power,ir,goals`` at e3e70b0,
on the ECO layout of run 29. Lines of its report are quoted below.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 118 s
   PASS  power        4 of 4 items passed, 995 s
           note: activity is counted from 224514 to 250503 ns of the run's 263910
   FAIL  ir           1 of 2 items passed, 1513 s
           fail drop/VSS: 3.2701 % (at most 3), 22.9 mV at u_decoder.u_v2c_buffer.g_regfile[1].u_regfile.u_macro (281.092, 44.16)
   ERROR goals        2 of 3 items passed, 0 s
           error die_area_um2: this run measured no figure die_area_um2
   figures: bench_frame_cycles=5616 bench_sustained_frame_cycles=15600 power_mw=92.94 slice_power_mw=59.57

The goals error is the partial run's, which left out the placement check. The table below sets
run 34 against run 29 on the default workload.

==============================  ====================  ====================
Figure                          Run 29, default       Run 34, eight
                                                      iterations
==============================  ====================  ====================
window                          49,711 ns, whole run  25,990 ns
``power_mw``                    84.45 mW              92.94 mW
``slice_power_mw``              51.08 mW              59.57 mW
macros                          64.30 mW              74.00 mW
sequential                      10.02 mW              8.63 mW
combinational                   6.23 mW               6.63 mW
clock                           3.90 mW               3.68 mW
drop on VDD                     1.61% (11.3 mV)       2.17% (15.2 mV)
drop on VSS                     2.44% (17.0 mV)       3.27% (22.9 mV)
``bench_frame_cycles``          5,616                 5,616
==============================  ====================  ====================

The register files account for the rise. From the instance report, the posterior memory's three
draw 17.54 mW against 12.82 mW and the variable-to-check buffer's three 15.66 mW against
10.38 mW, while the slot RAMs, which take one frame in 15,600 cycles instead of 5,616, fall from
1.92 to 1.05 mW. The worst drop lies at the same register file as on the default workload, at
the east edge, where VSS is drawn from bumps 30 um west (specification section 8). The grid's
straps are frozen with the base, so ``schio-fast-metal:ir:drop/VSS`` is listed in
``signoff/pending``. ``--only power,placement,goals --record`` then renewed ``power_mw`` (92.94)
and ``slice_power_mw`` (59.57) of the revision in ``runs/signoff.csv``.

3 Run 35
========

Run 35 measured the same test at other settings with ``--only power,ir``, each from a copy of the
level description and configuration in the build folder whose single run was ``+test=sustained``
with ``+sustained_iterations=N`` or ``+sustained_set=NAME``. The runs at six to eight iterations
used e3e70b0's bench, the others c288345's, which adds ``+sustained_set`` and is the same
otherwise. The lone run at eight iterations gave 92.94 mW, 2.17% and 3.27%, as in run 34, so the
window does not depend on the tests ahead of it. The results are listed below.

=======================  ==========  ==============  ============  ========  ========
Setting                  Exchanges   Decoder share   Power         VDD       VSS
=======================  ==========  ==============  ============  ========  ========
8 iterations             4           85.9%           92.94 mW      2.17%     3.27%
7 iterations             4           84.2%           92.62 mW      2.14%     3.22%
6 iterations             4           82.1%           92.14 mW      2.10%     3.16%
5 iterations             4           79.3%           91.50 mW      2.04%     3.08%
5 iterations             1           68.3%           83.79 mW      1.84%     2.77%
4 iterations, ``deep``   3           75.1%           90.93 mW      1.96%     2.95%
3 iterations, ``alt``    2           68.9%           89.11 mW      1.84%     2.77%
=======================  ==========  ==============  ============  ========  ========

Every setting of five or more iterations at four exchanges exceeds 3% on VSS, and the drop falls
by 0.05% to 0.08% for each iteration less. The ``deep`` set, four iterations at three exchanges,
stays within at 2.95%, and so do ``alt`` and five iterations at one exchange, whose frames decode
in 2,724 cycles, faster than the 3,076 cycles in which they arrive, so that run is held by the
input. The share of four iterations at four exchanges (75.4%) lies next to the ``deep`` set's,
but no set exists to measure it. Each run took about 35 minutes, most of it in the drop
analysis.

4 Abstract
==========

The revision's abstract listed VDD and VSS ahead of the signal pins, and the grade's after them.
``flow/metal_final.tcl`` builds the ECO database by reading the spliced DEF, whose pin section
lists the supply pins first, where the grade's database got them last from its power grid step,
and the abstract writer follows the database's order. The step now makes both supply pins again
at the end with the same shapes. ``make metal_views`` (with ``-o fast_gds -o metal_patch_check``
in a copy of the ECO folder, so the grade's stages were not rebuilt) reran the ECO. Its DEF,
netlist and patch DEFs kept their SHA-256 sums (``eco.def`` 05adf164...), and its GDS differed
only in the 1,416 timestamp bytes of its 236 library and structure headers. The new abstract
equals ``views/fast/schio.lef`` below the header, the timing models and pin order equal the
committed ones, and ``--only rebuilt`` passed 5 of 5. ``check_views.py`` now compares the
abstract's pin order too and fails the former abstract at pin 1 (VDD where the grade has clk).

5 Not run
=========

No whole sign-off was made, and neither was ``make metal_signoff``. The frozen, DRC and LVS checks
were not repeated, because the ECO's DEF is byte for byte that of run 29, and the coverage,
mutant and gate checks were not run on the bench with the sustained test. Four iterations at
four exchanges have no vector set and were not measured. The grade ``schio-fast`` allows up to
four iterations too, and its sign-off still measures only the default workload. In CI the
revision's bench step took 27 s before and after the change with ``SCHIO_THREADS=2``, the
configuration run 2.0 s and 2.1 s in the simulator.
