.. --------------------------------------------------------------------
.. 22_deepest_setting.rst
.. Power and drop of the base levels at their deepest setting
.. --------------------------------------------------------------------

==============================================================
Runs 59 to 63: Grade's Power at Four Iterations
==============================================================

The grade ``schio-fast`` runs the released RTL, whose deepest setting is four iterations after
each of four exchanges. There the decoder is busy for 6,744 of the frame's 8,944 cycles (75.4%),
against 61% at the default, and the grade had been signed off on the default workload only. Its
bench is now a copy of the released bench changed by ``fast/sustained_bench.patch``, whose
sustained test sends four frames of the new set ``iterations4_exchanges4`` back to back at the full
input rate (testbench notes, section 11). The test follows the configuration run in
``designs/schio_fast.json``, and ``[power]`` of ``signoff/schio_fast.toml`` counts its activity
between ``sustained_from_ns`` and ``sustained_to_ns``, two frame intervals of 8,944 cycles.
``bench_frame_cycles`` stays on the workload run. All runs used the sources of 53ecaae.

1 Bench
=======

Run 59 is ``signoff run signoff/schio_fast.toml --only lock,design,bench``. Lines of its report
are quoted below.

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        16 of 16 items passed, 51 s
   figures: bench_frame_cycles=5616 bench_sustained_frame_cycles=8944 bench_sustained_from_ns=50304 bench_sustained_to_ns=65205

The minimum and maximum of ``bench_frame_cycles`` over the runs were both 5,616, so only the
workload run printed it, and ``rtl_simulation_s`` was 7.3 s against 7.5 s in run 51. The sustained
test was seen failing by hand in Verilator on a copy of the vectors with one decoded beat changed,
at both sent copies of that frame.

.. code-block:: text

   BENCH FAIL: frame 10 (iterations4_exchanges4 0) beat 18: expected 0fbe3702c81d7291, seen afbe3702c81d7291 (test sustained, 50334.422 ns)
   BENCH FAIL: frame 12 (iterations4_exchanges4 0) beat 18: expected 0fbe3702c81d7291, seen afbe3702c81d7291 (test sustained, 65235.126 ns)
   BENCH FAIL: 2 errors

2 Power and drop
================

Runs 60 to 62 are ``signoff run CONFIG --only power,ir`` on the routed layouts of a complete build
of the current design, each from a copy written by ``make deep_power_configs`` in the build folder.
The grade's copy (run 60) is its configuration with the build paths moved. Those of ``schio``
(run 61) and ``schio-eco`` (run 62) keep their period of 909 ps and take a description with the
grade's bench and runs, and ``[power]`` names the sustained run and its window. Runs 61 and 62
are analyses and no sign-off of those levels, whose runs were not changed. Lines of run 60's
report are quoted below.

.. code-block:: text

   PASS  power        4 of 4 items passed, 696 s
           note: activity is counted from 50304.4 to 65205.1 ns of the run's 73067
   PASS  ir           2 of 2 items passed, 967 s
           drop/VDD pass 1.9641 % (at most 3), 13.7 mV at u_decoder.u_v2c_buffer.g_regfile[1].u_regfile.u_macro (281.092, 44.16)
           drop/VSS pass 2.9617 % (at most 3), 20.7 mV at u_decoder.u_v2c_buffer.g_regfile[1].u_regfile.u_macro (281.092, 44.16)
   figures: power_mw=90.516

The figures of each level are listed below in mW, at the default workload (runs 54 to 56, equal
to runs 49 to 51, whose window is the whole workload run) and at four iterations after four
exchanges. Every worst drop lies at the variable-to-check buffer's register file 1 on the east
edge (281.092, 44.16 um), as on the default workload. The grade's slice power is ``power_mw``
less the 33.37 mW of its limits' goal.

=============  =======  =========  =====  =====  ======  ===============  ===============
Level          Setting  Window ns  Power  Slice  Macros  Drop VDD         Drop VSS
=============  =======  =========  =====  =====  ======  ===============  ===============
``schio``      default  54,011     78.81  n/a    59.55   1.50% (10.5 mV)  2.26% (15.8 mV)
``schio``      4 x 4    16,260.2   84.29  n/a    65.40   1.82% (12.7 mV)  2.74% (19.2 mV)
``schio-eco``  default  54,011     78.48  n/a    59.11   1.49% (10.4 mV)  2.24% (15.7 mV)
``schio-eco``  4 x 4    16,260.2   83.83  n/a    64.85   1.80% (12.6 mV)  2.72% (19.0 mV)
grade          default  49,711     84.45  51.08  64.30   1.61% (11.3 mV)  2.44% (17.0 mV)
grade          4 x 4    14,900.7   90.52  57.15  70.69   1.96% (13.7 mV)  2.96% (20.7 mV)
=============  =======  =========  =====  =====  ======  ===============  ===============

The windows of runs 61 and 62 run from 53,955 to 70,215.2 ns, 17,888 cycles at 909 ps as in run
60. The register files account for the rise, as at eight iterations (run 34). On the grade the
variable-to-check buffer's three draw 13.71 mW against 10.38 mW and the posterior memory's three
15.90 mW against 12.82 mW, while the slot RAMs fall from 1.92 to 1.44 mW. The grade stays within
3% on VSS by 0.04% (0.3 mV), next to the 2.95% of three exchanges of four iterations in run 35
and the 2.96% that specification section 16.3 drew from the decoder's share. Its slice power
stays within the budget of 83.3 mW. Run 60 took 969 s, run 61 877 s and run 62 603 s with ``-j 2``
after a first attempt with ``-j 1`` beside runs 60 and 61 was ended by the kernel's
out-of-memory killer after 670 s, while another job's sign-offs held most of the memory.

3 Recorded figures
==================

Run 63 wrote the grade's new figures to ``runs/signoff.csv``, as runs 34 and 48 did for the
revision, so that the record check of a whole sign-off compares them. ``--only bench --record``
wrote the three sustained figures (8,944, 50,304.4 and 65,205.1) and left ``bench_frame_cycles``
at 5,616. ``--only power,placement,goals --record`` from run 60's copy gave the same power as run
60 and renewed ``power_mw`` (84.4492 to 90.5155) and ``slice_power_mw`` (51.0792 to 57.1455), with
the areas unchanged. Lines of its report are quoted below. The goals error is the partial run's,
which left out the bench, as in run 34.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 59 s
   PASS  power        4 of 4 items passed, 624 s
   ERROR goals        2 of 3 items passed, 0 s
           error bench_frame_cycles: this run measured no figure bench_frame_cycles; ...
   N/A   record       5 figures were written to runs/signoff.csv, not compared
   figures: die_area_um2=51736 core_area_um2=49735 cell_area_um2=10176 power_mw=90.516 slice_power_mw=57.146

4 Not run
=========

No whole sign-off was made, and neither was ``make fast_signoff``. The coverage, mutant and gate
checks were not run on the bench with the sustained test, and the power check's gate-level
simulation of the configuration run was the only netlist run of it. Runs 60 to 63 read the
layouts of another build folder, which ``make signoff`` had built from a clean checkout of the
current design, and no layout was rebuilt. ``schio`` and ``schio-eco`` keep their sign-off on the
default workload. Frames that converge were not measured at this setting. The drop on VSS of the
grade leaves 0.3 mV to its limit.
