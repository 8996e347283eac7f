.. --------------------------------------------------------------------
.. 03_static_drop.rst
.. Static drop at the register files and the grid change
.. --------------------------------------------------------------------

========================================
Run 3: Static Drop at the Register Files
========================================

A sign-off run of the slack, electrical, power and drop checks on the routed design (RTL of
commit 97e411d, grid as first written) passed
timing (setup +50.2 ps at SS, hold +12.3 ps at FF) and failed static drop.

.. code-block:: text

   ir    fail  drop/VDD  7.5173 % (at most 3), 52.6 mV at u_posterior_memory.g_regfile[1].u_regfile.u_macro
   ir    fail  drop/VSS  10.562 % (at most 3), 73.9 mV at u_posterior_memory...
   power pass  total     81.5 mW on the run test=workload, mode func, corner TT

The worst drop sat on the posterior register files, which are 8.4 um wide. With M7 straps on
a 34.56 um pitch a register file could lie between two of them, and its supply then came in
along M8 and the thin M6 straps. The grid was changed in two steps, with the drop after each.

=======================================================================  ==========  ===========
Change                                                                   VDD (%)     VSS (%)
=======================================================================  ==========  ===========
before                                                                   7.5         10.6
M7 pitch 34.56 to 8.64 um, macro M5 pitch 4.32 to 2.16 um                3.5         5.1
M8 and M9 pitch 17.28 to 8.64 um (their width is at most 2 um)           2.95        worst rail
=======================================================================  ==========  ===========

The feed points model 16 um bumps on a 50 um grid per rail. The margin to the limit of 3% is
small, and it rests on typical-only macro models and the locked macro powers, so it is an
estimate.
