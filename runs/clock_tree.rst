==========================
Clock tree of the full RTL
==========================

``make cts`` built the tree on run1's placed database (``build/run1/9_clock_tree``), then repaired
setup and hold with the port budgets read again against the tree. The design review asked for the
macros to be clocked about 0.8 ns ahead of the registers, so that their large input hold at the slow
corner is met without delay cells.

Arrival at the clock pins
=========================

The mean of early and late arrival, over every macro clock pin and over all 14,789 registers:

======== ================== ========================== ===================
Corner   Macros (ns)        Registers, mean (range)    Macros ahead by
======== ================== ========================== ===================
slow     1.359 to 1.780     2.160 (2.090 to 2.207)     0.38 to 0.80 ns
fast     0.744 to 0.970     1.130 (1.084 to 1.194)     0.16 to 0.39 ns
======== ================== ========================== ===================

The tree builder clusters the macros' clock pins apart from the registers, and with no further
setting it reaches them early by about the planned amount at the slow corner. The skew among the
registers alone is 117 ps at the slow corner; the builder's own figure of 862 ps includes the macros::

  [INFO CTS-0901]  Latency 1373.6 - 2235.1 ps, skew 861.6 ps, largest slew at a register 95.0 ps, wire 326668 um

Repair
======

============================== ============ ==============
Figure                         Placed       With the tree
============================== ============ ==============
setup WNS (ns)                 -1.57        -1.76
setup TNS (ns)                 -7200.02     -6864.67
hold WNS (ns)                  -0.72        0.10
clock buffers                  0            2,318
hold buffers                   0            998
area with macros (um2)         3,292,157    3,351,406
============================== ============ ==============

Hold repair used a margin of 0.1 ns, which the macros' input hold at the slow corner needed in earlier
work with this kit. Hold at the macro inputs is met at both corners with 998 buffers, far fewer than
the 1,500 to 3,000 delay cells that the design review estimated without the early clock. The setup
misses are the RTL paths of *Placed timing of the full RTL*: the scalar queue's read pointer into the
reciprocal (-1.76 ns) and the combine adder (-1.65 ns) lead, followed by the ``test_mode`` reset
paths that the flow's own constraints keep free.

Not checked
===========

Only the flow's constraint set was timed on the tree, not each sign-off mode. The latest macro clock
pins are only 0.38 ns ahead of the mean register at the slow corner. Nothing holds the builder to the
planned 0.8 ns, so a later netlist may come out differently. Parasitics are placement estimates, and there
is no routing yet.
