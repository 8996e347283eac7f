.. --------------------------------------------------------------------
.. 23_revision_supply.rst
.. Supply grid of the revision as a metal change
.. --------------------------------------------------------------------

=================================================
Runs 64 to 66: Revision's Supply Grid in Metal
=================================================

The revision ``schio-fast-metal`` drops 3.27% on VSS at eight iterations after each of four
exchanges, against a limit of 3%, at the east variable-to-check register files
(``u_decoder.u_v2c_buffer.g_regfile[*]``, x 276.9 to 285.3 um, y 2.2 to 86.3 um). They draw VSS
along M8 from the bump column at x = 250 um and reach it through the few M6 and M7 via stacks that
cross them (specification sections 16.3 and 18.4). A metal-only revision may change every metal
and via mask, so the ECO gained a supply step between the patch's splice and its final step
(``eco/metal.mk``, ``METAL_SUPPLY``). This record gives the step, its two strengths and their
checks and drops. Run 64 is the wide layout, run 65 the dense one and run 66 the dense layout's
DRC. Its whole sign-off followed in run 71 (section 6).

1 Supply step
=============

The step runs the grade's floorplan stage again in a scratch folder with other grid settings of
``flow/pdn.tcl`` and splices the changed layers into the ECO's DEF (``scripts/metal_grid.py``).
The strengths are listed below.

=========  ==================================================================  ==============
Setting    Change                                                              Nets rerouted
=========  ==================================================================  ==============
released   none                                                                0
wide       M8 straps 2.0 um wide at 6.0 um (``SCHIO_GRID_M8_WIDE``), with      0
           the V7 and V8 arrays that follow
dense      wide, and M6 and M7 straps at 2.88 um (``SCHIO_GRID_MID_PITCH``)    1
           in the region x 277.5 to 285.6 um, y 2.16 to 87.0 um
=========  ==================================================================  ==============

The level takes ``dense``, the only strength within 3% at the sign-off's bump origin.

The splice holds the scratch grid to the base on every layer that it does not take, and
same-named via definitions to each other. Every via pad that the step removes or adds on a metal
that stays must lie inside one of its kept straps, so that metal's mask keeps its shape. For the
dense setting, the new M6 and M7 straps of the second scratch grid are cut at the region's edge,
its vias are taken where the resulting straps enclose them, and the signal nets with a wire or
via pad within 0.1 um of an added strap or pad on M5 to M7 lose their wires and are routed again
on M2 to M7 in a scratch copy in which every other net is fixed (``flow/metal_route.tcl``).
``make metal_grid_check_bad`` offers the splice a scratch grid with M6 and M7 at 2.88 um as the
wide grid, which it refuses:

.. code-block:: text

   grid against base off M8,V7,V8,M7: VDD differs, 7121 shapes only in the first (['M5 120 + SHAPE STRIPE ( 285084 58620 ) ...
   the grid splice rejected the other grid as expected

2 Attempts
==========

Each attempt below was made in order on the grade's routed base of release 1.4.

- The first wide splice stopped on its own check, because the scratch grid's M7 straps end at its
  outermost M8 straps and so differ in length from the base's (33 straps on VDD, 13 on VSS, up to
  3.8 um). The step now keeps the base's M7 and takes the scratch grid's V7 arrays only where a
  base strap encloses them, which drops 32 of 1,536.
- The frozen check of the committed list (V4 to M9) then failed on M7, V7, M8, V8 and M9. It counts
  a via as a shape of both its metals, so the V7 and V8 arrays change M7 and M9 although their pads
  lie inside the unchanged straps. The wide setting's list frees those five layers.
- The first dense region began at x = 275.6 um, where 201 nets had wires on M6 and M7, most of
  them in the files' pin access west of x = 277 um. The region now begins at x = 277.5 um.
- The first dense layout listed the 14 nets with wires on M5 to M7 within 0.3 um of the region,
  one of them a clock leaf net, but handed them to the router with their wires, which it kept.
  That layout had no router marker and passed the routing check, so none of them was displaced,
  and its drops at the origin and both shifted phases equal the final layout's. The step now
  lists the nets within 0.1 um of an added strap or via pad and strips their wires, which takes
  one net (``net4222``, a write mask input of file 2). It is rerouted on M1 to M5 with no router
  marker. At 0.3 um three nets qualify and at 1 um 134, most of them in the pin access. A trial
  at 1 um stripped and rerouted all 134 on M2 to M7 in 9 s with no router marker, and that layout
  was not judged further.
- The dense splice first stopped on a macro grid via defined by rectangles
  (``VIA56_3_2_66_58``), which the enclosure check could not measure. It now measures such vias
  from their rectangles.

The layers with changed shapes against the grade's routed DEF are listed below. The patch alone
changes M1 to M4 and V1 to V3. A V7 or V8 array also counts as a shape of M7 or M9, whose mask
keeps its shape where the pads lie inside the straps, as the splice requires.

=========  ===================================  ======================================
Setting    Signal wires changed                 Supply shapes changed
=========  ===================================  ======================================
released   M1 to M4, V1 to V3 (41 nets)         none
wide       M1 to M4, V1 to V3 (41 nets)         M8, V7, V8 (pads on M7 and M9)
dense      M1 to M7, V1 to V6 (42 nets)         M6, M7, M8, V5 to V8 (pads on M5, M9)
=========  ===================================  ======================================

With ``METAL_SUPPLY=released`` the step rebuilt the released ECO's DEF byte for byte
(``eco.def`` 05adf164...), and the dense setting rebuilt its own in a second build folder
(c6346c2c...). The new straps take the share of the region's tracks listed below, counted as the
tracks whose centre lies within a strap's half width plus one minimum spacing and half a minimum
wire.

=====  ==================  ==================
Layer  Grade (tracks)      Dense (tracks)
=====  ==================  ==================
M5     14.2% (24 of 169)   14.2%, unchanged
M6     9.0% (120 of 1326)  26.2% (348)
M7     15.7% (20 of 127)   47.2% (60)
=====  ==================  ==================

3 Drop
======

``signoff run ... --only power,ir`` measured each layout at the sign-off's bump origin, and
``scripts/bump_phase_sweep.py`` at the bump array shifted by (37.5, 25) and (12.5, 25) um. Power
was 92.95 mW in every run. The released figures at the origin are those of run 34, and at the
shifted phases those of the rebuilt released DEF.

=========  =============  ==========  ==========  =========================================
Setting    Phase (um)     VDD (%)     VSS (%)     Worst point
=========  =============  ==========  ==========  =========================================
released   origin         2.17        3.27        VSS, v2c file 1 (281.1, 44.2)
released   (37.5, 25)     3.13        4.78        VSS, v2c file 1 (281.1, 44.2)
released   (12.5, 25)     5.03        3.42        VDD, v2c file 0 (281.1, 16.1)
wide       origin         1.90        3.02        VSS, v2c file 1 (281.1, 44.2)
wide       (37.5, 25)     3.06        4.10        VSS, v2c file 1 (281.1, 44.2)
wide       (12.5, 25)     4.71        2.93        VDD, v2c file 0 (281.1, 16.1)
dense      origin         1.62        2.11        VSS, v2c file 0 (281.1, 16.1)
dense      (37.5, 25)     2.47        3.41        VSS, v2c file 0 (281.1, 16.1)
dense      (12.5, 25)     3.99        2.36        VDD, v2c file 0 (281.1, 16.1)
=========  =============  ==========  ==========  =========================================

.. code-block:: text

   wide   fail drop/VSS: 3.023 % (at most 3), 21.2 mV at u_decoder.u_v2c_buffer.g_regfile[1].u_regfile.u_macro (281.092, 44.16)
   dense  drop/VDD 1.6209 % (at most 3), 11.3 mV at u_posterior_memory.g_regfile[2].u_regfile.u_macro (148.9, 19.104)
   dense  drop/VSS 2.1067 % (at most 3), 14.7 mV at u_decoder.u_v2c_buffer.g_regfile[0].u_regfile.u_macro (281.092, 16.08)

The wide straps take 0.25 points off VSS at the origin and leave it 0.02 points over. The dense
straps take 1.16 points off, and the worst VDD point moves to a posterior file. At both shifted
phases each strength still exceeds 3%, although the dense straps take 1.0 to 1.4 points off the
worse rail. A shift of 37.5 um moves the nearest VSS column to x = 237.5 um, and one of 12.5 um
moves the VDD column from over the files to x = 237.5 um, so either rail then draws its current
40 to 48 um along M8. At the origin the dense setting passes, and the row of ``signoff/pending``
then fails the check as a row under which nothing fails.

4 Checks
========

Each layout was judged with ``--only frozen,routing,grid,macros,placement,timing``, the wide one
with the wide setting's frozen list (V4 to V6) and the dense ones with an empty list, because the
rerouted net changes V4 to V6 and M5 as well. Each passed every check of that set. The frozen
check found no change in the cells, clock tree, ports, pins, pin order and outline, and counted 43
rerouted nets for the wide layout and 44 for the dense one against run 29's 41. The wide
layout's signal wiring equals the released ECO's, so the two more are the supply nets, and the
dense layout adds ``net4222``. The router's checker found no violation, short or open. The
table below sets the sign-off's slack and the patch paths (``reports/metal_patch_paths.rpt``, the
flow's extraction) against run 52.

===============================  ===========  ===========  ===========  ===========
Figure (ps)                      Run 52       wide         first dense  dense
===============================  ===========  ===========  ===========  ===========
setup, SS                        +27.3        +27.3        +27.3        +27.3
hold, SS                         +27.4        +26.8        +26.8        +26.8
hold, FF                         +6.2         +6.0         +6.0         +6.0
patch paths, worst setup at SS   +166.2       +165.9       +165.9       +165.9
patch paths, worst hold at FF    +132.9       +133.0       +133.0       +133.0
decoder loop at SS               +235.7       +235.6       n/a          +235.6
decoder layer turnaround at SS   +87.1        +86.8        n/a          +86.8
===============================  ===========  ===========  ===========  ===========

No patch path moved by more than 2.6 ps. The grade's own checks passed on the wide and the final
dense layout (``make metal_checks``): scan shift through 16 chains, the floorplan and spare rules,
SLVT share, shift paths, decoder slack and the four-state reset check. The routed netlist of each
was proved equal to the patched RTL (``make metal_equivalence``).

5 Not run
=========

No whole sign-off was made. LVS, antenna, the views and their models and the record check were not
run on either layout, and DRC only on the final dense layout (``--only drc``), where it passed on
105 of the die's 522 windows that the check drew. Whether those windows cover the region, the
widened M8 and the V7 and V8 arrays was not determined, and spacing between supply shapes is
judged by DRC alone. The same grid settings passed DRC on ``schio-compact`` (run 42). The wide
layout was not judged by DRC. The pending row of the drop on VSS fails the dense layout's drop
check because nothing fails under it, so the row was taken out of ``signoff/pending``. The sweep
of the dense layout over the bump phase is run 70 (``runs/24_bump_phase.rst``).

6 Run 71
========

Run 71 is ``make metal_signoff SIGNOFF_FLAGS=--record`` at d5248f3, with the dense setting, in
the build folder of runs 64 to 66, after ``make metal_views`` had rebuilt the views. The abstract
and the pin order equalled the committed ones, and the three timing models differed only in the
last digits of their load indices (319.218 against 319.221 at SS), so they were committed again.
The whole sign-off passed, and the record check took the new figures into ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 338 s
   PASS  lvs          7 of 7 items passed, 521 s
   PASS  routing      6 of 6 items passed, 1228 s
   PASS  mutants      2 of 2 items passed, 1312 s
   PASS  drc          3 of 3 items passed, 1327 s
   PASS  power        4 of 4 items passed, 1378 s
   PASS  ir           2 of 2 items passed, 1529 s
   SIGNOFF PASS schio-fast-metal: 29 passed; not applicable: lock, antenna, levels, faults, record

The report's items gave 0 of 67,022 signal nets open, 0 router violations and 0 shorts, 258 DRC
rules run with no marker, 92.95 mW on the configuration run, drops of 1.6209% on VDD and 2.1067%
on VSS, and 26 of 30 mutants caught with 17 of 20 in control logic. The lock check had nothing to
compare in that folder and was run in the release. The revision's figures against run 52 are
listed below, the slack of the mode ``func``, which is the worse of the two at each corner.

================  ==========  ==========
Figure            Run 52      Run 71
================  ==========  ==========
setup at SS       +27.3 ps    +27.3 ps
setup at FF       +210.4 ps   +209.6 ps
hold at SS        +27.4 ps    +26.8 ps
hold at FF        +6.2 ps     +6.0 ps
power             92.94 mW    92.95 mW
slice power       59.57 mW    59.58 mW
drop, VDD         2.17%       1.62%
drop, VSS         3.27%       2.11%
wire length       447,958 um  447,957 um
================  ==========  ==========
