.. --------------------------------------------------------------------
.. 05_frozen_signoff.rst
.. Whole sign-off of the frozen design
.. --------------------------------------------------------------------

=====================================
Run 5: Sign-off of the Frozen Design
=====================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the design of commit b796a67 (RTL frozen at
aa22584, outline frozen at a 287.90 um box) from synthesis to GDS and ran the whole sign-off
and the project's own checks. The sign-off verdict is a pass, and every own check passed and
rejected its bad input. Lines of the report are quoted below.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS schio: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS  0.051525 ns, ...tree_input_q[2][15][2] to ...g_level1[...].u_max_star.index_q[2]
   hold/func/FF   0.010313 ns, u_exchange.g_assembly[1].field[0][2] to ...g_assembly[3].field[0][2]/SI
   drop/VDD       1.8966 % (at most 3), 13.3 mV at u_decoder.u_v2c_buffer.g_regfile[1]
   drop/VSS       2.9479 % (at most 3), 20.6 mV at u_decoder.u_v2c_buffer.g_regfile[1]
   mutants all    90 % (at least 85), 27 of 30 caught
   mutants control 85 % (at least 70), 17 of 20 caught
   coverage lines 100 %, 745 of 745; branches 100 %, 277 of 277

The own checks gave the figures below.

=====================================  ===============================================
Check                                  Result
=====================================  ===============================================
scan shift, final netlist              16 chains, 966 shift cycles, pass
SLVT share                             0 of 70,219 cells (LVT 22,843, RVT 47,376)
decoder minimum loop slack at SS       +302.0 ps (at least 40)
layer turnaround slack at SS           +115.1 ps (at least 40)
utilization of the L, first placement  48.6%
utilization of the L, routed           51.5%
bump feed points on their own straps   225 of 225
four-state reset check, RTL, netlist   pass, pass
scoreboard run                         5,872 cycles in bench and model
=====================================  ===============================================

The setup slack of +51.5 ps sits in the demapper's max* compare stage, and the hold slack of
+10.3 ps on a scan-shift path. The drop on VSS keeps 0.05 points of margin to its limit, at
the variable-to-check register files below the notch. The worst paths and the drop rest on
the macros' typical-only timing views and the locked macro powers, so they are estimates.
Antenna rules do not exist in this kit, and the macros have no layout, so DRC and LVS treat
them as black boxes.
