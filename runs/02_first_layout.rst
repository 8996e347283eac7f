.. --------------------------------------------------------------------
.. 02_first_layout.rst
.. First layout of the real netlist to detailed route
.. --------------------------------------------------------------------

=================================
Run 2: First Layout to Routing
=================================

The netlist of commit 97e411d went through floorplan, placement, clock trees, global and
detailed routing. The figures per stage are listed below (SS setup, FF hold, estimated
parasitics).

===================  ============  ===========  ==========
Stage                Setup (ps)    Hold (ps)    Cells
===================  ============  ===========  ==========
placement            +41.4         -6.7         61,290
clock tree           +21.0         +11.2        66,723
global route         +18.3         +19.7        76,051
detailed route       +19.6         +11.4        76,051
===================  ============  ===========  ==========

Placement met the goal of -45 ps with margin. Routing left no overflow and no router
violation. All 69 pins on the notch edge first broke M4 spacing, because the router treats the
notch as an obstruction, so they now end 0.096 um short of it. Global route took 9,300 hold
buffers, almost all on scan-shift paths into the flops' scan inputs.
