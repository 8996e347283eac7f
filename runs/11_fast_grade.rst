.. --------------------------------------------------------------------
.. 11_fast_grade.rst
.. First layout and sign-off of the 1.2 GHz grade
.. --------------------------------------------------------------------

==============================================
Runs 13 to 15: The 1.2 GHz Grade schio-fast
==============================================

The grade was built with ``make fast_gds`` at commit 595645f, on the updated kit from synthesis
on, with the flow scripts of release 1.0 and the grade's level settings of ``fast/fast.mk``
(core period 833 ps, SLVT open to the repair steps). Synthesis mapped to LVT and RVT only. No
stage setting differs from release 1.0, and no script was changed for the grade. Run 13 is that
first layout with the sign-off's timing, electrical and drop checks (``--only``), and run 14 the
whole sign-off of the same layout with ``--record`` and the project's own checks. Run 14 passed
the sign-off, but one own check failed (section 5). After the fix, run 15 rebuilt the grade at
commit 26f47a1 and repeated the whole sign-off with ``--record``. Its figures are those in
``runs/signoff.csv``.

1 Timing before the layout
==========================

The routed database of run 10, the release on the updated kit, was timed again with ``clk`` at
833 ps before the grade was synthesized. Its worst setup path missed by 45.3 ps in a demapper
max* stage, and ``decoder_slack`` gave the figures below.

=====================  ===============  ===============  =======
Group                  Run 10, 909 ps   Run 10, 833 ps   Floor
=====================  ===============  ===============  =======
minimum loop           +246.3 ps        +170.3 ps        40 ps
layer turnaround       +92.8 ps         +16.8 ps         40 ps
=====================  ===============  ===============  =======

The turnaround's worst entry was the lane's compare path from ``q`` to ``min2``, 13 cells and
mostly RVT, whose capture clock arrived 44 ps before its launch clock.

2 First placement at 833 ps
===========================

Synthesis for 833 ps gave 54,148 cells (52,600 for release 1.0 at 909 ps), and the floorplan
stage measured the netlist with scan and taps at 48.3% of the L-shaped core. The placement
stage, whose repair may use SLVT, left setup at +84.9 ps against its floor of -41.65 ps, with
ideal clocks and placement parasitics. The worst setup slack of each path class at SS, from
``make fast_path_classes STAGE=place`` (worst of every class, ps), is listed below with the
same classes after the clock tree and on the routed database.

================================  =========  ===========  ===========
Class                             Placement  Clock tree   Routed (x)
================================  =========  ===========  ===========
demapper                          +93.6      +15.5        +28.7
decoder lanes                     +84.9      +23.4        +73.3
posterior memory                  +107.7     +47.3        +94.8
exchange                          +131.1     +57.6        +81.5
check memory, v2c buffer          +175.1     +68.7        +94.6
output                            +116.3     +71.2        +68.7
scheduler                         +114.9     +97.1        +81.9
slot memory                       +123.7     +111.1       +160.1
LLR memory                        +178.3     +81.3        +146.9
decoder shifters and control      +225.7     +84.9        +137.7
input FIFO and parser             +187.6     +196.3       +196.9
ports                             +115.3     +137.4       +160.3
================================  =========  ===========  ===========

At placement 7,982 of 57,678 cells (13.8%) were SLVT and no banned master was present. The
hold misses at FF (-7.4 ps, scan paths) were left to the clock tree stage, as in release 1.0.

3 Classes closed after placement
================================

With the tree built, one endpoint missed setup by 11.4 ps: ``m_ready`` into the enable of the
output clock gate (``u_output.u_output_gate.u_icg/ENA``). The gate's clock pin stands ahead of
its branch's buffers, so it is clocked earlier than the registers that set the port budget's
mean arrival. The stage's setup repair resized the enable's cone, and the class closed at
+71.2 ps. The demapper and lane classes lost 78 ps and 62 ps from placement to the tree, which
is the tree's skew and the uncertainty that the ideal clocks of placement leave out. The repair
at the tree stage changed the threshold of 7,821 cells and left the demapper
at +15.5 ps. The repair on global routes brought it to +28.7 ps. Hold at FF missed on 3,539 scan
paths by up to 42.5 ps after the tree. The tree stage inserted 3,895 hold buffers, and the
repair on global routes, which keeps 20 ps of margin, 8,359 more. No class needed a change of
scripts, constraints or RTL.

The routed netlist has 71,444 cells, of which 4,173 (5.8%) are SLVT, and no banned master
(``slvt_check`` with the kit's banned list). Global routing ended without overflow, and detailed
routing with no violation.

4 Sign-off figures of run 13
============================

Run 13 ran the sign-off's ``slack``, ``electrical``, ``clocks``, ``sdc``, ``constrained`` and
``ir`` checks on the routed layout. All passed. Lines of the report are quoted below.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 357 s
   PASS  slack        36 of 36 items passed, 359 s
   PASS  constrained  19 of 19 items passed, 794 s
   PASS  clocks       16 of 16 items passed, 794 s
   PASS  sdc          21 of 21 items passed, 794 s
   PASS  ir           2 of 2 items passed, 1206 s
   setup/func/SS   0.034325 ns, ...u_demapper.g_lane[0]...u_level3.result[3] to ...difference_q[0][13]/D
   hold/func/FF    0.012055 ns, s_data[11] to u_input.u_fifo.g_word[4].word[11]/D
   hold/func/SS    0.030739 ns, u_output.m_data[2] to u_output.even_signs[13]/SI
   drop/VDD        1.7137 % (at most 3), 12 mV at u_decoder.u_v2c_buffer.g_regfile[1].u_regfile.u_macro
   drop/VSS        2.5834 % (at most 3), 18.1 mV at u_decoder.u_v2c_buffer.g_regfile[1].u_regfile.u_macro

The drop rose from 1.59% and 2.40% (run 9) to 1.71% and 2.58%, less than the 9.4% that the
plan's scaling gave, so the grid of section 8 of the specification stays as released. The
project's own checks on the same layout gave the figures below.

===============================================  ==================  ====================
Check                                            Result              Floor or limit
===============================================  ==================  ====================
``decoder_slack``, minimum loop                  +174.2 ps           40 ps
``decoder_slack``, layer turnaround              +74.8 ps            40 ps
``slvt_check``, SLVT share, banned masters       5.8%, none          32%, none
``fast_views_check``                             equal to release    equal
``fast_model_check``, port arcs, mean insertion  0.7 ps, 4.8 ps      5 ps
===============================================  ==================  ====================

The turnaround gained 58 ps over run 10's database at 833 ps. Its worst entry is still the
lane's compare path from ``q`` to ``min2``, and the write-back into the posterior register files,
which carries their hold padding, follows at +94.8 ps. The model check's
mean insertion of ``fe_clk`` at SS differs by 4.8 ps, 0.2 ps inside its tolerance, because the
model keeps only the tree's extremes (``runs/09_timing_models.rst``).

5 Pin band on the routed layout (run 14)
========================================

Run 14 gave SIGNOFF PASS for ``schio-fast``, and every own check passed except
``check_floorplan`` on the routed layout:

.. code-block:: text

   FAIL keep-out: 1 logic cells (first _067195_) within 10.0 um of the pins of u_exchange.u_llr_memory.g_ram[1].u_ram.u_macro

The cell, an AO32 that drives an address pin of the other LLR memory, stood 0.54 um above the
band after placement. The legalization after the tree stage's repair moved it one row down, into
the band, because only the placement stage guards the pin channels. The stages after placement
now look for logic cells inside a 10 um band at every SRAM's pin edge after each legalization.
Any that they find are legalized again with the bands blocked and every other cell locked
(``clear_pin_bands`` in ``flow/setup.tcl``). The grade's tree stage moved that one cell, and the
routing stage found none. Release 1.0 has no such cell at either stage, and its routed DEF
rebuilt byte for byte.

6 Sign-off of run 15
====================

Run 15 passed the whole sign-off and every own check on the grade. Lines of the report are quoted
below.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS schio-fast: 29 passed; not applicable: frozen, antenna, levels, faults, record
   setup/func/SS   0.034338 ns, ...u_demapper.g_lane[0]...u_level3.result[3] to ...difference_q[0][13]/D
   hold/func/FF    0.012355 ns, s_data[11] to u_input.u_fifo.g_word[4].word[11]/D
   hold/func/SS    0.030421 ns, u_output.m_data[2] to u_output.even_signs[13]/SI
   drop/VDD        1.7137 % (at most 3), 12 mV at u_decoder.u_v2c_buffer.g_regfile[1].u_regfile.u_macro
   drop/VSS        2.5834 % (at most 3), 18.1 mV at u_decoder.u_v2c_buffer.g_regfile[1].u_regfile.u_macro
   total 88.53 mW on the run test=workload, mode func, corner TT

The table below sets the grade's figures beside release 1.0's and the plan's estimates of section
13 of the specification.

===================================  ==============  ==============  ===============  ============
Figure                               Run 9           Run 10          Plan             Run 15
===================================  ==============  ==============  ===============  ============
core clock                           909 ps          909 ps          833 ps           833 ps
setup slack at SS                    +41.1 ps        +36.7 ps        at least 0       +34.3 ps
hold slack at FF, SS                 +12.6, +21.6    +12.8, +21.7    at least 0       +12.4, +30.4
workload power at TT                 81.5 mW         81.2 mW         89.1 to 94.1 mW  88.5 mW
static drop, VDD and VSS             1.59%, 2.40%    1.58%, 2.38%    up to 1.84%,     1.71%, 2.58%
                                                                     2.77%
minimum loop, layer turnaround       +266.2, +109.5  n/a             40 ps each       +187.0, +83.0
cells after synthesis                52,600          52,522          n/a              54,134
SLVT share of routed cells           0%              0%              at most 32%      5.8%
===================================  ==============  ==============  ===============  ============

The own checks of run 15 on the grade gave the results below.

==========================================  ===============================================
Check                                       Result
==========================================  ===============================================
``scan_check``                              16 chains of 901 and 902 flops, 966 cycles
``shift_paths``, worst hold of the mode     +31.3 ps at SS, +12.3 ps at FF
``check_floorplan``, first placement        48.9% of the L, no violation
``check_floorplan``, routed                 51.7% of the L, no violation
``slvt_check``                              4,170 of 71,441 cells SLVT, no banned master
``decoder_slack`` (sign-off's SPEF)         +187.0 ps, +83.0 ps
``reset_x_check_netlist``                   outputs known after both resets
``fast_views_check``                        abstract and pin order equal to release 1.0's
``fast_model_check``, largest difference    -4.9 ps SS, -3.5 ps TT, -2.6 ps FF (fe_clk mean)
==========================================  ===============================================

Every bad case passed as expected (``fast_views_check_bad``, ``fast_period_check_bad`` and
``banned_check_bad``). The model check's largest difference is the mean insertion of ``fe_clk``
at SS, 0.1 ps inside its 5 ps tolerance. The model keeps only the tree's earliest and latest
register, and the grade's ``fe_clk`` tree has its mean 4.9 ps below their midpoint. Port arcs
agree within 0.7 ps. Run 15 took 30 minutes with eight layout threads, views and own checks included.

The picture below is the routed grade (``make fast_record_picture``).

.. image:: 11_fast_layout.png
   :width: 480
   :alt: routed layout of schio-fast
