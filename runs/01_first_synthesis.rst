.. --------------------------------------------------------------------
.. 01_first_synthesis.rst
.. First synthesis of the full-size RTL
.. --------------------------------------------------------------------

=====================================
Run 1: First Synthesis of the RTL
=====================================

The full RTL at D = 2 (commit 3968f7e) was synthesized at the SS corner with LVT registers.
It gave 52,611 cells, 14,217 of them registers, against the plan's estimate of 49,000. D = 1
would halve the demapper but cannot meet the frame-interval limit of 7,248 cycles (a frame
would take about 7,700 cycles), so D stays at 2.

Before repair, with ideal clocks, three path groups missed 909 ps.

======================================================================  ==============
Path                                                                    Slack (ps)
======================================================================  ==============
scheduler table lookup to the next column and shift                     -85
decoder lane q (old-message select, subtract, saturate)                 -60
decoder write-back table lookup                                         -54
======================================================================  ==============

The scheduler now keeps the current layer's table row in a register and selects it by
position, the lanes compute the old message one stage earlier, and the write-back selects
from a registered row (commit 97e411d). The same paths then read +94, +125 and +28 ps. The
pipeline edges, and with them the frame interval, did not change. The demapper's max*
compare stage still read between -92 and -19 ps from one synthesis to the next, because
synthesis trades any slack beyond its own layout estimate for area. It was left to placement
repair, which met it (run 2).
