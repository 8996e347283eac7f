.. --------------------------------------------------------------------
.. 14_power_recovery.rst
.. Power recovery of the 1.2 GHz grade
.. --------------------------------------------------------------------

==============================================
Runs 19 to 23: Power Recovery of the Grade
==============================================

Release 1.1's grade drew 88.53 mW on the workload at TT (run 15), against the goal of 83.3 mW
that ``signoff/schio-fast.limits.toml`` now holds. The levers of specification section 14 were
applied in turn. Each was first judged on a build of its own, then all were taken together. The
grade ends at 84.38 mW (run 23), 4.15 mW lower, and still 1.08 mW above the goal, which stays
in ``signoff/pending``. Every other target of the grade holds on that layout.

Run 19 is the grade at commit 6e7a6dc with the register files' read and write clocks on separate
gates, measured by the sign-off's power check alone. Runs 20 and 21 are the whole sign-offs of
``schio`` and ``schio-eco`` on that RTL, with ``--record``. Run 22 (commit f04b871) adds the
shift-path hold work and the clock gates from register enables, and run 23 (commit 6e2d00b) the
grade's clock leaves. Runs 22 and 23 ran the sign-off's power, slack and electrical checks, and
run 23 its clock checks too. All grade layouts were built with ``make fast_gds`` at 8 threads.

The recovered grade's routed layout (run 23) is drawn below.

.. image:: 14_fast_layout.png
   :width: 600
   :alt: routed layout of the recovered grade

1 Levers
========

The table below gives each lever's measured effect. The single-lever figures come from builds
of the lever's own branch on top of run 19's RTL, at 4 threads, with the sign-off's power check,
so they compare with run 19's 85.68 mW and not with each other.

=====  ==============================================  ==========  ==========  ==========
Step   Lever                                           Commit      Power (mW)  Gain (mW)
=====  ==============================================  ==========  ==========  ==========
none   release 1.1 (run 15)                            26f47a1     88.53       n/a
1      read and write clock gates (run 19)             6e7a6dc     85.68       2.85
2      chains by clock leaf, register hold margin      660edb0     85.11       0.57
5      clock gates from register enables               42f380f     85.08       0.60
4      sizing on paths with 70 ps of slack             not merged  85.61       0.07
3      clock leaves                                    7331842     n/a         0.26, tree
1 2 5  together (run 22)                               f04b871     84.46       3.07
all    steps 1, 2, 3 and 5 together (run 23)           6e2d00b     84.38       4.15
=====  ==============================================  ==========  ==========  ==========

Step 1 matched its estimate of 2.9 mW. The posterior memory's read clock now runs in 63.8% of
the cycles and its write clock in 64.3%, where both ran in 74.0%, and the variable-to-check
buffer's in 51.5% each, where both ran in 56.6%.

Step 2 restitched the chains after the tree so that 13,623 of the 14,409 links join registers of
one clock leaf (8,146 before). Measured by ``scripts/hold_gaps.tcl``, register-to-register hold
lost at most 10 ps between the global-route estimate and extraction, the macro inputs 16 ps and
the ports 13 ps. The paths between registers are therefore repaired to 10 ps at the tree stage
and to 13 ps on global routes (the gap and a 3 ps guard), the other endpoints to 12 and 20 ps as
before. The hold buffers fell from 12,794 to 2,233 on that branch, those on scan inputs alone
from 9,407 to 278.

Step 5 put 1,070 of the 1,096 registers with an enable behind 118 clock gates that synthesis
inferred, with their test enables moved to ``scan_en``. The gated registers fell from 1.33 to
0.48 mW, but the new gates drew 0.18 mW and the logic 0.26 mW more, so the gain was 0.60 mW.

Step 4 gave only 0.07 mW, because the registers, which are already the smallest scan flops,
hold most of the standard cells' power, and leakage at TT is 0.07 mW in all. Its branch was not
merged, so the flow has no such step. The layout tool's own power recovery undid every change it
made.

Step 3 built the grade's leaves from BUFx5, BUFx8 or BUFx12 in clusters of up to 32 registers
with a slew aim of 50 ps at SS. At the tree stage the tree drew 3.86 mW in place of 4.16 mW (the
project's clock network report, ``make fast_clock_report``). About 80% of the leaf nets' power is
the registers' own pin capacitance, which no tree setting removes. Together with the other steps
it gained 0.08 mW (run 22 to run 23).

2 Power by group, before and after
==================================

The groups below come from ``make power_groups`` on run 18 (equal to run 15) and on run 23, in
mW (``runs/13_power_breakdown.rst`` gives the method).

======================================  ==========  ==========  ==========
Group                                   Run 15      Run 23      Change
======================================  ==========  ==========  ==========
macros, Liberty power                   33.805      30.935      -2.870
macros, fixed addition of the limits    33.370      33.370      0
clock tree buffers and inverters        3.754       3.608       -0.146
clock gates                             0.148       0.349       +0.201
register clock pins                     6.952       6.032       -0.920
register data                           3.905       3.960       +0.055
hold buffers                            1.043       0.445       -0.598
repair buffers                          0.987       1.007       +0.020
macro input buffers                     0.215       0.221       +0.006
remapped logic                          0.162       0.201       +0.039
logic, all units                        4.165       4.228       +0.063
standard cells                          21.355      20.076      -1.279
total                                   88.531      84.381      -4.150
======================================  ==========  ==========  ==========

The cell counts of the routed grade are listed below.

===========================  ==========  ==========
Figure                       Run 15      Run 23
===========================  ==========  ==========
hold buffers                 12,374      2,343
hold buffers on scan inputs  9,832       400
routed cells (flow report)   76,640      66,430
clock gates                  56          176
clock tree buffers           881         833
===========================  ==========  ==========

3 Timing
========

Run 23's sign-off checks gave the figures below.

=====================  =============  =============  ======================================
Figure                 Run 15         Run 23         Path or item
=====================  =============  =============  ======================================
setup, SS              +34.3 ps       +22.8 ps       a demapper tree input to its compare
hold, FF               +12.4 ps       +7.8 ps        a FIFO read register into a scan input
hold, SS               +30.4 ps       +27.2 ps       the same path
clock slew, TT         29.7 ps        35.9 ps        limit 60 ps
=====================  =============  =============  ======================================

The FF hold margin is thinner than in release 1.1. Its worst path is a shift link between two
leaves, which the register margin of 13 ps on global routes holds above the measured gap.

The grade's timing models failed ``fast_model_check`` on the first layouts of the new RTL, with
s_valid's setup arc 10.6 ps below flat timing at SS. The flat path runs from s_valid through two
full adders, from a carry output (CON) to the sum output (SN) of the same cell, and the model
writer does not follow that arc, so it took a path 10.4 ps shorter. Placing the clock roots beside
their ports (commit 4aa895e) did not cure it and was taken back. The views target now writes each
input port's worst paths in the session that writes the model, and
``scripts/model_port_paths.py`` moves every input check whose table differs from them. Only
s_valid's setup fall table moved (+10.39 ps at SS, +6.40 at TT, +4.02 at FF), and the check
passes with 2.8 ps at most, the mean ``fe_clk`` insertion at SS (4.9 ps in release 1.1).

4 What limits the goal
======================

Of the 84.38 mW, 33.37 mW is the limits' macro power for the drop analysis, which the sign-off
adds to each macro on top of its Liberty power, and 30.94 mW is the macros' Liberty power, set by
their accesses (1.345 pJ for each edge at a clock pin). The standard cells draw 20.08 mW, of which
the clock network takes 9.99 mW, 6.03 mW of it in the registers' own clock pins. The decoder and
demapper units are already gated by phase, and only 354 registers see every clock edge (0.59 mW).
The largest remaining standard-cell groups are register data (3.96 mW) and the logic of the
decoder and exchange units (3.97 mW), which follow the workload's data. Not tried: delay cells in
place of buffers for the 811 hold buffers at macro inputs (about 0.4 mW), and power-aware
mapping in synthesis, which the register policy that the sign-off's register check needs
excludes.
