.. --------------------------------------------------------------------
.. 06_kit_update_eco.rst
.. Kit update applied to the frozen layout by ECO
.. --------------------------------------------------------------------

===================================
Run 6: Kit Update by ECO
===================================

The updated kit was derived from the installed one (``make kit``), and the ECO stage ran on a
copy of the frozen routed database of run 5 (``make eco``). It found 20 banned instances, all
in the repair buffers and inverters, and no SLVT cell. They were swapped in place and their
37 nets rerouted. No timing repair was needed, because neither slack missed its threshold on
the new parasitics. The ECO's whole sign-off (``signoff/schio_eco.toml``, with the reference
netlist synthesized from the frozen RTL with the updated kit) passed.

.. code-block:: text

   ECO: 20 banned instances swapped
   PASS  frozen       2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS schio-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen and ECO figures are listed below.

==================================  ==========  ==========
Figure                              Frozen      ECO
==================================  ==========  ==========
setup slack at SS (ps)              +51.5       +47.1
hold slack at FF (ps)               +10.3       +10.6
static drop, VSS (%)                2.95        2.92
banned instances                    20          0
instances swapped                   n/a         20
cells added or removed              n/a         0
standard cells unchanged            n/a         75,398 of 75,418 (99.97%)
nets rerouted                       n/a         37
macros moved                        n/a         0
==================================  ==========  ==========

The swaps were 15 INVx11 and 2 INVx13 to INVx8, CKINVDCx20 and CKINVDCx16 to CKINVDCx14, and
BUFx16f to BUFx12f. Five swapped cells stand in a flipped orientation, where the DEF origin
moves by the width difference, so the frozen check counts them as moved. The 15% capacitance
increase on M1 to M5 cost 4.4 ps of setup slack at the worst path. Repair was first allowed to
run unconditionally, and it then resized 299 cells on paths that already met and added 280 to
324 hold buffers that did not change the extracted FF hold. It now runs only on a miss.
