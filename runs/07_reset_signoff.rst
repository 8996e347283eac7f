.. --------------------------------------------------------------------
.. 07_reset_signoff.rst
.. Sign-off after the reset sequencing change
.. --------------------------------------------------------------------

=================================================
Run 7: Sign-off After the Reset Sequencing Change
=================================================

Design review R9 found that both reset pins reached ``s_ready`` through the reset
synchronizers' asynchronous clear, and that a core reset restarted the packet marking. The
bench gained a check that every output changes only on its clock's edge and the runs
``reset_sweep``, ``core_lure`` and ``fe_lure``. On the RTL of commit d85f327 every run with a
mid-traffic reset failed the edge check, and ``core_lure`` also decoded two frames under the
lure configuration (67 wrong beats). The RTL of commit fd2a22b samples both pins on ``fe_clk``
and hands the reset to the core side only after ``s_ready`` is low (specification section
6.2). Every bench run passes on it.

``make signoff SIGNOFF_FLAGS=--record`` then rebuilt commit a6436b0 from synthesis to GDS with
the frozen outline, and ran the whole sign-off, the project's own checks and the ECO of the
kit update on the new layout. Lines of the sign-off report are quoted below.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  crossings    6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS schio: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS  0.035188 ns, ...g_lane[1].u_lane.tree_input_q[3][13][1] to ...u_max_star.larger_q[1]
   hold/func/FF   0.009754 ns, u_input.u_fifo.read_data[16] to ...tree_input_q[1][14][3]/SI
   drop/VSS       2.9516 % (at most 3), 20.7 mV at u_decoder.u_v2c_buffer.g_regfile[1]
   mutants all    86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   mutants control 85 % (at least 70), 17 of 20 caught

The figures of run 5 and of this run are listed below.

=====================================  ==========  ==========
Figure                                 Run 5       Run 7
=====================================  ==========  ==========
cells after synthesis                  52,650      52,600
cells after routing (own check)        70,219      69,076
setup slack at SS (ps)                 +51.5       +35.2
hold slack at FF (ps)                  +10.3       +9.8
static drop, VSS (%)                   2.95        2.95
utilization of the L, first placement  48.6%       48.7%
layer turnaround slack at SS (ps)      +115.1      +53.6
decoder minimum loop slack at SS (ps)  +302.0      +283.4
mutants caught, drawn and control      27, 17      26, 17
=====================================  ==========  ==========

The RTL change is small, but a new netlist places differently, and the worst setup path in
the demapper's max* stage lost 16 ps. The layer turnaround lost 62 ps and keeps 13.6 ps above
its 40 ps floor. Both hold slacks are scan-shift paths, as before. The crossing check now
finds the two pins only at the first stages of their synchronizers, and the shift-mode entry
for the pins was removed, because shift mode is not searched. All own checks passed and
rejected their bad inputs: scan shift through 16 chains (966 cycles), SLVT share 0%, bump
feed points 225 of 225, the four-state reset check on the RTL and the routed netlist (with a
core reset of the shortest length), and the scoreboard run (5,872 cycles).

Two of the four surviving drawn mutants are new with this RTL. Both were rebuilt as RTL
copies and every run passed on them, as listed in ``tb/README.rst`` section 9. Simulation
never resolves a synchronizer late, so the one-edge allowance of interface section 4.1 is not
exercised.

In the same ``make signoff`` run (run 8 in the run table), the kit update was applied to the new layout by the unchanged
ECO stage, and the result was signed off as ``schio-eco``. The ECO found 12 banned instances, all
repair buffers and inverters, and swapped them in place. Slew repair with the new layer RC
added two buffers, and 23 nets were rerouted. The ECO's own check and its bad case passed.

.. code-block:: text

   ECO: 12 banned instances swapped
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   ECO CHECK PASS
   PASS  frozen       2 of 2 items passed
   PASS  slack        36 of 36 items passed
   SIGNOFF PASS schio-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================================  ==========  ==========
Figure                                 Run 7       Run 8
=====================================  ==========  ==========
setup slack at SS (ps)                 +35.2       +30.4
hold slack at FF (ps)                  +9.8        +9.6
static drop, VSS (%)                   2.95        2.93
banned instances                       12          0
standard cells unchanged               n/a         74,263 of 74,275 (99.98%)
macros moved                           n/a         0
=====================================  ==========  ==========
