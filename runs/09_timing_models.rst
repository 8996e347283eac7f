.. --------------------------------------------------------------------
.. 09_timing_models.rst
.. Committed views and their timing models checked flat
.. --------------------------------------------------------------------

====================================================
Runs 9 and 10: Committed Views and Their Model Check
====================================================

The views were first built on the layouts of commit d76e87f (``make gds`` and ``make eco``), and
``make copy_views`` wrote both kits' views and copied them to ``views/`` and ``views/eco/``.
After the changes of run record 8 they were written again from the new layouts, and
``make signoff`` of runs 9 and 10 (commit 8008c2f) rebuilt them, held them to the committed
files and ran the model checks. The tables below are from that run.

Two builds of the same layout gave the same bytes in every view, and the sign-off's rebuilt
check passed on both configurations. The project's own checks of the views are the ones that are
seen failing on a bad input: ``make views_check_bad`` (a pin order with a port listed twice and
another left out, a pin moved to M5, an obstruction over the notch) and ``make model_check_bad``
below.

The abstract as written blocked the whole bounding box on every layer, notch included, although
the distributor is placed and routed in the notch. Every obstruction is now cut to the two
rectangles of the L. ``make views_check`` found the pins, layers and obstructions as the
integration notes give them, and all 171 signal ports of the port list once in the pin order.

``make model_check`` and ``make eco_model_check`` then timed the port paths flat on each
routed database, one corner a session, and compared them with the committed models. The SS
table of the original kit is quoted below. Each row is the bit and edge of the port with the
largest difference.

.. code-block:: text

   Port          Arc                   Edge    Model ps   Flat ps   Diff ps
   s_valid       setup                 rise       340.2     340.4      -0.2
   s_valid       hold                  rise        40.0      39.8      +0.2
   s_data[13]    setup                 fall        -0.9      -0.7      -0.2
   s_data[36]    hold                  rise        50.9      50.7      +0.2
   s_last        setup                 fall        39.7      39.8      -0.1
   s_last        hold                  rise        57.7      57.5      +0.2
   m_ready       setup                 rise       107.2     107.2      -0.0
   m_ready       hold                  rise       140.0     140.0      +0.0
   s_ready       clock to output max   fall       396.4     395.8      +0.6
   s_ready       clock to output min   fall       286.3     286.2      +0.1
   m_valid       clock to output max   fall       504.6     504.1      +0.6
   m_valid       clock to output min   rise       437.5     437.6      -0.1
   m_data[60]    clock to output max   fall       433.5     432.9      +0.5
   m_data[48]    clock to output min   rise       366.8     367.1      -0.2
   m_last        clock to output max   fall       425.8     425.3      +0.5
   m_last        clock to output min   rise       366.9     367.1      -0.1
   clk           latency min           rise       240.5     240.5      +0.0
   clk           latency mean          rise       271.1     271.1      -0.0
   clk           latency max           rise       303.5     303.5      +0.1
   fe_clk        latency min           rise       125.7     125.5      +0.2
   fe_clk        latency mean          rise       143.0     146.6      -3.6
   fe_clk        latency max           rise       161.3     161.1      +0.3
   Largest difference -3.6 ps (fe_clk latency mean rise), 542 arcs, tolerance 5.0 ps

The largest differences of every model are listed below, for the 536 port arcs and the four
tree extremes apart and for the mean insertion delay.

========  ======  ==================================  ==================  ==================
Kit       Corner  Port arcs, largest                  Tree min and max    Mean insertion
========  ======  ==================================  ==================  ==================
original  SS      +0.6 ps (``m_valid`` max, fall)     +0.3 ps (fe_clk)    -3.6 ps (fe_clk)
original  TT      +0.5 ps (``m_valid`` max, fall)     +0.2 ps (fe_clk)    -2.4 ps (fe_clk)
original  FF      +0.3 ps (``m_last`` max, fall)      +0.2 ps (fe_clk)    -1.9 ps (clk)
updated   SS      +0.6 ps (``m_valid`` max, fall)     +0.3 ps (fe_clk)    -4.0 ps (fe_clk)
updated   TT      +0.5 ps (``m_valid`` max, fall)     +0.2 ps (fe_clk)    -2.6 ps (fe_clk)
updated   FF      +0.3 ps (``m_last`` max, fall)      +0.1 ps (fe_clk)    -2.0 ps (fe_clk)
========  ======  ==================================  ==================  ==================

The models' setup and hold arcs matched flat timing with the block's derates, while the
clock-to-output arcs and tree paths matched only once the 5% derates were applied to them. The
model writer leaves derates off its delay arcs and keeps them in its checks. A small top, timed
by hand in OpenSTA with the SS model, confirmed that a top's derates scale the delay arcs and
leave the checks alone, and that it looked up ``m_data[62]`` at the value the reader gives. The
check therefore judges the model as such a top reads it, and the integration notes ask for the
same derates.

Only the mean insertion delay of ``fe_clk`` differs by more than a few picoseconds. The model
holds the earliest and latest register, and the check takes their midpoint. The earliest
``fe_clk`` sink is the scan lockup latch, while 528 of its registers are FIFO words behind
their clock gates, which arrive late in the tree, so the mean lies above the midpoint. The
model is right about both extremes (0.3 ps). The integration notes give the mean as within
5 ps of the midpoint, and the check holds it there.

A first version of the reader looked the output tables up at the 4 fF of the constraints and
read ``m_data[52]`` to ``m_data[63]`` up to 7.8 ps short. The timer adds the model pin's own
capacitance (2.2 fF on these long output nets) to the load, and the reader now does the same.
``make model_check_bad`` makes the late ``m_last`` clock-to-output of a copy of the SS model
5% slower, and the check rejects it (+21.9 ps in run 9).

Not compared were the reset pins, the scan ports, pulse-width and period checks, the falling
edge of the clock tree paths, pin capacitances and limits, and the shift mode, which the models
do not describe. Each arc was looked up at the flat session's own slews and 4 fF only, so the
rest of each table is unchecked. The flat paths were timed in the layout tool with the sign-off
constraints and extraction rules, not in the sign-off's own sessions.
