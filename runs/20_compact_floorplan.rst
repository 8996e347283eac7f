.. --------------------------------------------------------------------
.. 20_compact_floorplan.rst
.. Floorplan and grid attempts of the compact derivative
.. --------------------------------------------------------------------

=====================================================
Runs 36 to 42: Floorplan and Grid of the Derivative
=====================================================

The commits named below belong to a checkout whose build machine was shut down before its work
was merged. They stand in no commit of this history; the work's final state was committed again
as e1661b8 to 4f5b1e1 (see the run table's note).

``schio-compact`` is the eight-iteration function in the released L outline at 80% of its box
area (specification section 18). Its only floorplan setting is the box width, 257.10 um, which
snaps to a die of 257.04 by 160.92 um (41,362.9 um2 against the goal of 41,389 um2). Every stage
takes minutes, so each attempt below went to detailed routing and was then judged by the
sign-off's own power and drop checks. The outline held from the first attempt on. The grid did
not, and took four more.

1 First pass, run 36
====================

Run 36 is the first pass at commit aa2acfa, synthesis to detailed routing. Synthesis gave 51,993
cells, 14,425 of them registers. At first placement the L core was 61.0% used against the
released 48.6%, and the placer's minimum feasible density was 0.614 against its target of 0.62.
Placement, global route and detailed route ended as follows.

.. code-block:: text

   place      setup_wns_ss_ps  +71.7   hold_wns_ff_ps  -7.3 (repaired at the tree)
   groute     Overflow of the first routes: 5628 tracks on 2732 gcell edges
              Final congestion report: 0 / 0 / 0, usage 20.12%
              Tightest area (55.9, 70.7) (58.1, 73.0) um: 92% of what detailed routing can fill
   route      setup_wns_ss_ps  +39.4   hold_wns_ff_ps  +9.9   0 violations

The incremental routes cleared the first routes' overflow before detailed routing, and the
tightest gcell lay in the demapper band below slot RAM 2 (29.3 um between the LLR pair and the
slot RAMs). The floorplan check failed on three counts, none of them in the layout's geometry
alone.

- The utilization window of 46% to 50% is the released outline's. The derivative's check now
  takes a window of 59% to 63% (``SCHIO_UTILIZATION``).
- The posterior rule held the first posterior east of 0.35 W, a bound drawn from the released box.
  The posteriors are placed from the notch and start at 88.99 um, so the rule now asks for the
  west arm's east half.
- Cells that abut the hard keep-out east of the third posterior were counted as inside it,
  because its edge computed to 144.50400000000002 um. A copy of the placed DEF with one cell moved
  1 nm into the band still fails the check, and the abutting cell passes.

On the routed layout the check then found two of the exchange unit's clock gates
(``u_exchange.u_delay_gate`` and ``u_exchange.u_hold_gate``) in the soft channels of the first
two posteriors. The band guard of the tree and routing stages passed every clock gate, while
the check passes only gates that clock SRAMs alone. The guard now follows the check
(commit 681660c), and the released layouts, which had no such gate in a band, are unchanged.

2 First sign-off, run 37
========================

Run 37 is the whole sign-off of the layout at commit 681660c. It passed
every check but the drop on VSS and the record check of a level not yet recorded.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 3.3263 % (at most 3), 23.3 mV at u_decoder.u_v2c_buffer.g_regfile[1].u_regfile.u_macro (250.42, 44.16)
   figures: die_area_um2=41363 power_mw=77.525 setup_slack_ns=0.058919 hold_slack_ns=0.009249

The default workload already failed, and the drop on VDD read 2.09% at the same register file.
The die is 0.96 um too narrow for the bump model's VSS column at x = 250 um, so the east
variable-to-check files draw VSS from the column at x = 200 um, 46 to 55 um away. In the drop file
the logic's VSS rose from 7 mV at that column to 14.4 mV beside the files, along the M8 straps,
and the files' own pins read 9 mV more (23.3 mV). The M6 and M7 straps at 8.64 um cross each file
only once or twice, so each file's current passes through few via stacks. The VDD column 25 um from the files showed the same local part, 14.6 mV
in all.

3 Grid attempts, runs 38 to 41
==============================

Each attempt rebuilt the layout with one grid setting in a build folder of its own and ran
``--only power,ir`` with a copy of the configuration that pointed at it. Runs with the deep
workload took the revision's sustained run (``runs/19_revision_deep_power.rst``).

- Run 38 halved the M6 and M7 pitch to 4.32 um, which doubles the via stacks at each file and
  takes 16% and 28% of those layers' tracks against 8% and 14%. VSS fell to 2.53% on the default workload, but read
  3.37% at eight iterations, where the variable-to-check files draw half again as much.
- Run 39 gave VSS M8 straps 2.0 um and VDD 1.2 um at the released pitch. The grid builder reported
  a spacing below the 1 um that the deck asks of such straps and left the VSS grid open at the
  slot RAMs (82.7% there). The setting was dropped.
- Run 40 set the M6 and M7 pitch to 2.88 um, a third of the released one. VSS read 2.27% on the
  default workload and 3.02% at eight iterations.
- Run 41 kept run 40's pitch and widened every M8 strap to the layer's 2 um limit at a 6.0 um
  pitch, which adds a fifth to the M8 metal that carries VSS east. VSS read 2.67% at eight
  iterations. These are the level's settings (commit 13d6892).

The table below lists each attempt's drop at the east variable-to-check files, its power and the
routed stage's slack with the flow's extraction.

=====  ==========================  ===========  =========  =========  =========  =========
Run    Grid                        Workload     Power      VDD        VSS        Setup,
                                                (mW)       (%)        (%)        hold (ps)
=====  ==========================  ===========  =========  =========  =========  =========
37     released                    default      77.53      2.09       3.33       +51.3,
                                                                                 +8.7
38     M6, M7 at 4.32 um           default      77.55      1.48       2.53       +30.4,
                                   deep         85.20      1.98       3.37       +8.7
39     M8 VSS 2.0, VDD 1.2 um      default      77.51      2.29       82.7       +24.0,
                                                                                 +6.6
40     M6, M7 at 2.88 um           default      77.60      1.25       2.27       +70.9,
                                   deep         85.25      1.67       3.02       +8.5
41     run 40 with 2.0 um M8       deep         85.27      1.53       2.67       +22.2,
                                                                                 +6.9
=====  ==========================  ===========  =========  =========  =========  =========

The denser M6 and M7 left no routing violation. Run 40's final global route left 2 gcell edges
over on M6, which detailed routing cleared, and run 41's had none. Setup at SS moved with the
repair's path choices rather than the grid.

4 Sign-off, run 42
==================

Run 42 is the whole sign-off of run 41's layout with ``--record``, which wrote the level's first
rows into ``runs/signoff.csv`` (commit 04b7382). It passed every check.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
           note: activity is counted from 242183 to 270543 ns of the run's 285173
   PASS  ir           2 of 2 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_frame_cycles=5616 bench_sustained_frame_cycles=15600 die_area_um2=41363 power_mw=85.272 setup_slack_ns=0.028165 hold_slack_ns=0.00671
   SIGNOFF PASS schio-compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

The drop read 1.53% on VDD and 2.67% on VSS at the east variable-to-check files, as in run 41.
Mutants were caught 26 of 30 (the bar) and 17 of 20 in control (bar 14). The level's own checks passed on the same
layout before it (``make compact_checks`` and the view, model, design, floorplan, SLVT, banned
master and four-state bad cases). The release's whole run of the level is run 47,
repeated as run 53 (``runs/21_release_1_4.rst``).

5 Not run
=========

The drop was measured with the bump model's own origin only. A top level that puts the slices on
a bump grid of its own shifts each slice against it by its row pitch, and that alignment was not
analysed (design review R43). The first pass's congestion was read from the router's report,
and no congestion picture was drawn.
