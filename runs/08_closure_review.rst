.. --------------------------------------------------------------------
.. 08_closure_review.rst
.. Shift timing, ECO frozen table and thin margins
.. --------------------------------------------------------------------

===================================================
Runs 9 and 10: Shift Timing, ECO Table and Margins
===================================================

A review of the constraints, layout scripts, sign-off configurations and run records of the
design signed off in run 7 found the items R11 to R13 of the design review. Each was fixed at
its cause, and ``make signoff SIGNOFF_FLAGS=--record`` then rebuilt commit 8008c2f and ran the
whole sign-off of both levels and every own check. Run 9 is the original kit, run 10 the ECO on
the updated kit. Lines of the reports are quoted below.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS schio: 29 passed; not applicable: frozen, antenna, levels, faults, record

   setup/func/SS   0.041053 ns, ...g_lane[1]...u_max_star.result[1] to ...
   hold/func/FF    0.012618 ns, u_output.g_entry[3].entry_beat[9] to ...entry_beat[6]/SI
   setup/shift/SS  4.8085 ns, u_input.u_fifo.g_word[4].word[63] to scan_lockup_0/D
   drop/VDD        1.5896 % (at most 3), 11.1 mV at u_decoder.u_v2c_buffer.g_regfile[1]
   drop/VSS        2.3959 % (at most 3), 16.8 mV at u_decoder.u_v2c_buffer.g_regfile[1]

   SIGNOFF PASS schio-eco: 30 passed; not applicable: antenna, levels, faults, record
   frozen  7 of 7 items passed: logic, placement, clock_tree, pin_order, ports, pins, outline
   figures: cells_added=1 cells_removed=0 cells_resized=14 cells_moved=0 nets_rerouted=24

1 Shift mode (R11)
==================

Shift mode had kept the functional file's crossing exceptions, so ``fe_clk`` and ``clk`` were
timed as asynchronous and the turn of chain 0 from ``fe_clk`` to ``clk`` registers through its
lockup latch had no hold check. The mode now creates both clocks from one 10 ns waveform. Timed
that way without exceptions, 73 endpoints missed hold at FF by up to 70.4 ps, every one a D pin
of a ``clk`` register fed from ``fe_clk``: 66 FIFO read-data registers, the four Gray pointer
synchronizers and the two handshake synchronizers, and ``fe_rst_n`` into its synchronizer. The
``clk`` tree lands about 100 ps after the ``fe_clk`` tree. Those registers are scan flops that
capture ``scan_in`` during shift, so hold is cut from ``fe_clk`` to their D pins alone. The reset
pins keep the functional mode's bound with their own reason. ``make shift_paths`` gives the
figures below on the layout of run 9, with the former file and the new one.

=============================  ==================  ==================
Shift path, FF                 former constraints  new constraints
=============================  ==================  ==================
into the lockup latch, hold    +34.9 ps            +34.9 ps
out of the lockup latch, hold  untimed             +4971.5 ps
``scan_in[0]``, hold           +43.6 ps            +43.6 ps
``scan_out``, hold             +54.4 ps            +54.4 ps
worst hold of the mode         +11.7 ps            +11.7 ps
=============================  ==================  ==================

The lockup latch opens on the low phase of ``fe_clk``, so the ``clk`` registers after it see
half a period of hold margin. The worst shift hold is a scan path within ``clk``, the same as in
mode ``func``.

2 ECO frozen table (R12)
========================

The ECO's ``[frozen]`` table held pins and outline only. With logic, placement, clock tree,
pin order and ports added, a frozen-only run on the ECO of run 8 failed two items.

.. code-block:: text

   FAIL  frozen       5 of 7 items passed
           fail logic: 557 changes: rebuffer20 (removed), rebuffer2185 (removed), ...
           fail placement: 4 changes: rebuffer2185 (was 185.76 64.53 R180, is 185.922 64.53 R180), ...

The frozen netlist still holds the retired INVx11, INVx13 and BUFx16f, which no Liberty of the
updated kit describes, so every in-place swap read as a removed cell. The kit derivation now
also writes the removed cells' Liberty under ``build/kit/retired/lib``, read beside each corner
of the ECO's configuration. The four moved cells are mirrored ones, which keep their own origin
across a swap, so their boxes shifted by the change in width. The ECO now puts back each
swapped cell's lower-left corner and locks every frozen cell during repair, so that only the two
new slew buffers are placed. The table then passed with no exception.

3 Margins (R13)
===============

Static drop on VSS was 2.95% at the variable-to-check register files in the south-east corner,
where VDD dropped 1.90%. The bump model puts the VSS columns 25 um east of the VDD ones, so the
east end of the die has a VDD bump column at x = 275 um and no VSS one beyond x = 250 um, and
the register files at x = 277 to 285 um draw VSS along M8 from 30 um west. Two grids were run
through the power and drop checks on otherwise equal layouts, with the feed points moved onto
their straps by ``scripts/power_sources.py``.

================================================  ==========  ==========  =============
M8 and M9 straps                                  VDD (%)     VSS (%)     feed points
================================================  ==========  ==========  =============
1.6 um on 8.64 um (run 7)                         1.90        2.95        225
2.0 um on 8.64 um                                 1.78        2.43        225
1.6 um on 5.76 um, chosen                         1.59        2.40        345
================================================  ==========  ==========  =============

The denser pitch lowers the sideways resistance on M8 and puts two or three straps of each rail
under every pad, while 2 um straps sit at the layer's width limit and need two cuts a via. M8
and M9 carry no signals, so the pitch costs no routing.

The layer turnaround had fallen to +53.6 ps in run 7 (+43.0 ps with the flow's own extraction).
The worst group was the variable-to-check value, not the write-back: each lane's ``q``
register drives one inverter that feeds both the two-minimum update and the register files'
write data, and hold repair met the register files' 50 ps input hold with three buffers ahead
of that inverter, about 130 ps at SS in front of every load. The placement of the write-back
logic relative to the posterior and check-record macros does not explain the loss. Every SRAM
input that shares its net (867 pins) now gets a buffer of its own before hold repair, so the
padding lands on the SRAM branch.

4 Results
=========

The figures of run 7 and run 9 are listed below, and those of the ECO runs 8 and 10 in the
README's table.

=======================================  ==========  ==========
Figure                                   Run 7       Run 9
=======================================  ==========  ==========
setup slack at SS (ps)                   +35.2       +41.1
hold slack at FF (ps)                    +9.8        +12.6
static drop, VDD and VSS (%)             1.90, 2.95  1.59, 2.40
layer turnaround slack at SS (ps)        +53.6       +109.5
decoder minimum loop slack at SS (ps)    +283.4      +266.2
worst shift hold out of a lockup latch   untimed     +4971.5
cells after routing (own check)          69,076      69,420
utilization of the L, first placement    48.7%       48.7%
mutants caught, drawn and control        26, 17      26, 17
=======================================  ==========  ==========

The ECO on the new layout swapped 14 banned inverters and buffers in place and added one slew
buffer. It kept 99.98% of the frozen standard cells at their master and place and moved no
macro, and its sign-off on the updated kit gave setup +36.7 ps at SS, hold +12.8 ps at FF and
2.38% drop on VSS.

Every own check passed and rejected its bad input. Among them were the scan shift through 16
chains (966 cycles), the four-state reset check on the RTL and the routed netlist, the late
synchronizer runs (60 runs, none failing, the two-edge copy rejected in 8 of 21 runs), the reset
mutant runs, the views and model checks of both kits (``09_timing_models.rst``), and the ECO
check. ``make signoff`` took 70.5 minutes on 8 cores.
