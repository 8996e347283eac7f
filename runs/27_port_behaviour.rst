.. --------------------------------------------------------------------
.. 27_port_behaviour.rst
.. Simulated port figures behind the interface notes
.. --------------------------------------------------------------------

==============================================
Runs 84 and 85: Port Behaviour in Simulation
==============================================

Ten points of the port behaviour were left open or stated wrongly in the interface and
integration notes: the reset steps, the release of ``s_ready``, what a front-end reset keeps,
the stall behind a waiting frame header, the read-out's lead, the idle latency, a stopped
``fe_clk`` and the duties at a core reset. Before the figures were written, two probe benches
measured them on the RTL of 8d78a65, which is the RTL of release 1.5. The benches were written
for this purpose only and are not part of the repository, so the figures below rest on these
runs and on the RTL.

Both benches instantiate ``schio`` with the cell and macro models of ``tb/models`` and ran in
Verilator 5.046. Edges are counted as in interface section 4.1: edge 1 is the first rising edge
of the named clock after the event, and a step at an edge is the value sampled there. Late
resolution was modelled by a copy of ``schio_sync`` that holds a chosen instance's every change
for one more edge of its own clock (run 84), and by the project's own model
``tb/models/schio_sync_jitter.sv`` with every change late (run 85).

1 Reset sequence (run 84)
=========================

Run 84 made 7,836 simulations with about 830,000 reset and clock-stop events, at ``clk``
periods of 909 ps and 833 ps, with 52 phases of ``clk`` against ``fe_clk`` and 6 positions of the
pin edge in an ``fe_clk`` period. All seven synchronizers (the two pins, ``handshake``,
``core_hold``, ``read_reset_q`` and the FIFO's two Gray pointers) were made late in all 128
combinations. No RTL assertion fired.

The figures are listed below.

=====================================  ======================  =================================
Figure                                 RTL synchronizers       Late synchronizers, worst
=====================================  ======================  =================================
``s_ready`` first seen low after a     edge 3                  edge 4 (the pin's own
fall                                                           synchronizer)
FIFO filled by a beat on edge 1        ``s_ready`` low at      as with RTL synchronizers
                                       edge 2
stalled ``m_valid`` seen low, ``clk``  4 (``reset`` seen high  5 with ``core_hold`` late, 4
edges after ``fe_clk`` edge 3          at 3)                   again counted from edge 4 when
                                                               the pin's synchronizer is late
``s_ready`` seen high after the        6 to 8 at 909 ps, 8     11, with three or four of the
release, pulse of 3 to 3.5 cycles      only here; 6 at 833 ps  pin's, ``handshake``,
                                                               ``core_hold`` and
                                                               ``read_reset_q`` late
``s_ready`` seen high after the        6 to 7 at 909 ps, 6 at  9
release, pulse of 4 to 20 cycles       833 ps
``fe_clk`` stopped 50 ns to 5 us,      ``s_ready`` high by     not run
FIFO full and drained meanwhile        restart edge 4, no
                                       beat lost
=====================================  ======================  =================================

At 833 ps the release is always at edge 6 because three ``clk`` cycles (2,499 ps) fall 1 ps short
of one ``fe_clk`` cycle, so the 909 ps range is the one stated for both periods. The model holds
a late instance on its rising and its falling change alike, which gives edge 11. With each
instance late on one direction only, the worst was edge 10. The Gray pointer synchronizers
changed no figure. Across the clock stops every accepted beat reached the parser once and in
order, and 59 and 61 decoded frames matched the expected output bit for bit. The same compare
reported a beat and an output bit that were corrupted on purpose.

2 Stream ports (run 85)
=======================

Run 85 made 5,398 simulations at 909 ps, with the ``fe_clk`` phase swept from 0 to 2,490 ps in
10 ps steps, with RTL synchronizers and with the late model. No RTL assertion fired.

=========================================  ==================================================
Figure                                     Result
=========================================  ==================================================
beats accepted behind a waiting header     exactly 8, ``s_ready`` seen low at the next edge
``s_ready`` high after a buffer release    edge 4 or 5 after ``buffer_full`` falls, also late
frame header with ``s_last``, both         taken at the fifth ``clk`` edge, dropped, no state
buffers held                               or output changed
configuration behind a waiting header,     dropped in 150 of 150 runs, the next frame takes
then ``fe_rst_n``                          the previous configuration
port to parser, parser not stalled         fifth ``clk`` edge, sixth with late synchronizers
read-out lead over beats transferred       at most 4 (880 frames under stalls)
column 94 read                             only after beat 43 is transferred
buffer release                             ``buffer_full`` falls at the read of column 95, the
                                           edge after column 94
idle frame, last beat to e0 of pass 0      eighth ``clk`` edge, ninth with late synchronizers
odd column read to ``m_valid`` seen high   third ``clk`` edge in 24,000 beats with ``m_ready``
                                           high, later under a stall
=========================================  ==================================================

The configuration check rests on the parser's configuration register and the scheduler's
iteration count, because the probe's random symbols decoded alike at one and two iterations.

Run 85 also showed what a front-end reset does to a beat that the sender offers on edge 2,
against interface section 4.3. The write side's reset opens the FIFO's word clock gates, so the
words still unread are overwritten with the bus, and the read side can take one of them, marked
as a packet start, one or two ``clk`` edges before its own reset. The beat is lost, and the
parser's stream reset then clears the word's effect. A sender that keeps the rule offers no beat
on edge 1 or 2.

3 Not run
=========

Neither bench is committed, and no check of the project runs these figures. No gate-level
simulation was run, and the clocks had no jitter. The ``m_valid`` figure used ``rst_n`` pulses
of eight cycles only, the fall and release runs used configuration packets as traffic, and the
clock stops never overlapped a reset. Run 85 ran at 909 ps only.
