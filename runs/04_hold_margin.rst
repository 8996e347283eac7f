.. --------------------------------------------------------------------
.. 04_hold_margin.rst
.. Hold margin at global route against extracted hold
.. --------------------------------------------------------------------

================================
Run 4: Hold Margin After Routing
================================

Hold at FF after extraction was negative with the first hold margin of the repair after
global route. Three margins were tried, and the extracted figures are listed below.

==========  ==========  =====================
Margin      Cells       FF hold after routing
==========  ==========  =====================
12 ps       68,662      +3.2 ps
15 ps       70,128      -2.3 ps
20 ps       75,125      +14.2 ps
==========  ==========  =====================

The result does not fall monotonically, because each margin leads the repair down another set
of buffer choices. The flow keeps 20 ps, which sign-off confirmed at +14.2 ps. Nearly all
hold buffers sit on scan-shift paths from one flop's output to the next flop's scan input.
