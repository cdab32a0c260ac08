=============================
Sahand-EQ integration notes
=============================

Sahand-EQ (``sahand_eq``) is one hard block of the modem chip, placed in the
strip between the digital down-converter and the decoder. It takes four
diversity branches from the down-converter on its north edge and sends
symbol and status beats to the decoder on its south edge. Clock, reset, scan
and memory BIST pins stand on its west end. The block is one flat layout in
IHP SG13G2 with twelve SRAM macros, clocked at 144 MHz from one clock.

These notes describe release 1.2, which adds a training mode to release
1.1 as a functional ECO on release 1.1's routed database: the outline, pins,
grid, taps and every placed cell of release 1.1 stay as they were, and about
1,100 cells are added in free sites (*Training mode as an ECO on release
1.1*). Its figures come from the whole sign-off run of the ECO, signing13,
and from the hand-off views that ``make handoff`` built from the same routed
database. Signing13 ends in ``SIGNOFF OPEN``: 28 checks pass, and the
mutation check (24 of 30 mutants caught against a bar of 26) and the ECO's
goal of at most 1,000 added cells (1,099) stand open in the pending list of
the sign-off configuration, so release 1.2 is not signed off. Every timing,
power, IR and layout check passes on the same layout. Release 1.1
(``e19e8fd``, signoff8) and release 1.0 (``9ecf2fd``, signoff7, signed off)
have the same outline, grid, taps and pins. Where a figure comes from an
earlier run, that run is named. What was not checked is listed at the end.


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
Utilization after routing    54.9% without fill (signing13)
============================ ==============================================

The block must be placed unrotated and unmirrored, because its branch pins
face the down-converter and its output pins face the decoder. The east end
carries no signal pin.

Views
=====

``make handoff`` writes every view into ``build/handoff`` from the ECO's
routed database that signing13 read, and stops unless the routed DEF, the GDS and the
synthesized netlist are the files that sign-off read.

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
pin. The models cover functional mode only: ``test_mode``, ``scan_en`` and
``mbist_en`` are held by case analysis and have no arcs. The SPEF files are
the extraction that sign-off makes, nominal wire capacitance scaled by 1.12
at the slow corner and by 0.88 at the fast one. The port delays of the SDC
files refer to the clock pin of one register of the block (``-reference_pin``),
the one nearest the mean clock arrival, so the files serve with the block's
own netlist and SPEF. At the chip the timing models stand for the block.

Pins
====

Every signal pin is a Metal2 pin on the north or south edge or a Metal3 pin
on the west edge, 0.20 um wide and reaching 0.72 um into the block. The groups below give the span along their
edge, measured from the die's south-west corner (routed DEF of signoff8).

===================================== ====== ===== ====== ========================
Ports                                 Dir    Side  Layer  Span (um)
===================================== ====== ===== ====== ========================
``br0_*`` (38 pins)                   in/out north Metal2 x 320.16 to 374.88
``br1_*`` (36 pins)                   in/out north Metal2 x 1,429.92 to 1,463.52
``br2_*`` (36 pins)                   in/out north Metal2 x 2,495.52 to 2,552.16
``br3_*`` (36 pins)                   in/out north Metal2 x 3,607.20 to 3,640.80
``out_tdata``, ``out_tvalid``         out    south Metal2 x 2,007.84 to 2,088.48
``scan_in[4:7]``                      in     west  Metal3 y 2.10 to 4.62
``mbist_fail``                        out    west  Metal3 y 433.86
``clk``, ``rst_n``, ``test_mode``,    in     west  Metal3 y 466.62 to 517.86
``scan_en``
``mbist_done``, ``mbist_en``          in/out west  Metal3 y 651.42 to 653.94
``scan_out[0:7]``                     out    west  Metal3 y 910.98 to 921.06
``scan_in[0:3]``                      in     west  Metal3 y 1,080.66 to 1,083.18
===================================== ====== ===== ====== ========================

Each group is held to its section of its edge, and the pin placer orders
the pins within it by the cells that they join, so the positions of release
1.1 differ from those of release 1.0 inside the same sections (the branch
groups by up to 45 um, the output group by 75 to 181 um, the memory BIST
pins by up to about 190 um).

The position of every pin follows. It is generated from the routed DEF by
``scripts/pin_map.py`` and must be generated again for a new layout.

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
enclosure. A 3 x 3 array carries 90 mA at the kit's 10 mA a cut, four times
the mean tap current at 1.25 times the virus power. Because the VDD and VSS
taps of a pair lie 9 um apart on one line, their TopMetal2 straps run
north-south over the taps, or leave them in opposite directions. No TopVia2
of one rail may land on a TopMetal1 strap of the other.

TopMetal2 is the chip's. The block draws nothing on it, and the abstract has
no TopMetal2 pin or obstruction, so the chip may route TopMetal2 over the
whole outline, apart from the tap straps of the other rail.

Power and current
-----------------

================================= =========== ================================
Figure                            Value       Run
================================= =========== ================================
power, power-virus workload       55.4 mW     signing13, ``+test=virus``,
                                              typical corner
  internal                        36.8 mW     signing13
  switching                       18.6 mW     signing13
  leakage                         0.02 mW     signing13
  of which clock network          11.0 mW     signing13
  of which macros                 5.2 mW      signing13
current per rail at 1.2 V         46.1 mA     from the power above
current per rail at 1.25 x        57.7 mA     from the power above
mean current per tap at 1.25 x    11.5 mA     from the power above
static IR drop, VDD and VSS       5.00 and    signing13, at the virus power
                                  5.18 mV
static IR drop, own report        7.63 and    signing13, at 58.5 mW, no hot
                                  7.72 mV     spot
================================= =========== ================================

The virus workload is the testbench run ``+test=virus``: input always valid,
full-scale random samples on every branch, rescue disabled, one symbol every
1,294 cycles. It is the workload of highest activity that the specification
defines. In functional use the input is paced at one symbol every 1,536
cycles and the samples are channel signals. Sign-off measures only the virus
workload. The project's own power analysis (``make cell-power`` and ``make
paced-power``) uses sign-off's timer and the extracted wires on two activity
windows of the signoff8 netlist, each from symbol beat 20 to beat 22 (2,588
cycles of the virus run, 3,072 of the paced one):

=================================== ========== ==========
Workload                            Own        Sign-off
                                    analysis
=================================== ========== ==========
``+test=virus``, signoff8           58.3 mW    55.1 mW
``+test=paced``, signoff8           54.8 mW    not run
(functional use)
``+test=virus``, signoff7           108.9 mW   104.3 mW
``+test=paced``, signoff7           106.5 mW   not run
=================================== ========== ==========

The own analysis reads 4 to 6% above sign-off, because its window is the
steady state and sign-off averages over the whole run, reset and start
included. With the clock gates the paced workload draws 6% less than the
virus workload, where release 1.0 drew 2% less. The MAC lane and its operand
bus, busy in both, now take about a quarter of the power.

The specification allows 24 mV of static drop at 1.25 times the virus power,
19.2 mV at the virus power, counted from the taps. The drop in the chip's own
grid up to the taps adds to the block's and belongs to the chip's share.

Clocks and modes
================

The block has one clock, ``clk``, entering on the west edge. There is no
asynchronous input, and every port is timed against ``clk``.

======== =========== ========= ========== =========================
Mode     test_mode   scan_en   mbist_en   ``clk``
======== =========== ========= ========== =========================
func     0           0         0          144 MHz (6.944 ns)
shift    1           1         0          25 MHz (40 ns)
capture  1           0         0          144 MHz (6.944 ns)
mbist    0           0         1          144 MHz (6.944 ns)
======== =========== ========= ========== =========================

``test_mode`` and ``mbist_en`` are static in each mode. The clock tree of the
block starts at the ``clk`` pin:

=================================== ========= ========= ========= ========
Figure                              Slow      Typical   Fast      Run
=================================== ========= ========= ========= ========
mean clock arrival at registers     2.294 ns  1.509 ns  1.051 ns  signing13
worst setup slack, every mode       +0.131 ns +1.620 ns +2.199 ns signing13
worst hold slack, every mode        +0.156 ns +0.131 ns +0.072 ns signing13
=================================== ========= ========= ========= ========

In release 1.1 the 11,564 register clock pins were reached between 2.155
and 2.610 ns at the slow corner, a spread of 0.456 ns (0.330 ns typical,
0.278 ns fast), and every port register lay within 0.116 ns of the mean
arrival at the slow corner (0.088 ns typical, 0.067 ns fast; signoff8). The
ECO adds 50 registers behind three clock gates of their own, reached between
2.263 and 2.789 ns, and sign-off's spread of all 11,614 becomes 0.504 ns
(signing13); no port register changed. 10,282 of the registers are behind
one of 163 clock gates, which the block's scan enable opens in scan shift. The SRAM clock pins are clocked early on purpose, 0.72 to 0.99 ns
ahead of the registers' mean at the slow corner in the repair stage's own
timing of the signoff8 layout.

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
them can settle on a wrong solution that nothing at the ports shows. In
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

The preamble and the phases are in *Sahand-EQ interface*, section Training,
and the rule that DELAY must meet for another channel in *Sahand-EQ
equalizer specification*, section Training. The alternative, and the only start in release
1.1, is to write 40 weights trained outside the block into both copies of the
weight area by state-write packets in place of step 3 (*Sahand-EQ
interface*, section Start-up). Either must be repeated after every reset and
every exit from memory BIST.

Configuration
=============

Configuration travels in band on branch 0, as packets of words flagged by
``br0_tuser[1]``, with ``br0_tuser[2]`` on the first word and ``br0_tlast`` on
the last. A packet writes registers, writes state words or requests status
beats, which leave on ``out_tdata`` with tag 1 between symbol beats.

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
restart and clear sequence and could stop the block until a reset. Both
releases have the fix. The ``reset`` run of the testbench stops BIST
in the drain and checks every beat after it, and in signoff8 it passes on
the RTL and on the synthesized and final netlists (sign-off's ``bench`` and
``gatesim`` checks).

Stored samples, configuration words and queued actions are discarded when
``mbist_en`` rises. The simulation of ``sahand_eq.v`` with the kit's models
in the hand-off passes with ``mbist_done`` after edge 4,614 and
``mbist_fail`` low, and with one bit of state bank 5 stuck at 1 it raises
``mbist_fail``.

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
0     1,450  training unit
1     1,454  training unit
2     1,462  training unit
3     1,457  training unit
4     1,454  training unit
5     1,446  reciprocal unit, multiplier
6     1,445  reciprocal unit, multiplier
7     1,446  branch 0, ingress
===== ====== ===================================

The lengths are those of the ECO's stitch log (signing13): release 1.1's
chains with the training unit's 50 flops appended to chains 0 to 4 ahead of
their ``scan_out`` pins, 11,614
flops in all. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The
shift simulation of ``sahand_eq.v`` in the hand-off passes through all eight
chains (2,988 shifts) with no mismatch or unknown value. No test patterns
are delivered, and no fault coverage was computed.

Antennas and keep-outs
======================

The abstract obstructs Metal1 to TopMetal1 over the whole outline, so the
chip routes nothing across the block below TopMetal2. Chip wires reach the
pins from outside the outline, on Metal2 at the north and south edges and on
Metal3 at the west edge.

Every signal pin of the abstract carries its antenna data (gate area,
diffusion area and the partial metal areas inside the block). The chip's
router must take them into account on the nets that it joins to the pins.
Inside the block sign-off's antenna check passes in signoff8.

The drawn layout reaches beyond the outline. In the GDS of signoff7 the
TopMetal1 straps end up to 0.63 um past the north and south edges, Metal5
0.31 um, the Metal1 rails 0.22 um and the active area 0.15 um past them,
and the wells and implants of the row ends 0.24 um past the west and east
edges (the same as in signoff6). The abstract's obstructions and TopMetal1
supply pins reach the same 0.63 um to the north and south. A neighbour must
keep the kit's spacing from these shapes, not from the outline. Besides the
TopMetal1 straps, the abstract of signoff8 lists short supply pins where the
grid meets the west and east edges: the Metal1 row rails (144 VDD and 145
VSS pins on the west edge, 123 and 124 on the east edge) and the ends of the
Metal5 mesh (18 of each rail on the west edge and 16 on the east edge). They
are fed from the block's own grid and need no connection.

Timing of the hand-off views
============================

The hand-off reports of signing13 agree with sign-off in hold in every mode
and corner to 0.001 ns, and in setup at the slow corner to 0.002 ns. At the
typical and fast corners the hand-off reads setup 0.094 and 0.028 ns lower,
on port paths whose budgets count from a reference register that each
timing session picks for itself. No report has a failing endpoint.

======== ======== ========= ========= ======== =========
Mode     Corner   Setup     Sign-off  Hold     Sign-off
======== ======== ========= ========= ======== =========
func     slow     +0.129    +0.131    +0.156   +0.156
func     typical  +1.526    +1.620    +0.132   +0.131
func     fast     +2.171    +2.199    +0.072   +0.072
shift    slow     +30.072   +30.071   +0.156   +0.156
capture  slow     +0.129    +0.131    +0.156   +0.156
capture  typical  +1.526    +1.620    +0.132   +0.131
capture  fast     +2.171    +2.199    +0.072   +0.072
mbist    slow     +0.129    +0.131    +0.156   +0.156
======== ======== ========= ========= ======== =========

The other modes and corners are in *Hand-off views*, section Hand-off of
signing13.

Not checked
===========

* The density rules were not run. The kit's extra DRC rules were run once on
  the GDS of each release, by a second sign-off configuration
  (``signoff/sahand_eq_drc.toml``; *Sign-off checks on the routed layout*,
  section The kit's extra DRC rules).
* DRC and LVS treat the SRAM macros as black boxes, the kit's own.
* The stricter antenna deck, which also counts drivers joined only by a
  higher metal, was not run on the GDS.
* Equivalence compares with ``scan_en`` low only, and not the scan outputs.
  Against the RTL, 48 of 11,533 register compare points rest on 64 random
  runs of 20,000 cycles instead of a proof (signoff8).
* The abstract and the timing models were not checked against flat timing,
  since no chip database exists. They are not read by sign-off.
* The chip's TopMetal2 straps and taps were not analysed for IR drop or
  current density. Sign-off does not judge current density inside the block.
* The fast views of the macros are characterised at -55 C, not -40 C.
* Sign-off's power leaves out glitch power, since its activity comes from a
  run without cell delays.
* The block's own IR report reads 1.3 to 1.4 times sign-off's drop for the
  same power, on the layouts of both releases, for a cause not found. Its
  power now agrees with sign-off's to within 6%.
* The extents of the drawn layout beyond the outline were measured on the
  GDS of signoff7. The grid and the rows are the same in signoff8, whose
  GDS was not measured again.
* No scan test patterns or fault coverage exist.
* The memory BIST simulations arm one stuck cell a macro, in a fixed bit. A
  mutant that removes the compare of one byte of branch 1's buffer survived
  (*Sahand-EQ top-level testbench*, section Mutants), so a BIST compare of
  each byte is not shown to work.
* The pending list of the sign-off configuration holds the mutation check
  of release 1.1 (23 of 30 against 26) and two functional items: the
  adaptation after a rescue, with which one 16-QAM case reads 1.13 dB above
  a direct RLS in its worst block at 25 dB SNR (``rescue-drift``), and the
  start from default weights, which can settle on a wrong solution and which
  the start-up procedure above avoids (``startup``).
