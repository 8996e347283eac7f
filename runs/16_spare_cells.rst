.. --------------------------------------------------------------------
.. 16_spare_cells.rst
.. Spare cell islands in the 1.2 GHz grade
.. --------------------------------------------------------------------

=========================================
Run 27: Spare Cells in the 1.2 GHz Grade
=========================================

Release 1.3 gives the grade spare cells, so that a later change of its control logic can be made
in metal alone (specification section 15). The spare stage (``flow/spares.tcl``) runs after the
place stage for the grade only, and ``schio`` and ``schio-eco`` rebuilt their release 1.2 layouts
byte for byte after it was added (``build/schio/final.def`` unchanged, the tree stage of
``schio`` rerun with the same database as its result). Run 27 is the whole sign-off of the grade
with spares at commit aba7643, whose layout and views are release 1.3's base.

1 First placements
==================

The first stage placed 40 islands by k-means over every placed standard cell. It reached every
cell within 38.2 um at the stage, but the floorplan check of the routed grade then found 1,048
cells beyond the reach of 39 um, the farthest at 94.9 um. Of these, 1,043 were buffers added
after the stage: 577 SRAM input buffers, 329 hold buffers and 135 inverters of repair, most of
them in the west arm beside the slot memories. A second try added islands until every row bin
lay within the reach. It needed 14 more. Some fell into SRAM pin bands, from which the pin band
legalization moved 91 spare cells, one of them 120.9 um, and the reach failed again.

Buffers and inverters only carry a net between gates, and repair adds most of them after the
stage, so the reach now binds gates and registers alone. The SRAMs' own clock gates stand at the
SRAM clock pins by the tree's need and are reached through the logic that drives their enables.
The islands follow the density of gates and registers, keep out of the pin bands, and are locked
after legalization. With that the stage needed no island for edge logic.

.. code-block:: text

   Spares: 40 island centres after 18 rounds of k-means over 777 bins
   Spares: 0 islands added to reach the logic at the edges, 40 in all
   Spares: 600 cells in 40 islands, 63.57 um2, farthest logic cell 26.4 um from an island (reach 39 um)

2 Sign-off
==========

The sign-off passed every check but one, the pending row of the power goal, which no longer
failed. The locked goal now holds ``slice_power_mw``, the power less the limits' 33.37 mW of
macro drop allowance, so the row was removed.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  goals        3 of 4 items passed
           pass slice_power_mw: 51.079 (at most 83.3)
           fail pending/power_mw: nothing fails under the pending row schio-fast:goals:power_mw: remove the row

The grade's own checks passed on the routed layout (``make fast_checks``), the spare rules
among them:

.. code-block:: text

   spares: 40 islands, 40 full, plan at least 40 islands of 15 cells
   spares: area 63.6 um2, 0.71% of the logic cells' 8904 um2
   spares: largest distance 26.4 um at _069004_, to island 16, reach 39 um
   spares: 40 of 40 islands with every input on their TIELO net and every output open
   SCAN PASS: 16 chains, 966 cycles
   DECODER SLACK pass: layer turnaround worst 74.6 ps, at least 40.0 ps

3 Cost
======

The table below compares run 27 with the grade of release 1.2 (run 26).

================================  ==================  ==================
Figure                            Run 26              Run 27
================================  ==================  ==================
spare and tie cells               0                   600
cell area (sign-off)              10,070.8 um2        10,176.2 um2
setup slack at SS                 +22.8 ps            +27.3 ps
hold slack at FF                  +7.8 ps             +6.2 ps
static drop, VDD and VSS          1.61%, 2.44%        1.61%, 2.44%
power_mw at TT                    84.38 mW            84.45 mW
slice_power_mw at TT              51.01 mW            51.08 mW
mutants caught, all and control   26 of 30, 17 of 20  26 of 30, 17 of 20
================================  ==================  ==================

The spares take 63.6 um2 and about 0.3 uW of leakage at TT. The rest of the area change, and
the slack changes, come from the tree and repair, which see a slightly different placement. On
this layout the control classes keep 160.0 ps (parser), 124.1 ps (decoder control) and 131.3 ps
(scheduler) at SS (``make fast_path_classes STAGE=final``), which allow a reach of 37.6 um from an
x1 spare, more than the 26.4 um built.

Nothing was left unchecked in this run. The power and drop figures rest on the SRAMs'
typical-only views and are estimates, as in every run of the grade.
