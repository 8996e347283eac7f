.. --------------------------------------------------------------------
.. integration.rst
.. Notes for placing schio in the receiver
.. --------------------------------------------------------------------

===============================
Schio-LDPC Integration Notes
===============================

1 Block
=======

``schio`` is a hard block with an L-shaped outline. The frame distributor of the receiver
owns the notch in the north-east corner (40% of the box width by 45% of its height) and
feeds the next slice from there. The slot input pins face the distributor across the notch's
west edge, and the decoded output leaves on the south edge. Twenty-four slices share one
10 Gb/s feeder link, and the distributor deals frames to them round-robin.

2 Views
=======

2.1 Files
---------

The hand-off views of each kit are committed, the original kit's in ``views/`` and the
updated kit's in ``views/eco/``. The 1.2 GHz grade's views in ``views/fast/`` have the abstract
and pin order of release 1.0, with timing models at 0.833 ns on the updated kit. ``make views``
writes the first set from the routed layout, ``make eco_views`` the second from the ECO layout
on the updated kit, ``make fast_views`` the third from the grade's routed layout, and
``make copy_views`` builds all three and copies them from ``build/views/``,
``build/views_eco/`` and ``build/views_fast/``. Each file opens with a comment that names its
make target. A rebuild of the same layout gives the same bytes, and the sign-off's rebuilt
check holds every committed view equal to the one just built. The committed views are listed
below.

===============================  ============================  ============================  =============================
View                             Original kit                  Updated kit                   1.2 GHz grade
===============================  ============================  ============================  =============================
abstract                         ``views/schio.lef``           ``views/eco/schio.lef``       ``views/fast/schio.lef``
timing model, slow corner        ``views/schio_ss.lib``        ``views/eco/schio_ss.lib``    ``views/fast/schio_ss.lib``
timing model, typical corner     ``views/schio_tt.lib``        ``views/eco/schio_tt.lib``    ``views/fast/schio_tt.lib``
timing model, fast corner        ``views/schio_ff.lib``        ``views/eco/schio_ff.lib``    ``views/fast/schio_ff.lib``
pin order                        ``views/schio_pins.csv``      ``views/eco/schio_pins.csv``  ``views/fast/schio_pins.csv``
===============================  ============================  ============================  =============================

The netlist, the parasitics of each corner, the GDS and the two constraint files stay in the
build folder (``final.v`` and ``final.gds`` in ``build/views/`` and ``build/views_fast/``,
``eco.v`` and ``eco.gds`` in ``build/views_eco/`` and ``build/views_fast_metal/``) and are never
committed. The grade's copy of the functional constraints sets its core period to 833 ps.

The compact derivative (section 7) has its own outline and pin positions, and its views are in
``views/compact/``, written by ``make compact_views``. The eight-iteration revision of the grade
(section 6) has views of its own in
``views/fast_metal/``, written by ``make metal_views`` from the ECO's layout and copied by
``make copy_views``. Its abstract and pin order equal the grade's, byte for byte below the
header line, and ``metal_views_check`` holds the abstract's pin order to the grade's too. Only
its timing models differ, because the patch's wires change a few input paths inside the block.

2.2 Timing models
-----------------

Each model is written in a session with only its own corner's libraries loaded, on the routed
database with parasitics extracted by the kit's rules and clocks propagated. It reads the
functional constraints less their ``set_driving_cell`` lines, so that a fast model never
carries slow clock-to-output times and the port driver is not counted twice. The top counts
its own driver. The models describe the functional mode only.

Setup and hold arcs hold the block's own derates (5%, and 10% on the SRAM macros) but no clock
uncertainty. Clock-to-output arcs and the clock tree paths carry no derate, because the top's
timer applies its own to them as to any cell. The top must therefore set early and late derates
of 5% to reproduce the block's timing, and add its own uncertainty. Every arc counts from the
block's clock pin and holds the clock tree inside the block, so the top is timed with propagated
clocks. The load axis of the output tables includes the pin's own capacitance, which the timer
adds to the net.

``make model_check``, ``make eco_model_check`` and ``make fast_model_check`` compare each
committed model with the same port paths timed flat on the routed database at that corner, with
the sign-off constraints and extraction rules. They cover the setup and hold arcs of ``s_data``, ``s_valid``, ``s_last`` and
``m_ready``, the clock-to-output arcs of ``s_ready``, ``m_valid``, ``m_data`` and ``m_last``, and
the clock pins' earliest, mean and latest insertion delay. A difference beyond 5 ps fails.
In runs 89 to 93 the port arcs agreed within 1.2 ps on every level, and the mean insertion delay
within 4.97 ps (the grade's ``fe_clk`` at SS).

2.3 Port budgets
----------------

The block was closed, and its models written, against the port budgets of
``constraints/schio_func.sdc``, listed below. Each delay is the part of the path outside the
block, counted from the mean clock arrival at the block's registers. Every input is driven by a
``BUFx2`` and every output drives 4 fF.

===========================================  =======  ===========  ===========
Ports                                        Clock    Max (ps)     Min (ps)
===========================================  =======  ===========  ===========
``s_valid``, ``s_data``, ``s_last`` in       fe_clk   1,100        0
``s_ready`` out                              fe_clk   1,000        0
``m_ready`` in                               clk      400          0
``m_valid``, ``m_data``, ``m_last`` out      clk      360          0
``scan_en``, ``scan_in[15:1]`` in            clk      300          0
``scan_in[0]`` in                            fe_clk   300          0
``scan_out`` out                             clk      300          0
===========================================  =======  ===========  ===========

``rst_n`` and ``fe_rst_n`` are referred to ``fe_clk`` with no hold relation, and their paths are
bounded at one ``clk`` period (909 ps, 833 ps for the grade) from the pin. The models give the
earliest and latest register's insertion delay as the clock pin's minimum and maximum tree path.
The mean, from which the budgets count, lies between them, within 5 ps of their midpoint.

3 Pins and routing
==================

Signals use M1 to M7. M8 and M9 carry power only, and the block's VDD and VSS pins are its M9
straps. The abstract blocks M1 to M9 over the L and leaves the notch open, so that the
distributor can be placed and routed there. The pin sides are listed below, with the edge names
of the pin order table (``schio_pins.csv``), which gives every signal port once with its
direction, layer, edge and position. ``make views_check``, ``make eco_views_check`` and
``make fast_views_check`` hold the abstract and the pin order to this section and to the port
list of the interface notes, and the last two also hold the ECO level's and the grade's equal to
those in ``views/``.

=================================================  ============  =====  =================================
Ports                                              Edge          Layer  Place
=================================================  ============  =====  =================================
``s_*``, ``fe_clk``, ``fe_rst_n``                  notch west    M4     the notch's west-facing edge
``m_*``, ``clk``, ``rst_n``                        south         M5     south edge
``scan_en``, ``scan_in``, ``scan_out``             west          M4     west edge between the RAM groups
=================================================  ============  =====  =================================

4 Clocks and resets
===================

``clk`` (1.1 GHz, 1.2 GHz for the grade) and ``fe_clk`` (400 MHz) are asynchronous, and the
block expects no phase relation between them in functional mode. During scan shift (``scan_en``
high) both clocks must come from one 100 MHz tester waveform, in phase at the block's pins,
because shift mode is timed with the two clocks related and chain 0 turns from ``fe_clk`` to
``clk`` registers through a lockup latch. Port budgets are counted from the mean clock arrival
at the block's registers (section 2.3). Both resets are asynchronous, active low and sampled on
``fe_clk`` inside the block. A reset must last at least three ``fe_clk`` cycles with both clocks
running, and both must be asserted together after power-up. The block's outputs change only on
clock edges, and its core side enters reset up to 10 ns plus four ``clk`` cycles after ``rst_n``
falls (interface section 4.1).

The slot stream's sender must be reset by ``fe_rst_n``. It must hold ``s_valid`` low while
``fe_rst_n`` is low and start with a packet header afterwards, never continuing a packet that
the reset cut (interface section 4.3). Across a core reset the sender keeps to the
valid/ready rule, and the block discards the rest of the cut packet. A core reset returns the
configuration to its defaults and can end a frame in output without ``m_last``, so whoever
asserts ``rst_n`` must have the configuration sent again and must reset or realign the output's
receiver with it (interface section 4.2).

5 Power
=======

The block draws 78.9 mW in the sustained workload at the typical corner (run 89 of the run
records), most of it in the SRAM macros. The figure includes the macro powers that the sign-off
limits give for the drop analysis, 30.5 mW at 1.1 GHz and 33.37 mW at 1.2 GHz, on top of the
macros' own Liberty power. The 1.2 GHz grade is signed off at its deepest setting, four
iterations after each of four exchanges, where it draws 90.61 mW, or 57.24 mW without that
allowance, against the receiver's budget of 83.3 mW a slice (run 91). On the default
configuration it draws 84.49 mW (run 94). The eight-iteration revision and the compact
derivative are signed off at eight iterations (sections 6 and 7). At four iterations after four
exchanges ``schio`` draws 84.37 mW and ``schio-eco`` 83.91 mW (run 94).

Static drop inside the block is held to 3% per rail with the feed points named in each level's
sign-off configuration, which model the bumps at the slice's own origin. That 3% is the block's
share of the supply's budget, taken with ideal sources at its bump pads. The bump, the package and
the receiver's wiring above M9 add to it and must fit in the receiver's own share. Section 8
gives the block's drop at every bump phase that a row of slices can take.

6 Eight-iteration revision
==========================

Release 1.3 adds ``schio-fast-metal``, the 1.2 GHz grade with the configuration field
``iterations`` widened to accept 1 to 8 (interface section 2.3). It is a metal-only ECO of the
grade's routed layout with spare cells (specification section 17). Cells, placement, ports,
pins and outline equal the grade's, so a slot planned for the grade takes the revision
unchanged. Release 1.5 also changes its supply wires below M9 in metal (specification section
19.4), which leaves the abstract and the pin order as they were. The differences seen at the
block's boundary are listed below.

==============================  ==========================  ===============================
Item                            ``schio-fast``              ``schio-fast-metal``
==============================  ==========================  ===============================
legal ``iterations``            1 to 4                      1 to 8
frame interval at 4 exchanges   3,952 to 8,944 cycles       3,952 to 15,600 cycles
default configuration           2 iterations, 5,616 cycles  unchanged
abstract, pin order             ``views/fast/``             equal to the grade's
static drop, VDD and VSS, at    1.96%, 2.96% at 4           1.62%, 2.11% at 8 iterations
the deepest setting             iterations
timing models                   ``views/fast/*.lib``        ``views/fast_metal/*.lib``
==============================  ==========================  ===============================

Each iteration above the default adds 1,664 cycles at four exchanges, so a slice at eight
iterations delivers a frame every 13.0 us at 1.2 GHz, 2.8 times slower than at the default.
With 24 slices the receiver then carries about 5.7 Gb/s, so settings above three iterations at
four exchanges suit frames in deep fades at a lower frame rate, not the full link rate
(specification section 16.2).

At eight iterations after each of four exchanges, with frames back to back at the full input
rate, the revision draws 93.07 mW at TT, 59.70 mW without the drop allowance, within the slice's
budget of 83.3 mW. Its drop at the bump origin is 1.62% on VDD and 2.11% on VSS (run 92), so
every setting that it accepts lies within 3% there. The drop at other bump phases is given in
section 8.

7 Compact derivative
====================

Release 1.4 adds ``schio-compact`` for a receiver that places its 24 slices in a tighter row. It
has the function of the eight-iteration revision (``iterations`` accepts 1 to 8), the ports, pin
sides, layers and pin order of the slice, and the L outline at 80% of the released box area. It
runs at 909 ps on the updated kit and carries the grade's spare cells (specification section 18).
Its views are in ``views/compact/``, written by ``make compact_views`` and copied by
``make copy_views``. ``make compact_views_check`` holds its abstract to the port list and the pin
sides of section 3, and its pin order to release 1.0's in names, directions, layers, edges and
sequence. Only the positions differ. ``make compact_model_check`` holds its models to flat timing
within 5 ps at each corner.

The outline and the pin stretches are listed below, with the origin at the die's lower-left
corner.

=============================  ==============================  ==============================
Item                           Released slice                  ``schio-compact``
=============================  ==============================  ==============================
die                            287.712 by 179.82 um            257.04 by 160.92 um
box area                       51,736 um2                      41,363 um2
notch (distributor)            x > 172.800, y > 98.82 um       x > 154.224, y > 88.56 um
slot input pins, M4            x = 172.608, y = 103.356 to     x = 154.032, y = 93.036 to
                               175.308 um                      156.444 um
output, clock and reset, M5    y = 0.096, x = 164.412 to       y = 0.096, x = 145.788 to
                               211.980 um                      181.404 um
scan pins, M4                  x = 0.096, y = 48.780 to        x = 0.096, y = 48.492 to
                               88.284 um                       69.132 um
timing models                  ``views/eco/`` (909 ps)         ``views/compact/`` (909 ps)
=============================  ==============================  ==============================

The slice's supply pins are its M9 straps, 1.6 um wide on a 5.76 um pitch as released. Below
them the grid is denser than the released slice's (M6 and M7 at 2.88 um, M8 straps 2 um wide),
which the top does not see. The drop was signed off with bumps on the released model at the
slice's own origin: 16 um pads on a 50 um grid for each rail from (25, 25) um, VSS 25 um east of
VDD. That gives 13 VDD pads and 10 VSS pads whose feed points are listed in
``signoff/schio_compact.toml``, because the VSS column at x = 250 um does not fit in 257.04 um.
A top that puts every slice on one bump grid shifts each slice against it, and section 8 gives the
drop at those phases.

At eight iterations after each of four exchanges the derivative draws 85.2 mW at TT (run 93) and
its drop is 1.53% on VDD and 2.67% on VSS, both within 3%, at the east variable-to-check files.
The drop of the receiver's own grid adds to it.

A top level that takes the derivative in place of the released slice changes the following.

- The slot pitch of the row and the distributor's corner, whose notch is 102.816 by 72.36 um in
  place of 114.912 by 81.0 um.
- The pin positions of every side, from ``views/compact/schio_pins.csv``, at the released order
  and layers. The notch edge carries its 69 pins at 0.91 to 0.96 um and the south edge its 69 at
  0.48 to 0.53 um, against 1.06 to 1.10 and 0.67 to 0.72 um.
- The bump map under each slice, as above.
- The timing models, from ``views/compact/``. The port budgets of section 2.3 are unchanged.
- The configuration it sends, since ``iterations`` accepts 1 to 8 as in section 6.

8 Drop in a row
===============

Every level was signed off with its bumps at the slice's own origin: 16 um pads on a 50 um grid
for each rail, VDD from (25, 25) um and VSS 25 um east of it. A bump feeds the M9 straps of its
rail that lie wholly under it. The receiver keeps every level within the block's 3% at every
setting that it accepts by placing each slice's bumps at that phase, so that the bump map repeats
at the slice's width (287.712 um, or 257.04 um for ``schio-compact``) rather than at 50 um. This
is the recommended bump map. A receiver that keeps one uniform 50 um array can instead place the
released outline's slices at a row pitch of 300 um, a whole multiple of 50 um, which leaves a gap
of 12.288 um between neighbours and lengthens the row by 4.3%. Every slice then sees the array at
slice 0's phase, and with the array's origin at slice 0's the signed-off figures hold for every
slice at every setting. ``schio-compact`` needs no gap (see below).

With one uniform 50 um array over an abutted row, slice k sees the array shifted by x0 + k times
the width modulo 50 um in x, where x0 is the array's offset against slice 0, and by the row's
common phase dy in y. The 24 released slices then stand in four clusters of phases, 0 to 4.24,
13.14 to 17.38, 25.42 to 29.66 and 37.71 to 41.95 um from x0, and the derivative's at nearly
every phase. The drop measured at the worst slice of such a row is listed below (specification
section 19.7, run 94 on the current layouts), with x0 = 0 and dy = 0, which puts the bump rows 25 and
75 um above the slices' south edge.

==========================================  =====================  ========================
Level and setting                           Worst slice            Within 3%
==========================================  =====================  ========================
``schio``, ``schio-eco``, default           2.74% on VSS           yes
``schio``, ``schio-eco``, 4 iterations      3.33% and 3.29% on     no
after 4 exchanges                           VSS
``schio-fast``, 4 iterations after 4        3.59% on VSS           no
exchanges
``schio-fast``, default                     2.96% on VSS           yes
``schio-fast-metal``, 8 iterations after 4  2.80% on VDD           yes
exchanges
``schio-compact``, 8 iterations after 4     2.73% on VDD           yes, at any x0
exchanges
==========================================  =====================  ========================

The released levels hold only for x0 from -0.41 to +0.05 um, because the clusters then just miss
the x phases at which a rail's nearest column stands 42 to 48 um west of the variable-to-check
files. Phases that a row must avoid are listed below for the released outline. In them the
drop exceeds 3% for every released level at its deepest setting, up to the figures given.

==========================================  ======================================  ==============
Phases (um)                                 Cause                                   Worst measured
==========================================  ======================================  ==============
dy from 15.8 to 33.0, any dx                one bump row over the east arm          5.35% (grade),
                                                                                    4.48%
                                                                                    (revision)
dx from 4.72 to 12.72                       VDD column 42 to 48 um from the files   4.29%
                                                                                    (revision
                                                                                    before its
                                                                                    change, dy = 0)
dx from 29.72 to 35.12                      VSS column 44.5 um from the files       5.00% (grade,
                                                                                    dy = 32.9)
==========================================  ======================================  ==============

These phases were measured on release 1.5's layouts (runs 67 to 70). Run 94 repeated the worst of
the grade, the revision and ``schio-compact`` on the current layouts, with equal results.

For ``schio-compact`` only the one-row band, dy from 5.6 to 33.0 um, must be avoided, where it
reads up to 3.65%. A bump that crosses two slices' outlines can be landed on the straps of both.
That keeps ``schio-compact`` within 3% at its worst x phases (2.82%), but not the released
outline (3.88% for the grade, 3.21% for the revision).

These figures are the block's share with ideal sources at the pads (section 5). The receiver
must add the drop of its bumps, package and wiring above M9 in its own share.
