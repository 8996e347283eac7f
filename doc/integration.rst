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

``make views`` builds the hand-off views below from the routed database of the original
kit, and ``make eco_views`` builds the same set from the ECO database with the updated kit
into ``build/views_eco/`` (``eco.v`` and ``eco.gds`` for the netlist and layout). They are
not committed, because they are generated.

===============================  ==================================================
View                             File
===============================  ==================================================
abstract                         ``build/views/schio.lef``
timing model, slow corner        ``build/views/schio_ss.lib``
timing model, typical corner     ``build/views/schio_tt.lib``
timing model, fast corner        ``build/views/schio_ff.lib``
netlist                          ``build/views/final.v``
parasitics                       ``build/views/schio_ss.spef``, ``_tt``, ``_ff``
constraints                      ``build/views/schio_func.sdc``, ``schio_shift.sdc``
layout                           ``build/views/final.gds``
pin order                        ``build/views/schio_pins.csv``
===============================  ==================================================

Each timing model is written in a session with only its own corner loaded, from constraints
without the ports' driving cells, so that a fast model never carries slow clock-to-output
times and the port driver is not counted twice.

3 Pins and routing
==================

Signals use M1 to M7. M8 and M9 carry power only, and the block's VDD and VSS pins are its M9
straps. The abstract blocks M1 to M9 over the L and leaves the notch open, so that the
distributor can be placed and routed there. The pin sides are listed below, with the edge names
of the pin order table (``schio_pins.csv``), which gives every signal port once with its
direction, layer, edge and position. ``make views_check`` and ``make eco_views_check`` hold the
abstract and the pin order to this section and to the port list of the interface notes.

=================================================  ============  =====  =================================
Ports                                              Edge          Layer  Place
=================================================  ============  =====  =================================
``s_*``, ``fe_clk``, ``fe_rst_n``                  notch west    M4     the notch's west-facing edge
``m_*``, ``clk``, ``rst_n``                        south         M5     south edge
``scan_en``, ``scan_in``, ``scan_out``             west          M4     west edge between the RAM groups
=================================================  ============  =====  =================================

4 Clocks and resets
===================

``clk`` (1.1 GHz) and ``fe_clk`` (400 MHz) are asynchronous, and the block expects no phase
relation between them. Port budgets are counted from the mean clock arrival at the block's
registers, which the timing models give as the clock pins' latency. Both resets are
asynchronous, active low and sampled on ``fe_clk`` inside the block. A reset must last at least
three ``fe_clk`` cycles with both clocks running, and both must be asserted together after
power-up. The block's outputs change only on clock edges, and its core side enters reset up to
10 ns plus four ``clk`` cycles after ``rst_n`` falls (interface section 4.1).

The slot stream's sender must be reset by ``fe_rst_n``. It must hold ``s_valid`` low while
``fe_rst_n`` is low and start with a packet header afterwards, never continuing a packet that
the reset cut (interface section 4.3). The sender does not need to see ``rst_n``: across a
core reset it keeps to the valid/ready rule, and the block discards the rest of the cut
packet.

5 Power
=======

The block draws 81.5 mW in the sustained workload at the typical corner, 62.2 mW of it in the
SRAM macros (run 7 of the run records). Static drop inside the block is held to
3% per rail with the feed points named in ``signoff/schio.toml``. The drop of the receiver's
own grid adds to it, so the receiver's budget must leave room for the block's share.
