===========================
Closing the one-lane layout
===========================

The first synthesis gave 124,456 cells at two lanes and 100,448 at one, so the lane count was set to
one. The one-lane RTL (``769731c``) synthesized to 84,770 cells, and the outline was derived again
from it: 1,519,050 um2 of cells after scan and 951,866 um2 of macros at 52% give 4,354.56 x
1,088.64 um. The state banks were moved to stand around the centre tap, banks 1, 3, 4 and 6 beside
the centre gap. Each run below was built with ``make gds`` into the build folder named in *Runs*, and
timed by the flow's own reports at the slow corner. The WNS figures of the flow include the paths
from ``test_mode`` and ``rst_n`` to the flip-flops' reset pins, which the flow's constraints leave free
at the functional period and which sign-off times only in scan shift, at 40 ns.

Steps
=====

========= ====================================================== ========= ========= ========= ==========
Run       Change                                                 Placed    Global    Routed    Congestion
                                                                 WNS (ns)  route     (ns)      (tracks)
========= ====================================================== ========= ========= ========= ==========
run4a     one-lane RTL, 200 um centre gap                        -0.45     -2.79     not run   3,324
run4b     timing-driven global placement                         -0.06     -0.90     not run   not kept
run4c     centre gap widened to 400 um                           -0.25     -0.30     not run   1,435
run4d     memory BIST reads through the banks' registers         -0.16     -0.73     -1.16     not kept
run4e     engine registers held to the lane band (region)        -2.07     failed    not run   failed
run4f     macro clock pins moved earlier after the tree          -0.16     -0.10     +0.04     not kept
run4g     read_pending without bist_mode; 265 fF in the flow     -0.55     -2.03     -1.53     12,166
run4h     265 fF only in the repair stage                        -0.24     -1.59     -1.71     5,025
run4i     scalar unit held to the centre of the band (region)    -1.45     failed    not run   failed
run4j     RTL timing changes merged (``b68df1b``)                -0.56     -1.01     -1.16     2,750
run4k     placement density 0.75                                 -0.10     -1.05     -1.17     3,943
run4l     Metal5 adjustment 0.1 (``a9b24c9``)                    -0.10     -0.22     -0.02     124
run4m     repair stage with 0.2 ns and 2.2 ns of slew in hand    -0.10     -0.22     +0.03     124
signoff3  one-hot scalar register reads (RTL ``bfcf651``)        -0.09     -0.20     +0.14     193
signoff4  antenna repair in the repair stage                     -0.09     -0.20     +0.14     193
run4n     routed clock tree evened out to 165 ps (not kept)      -0.09     -0.20     +0.10     193
signoff5  leaf clusters of the tree at most 120 um               -0.09     +0.08     +0.10     638
========= ====================================================== ========= ========= ========= ==========

Congestion is the global router's count of tracks over the capacity left after the layer adjustment;
every such edge still had free tracks. The routed figure is the repair stage's own extraction.

Causes and fixes
================

Placement. Without timing weights the placer put the sequencer at the west end and the scalar unit at
the east end, 2.7 mm apart across the scalar issue path (run4a). Timing-driven placement took placed
setup from -0.45 to -0.06 ns. Two regions were tried to hold the engine together, one for all of its
registers in the lane band (run4e) and one for the scalar unit alone (run4i). Both overfilled the band
and global routing stopped with congestion, so neither was kept. At a target density of 0.62, close to
the utilization after repair, the placer spread every unit evenly over the die, the scalar unit over
2 mm; at 0.75 (run4k) placed setup is -0.10 ns and white space gathers at the ends of the die.

Congestion. With a 200 um gap in rows M and S the buses between the north band and the lane band piled
up in the gap (run4a, 3,324 tracks, of which 1,938 in the gap). At 400 um that fell to 1,435 (run4c).
The rest lay east-west in the lane band, where the eight banks' write data, addresses and the scalar
register file run beside each other on Metal3 and Metal5. Metal5 carries no cell pins and, apart from
the straps over the macros, nothing of the grid, so global routing now keeps only a tenth of it back
instead of three tenths (run4l): congestion fell from 3,943 to 124 tracks and routed setup from -1.17 to
-0.02 ns.

Clock tree. The tree builder left the eastern banks' clock pins 0.05 ns behind to 0.31 ns ahead of the
registers' mean at the slow corner, against the 0.8 ns of the plan (design review R6). The clock tree
step now gives each macro clock pin under 0.6 ns ahead a buffer of its own, fed from the nearest tree
net early enough (``flow/macro_clock.tcl``). In signoff5 four banks were moved, and after routing every
macro clock pin is 0.75 to 1.06 ns ahead of the registers' mean of 2.114 ns
(``build/flow/12_eco.clocks.rpt``). The clock tree stage added 701 hold buffers.

RTL. Sign-off on run4f found two endpoints at -0.38 ns from ``bist_mode``, which crossed from
``mbist_ctrl`` at the west end into every bank's ``read_pending``; the bank now loads its read data
register on either kind of read. Routed paths of run4d from the lane accumulator to the banks' write
data (-1.16 ns), from the scalar issue into the scalar operands (-0.90 ns) and inside the scalar unit
were shortened in the RTL: the lane's bank word leaves from a register, scalar instructions are
dispatched two cycles ahead and registered again in the scalar unit, and the scalar register file is
read through one-hot selects. A symbol now takes 1,294 cycles instead of 1,292, and the latency stays
at 32 cycles.

Electrical limits. Sign-off reads the slow corner's wires 12% heavier than the flow's extraction, and
found one pin at 312 fF against 300 (run4f) and two at 2.59 ns of slew against 2.507 (run4l). The
repair stage alone holds pins to 265 fF and 2.2 ns. The same capacitance limit for the whole flow
(run4g) doubled the buffers of global routing and its congestion, and was taken out again.

Antennas. The whole sign-off run of signoff3 found one net over the antenna rule, a Metal3 net into
bank 4's ``A_ADDR[2]`` at a ratio of 207.6 against 200, although the detailed router's own check found
none. The router repairs against the kit's ratios with nothing in hand. Antenna repair on the global
routes with a margin found nothing, since it leaves to the detailed router all that bridges can cure,
so the repair stage now repairs the routed wires against ratios 15% below the kit's (76 nets) and
routes them again. Setup and hold in the stage's own extraction did not move (+0.14 and +0.08 ns).

Clock slew. Signoff4 found three register clock pins at 186.9 ps of clock slew at the typical corner
against 150: one leaf net of the lane had its buffer in the lane band and three of its seven
registers north of row M, and its wire ran 1.5 mm round bank 0 (run4n's report of the net). The
router's tree repair on the routed database (``repair_clock_tree``, after the timing repair) brought
the slow corner's worst clock slew from 213 to 149 ps but cost setup, and sign-off then read
-0.106 ns on the OR of the BIST mismatch flags into ``mbist_fail`` (run4n, not kept). The cause lies in the tree: its leaf clusters were free to span row M. With the
clusters held to 120 um (``-sink_clustering_max_diameter``), less than row M and its two halos, no leaf
net crosses a macro row, and the same placement routed to +0.10 ns in the repair stage's extraction
and passed sign-off's clocks, slack, electrical and antenna checks (run4o, kept as signoff5).

Sign-off timing
===============

``signoff run ... --only slack,electrical,size`` on the routed layouts:

======== ============= ============ ========================================================
Layout   Setup (ns)    Hold (ns)    Misses
======== ============= ============ ========================================================
run4f    -0.382        met          2 endpoints, ``bist_mode`` to bank 1's ``read_pending``;
                                    one pin at 312 fF
run4l    -0.106        met          6 endpoints, scalar issue to ``operand_a``; two pins at
                                    2.59 ns of slew
run4m    +0.003        +0.061       none
signoff3 +0.025        +0.094       none; 82,447 cells after synthesis
signoff4 +0.025        +0.094       none; clock slew 186.9 ps on three pins
run4n    -0.106        met          1 endpoint, the BIST mismatch OR into ``mbist_fail``
signoff5 +0.043        +0.080       none; clock slew within 150 ps
======== ============= ============ ========================================================

Not checked
===========

The set_signoff_aim setting of the router, which makes repairs aim at sign-off's reading, was tried
once on run4k's sources and stopped at the clock tree: placed setup read -1.75 ns and global routing
9,422 tracks over capacity, so it was not taken further. Each layout is one placement. No seed was
varied.
