.. --------------------------------------------------------------------
.. 13_power_breakdown.rst
.. Workload power of the grade by instance group
.. --------------------------------------------------------------------

==============================================
Power of the Grade by Group (Runs 15 and 18)
==============================================

The grade's sign-off measured 88.53 mW of workload power at TT in run 15, where the locked goal is
83.3 mW. This record splits that figure into groups of instances. The table was made by
``make power_groups`` at commit 568dd17 from the sign-off folder of run 18, the release 1.1 build
(``POWER_SIGNOFF=/var/cache/schio/release_build/signoff/schio-fast``). Run 18 reproduced run 15's
layout and power byte for byte, so the figures are run 18's and equal to run 15's
(``runs/12_release_1_1.rst``). Its ``layout/final.def`` and ``power/instances.tsv`` are also
identical to those of the grade's sign-off folder in the main build.

1 Method
========

The sign-off writes the power of every instance at TT, with the activity of the workload
simulation and the TT parasitics, to ``power/instances.tsv``. Its ``power_mw`` is the sum of that
table and the fixed figure of ``[power.macro_mw]`` in ``signoff/schio-fast.limits.toml`` for each
of the 14 macros. ``scripts/power_groups.py`` repeats the sum (55.161 mW + 33.37 mW = 88.531 mW)
and stops if it differs from ``report.json`` by more than 0.01 mW.

The table gives a register's power as one figure. ``scripts/power_groups.tcl`` reads the TT
Liberty files of ``signoff/schio_fast.toml``, ``final.odb`` and ``TT.spef``, applies the activity
table line by line with ``set_power_activity``, and reports each register twice: as
annotated, and with every pin but the clock pin kept at its duty without toggling. The second
figure is the clock pin's share. The rest of the register's power, its leakage included, is listed
as register data. The first pass agrees with ``instances.tsv`` for every one of the 14,426
registers to 2.4e-5% (1% allowed).

Each instance falls in the first matching group of ``scripts/power_groups.toml``. A buffer or
inverter counts as clock tree when the trace from ``clk`` and ``fe_clk`` passes through it, whatever
its name. Synthesis leaves most logic cells without a hierarchical name, so such a cell takes the
unit of the nearest register, macro or gate that it feeds. Cells that lead only to output ports
take the unit of their drivers. The top module holds no logic of its own.

2 Power by group
================

The groups of run 18 are listed below in mW. Area is that of the cell outlines in um2.

======================================  =======  ========  =========  =======  ======  ========
Group                                   Count    Internal  Switching  Leakage  Total   Area
======================================  =======  ========  =========  =======  ======  ========
macros, Liberty power                   14       32.000    0.000      1.805    33.805  9,971.8
macros, fixed addition of the limits    14       n/a       n/a        n/a      33.370  n/a
clock tree buffers and inverters        881      1.162     2.590      0.003    3.754   132.3
clock gates                             56       0.077     0.071      0.000    0.148   31.2
register clock pins                     14,426   6.952     0.000      n/a      6.952   n/a
register data                           14,426   2.337     1.527      0.041    3.905   5,268.8
hold buffers                            12,374   0.661     0.381      0.001    1.043   940.0
repair buffers                          3,115    0.113     0.869      0.006    0.987   215.2
macro input buffers                     845      0.063     0.152      0.000    0.215   67.4
port buffers                            167      0.006     0.016      0.002    0.024   14.2
remapped logic                          1,559    0.080     0.079      0.003    0.162   153.0
tie cells                               446      0.000     0.000      0.000    0.000   19.5
logic, ``u_decoder``                    12,729   0.829     1.101      0.002    1.932   1,277.1
logic, ``u_exchange``                   21,511   0.823     1.090      0.030    1.944   2,318.4
logic, ``u_input``                      604      0.009     0.017      0.000    0.026   64.2
logic, ``u_output``                     390      0.001     0.001      0.000    0.002   35.0
logic, ``u_posterior_memory``           222      0.031     0.131      0.000    0.162   31.5
logic, ``u_scheduler``                  1,928    0.029     0.045      0.000    0.075   189.9
logic, ``u_slot_memory``                188      0.004     0.020      0.000    0.024   17.1
fill and tap cells                      552,207  0.000     0.000      0.000    0.000   15,783.2
standard cells                          623,648  13.176    8.090      0.089    21.355  26,558.0
total                                   623,662  45.177    8.090      1.893    88.531  36,529.8
leakage of all instances                623,662  n/a       n/a        1.893    1.893   n/a
======================================  =======  ========  =========  =======  ======  ========

Repair buffers are those named ``rebuffer*`` and ``load_slew*``, port buffers ``input*`` and
``output*``, and remapped logic the ``remap*`` gates of the repair steps. The design has no decap
cells.

3 Findings
==========

The standard cells draw 21.36 mW of the 88.53 mW. The fixed addition of the limits is 33.37 mW, a
locked figure for each macro that no layout change moves. The macros' Liberty power is 33.81 mW.
Of this, 32.00 mW is internal power, nearly all of it the 1.345 pJ taken at each edge of a macro
clock pin, and 1.80 mW is leakage. The six register files
draw 26.07 mW of it (``fakeregfile_128x64`` 14.72 mW, ``fakeregfile_64x64`` 11.35 mW), the four
LLR and check memories 5.81 mW and the four slot memories 1.92 mW. The 5.23 mW that the goal asks
for must therefore come from the 55.16 mW of Liberty power.

The clock network draws 10.86 mW, half the standard cells' power. Register clock pins take 6.95 mW,
the tree's buffers and inverters 3.75 mW (mostly the switching of their nets, 2.59 mW) and the 56
clock gates 0.15 mW. Tree and gates together give the sign-off's ``clock_power_mw`` of 3.90 mW. By
unit, the register clock pins draw 3.60 mW in ``u_exchange`` (7,299 registers), 2.39 mW in
``u_decoder`` (5,282), 0.79 mW in ``u_scheduler`` (541), and less than 0.2 mW in the others. In
the activity table only 880 register clock pins toggle at the full rate of ``clk``, so most
registers already sit behind a clock gate or on ``fe_clk``.

Register data draws 3.91 mW and the logic of the units 4.17 mW, nearly all in ``u_decoder`` and
``u_exchange``. The 12,374 hold buffers take 940 um2 and 1.04 mW. Of these, 9,832 drive a scan
input (``SI``) directly or through other hold buffers (737 um2, 0.46 mW), and 9,332 drive scan
inputs and nothing else (699 um2, 0.44 mW). Hold buffers also reach macro pins (1,076 of them),
register data pins (965) and logic (1,001), with overlaps where a chain branches. Other repair
cells draw 1.39 mW, most of it in 3,115 repair buffers (0.99 mW). Leakage is 1.89 mW, of which the
standard cells give only 0.09 mW.

4 Checks and limits
===================

The checks of ``make power_groups`` printed the lines below.

.. code-block:: text

   sign-off total: 55.161 mW of instances + 33.37 mW added to macros = 88.531 mW, report.json gives 88.531 mW
   timer: ACTIVITY 268110 entries applied, 83 output ports left to their drivers, 0 names not in the design
   registers: 14,426 timed, 10.857 mW against the sign-off's 10.857 mW, largest difference 2.4e-05% (u_exchange.llr_q[30]$_DFF_P_)
   names: the layout's 623,662 instances are those of instances.tsv
   POWER GROUPS PASS: 623,662 instances in 18 groups, 88.531 mW

The timer and the sign-off name every instance alike once backslashes are dropped, and every line
of the activity table named a pin or port of the design. ``make power_groups_bad`` runs the script
on six bad inputs, and at the same commit it stopped on each with the expected message: the
activity table missing, a group that matches nothing, the fill and tap group removed,
``power_mw`` raised by 0.05 mW, one register raised by 2% in ``instances.tsv``, and an activity line
that cannot be parsed.

The split at the clock pin follows the internal power tables of the Liberty cells, so the latch
power that the library books to the clock pin counts as clock. Glitch power is not in the
sign-off's activity, and the unit of an unnamed logic cell follows the rule of section 1. The
timer reads the kit's macro Liberty files rather than the power models that the sign-off writes
for the macros. Only the register pass depends on that choice, and it agreed with the sign-off.
