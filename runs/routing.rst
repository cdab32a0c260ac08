=======================
Routing of the full RTL
=======================

The first detailed route of run1 (``make route`` after the global route) ended with five shorts,
all between south-edge output pins and VSS on Metal2, at the bottom edge of the core::

  violation type: Short
          srcs: net:out_tdata[58] net:VSS
          bbox = (2300.6750, 0.0000) - (2300.7400, 0.1450) on Layer Metal2
  [WARNING DRT-9910] 5 violations are left after 4 rounds; this layout does not close.

Cause and fix
=============

The pins are placed before the power grid, so the pin placer could not see the stacked vias that the
grid later put under each TopMetal1 pair, down to the Metal1 rail at the core's edge. Five output
pins in the south centre gap landed under the VSS strap near x = 2,300 um, and their Metal2 shapes
touched the vias' Metal2 landing pads. The pin step now computes the strap pairs from the same
pitch as the grid step and keeps the north and south pins 2 um clear of each pair. The layout was
rebuilt from the pin step on the same netlist as run1b.

=============================== ============== ==============
Figure                          run1           run1b
=============================== ============== ==============
router violations               5              0
global route overflow (tracks)  789            250
wire length (um)                10,280,186     10,273,054
setup WNS after global route    -1.37          -1.44
setup TNS after global route    -3859.02       -2972.08
=============================== ============== ==============

Overflow counts tracks above the capacity left after the 0.3 adjustment; no edge is over its full
capacity in either run. The detailed route of run1b took 34 s of wall time on 8 threads, and placed
214,307 fill cells after it (fill only, no decap).
