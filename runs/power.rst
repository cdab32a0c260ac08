========================================
Power by register group and clock gating
========================================

Release 1.0 clocked nearly every register on every cycle: 23 clock gates for 11,558 registers, which
drove only the regressor, the MAC lane, the lane operand bus, the state banks' access and read
registers and the alignment buffers' read data. At signoff7 sign-off gave the power-virus workload
104.3 mW, of which the registers took 57.2 mW and the clock network 24.0 mW. Release 1.1 gates every
register group whose write enable is low in most cycles of the paced workload.

Power and activity come from ``make cell-power`` (``scripts/cell_power.tcl``), which computes each
cell's power at the typical corner with the activity of a two-symbol window of a testbench run on the
layout's netlist, and ``scripts/power_groups.py``, which sums the registers of each unit and shares every
clock buffer and clock gate out over the units by the registers it drives. The virus window starts at
the 20th symbol beat of 40; the paced window at the 20th of 30 (``make paced-power``).

The project's power figure against sign-off's
=============================================

The project's own IR report read 83.2 mW at signoff7, against sign-off's 104.3 mW (registers 41.5
against 57.2 mW, clock network 18.1 against 24.0 mW). Three causes were found by timing the same layout
with one input changed at a time:

================================================================ ======== ========== =======
Setup on signoff7's layout, own dump unless named                Total    Registers  Clock
                                                                 (mW)     (mW)       network
                                                                                     (mW)
================================================================ ======== ========== =======
own IR report: router's timer, estimates, clock nets as clocks   83.2     41.5       18.1
router's timer, estimates, clock nets as signal wires            90.1     41.5       25.0
sign-off's timer, estimates, clock nets as signal wires          109.0    59.8       25.5
sign-off's timer, estimates, clock nets as clocks                102.4    59.8       18.6
sign-off's timer, extracted wires (the new ``cell-power``)       108.9    60.2       24.4
sign-off: its timer, its extraction, its dump of the whole run   104.3    57.2       24.0
================================================================ ======== ========== =======

* The router's power engine reads the clock pin power of a scan flop that holds its value at about
  half of what OpenSTA, sign-off's timer, reads from the same Liberty tables, whose values depend on the
  flop's state: 3.15 against 6.30 uW for a flop of the action queue that never changes. This is the
  register gap. Cell power is now computed by openroad's timer (``tools/README.rst``), and the IR
  report sets those powers on the grid.
* Placement estimates with the platform's clock wire RC read the clock nets lighter than the extracted
  wires (18.6 against 24.4 mW of clock network). A routed layout is now extracted with the kit's rules as sign-off extracts its
  typical corner; a placed one still gets estimates.
* Sign-off averages over the whole run, 55,042 cycles including reset, the clear sequence and the
  first symbols, and the project's window is two symbols of the steady state. This leaves the project's
  figure 4.4% above sign-off's on signoff7 (108.9 against 104.3 mW).

Before and after
================

Registers and clock network by unit on the two layouts, sign-off's timer with extracted wires, the own
two-symbol windows (``make cell-power``, ``make paced-power``). Before is signoff7's layout
(``9ecf2fd``); after is run11a, release 1.1's layout built by ``make signoff`` in place (the same
flow, RTL and constraints as its signing run). Power is registers plus the clock network under them,
in mW.

===================================== ========= ======================= ========= ========= ========= =========
Unit                                  Registers Gated registers (gates) Virus 1.0 Virus 1.1 Paced 1.0 Paced 1.1
===================================== ========= ======================= ========= ========= ========= =========
scalar unit and reciprocal            3,867     0 -> 3,643 (65)         29.37     5.48      29.93     5.25
sequencer                             2,208     0 -> 1,306 (21)         18.02     9.29      17.88     8.99
MAC lane                              808       808 (lane gate)         10.95     10.97     10.11     10.22
configuration parser and action queue 800       0 -> 787 (11)           6.91      0.30      6.91      0.30
state banks                           856       832 (16 -> 24)          5.56      4.30      4.95      3.91
branch ingress and alignment buffers  618       128 -> 522 (20)         4.58      1.46      4.53      1.44
lane operand bus                      276       274 (1 -> 4)            4.48      4.20      3.98      3.76
alignment reader                      285       0 -> 256 (8)            2.29      0.49      2.24      0.48
memory BIST                           146       0 -> 108 (2)            1.38      0.43      1.38      0.43
output formatter                      130       0 -> 128 (2)            0.96      0.07      1.06      0.07
regressor                             1,568     1,568 (1)               0.14      0.17      0.13      0.17
registers                             11,564    3,610 -> 10,232         60.21     25.87     59.35     24.35
clock network                                                           24.43     11.31     23.76     10.69
whole design                                                            108.85    58.27     106.45    54.76
===================================== ========= ======================= ========= ========= ========= =========

Release 1.0 counted 11,558 registers; release 1.1 has 11,564, the registered start compares of the
sequencer's queues and its ``resetting`` flag among them. The MAC lane and the lane operand bus stay as
they were: they work in 89 to 98% of the cycles of both workloads, so their gates are open most of the
time, and gating only slot 0's bank word and the bus's addends and slot 1's operand B (17 to 55% of
cycles) saved little. The sequencer keeps its vector slots' pipeline stages (678 registers, busy in
78 to 92% of cycles) and the groups whose write rests on the action tag compare on the free clock;
the scalar unit keeps its instruction pipeline and the combine row operands, whose enable would be a
17-cell path from the sequencer.

Enable duty
===========

The enable duty of a gate is the share of the window's cycles in which its enable input is high, from
the same activity (``scripts/cell_power.tcl`` writes it beside the cell powers). Release 1.1 behaves
cycle for cycle as release 1.0 at every valid output beat (the locked testbench holds every beat and
count, and a trace of every port in each cycle of the twelve runs matched release 1.0's wherever a beat
was valid), so where a gate's
enable is exactly its group's write condition, its duty is also the write duty of that group in release
1.0; the few wider enables are named in the specification, section Clock gating. Weighted by the
registers behind each gate, in the virus window: scalar unit 3.3% (each scalar word 0 to 0.5%, each
operand entry 0.5%, the reciprocal unit 1.5%, the operand, stage and select registers 20 to 22%),
sequencer 2.0% (queue entries 0.5 to 6.3%, the status beat 5.5%), state banks 18% (write data 11 to
12%, read data 21 to 22%, address 33 to 35%), lane operand bus 67% (the bus's own gate 97%, the addends
19 and 59%, slot 1's operand B 40%), the MAC lane's gate 99% and slot 0's bank word 20%, regressor
0.2%, and below 0.2% in the configuration parser, the action queue, the branch ingress, the alignment
buffers and reader, the output formatter and memory BIST. The list of all 160 gates with their registers
and duty is ``build/own/ir/power_groups.txt`` of a ``make signoff`` run.

Clock tree
==========

The gates are ordinary cells to the placer, which puts each where its enable logic and its registers
pull it. On run11a's routed layout 136 of the 160 gates lie within 100 um of the centroid of the
registers they drive, and 150 within 200 um. The farthest are gates whose registers spread along the
band: the lane operand bus's (130 registers over 1.5 mm, gate 710 um from their centroid) and the first
alignment buffer's read address (600 um). The tree builder takes each gate's clock pin as a sink of the
main tree and builds a subtree below the gate, clustered like any other (8 sinks within 120 um), so no
setting of the tree was changed. The tree has 2,599 buffers against 2,087 in release 1.0, for the
subtrees below the gates.

=============================================== ============= =============
Tree figure (sign-off, slow corner)              1.0           1.1
                                                 signoff7      signoff8
=============================================== ============= =============
clock skew                                       0.775 ns      0.456 ns
worst clock slew at a register                   63 ps         59 ps
macro clock pins ahead of the registers' mean    0.57-1.19 ns  0.72-0.99 ns
gating checks at the gates' enables, worst       23 gates      +0.582 ns setup (slow),
                                                               +0.272 ns hold (fast)
=============================================== ============= =============

The gating checks of all 160 gates are timed in every mode and at every corner by sign-off's ``slack``
check, as setup and hold at each gate's ``GATE`` pin. The macro clock leads come from the repair stage's
own timing (``build/flow/12_eco.clocks.rpt``).

Sign-off
========

========================================= ========== ========== =========
Figure (sign-off, virus workload)         1.0        1.1        Change
                                          signoff7   signoff8
========================================= ========== ========== =========
power                                     104.3 mW   55.1 mW    -47%
sequential                                57.2 mW    24.3 mW    -58%
clock network                             24.0 mW    11.0 mW    -54%
combinational                             17.9 mW    14.7 mW    -18%
macros                                    5.2 mW     5.2 mW
standard-cell area                        1,738,580  1,633,479  -6.0%
                                          um2        um2
buffers and inverters (final layout)      36,286     30,882     -15%
hold delay cells                          1,413      490
clock gates                               23         160
========================================= ========== ========== =========

The goal of release 1.1, at most 88.6 mW (15% below release 1.0), is met with 33.5 mW to spare. The
project's own figure for the virus window is 58.3 mW, 5.7% above sign-off's 55.1 mW, for the reason
given above: sign-off averages over the whole run, with the reset, the clear sequence and the first
symbols, at lower power.

Release 1.3
===========

Release 1.3 has the registers and gates of release 1.1, the training unit's included, on a new
layout. Both windows were taken on signing15's layout with sign-off's timer and extracted wires: the
virus window by signing15's own checks, the paced one afterwards by ``make paced-power`` on the same
netlist and DEF (run paced16). A unit's figure is its registers plus the clock network under them, as
above:

========================================= ============ ============
Figure, signing15's layout                Virus (mW)   Paced (mW)
========================================= ============ ============
MAC lane                                  10.83        10.10
sequencer                                 9.56         9.25
scalar unit and reciprocal                5.73         5.48
state banks                               4.23         3.84
lane operand bus                          4.15         3.73
other units                               3.24         3.21
registers                                 25.53        24.05
clock network                             12.21        11.57
logic, macros and the rest                22.36        20.96
whole design                              60.10        56.57
========================================= ============ ============

The paced workload draws 94% of the virus workload's power, as on release 1.1 (54.76 against
58.27 mW), because the MAC lane, the lane operand bus and the sequencer's slots work in most cycles of
both. Sign-off's figure for the virus workload over the whole run is 57.0 mW.
