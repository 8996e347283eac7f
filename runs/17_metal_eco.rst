.. --------------------------------------------------------------------
.. 17_metal_eco.rst
.. Metal-only ECO of the eight-iteration revision
.. --------------------------------------------------------------------

===================================================
Runs 28 and 29: Eight-Iteration Revision in Metal
===================================================

The revision ``schio-fast-metal`` lets the configuration field ``iterations`` take 1 to 8. Its
RTL change is one legality term (``eco/iterations_rtl.patch``), and it is made as a metal-only
ECO on the routed grade of run 27 (specification section 17). Runs 28 and 29 are whole
sign-offs of the ECO's layout.

1 The patch
===========

The revision's synthesis differs from the grade's at one endpoint, the enable of the config
clock gate, and the other 31,186 endpoints were proved equal. On the grade without held nets the
patch search found a rewiring of the base's own enable cone with one NAND2 and two moved pins.
Both pins sat on read data nets of the input FIFO, which the base wires on M1 to M6, and the
scratch step refused them:

.. code-block:: text

   patch nets wired on held layers in the base: _005742_ (M1 M2 M3 M4 M5 M6), _020397_ (M1 M2 M3 M4 M5)

The 8,239 nets that the base wires on M5 or above are therefore held, so that they neither gain
nor lose a pin. No rewiring below 19 cells was then proved, and the search mapped the cut cone
onto 20 spares. Its first mapping read two cut nets that are the complement of their base nets
without the inversion, and the patch check rejected it with a counterexample. The mapping now
reads such a net inverted, and the check proves the patched base equal at every endpoint:

.. code-block:: text

   changed pin u_input.u_parser.u_config_gate.u_icg/ENA: proved equal by yosys sat
   all endpoints: 30995 proved equal by ABC's cec
   PATCH CHECK PASS

2 Runs
======

Run 28 placed the patch gate by gate on the nearest free spare. Its XNOR2 drove a NAND2 in
another island, 36 um away, against the plan's rule that an XOR2 or XNOR2 drives only gates of
its own island (specification section 15.3). Run 29 takes an XOR spare only in an island that
can also hold the gates that it drives. Both passed the whole sign-off. The table below compares
them.

==============================  ======================  ======================
Figure                          Run 28 (6ef7695)        Run 29 (581d866)
==============================  ======================  ======================
spares used                     20 in 6 islands         20 in 5 islands
nets rerouted                   42                      41
XNOR2 load                      NAND2 of island 30      NAND2 of its island 13
patch setup slack at SS         +161.2 ps               +166.2 ps
patch hold slack at FF          +137.6 ps               +132.9 ps
worst setup, hold of the level  +27.3 ps, +6.2 ps       +27.3 ps, +6.2 ps
frozen check                    16 of 16, 0 changes     16 of 16, 0 changes
sign-off                        SIGNOFF PASS            SIGNOFF PASS
==============================  ======================  ======================

The patch takes 6 NAND2, 5 NOR2, 5 INV, 1 XNOR2, 1 AOI21 and 2 OAI21 spares of islands 00, 03,
13, 30 and 32, and no spare flop. It adds 20 nets and reroutes 21 base nets: 15 that gain a
spare input, the old enable net, which loses ENA, and the five islands' zero nets. Its wires lie
on M2 (424 segments), M3 (474) and M4 (125), with pin access on M1 and vias V1 to V3 only. The
patch paths end at the clock gate's enable, from the input FIFO's read data and valid registers,
the parser's state and the core hold synchronizer. The table below gives, for each patch net,
its spare and the worst setup path at SS and hold path at FF through it, in ps, from
``build/fast_metal/reports/metal_patch_paths.rpt`` of run 29.

===============  ====================  ============  ==========  ==========
Net              Spare                 Master        Setup SS    Hold FF
===============  ====================  ============  ==========  ==========
metal_patch_0    spare_i32_c05         INVx1         +389.5      +147.1
metal_patch_1    spare_i13_c05         INVx1         +294.1      +174.8
metal_patch_2    spare_i03_c05         INVx1         +231.7      +206.7
metal_patch_3    spare_i13_c04         INVx1         +358.1      +150.9
metal_patch_4    spare_i00_c04         INVx1         +359.2      +137.0
metal_patch_5    spare_i13_c02         NOR2x1        +346.8      +148.8
metal_patch_6    spare_i13_c01         NAND2x1       +346.8      +148.8
metal_patch_7    spare_i13_c10         XNOR2xp5      +346.8      +132.9
metal_patch_8    spare_i32_c00         NAND2x1       +384.2      +144.0
metal_patch_9    spare_i32_c01         NAND2x1       +199.8      +156.2
metal_patch_10   spare_i32_c03         NOR2x1        +199.8      +156.2
metal_patch_11   spare_i13_c03         NOR2x1        +249.7      +174.8
metal_patch_12   spare_i30_c01         NAND2x1       +166.2      +199.3
metal_patch_13   spare_i32_c02         NOR2x1        +288.9      +144.0
metal_patch_14   spare_i03_c00         NAND2x1       +288.9      +141.1
metal_patch_15   spare_i30_c02         NOR2x1        +166.2      +199.3
metal_patch_16   spare_i13_c08         OAI21x1       +166.2      +174.8
metal_patch_17   spare_i32_c07         AOI21x1       +166.2      +156.2
metal_patch_18   spare_i13_c00         NAND2x1       +166.2      +132.9
metal_patch_19   spare_i32_c08         OAI21x1       +166.2      +132.9
===============  ====================  ============  ==========  ==========

The frozen check of run 29 compared the ECO's DEF with the grade's routed DEF of run 27:

.. code-block:: text

   PASS  frozen       16 of 16 items passed
           base_layers: 0 changes        clock_tree: 0 changes       ports: 0 changes
           pins: 0 changes               pin_order: 0 changes        outline: 0 changes
           layer/V4 to layer/M9: 0 changes each
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 41

The picture shows the patch's region, with the spares that it took, the spares left and its
wires by layer.

.. image:: 17_metal_patch.png
   :width: 600
   :alt: the metal patch on 20 spares of five islands, with its wires on M2 to M4

3 Own checks
============

The grade's own checks passed on the ECO's layout (``make metal_checks``): scan shift through
16 chains, the four-state reset check, the floorplan and spare rules with the 20 used spares
exempt from the ties, decoder slack, SLVT share and the shift path report. The revision's views
equal the grade's abstract and pin order, and its models agree with flat timing within 5 ps at
each corner. The routed netlist was proved equal to the patched RTL by the flow's equivalence
check. The revision's model, vectors and bench passed, and the bench's new runs fail on the
released RTL (``make metal_verification``).

Not measured: the power and static drop at eight iterations, because the sign-off's workload
runs the default configuration. The patch path slacks come from the flow's extraction after
routing, and the sign-off's timing of run 29 covers the same paths.
