=============================
Sahand-EQ integration notes
=============================

Sahand-EQ (``sahand_eq``) is one hard block of the modem chip, placed in the
strip between the digital down-converter and the decoder. It takes four
diversity branches from the down-converter on its north edge and sends
symbol and status beats to the decoder on its south edge. Clock, reset, scan
and memory BIST pins stand on its west end. The block is one flat layout in
IHP SG13G2 with twelve SRAM macros, clocked at 144 MHz from one clock.

These notes describe release 1.3. Its RTL and testbench hold the training
mode of release 1.2, and its layout is built by the whole flow from that RTL,
with no ECO. Release 1.2 was a functional ECO on release 1.1's routed
database and is built from ``0967aef``. In release 1.3 every configuration
action completed before all four branches are locked is applied before
symbol 0, the sign-off constraints time ``mbist_en`` and ``scan_en`` where
they change, and the layout pads the scalar unit's words, drives ``scan_en``
by a tree of its own and holds the clock tree to 0.35 ns of skew (*Layout of
release 1.3*). The outline, grid and taps are those of release 1.1, and the
pins stand on the same edges and layers.

The figures come from the sign-off run signing15 and from the hand-off views
that ``make handoff`` built from the same routed database. Signing15 is
``make signoff`` from a clean checkout of ``d3b2fc3``, the commit that its
hand-off manifest names. It differs from ``2329666``, which holds the
layout's last change, only in the pending list and the design review.
Signing15 ends in ``SIGNOFF OPEN``: 28 checks pass, and the mutation check
(24 of 30 mutants caught against a bar of 26) stands open in the pending
list of the sign-off configuration, so release 1.3 is not signed off. Every
timing, power, IR and layout check passes on the same layout. Where a
sentence compares with an earlier release, it names the run: signing13 for
release 1.2, signoff8 for release 1.1 (``e19e8fd``) and signoff7 for release
1.0 (``9ecf2fd``, signed off). What was not checked is listed at the end.


Outline and placement
=====================

============================ ==============================================
Item                         Value
============================ ==============================================
Outline (width x height)     4,354.56 x 1,088.64 um, 4.74 mm2
Die and core                 the same rectangle; the block has no ring
Rows                         288 rows of 3.78 um, sites of 0.48 um
Orientation                  R0, as delivered: the long edges face north
                             (down-converter) and south (decoder)
Utilization after routing    55.2% without fill (signing15)
============================ ==============================================

The block must be placed unrotated and unmirrored, because its branch pins
face the down-converter and its output pins face the decoder. The east end
carries no signal pin.

Views
=====

``make handoff`` writes every view into ``build/handoff`` from the flow's
own routed database (``build/flow``, stage ``12_eco``) that signing15 read,
and stops unless the routed DEF, the GDS and the synthesized netlist are the
files that sign-off read.

======================================= ==================================================
File                                    Content
======================================= ==================================================
``sahand_eq.gds``                       layout, with the standard cells and macros merged
``sahand_eq.lef``                       abstract: pins, supply pins and obstructions
``sahand_eq.v``                         routed netlist without fill cells
``sahand_eq.slow.lib``,                 timing models in functional mode at the slow
``sahand_eq.fast.lib``                  (1.08 V, 125 C) and fast (1.32 V, -40 C) corners
``sahand_eq.CORNER.spef``               parasitics at the slow, typical and fast corners
``sahand_eq.MODE.sdc``                  constraints of each mode (func, shift, capture,
                                        mbist), as the timer read them
``timing/MODE.CORNER.rpt``              setup and hold summary and worst paths
``ir/``                                 static IR drop per rail with hot spots
``sim/scan``, ``sim/mbist``             scan shift and memory BIST simulations of
                                        ``sahand_eq.v``
``MANIFEST.txt``                        files, checksums, commit and sign-off run
======================================= ==================================================

Each timing model is written in a session that loads only its own corner,
from the functional SDC without its driving cells, so that the fast model
carries the fast clock-to-output and no arc includes a driver at the clock
pin. The SDC holds only ``test_mode`` (low) and leaves ``scan_en`` free, so
``scan_en`` and ``mbist_en`` have arcs like the other inputs and
``test_mode``, which is static, has none. The SPEF files are
the extraction that sign-off makes, nominal wire capacitance scaled by 1.12
at the slow corner and by 0.88 at the fast one. The port delays of the SDC
files refer to the clock pin of one register of the block (``-reference_pin``),
the one nearest the mean clock arrival, so the files serve with the block's
own netlist and SPEF. At the chip the timing models stand for the block.

Pins
====

Every signal pin is a Metal2 pin on the north or south edge or a Metal3 pin
on the west edge, 0.20 um wide and reaching 0.72 um into the block. The
groups below give the span along their edge, measured from the die's
south-west corner (routed DEF of signing15).

===================================== ====== ===== ====== ========================
Ports                                 Dir    Side  Layer  Span (um)
===================================== ====== ===== ====== ========================
``br0_*`` (38 pins)                   in/out north Metal2 x 320.16 to 374.88
``br1_*`` (36 pins)                   in/out north Metal2 x 1,429.92 to 1,463.52
``br2_*`` (36 pins)                   in/out north Metal2 x 2,518.56 to 2,552.16
``br3_*`` (36 pins)                   in/out north Metal2 x 3,566.88 to 3,640.80
``out_tdata``, ``out_tvalid``         out    south Metal2 x 2,055.84 to 2,228.64
``scan_in[4:7]``                      in     west  Metal3 y 2.10 to 4.62
``clk``, ``rst_n``, ``test_mode``,    in     west  Metal3 y 471.66 to 565.74
``scan_en``
``mbist_fail``                        out    west  Metal3 y 637.98
``mbist_done``, ``mbist_en``          in/out west  Metal3 y 818.58 to 819.42
``scan_out[0:7]``                     out    west  Metal3 y 927.78 to 937.02
``scan_in[0:3]``                      in     west  Metal3 y 1,080.66 to 1,083.18
===================================== ====== ===== ====== ========================

The pin placer orders the pins of each group by the cells that they join,
so the positions change with every layout. Against release 1.1 (signoff8)
the pins of branch 0 and the scan inputs stay where they were. The pins of
branches 1 to 3 move by up to 23, 53 and 72 um, the output group by 5 to
204 um to the east, and on the west edge the clock group by 5 to 48 um, the
scan outputs by 12 to 21 um and the memory BIST pins by 165 to 204 um to the
north, so that ``mbist_fail`` now lies north of the clock group.

The position of every pin follows. It is generated from the routed DEF of
signing15 by ``scripts/pin_map.py`` and must be generated again for a new
layout.

.. include:: pin_map.rst

Power
=====

Supplies and grid
-----------------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal (1.08 V
slow, 1.32 V fast). The macros' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are
joined to them inside the block. The block's grid ends on TopMetal1, where
39 pairs of straps run north-south over the full height:

========== ================================================================
Item       Value
========== ================================================================
VDD strap  6.0 um wide, centred at x = k W / 40 = 108.86 k um, k = 1 to 39
VSS strap  6.0 um wide, 9.0 um east of the VDD strap of its pair
Metal5     a VDD and a VSS strap, 2.0 um wide, every 16 rows (60.48 um)
           over the whole outline, joined to every TopMetal1 strap of
           their net; straps at a 12 um pitch over the macros
Metal1     rails on every row
========== ================================================================

Supply taps
-----------

The chip feeds each rail at five taps on the block's TopMetal1 straps, on the
east-west centre line (y = 544.32 um), at x = (2i+1) W/10 for i = 0 to 4.
These are the points from which the block's IR drop is signed off.

==== ======== ======== ======== ======== ======== ==========
Rail x0 (um)  x1 (um)  x2 (um)  x3 (um)  x4 (um)  y (um)
==== ======== ======== ======== ======== ======== ==========
VDD  435.44   1,306.32 2,177.20 3,048.08 3,918.96 544.32
VSS  444.44   1,315.32 2,186.20 3,057.08 3,927.96 544.32
==== ======== ======== ======== ======== ======== ==========

At each tap the chip must provide a TopMetal2 strap of that rail over the
block's TopMetal1 strap, joined to it by a TopVia2 array centred on the tap.
A 6 um strap takes three 0.9 um cuts across its width with the kit's
enclosure. A 3 x 3 array carries 90 mA at the kit's 10 mA a cut, about 7.6
times the mean tap current at 1.25 times the virus power of signing15.
Because the VDD and VSS taps of a pair lie 9 um apart on one line, their
TopMetal2 straps run north-south over the taps, or leave them in opposite
directions. No TopVia2
of one rail may land on a TopMetal1 strap of the other.

TopMetal2 is the chip's. The block draws nothing on it, and the abstract has
no TopMetal2 pin or obstruction, so the chip may route TopMetal2 over the
whole outline, apart from the tap straps of the other rail.

Power and current
-----------------

================================= =========== ================================
Figure                            Value       Run
================================= =========== ================================
power, power-virus workload       57.0 mW     signing15, ``+test=virus``,
                                              typical corner
  internal                        37.2 mW     signing15
  switching                       19.8 mW     signing15
  leakage                         0.02 mW     signing15
  of which clock network          12.0 mW     signing15
  of which macros                 5.2 mW      signing15
current per rail at 1.2 V         47.5 mA     from the power above
current per rail at 1.25 x        59.4 mA     from the power above
mean current per tap at 1.25 x    11.9 mA     from the power above
static IR drop, VDD and VSS       4.91 and    signing15, at the virus power
                                  5.07 mV
static IR drop, own report        6.81 and    signing15, at 60.1 mW, no hot
                                  6.70 mV     spot
own report at 1.25 x              8.51 and    signing15, at 1.25 times
                                  8.38 mV     60.1 mW
================================= =========== ================================

The virus workload is the testbench run ``+test=virus``: input always valid,
full-scale random samples on every branch, rescue disabled, one symbol every
1,294 cycles. It is the workload of highest activity that the specification
defines. In functional use the input is paced at one symbol every 1,536
cycles and the samples are channel signals. Sign-off measures only the virus
workload. The project's own power analysis (``make cell-power`` and ``make
paced-power``) uses sign-off's timer and the extracted wires on an activity
window of the final netlist from symbol beat 20 to beat 22 (2,588 cycles of
the virus run, 3,072 of the paced one):

=================================== ========== ==========
Workload                            Own        Sign-off
                                    analysis
=================================== ========== ==========
``+test=virus``, signing15          60.1 mW    57.0 mW
``+test=paced``, signing15          56.6 mW    not run
(functional use)
``+test=virus``, signoff8           58.3 mW    55.1 mW
``+test=paced``, signoff8           54.8 mW    not run
``+test=virus``, signoff7           108.9 mW   104.3 mW
``+test=paced``, signoff7           106.5 mW   not run
=================================== ========== ==========

The own analysis reads 4 to 6% above sign-off, because its window is the
steady state and sign-off averages over the whole run, reset and start
included. The paced workload draws 6% less than the virus workload in
release 1.3 (run paced16 on signing15's layout) and in release 1.1
(signoff8), and 2% less in release 1.0 (signoff7). In signing15's
own analysis the MAC lane and its operand bus take 15.0 of the 60.1 mW,
about a quarter.

The specification allows 24 mV of static drop at 1.25 times the virus power,
19.2 mV at the virus power, counted from the taps. The drop in the chip's own
grid up to the taps adds to the block's and belongs to the chip's share.

Clocks and modes
================

The block has one clock, ``clk``, entering on the west edge. There is no
asynchronous input, and every port but the static ``test_mode`` is timed
against ``clk``.

======== =========== ========= ========== =========================
Mode     test_mode   scan_en   mbist_en   ``clk``
======== =========== ========= ========== =========================
func     0           0         0          144 MHz (6.944 ns)
shift    1           1         0          25 MHz (40 ns)
capture  1           0         0          144 MHz (6.944 ns)
mbist    0           0         1          144 MHz (6.944 ns)
======== =========== ========= ========== =========================

Only ``test_mode`` is static. ``mbist_en`` rises and falls with ``clk``
running and is timed as an input in func and mbist, and ``scan_en`` falls
before each capture edge and rises after it and is timed as an input in shift
and capture, both against the west end's 3.5 ns. Each mode holds the others at
the values in the table by case analysis, and capture also holds ``rst_n``
high. Each SRAM's BIST clock pins hang on the same clock buffer as its
functional clock pins, so the BIST reads, which the macros' Liberty times from
the functional pin, start from the real arrival. The clock tree of the block
starts at the ``clk`` pin:

=================================== ========= ========= ========= ========
Figure                              Slow      Typical   Fast      Run
=================================== ========= ========= ========= ========
mean clock arrival at registers     2.576 ns  1.677 ns  1.161 ns  signing15
worst setup slack, every mode       +0.092 ns +1.177 ns +1.744 ns signing15
worst hold slack, every mode        +0.232 ns +0.141 ns +0.082 ns signing15
=================================== ========= ========= ========= ========

The worst setup slack at every corner is that of capture, on a path from
``scan_en`` to the scan enable of a flop. In func and mbist it is +0.248 ns at the slow
corner.

The 11,614 register clock pins are reached between 2.272 and 2.973 ns at
the slow corner, a spread of 0.701 ns (0.421 ns typical, 0.283 ns fast;
signing15). Because ``scan_en`` is timed in capture and shift, every register
is a port register in those modes, and sign-off holds each within 0.5 ns of
the mean arrival in capture. The clock tree is built with a skew limit of
0.35 ns for this reason, and the farthest register lies 0.397 ns from the
mean at the slow corner (0.243 ns typical, 0.163 ns fast; signing15). In
func and mbist the 245 port registers lie within 0.297 ns of the mean at the
slow corner (0.173 ns typical, 0.112 ns fast). In release 1.1 the register
clock pins were reached between 2.155 and 2.610 ns at the slow corner, a
spread of 0.456 ns (signoff8), and release 1.2's mean arrival was 2.294 ns
(signing13), so the tree of release 1.3 arrives 0.28 ns later. 10,282 of the
registers are behind one of 163 clock gates (signing15's own power
analysis), which the block's scan enable opens in scan shift.

The SRAM clock pins are clocked early on purpose, 0.53 to 1.15 ns ahead of
the registers' mean at the slow corner in the flow's own timing of the
signing15 layout (stage ``12_eco``, mean 2.714 ns). Each BIST clock pin
arrives within 0.001 ns of the functional clock pin of its port. The slack
of each port's BIST read paths in the mbist mode is listed by ``make
bist-reads``, whose report of this layout stands in *Layout of release 1.3*,
section Sign-off. These notes take no figure from it.

Port budgets
============

Each budget is the delay outside the block, on the chip's side of the pin,
counted from the mean clock arrival at the block's registers. The minimum
delay outside is 0 ns on every port. Sign-off drives every input from
``sg13g2_buf_4`` and loads every output with 10 fF.

================= ============================================= ================
Edge              Ports                                         Outside (ns)
================= ============================================= ================
north, in         ``br*_tdata``, ``br*_tvalid``, ``br*_tlast``,  2.8
                  ``br*_tuser``
north, out        ``br*_tready``                                2.8
south, out        ``out_tdata``, ``out_tvalid``                 3.1
west, in          ``rst_n``, ``test_mode``, ``scan_en``,        3.5
                  ``scan_in``, ``mbist_en``
west, out         ``scan_out``, ``mbist_done``, ``mbist_fail``  3.5
================= ============================================= ================

The chip times its side against the Liberty models, whose arcs already hold
the block's clock tree. ``br*_tready`` comes straight from a register and
never depends on ``tvalid``, and ``out_tvalid`` has no backpressure.

Reset and start-up
==================

``rst_n`` is synchronous and active low, and is registered inside the block.
One cycle low is enough. In reset every ``tready`` and ``out_tvalid`` are low,
and the first transfer can take place at the second rising edge after the
edge that samples ``rst_n`` high. After every reset a clear sequence writes
the default state into the state memory in 256 cycles. The branches accept
words during it.

The default weights suit no channel, and a decision-directed start from
them can settle on a wrong solution that nothing at the ports shows. Since
release 1.2 the block is therefore started by training on a preamble that
the transmitter sends. The host starts it in this order:

#. Run ``clk`` with ``test_mode``, ``scan_en`` and ``mbist_en`` low, and pulse
   ``rst_n`` low.
#. Write the registers, if their defaults do not serve, by register-write
   packets on branch 0.
#. Write ``TRAIN`` with LENGTH 200, DELAY 4 and the seed of the transmitter's
   preamble, before the first sample of branch 0. These are the values that
   *Sahand-EQ adaptation convergence*, section Delay and length, chose for
   its channel model.
#. Start the samples, with the frame marker on the first sample of the same
   symbol on all four branches. The transmitter sends the first preamble
   symbol in the period of that symbol.

Every action completed before all four branches are locked is tagged ahead
of symbol 0 and applied after the clear sequence, while the engine waits for
symbol 0, so a ``TRAIN`` write sent before the first sample starts training
at symbol 0. The packets of steps 2 and 3 can be sent without waiting,
because ``br0_tready`` rises again as the engine applies the queued actions
(*Sahand-EQ interface*, sections Start-up and Actions and tags). If a branch
is realigned, training starts at a symbol that does not carry the first
preamble symbol, so a host that writes ``TRAIN`` before the first sample
must deliver the first frame markers within 64 symbols of each other, or
else write ``TRAIN`` once all four branches are locked (*Sahand-EQ
interface*, section Realignment).

The preamble and the phases are in *Sahand-EQ interface*, section Training,
and the rule that DELAY must meet for another channel in *Sahand-EQ
equalizer specification*, section Training. The alternative, and the only
start in release 1.1, is to write 40 weights trained outside the block into
both copies of the weight area by state-write packets in place of step 3
(*Sahand-EQ interface*, section Start-up). Either must be repeated after every reset and
every exit from memory BIST.

Configuration
=============

Configuration travels in band on branch 0, as packets of words flagged by
``br0_tuser[1]``, with ``br0_tuser[2]`` on the first word and ``br0_tlast`` on
the last. A packet writes registers, writes state words or requests status
beats, which leave on ``out_tdata`` with tag 1 between symbol beats. Until
all four branches are locked, every action is applied before symbol 0, and
a status beat requested then leaves ahead of the first symbol beat.

===== ============= ====== ================================================
Index Register      Access Use
===== ============= ====== ================================================
0x00  CONTROL       rw     rescue enable, adaptation enable, 16-QAM
0x01  LAMBDA        rw     forgetting factor
0x02  LAMBDA_INV    rw     its inverse
0x03  GAMMA_MIN     rw     rescue bounds on the conversion factor
0x04  GAMMA_MAX     rw
0x05  TRAIN         rw     training length, hold delay and preamble seed
                           (release 1.2)
0x10  ID            r      0x5A45 and the lane count (1)
0x11  SYMBOLS       r      symbols decided
0x12  RESCUES       r      rescues
0x13  GAMMA         r      conversion factor of the last symbol
===== ============= ====== ================================================

The defaults, the field layouts and the order of actions are defined in
*Sahand-EQ interface*, sections Configuration packets and Registers. A
packet of any length can be sent at any point of the stream, because
``br0_tready`` falls while the action queue is full. The latency limit holds
only while the actions of each symbol stay within the budget given in
*Sahand-EQ equalizer specification*, section Latency.

Memory BIST
===========

Memory BIST runs a March C- test of all twelve SRAMs through their BIST ports
at 144 MHz.

#. With ``test_mode`` and ``scan_en`` low and ``clk`` at 144 MHz, raise
   ``mbist_en`` and keep it high.
#. ``mbist_done`` rises after the 4,614th rising edge that samples
   ``mbist_en`` high. ``mbist_fail`` is then valid, high if any SRAM read
   returned a value other than the one written.
#. Lower ``mbist_en``. The first transfer can take place at the eighth edge
   that samples it low. The block then starts as after a reset but keeps its
   registers other than ``TRAIN``, so training must be started again or the
   weights written again.

BIST may also be stopped before ``mbist_done`` by lowering ``mbist_en``. The
first 2,048 edges that sample it high are a drain, in which the engine
finishes its symbol before the SRAMs change to their BIST ports. When
``mbist_en`` falls in the drain, the first transfer can take place at the
sixth edge that samples it low. After any stop the block starts as after a
reset and keeps its registers, as above (*Sahand-EQ interface*, section
Memory BIST). Before ``9ecf2fd`` a stop in the drain skipped the engine's
restart and clear sequence and could stop the block until a reset. Every
release since has the fix. The ``reset`` run of the testbench stops BIST in
the drain and checks every beat after it, and in signing15 it passes on the
RTL and on the synthesized and final netlists (sign-off's ``bench`` and
``gatesim`` checks).

Stored samples, configuration words and queued actions are discarded when
``mbist_en`` rises. The simulation of ``sahand_eq.v`` with the kit's models
in the hand-off of signing15 passes with ``mbist_done`` after edge 4,614 and
``mbist_fail`` low, and with one bit of state bank 5 stuck at 1 (word 77,
bit 30) it raises ``mbist_fail``.

Scan
====

Every flip-flop is a scan flop, stitched into eight chains by location.
Shift runs with ``test_mode`` and ``scan_en`` high at 25 MHz, capture with
``test_mode`` high, ``scan_en`` low and ``rst_n`` held high at 144 MHz. In
``test_mode`` the flops' resets follow ``rst_n`` directly. ``scan_en`` also
opens every clock gate.

===== ====== ===================================
Chain Length Last flop
===== ====== ===================================
0     1,451  sequencer, slot 0 instruction queue
1     1,452  sequencer, slot 0 instruction queue
2     1,452  sequencer, slot 0 instruction queue
3     1,452  sequencer, slot 0 instruction queue
4     1,451  sequencer, slot 0 instruction queue
5     1,452  sequencer, slot 0 pipeline
6     1,452  branch 0, alignment buffer
7     1,452  branch 0, ingress
===== ====== ===================================

The lengths are those of the flow's stitch log of signing15, 11,614 flops in
all. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The shift
simulation of ``sahand_eq.v`` in the hand-off of signing15 passes through
all eight chains (2,968 shifts) with no mismatch or unknown value, as does
the same simulation of the final netlist in signing15. No test patterns are
delivered, and no fault coverage was computed.

Antennas and keep-outs
======================

The abstract obstructs Metal1 to TopMetal1 over the whole outline, so the
chip routes nothing across the block below TopMetal2. Chip wires reach the
pins from outside the outline, on Metal2 at the north and south edges and on
Metal3 at the west edge.

Every signal pin of the abstract carries its antenna data (gate area,
diffusion area and the partial metal areas inside the block). The chip's
router must take them into account on the nets that it joins to the pins.
Inside the block sign-off's antenna check passes in signing15.

The drawn layout reaches beyond the outline. In the GDS of signing15 the
TopMetal1 straps end up to 0.63 um past the north and south edges, Metal5
0.31 um, the Metal1 rails 0.22 um, the p+ implant 0.18 um, the active area
0.15 um, Metal2 and Metal4 0.145 um, Metal3 0.10 um and the vias up to
0.095 um past them, and the n-well of the row ends 0.24 um and the p+
implant 0.07 um past the west and east edges (bounding box of each layer in
the hand-off GDS). The TopMetal1, Metal5, Metal1, active and n-well figures
are the same as on the GDS of signoff7. The abstract's obstructions and
TopMetal1 supply pins reach the same 0.63 um to the north and south. A
neighbour must keep the kit's spacing from these shapes, not from the
outline. Besides the TopMetal1 straps, the abstract of signing15 lists short
supply pins where the grid meets the west and east edges: the Metal1 row
rails (144 VDD and 145 VSS pins on the west edge, 123 and 124 on the east
edge) and the ends of the Metal5 mesh (18 of each rail on the west edge and
16 on the east edge). They are fed from the block's own grid and need no
connection.

Timing of the hand-off views
============================

The hand-off reports of signing15 agree with sign-off in setup in every mode
and corner to 0.002 ns, and in hold at the slow corner to 0.001 ns. At the
typical and fast corners the hand-off reads hold 0.012 and 0.016 ns lower,
on the output path of ``br0_tready``, whose budget counts from a reference
register on the mean arrival. For an output's hold check the hand-off's
timer takes that register's late arrival less the common path's credit, and
sign-off's timer its early arrival. At the fast corner the output's hold
slack is +0.066 ns in the hand-off, +0.131 ns in sign-off and +0.074 ns
counted from the mean arrival, so the hand-off's figure is the one to plan
with. No report has a failing endpoint,
and none has a slew, capacitance or fanout violation (*Hand-off views*,
section Hand-off of signing15 (release 1.3)).

======== ======== ========= ========= ======== =========
Mode     Corner   Setup     Sign-off  Hold     Sign-off
======== ======== ========= ========= ======== =========
func     slow     +0.248    +0.248    +0.233   +0.232
func     typical  +1.612    +1.611    +0.129   +0.141
func     fast     +2.139    +2.139    +0.066   +0.082
shift    slow     +28.953   +28.954   +0.233   +0.232
shift    typical  +31.782   +31.781   +0.129   +0.141
shift    fast     +33.335   +33.334   +0.066   +0.082
capture  slow     +0.094    +0.092    +0.233   +0.232
capture  typical  +1.178    +1.177    +0.129   +0.141
capture  fast     +1.744    +1.744    +0.066   +0.082
mbist    slow     +0.248    +0.248    +0.233   +0.232
mbist    typical  +1.612    +1.611    +0.129   +0.141
mbist    fast     +2.139    +2.139    +0.066   +0.082
======== ======== ========= ========= ======== =========

Not checked
===========

Each of the project's own checks (scan shift, reset, memory BIST,
utilization, cell power and IR) was seen to fail on a broken copy of
release 1.3's final netlist or layout (``make own-checks-faults``, run
faults15). The following were not checked or stay open:

* The block carries no fill. The kit's density rules, run once on release
  1.3's GDS (density16), fail on every minimum density from Activ (34.2%
  against 35%) to TopMetal2, which is the chip's, and on no maximum. The
  chip's fill has to cover the block (*Sign-off checks on the routed
  layout*, section Density and the stricter antenna deck).
* The kit's extra DRC rules were run by a second sign-off configuration on
  the GDS of release 1.0 (fulldrc10), release 1.1 (fulldrc11) and release 1.3
  (fulldrc15), all passing, and not on that of release 1.2 (*Sign-off checks
  on the routed layout*, section The kit's extra DRC rules).
* DRC and LVS treat the SRAM macros as black boxes, the kit's own.
* The stricter antenna deck, which also counts drivers joined only by a
  higher metal, found no marker on release 1.3's GDS (antenna15). It was not
  seen to fail on a faulty layout.
* Equivalence compares with ``scan_en`` low only, and not the scan outputs.
  Against the RTL, 46 of the 11,582 registers' next states rest on 64 random
  runs of 20,000 cycles instead of a proof (signing15).
* The timing models were compared with the block's flat timing at the
  slow and fast corners in the functional mode only (``make model-check``,
  model16). With the chip's 5% derates on the block's cell they read within
  0.078 ns at the slow corner and 0.025 ns at the fast one, optimistic on
  input hold and output setup, so that margin should be kept at the chip.
  Their output arcs carry no derate of their own. The abstract was not
  checked beyond its size and pins, and sign-off reads neither.
* The chip's TopMetal2 straps and taps were not analysed for IR drop or
  current density. Sign-off does not judge current density inside the block.
* The fast views of the macros are characterised at -55 C, not -40 C.
* Sign-off's power leaves out glitch power, since its activity comes from a
  run without cell delays.
* The block's own IR report reads 1.39 times sign-off's drop on VDD and
  1.32 times on VSS in signing15 (6.81 against 4.91 mV, 6.70 against
  5.07 mV), with its power 5% above sign-off's. The earlier layouts showed
  the same excess. With equal inputs the excess comes from the grid model
  of the router's analysis, which is coarser than the one sign-off runs
  (*IR drop*, irsolve1).
* No scan test patterns or fault coverage exist.
* The hand-off's memory BIST simulation arms only one stuck cell, in state
  bank 5. The testbench's ``bist`` run, which passes on the RTL and on the
  synthesized and final netlists in signing15, arms one in every SRAM in six
  rounds over the bytes of the word (*Sahand-EQ top-level testbench*,
  section Memory BIST).
* A full configuration queue holds branch 0 until the clear sequence has
  ended, up to 256 cycles after a reset or a memory BIST exit, and an early
  branch 0 held there can miss its realignment if the other branches lock
  meanwhile (*Sahand-EQ design review*, Faults found after release 1.2,
  Q3). This is not fixed, and the interface states the condition.
* The pending list of the sign-off configuration holds the mutation check
  of release 1.3 (24 of 30 against 26, control draw 16 of 20 against 14)
  and the adaptation after a rescue, with which one 16-QAM case reads 1.13
  dB above a direct RLS in its worst block at 25 dB SNR (``rescue-drift``).
* Sign-off's release bars (``signoff run --release``, release6) fail release
  1.3 on the mutation check alone, since a release allows no open item.
