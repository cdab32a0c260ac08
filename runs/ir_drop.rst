=====================================
IR drop of the frozen one-lane layout
=====================================

The static drop of each rail was read by the project's IR report (``make ir-analysis``) at the
power-virus workload, typical corner, with the five supply taps of each rail as sources. A hot spot
is as the *Sahand-EQ equalizer specification*, section Power grid, defines it: a 50 um tile over half
the limit (9.6 mV at the workload's power, 12 mV at 1.25 times) that peaks within 250 um. Two layouts
were compared:

========== ================================================ =========================================
Run        Layout                                           Activity
========== ================================================ =========================================
irbase     signoff5, the committed flow at ``eb312a1``      test=virus on its own final netlist
irgrid1    the flow at ``a39dfb0`` (same RTL ``bfcf651``),  test=virus on its own final netlist
           rebuilt from the power grid stage to GDS
========== ================================================ =========================================

Macro supply pins
=================

On irbase the report found one VDD! and one VDDARRAY! shape of every state bank without a via to
Metal5, 16 pins in all, each the shape next to the 10 um gap between the banks of a pair (bank 0 at
x 1,363.65 um, bank 1 at 1,384.74 um, and so on). The macro grid had a 20 um halo, and the grid
builder cuts a macro grid's straps where they enter another macro grid's halo, so each bank's straps
ended short of its outermost pin column beside its neighbour. The macro grid now has no halo. The
cell rows are cut 20 um round the macros already, so nothing else changed in the grid. On irgrid1
all 36 supply pins of the 12 macros are joined, 1,664 Metal4 shapes in all.

The report now fails when a macro supply shape has no via to a Metal5 strap of its net. It was seen
to fail once (``make own-checks-faults``, the same commands run by hand on the fixed grid laid on
irbase's global-route placement) with bank 0's VDD straps cut back from its east-most pin column::

  macro supply pins: 34 of 36 on 12 macros joined to the Metal5 straps, 1664 shapes
  FAULT macro supply pin off the grid, u_eq_core.g_bank[0].u_bank.u_sram.u_macro/VDDARRAY! on VDD:
    1 shapes without a via to Metal5 (x 1363.65 to 1366.46, y 661.61 to 734.92)

Hot spots
=========

The drop maps of irbase show one hot zone on each rail, in the lane band and the north band midway
between taps 1 and 2 (x 1,400 to 1,950 um), over the whole height of the lane band. TopMetal1 runs
north-south only and only every eighth pair is tapped, so the current of the cells between taps
reached the tapped straps east-west over the Metal1 rails and, within each bank, over the macro
grid's Metal5. The banks of a pair are not joined to one another, so row M gave no path from tap 1
to the lane either. The drop rises gently towards the zone's centre, with no step at any cell.

The fix is a Metal5 mesh: a VDD and a VSS strap, 2.0 um wide, every 16 rows (60.48 um), each on a
rail of its own net so that it covers no stacked via of the other net, with vias to every TopMetal1
strap of its net that it crosses. Laid on irbase's global-route placement, a strap pair every 16 rows gave 8.72
and 8.84 mV, and every 8 rows 7.25 and 7.33 mV (from 11.94 and 12.34 mV). The pitch of 16 rows was
taken, since it clears the hot spots with half the Metal5.

The clock buffers were not spread. The VSS worst pin of irbase is a clock buffer
(``clkbuf_2_0__f__000662_``), but the cells beside it drop as much (12.42 mV for the buffer, 12.41 to
12.42 mV for the flops and fill within 10 um). The other 13 clock buffers within 60 um drop 12.33 mV
or less, and the median of all 1,214 pins there is 12.01 mV. The hot zone comes from the path to the
taps and not from a cluster of current, so the clock tree script is unchanged.

Results
=======

Drops at the workload's power and at 1.25 times (the limit is 19.2 and 24 mV), from
``scripts/ir_table.py build/own/ir_before build/own/ir_after``:

==== ======= ======== ======== ========== ============= ==========================================
Rail Run     Power mW Worst mV At 1.25 mV Worst at (um) Hot spots (drop at 1.25 times, at um)
==== ======= ======== ======== ========== ============= ==========================================
VDD  irbase  83.7     12.01    15.02      1676.2, 275.4 1: 15.02 mV at 1676.2, 275.4
VDD  irgrid1 83.4     8.68     10.85      1784.6, 465.5 none
VSS  irbase  83.7     12.42    15.53      1693.7, 272.5 1: 15.53 mV at 1693.7, 272.5
VSS  irgrid1 83.4     8.72     10.90      1696.6, 279.4 none
==== ======= ======== ======== ========== ============= ==========================================

.. figure:: ir_before_vdd.png

   VDD on irbase, at 1.25 times the virus power, 4 um a pixel. Crosses are the taps, the ring the
   hot spot; grey is core without pins.

.. figure:: ir_before_vss.png

   VSS on irbase.

.. figure:: ir_after_vdd.png

   VDD on irgrid1.

.. figure:: ir_after_vss.png

   VSS on irgrid1.

The pictures are drawn by ``scripts/ir_map.py`` from the report folders (``build/own/ir_before`` and
``build/own/ir_after``) on one fixed scale, 0 to 24 mV.

Routing and timing
==================

The mesh takes about a tenth of the Metal5 tracks over the rows. Global routing of irgrid1 left 211
tracks over the adjusted capacity on 207 gcell edges (irbase 638 on 602), all with free tracks, and
detailed routing and the repair stage ended with no violation. Timing did not hold. At global route
setup was -0.20 ns (irbase +0.08), and the repair stage's own extraction read::

  [INFO RCX-0910] Routed: setup slack -0.293, total -2.885, hold slack 0.053, pins at or over limits 264.

The worst path runs from ``u_eq_core.u_bus.opa[31]`` into the lane's accumulator
(``u_eq_core.u_lane.g_slot[0].sum_real[16]``); irbase met it with +0.10 ns. The placement
already differed after the clock tree (-0.32 ns against -0.24 ns), so the loss cannot yet be put
down to the Metal5 straps rather than to a new placement draw. Sign-off's slack and electrical checks
were started on irgrid1 (``build/so_timing``); their result is not in this record.

Sign-off's IR figures
=====================

Sign-off read 9.04 mV on VDD and 9.98 mV on VSS on irbase at 103.8 mW (*Sign-off checks on the
routed layout*, signoff5), against 12.01 and 12.42 mV at 83.7 mW in the project's report. The
power differs because sign-off takes the workload's power with extracted parasitics and the
project's report with wires estimated from the placement. Sign-off also reads the drop with its own
solver and source model, and it gave less drop at more power. The project's report is the one
held to the hot-spot definition. Sign-off's grid and IR checks were not run on irgrid1.

Signed layout (signoff6)
========================

The Metal5 mesh went into the flow, and the layout that signoff6 signed off (``2d74393``, built from a
clean checkout by ``make signoff``) carries it. The project's report was written by the own checks of
that run on its final DEF::

  IR drop of build/flow/final.def at the power-virus workload, 83.3 mW, typical corner
  macro supply pins: 36 of 36 on 12 macros joined to the Metal5 straps, 1664 shapes
  rail  worst mV   at 1.25 mV  limit mV      x um      y um      hot um2  spots  cell
  VDD       8.13        10.17      19.2    2662.6     540.0            0      0  u_eq_core.u_bus.opa[5]$_DFFE_PP0P_
  VSS       7.83         9.79      19.2    2679.5     536.4            0      0  u_eq_core.u_bus.opa[21]$_DFFE_PP0P_

No tile reaches half the limit (12 mV at 1.25 times), so neither rail has a hot spot, and
``ir_hot_spots.csv`` holds only its header line. The worst pin of each rail is an operand register of
the lane bus on the centre line, at x 2,660 to 2,680 um, about midway between the third and fourth
taps (2,177 and 3,048 um). Sign-off's IR check passed on the same layout::

  PASS  ir           2 of 2 items passed, 1036 s
  drop/VDD  0.55583 % (at most 1.6), 6.67 mV at _098439_ (2680.8, 214.966)
  drop/VSS  0.58983 % (at most 1.6), 7.08 mV at _098439_ (2680.55, 211.943)

Drops at the workload's power, with the project's report beside sign-off's. The signoff5 rows are
those of irbase above.

==== ======== ========== ========= ========== ============= ========= ========== ==================
Rail Run      Own power  Own worst At 1.25    Own worst at  Hot spots Sign-off   Sign-off power
              (mW)       (mV)      (mV)       (um)                    (mV)       (mW)
==== ======== ========== ========= ========== ============= ========= ========== ==================
VDD  signoff5 83.7       12.01     15.02      1676.2, 275.4 1         9.04       103.8
VDD  signoff6 83.3       8.13      10.17      2662.6, 540.0 none      6.67       103.9
VSS  signoff5 83.7       12.42     15.53      1693.7, 272.5 1         9.98       103.8
VSS  signoff6 83.3       7.83      9.79       2679.5, 536.4 none      7.08       103.9
==== ======== ========== ========= ========== ============= ========= ========== ==================

.. figure:: ir_signoff6_vdd.png

   VDD on signoff6, at 1.25 times the virus power, on the scale of the pictures above.

.. figure:: ir_signoff6_vss.png

   VSS on signoff6.

Both pictures were drawn by ``scripts/ir_map.py`` from the report folder of signoff6
(``build/own/ir``).

The two solvers see the same grid. Both read the routed layout with the kit's sheet and via resistances
(0.135 ohm per square on Metal1, 0.103 on Metal2 to Metal5, 0.021 on TopMetal1, 20 ohm a via up to
Via4 and 4 ohm a TopVia1), and both feed each rail only at its five taps, a 6 um square of the tapped
TopMetal1 strap. Their voltage files list the same 270,818 VDD and 270,806 VSS pins. They differ in the
power that each instance draws:

============== =============== ==============
Group          Own report (mW) Sign-off (mW)
============== =============== ==============
sequential     42.9            58.4
clock          19.2            25.0
combinational  15.5            15.2
macros         5.7             5.2
total          83.3            103.9
============== =============== ==============

Sign-off takes each instance's power from its own analysis of the whole virus run with extracted
parasitics. The report takes it from a window of two symbol beats (2,588 cycles) of the final netlist's
activity, with wires estimated from the placement. The 20.6 mW between them lies in the registers and
the clock network, and was not traced further. Compared pin by pin, the mean drop is nearly the same
(VDD 4.29 mV in sign-off and 4.37 mV in the report, VSS 4.51 and 4.36 mV), but the report reads up to
1.9 mV more round the lane bus on the centre line, where sign-off's pins drop 6.2 mV on VDD.
Sign-off's worst pin lies 325 um further south, in the lane band above the southern bank row. This
points to the report placing more of its smaller power on the lane bus than sign-off does. The
report's power per instance is not written out, so this was not checked instance by instance. The report is the one held to the hot-spot definition, and it is the higher of
the two at the worst pin, by 1.5 mV on VDD and 0.8 mV on VSS.

Layout of the BIST drain fix (signoff7)
=======================================

Signoff7 is ``make signoff`` from a clean checkout of ``9ecf2fd``, the RTL with the memory BIST drain
fix and the repair stage with 0.5 ns of setup in hand. The grid scripts are those of signoff6. The project's
report was written by the own checks of that run on its final DEF (``build/own/ir/ir_report.txt``)::

  IR drop of build/flow/final.def at the power-virus workload, 83.2 mW, typical corner
  macro supply pins: 36 of 36 on 12 macros joined to the Metal5 straps, 1664 shapes
  rail  worst mV   at 1.25 mV  limit mV      x um      y um      hot um2  spots  cell
  VDD       8.26        10.33      19.2    1800.9     155.5            0      0  u_eq_core.u_lane.g_slot[0].carry_imag[17]$_DFF_PP0_
  VSS       8.26        10.32      19.2    1799.4     159.1            0      0  clkbuf_leaf_100__000646_

Neither rail has a hot spot, and ``ir_hot_spots.csv`` holds only its header line. The worst pin of
each rail is no longer on the lane bus at the centre line but in the lane band south of it, at x
1,800 um, midway between the second and third taps (1,306 and 2,177 um). Sign-off's IR check passed
on the same layout::

  PASS  ir           2 of 2 items passed, 1239 s
  drop/VDD  0.62742 % (at most 1.6), 7.53 mV at _106408_ (1817.24, 336.02)
  drop/VSS  0.6205 % (at most 1.6), 7.45 mV at _121673_ (1604.31, 324.808)

Drops at the workload's power, with the project's report beside sign-off's. The signoff5 and
signoff6 rows are those above.

==== ======== ========== ========= ========== ============= ========= ========== ==================
Rail Run      Own power  Own worst At 1.25    Own worst at  Hot spots Sign-off   Sign-off power
              (mW)       (mV)      (mV)       (um)                    (mV)       (mW)
==== ======== ========== ========= ========== ============= ========= ========== ==================
VDD  signoff5 83.7       12.01     15.02      1676.2, 275.4 1         9.04       103.8
VDD  signoff6 83.3       8.13      10.17      2662.6, 540.0 none      6.67       103.9
VDD  signoff7 83.2       8.26      10.33      1800.9, 155.5 none      7.53       104.3
VSS  signoff5 83.7       12.42     15.53      1693.7, 272.5 1         9.98       103.8
VSS  signoff6 83.3       7.83      9.79       2679.5, 536.4 none      7.08       103.9
VSS  signoff7 83.2       8.26      10.32      1799.4, 159.1 none      7.45       104.3
==== ======== ========== ========= ========== ============= ========= ========== ==================

.. figure:: ir_signoff7_vdd.png

   VDD on signoff7, at 1.25 times the virus power, on the scale of the pictures above.

.. figure:: ir_signoff7_vss.png

   VSS on signoff7.

Both pictures were drawn by ``scripts/ir_map.py`` from the report folder of signoff7
(``build/own/ir``, copied before the hand-off rewrote it).

The power of each group in signoff7:

============== =============== ==============
Group          Own report (mW) Sign-off (mW)
============== =============== ==============
sequential     41.5            57.2
clock          18.1            24.0
combinational  17.9            17.9
macros         5.7             5.2
total          83.2            104.3
============== =============== ==============

The 21.1 mW between the two totals again lies in the registers and the clock network. The mean drop
is nearly the same (VDD 4.57 mV in sign-off's log and 4.38 mV over the report's pins, VSS 4.73 and
4.38 mV). The report is the higher of the two at the worst pin, by 0.73 mV on VDD and 0.81 mV on VSS,
and its worst pins lie 165 to 180 um south of sign-off's. Sign-off's drop rose by 0.86 mV on VDD and
0.37 mV on VSS from signoff6, at 0.4 mW more. The cause of the move of the worst pins from the centre
line to the band south of it was not traced.

Open
====

* Setup on irgrid1 misses by 0.29 ns in the repair stage's extraction, so the grid is not settled.
  Next steps are a second placement draw with the mesh, to separate the grid's cost from the draw,
  and a mesh kept off the lane's operand buses if the straps are found to cost the time.
* Sign-off's ``grid`` and ``ir`` checks, and its ``slack`` and ``electrical`` result, on irgrid1.
* The failing case of the macro pin check was run on a scratch layout (the fixed grid on irbase's
  placement), not by the whole ``make own-checks-faults`` on irgrid1.
* The items above concern irgrid1. On the signed layout (signoff6) setup, the grid and the IR drop all
  pass sign-off, and the reason for the 20.6 mW between the two power figures is still open.
* On the layout of the drain fix (signoff7) the grid and the IR drop pass sign-off too. The 21.1 mW
  between the two power figures was traced in release 1.1 (below, and *Power by register group and
  clock gating*).

Release 1.1 (signoff8)
======================

The project's report now takes each cell's power from sign-off's timer, with the routed wires extracted
(``make cell-power``), and sets it on the grid of the router's analysis; before, the router's own timer
gave the flops' clock pins about half of sign-off's power (*Power by register group and clock gating*).
Release 1.0's layout was read again this way to give a before figure at the power that sign-off
computes. The grid is unchanged.

==== ============== ======== ======== ========== ============= ========================= ======== ========
Rail Run            Power mW Worst mV At 1.25 mV Worst at (um) Hot spots (at 1.25 times) Sign-off Sign-off
                                                                                         mV       mW
==== ============== ======== ======== ========== ============= ========================= ======== ========
VDD  signoff7 again 108.8    10.21    12.76      1817.0, 336.9 1: 12.76 mV at 1817, 337  7.53     104.3
VDD  signoff8       58.3     7.61     9.51       2682.2, 336.9 none                      4.99     55.1
VSS  signoff7 again 108.8    10.39    12.99      1817.0, 339.8 1: 12.99 mV at 1817, 340  7.45     104.3
VSS  signoff8       58.3     7.70     9.62       2684.3, 362.6 none                      5.16     55.1
==== ============== ======== ======== ========== ============= ========================= ======== ========

At the power that sign-off's timer gives, release 1.0's layout had one hot spot on each rail, at the
clock buffer ``clkbuf_leaf_15_clk`` in the lane band between the second and third taps. Its report at
83.2 mW had shown none. Release 1.1 halves the workload's power, and neither rail has a hot spot; its
worst pins are operand registers of the lane bus, between the third and fourth taps. The clock
buffers were not spread: with the clock gates the clock network draws 11.3 mW of the 58.3 mW, and the
worst pin is a register.

The project's report reads more drop than sign-off at the same power, 1.3 times on release 1.0 and 1.4
times on release 1.1. Both take the same grid from the DEF, the same five taps of 6 um on TopMetal1 and
the same cell powers within 6%. The cause, found later on release 1.3, is the grid model of the
two analyses (Own report against sign-off, below). An analysis of release 1.0's layout in
openroad's own solver, with the sources as pins, read 12.9 mV on VDD at 102 mW, higher again. The project's report
is the more pessimistic of the two, and both are below the limit.

.. figure:: ir_signoff8_vdd.png

   VDD on signoff8, at 1.25 times the virus power, on the scale of the pictures above.

.. figure:: ir_signoff8_vss.png

   VSS on signoff8.

Both pictures were drawn by ``scripts/ir_map.py`` from the report folder of signoff8
(``build/own/ir``).

Release 1.2 (signing13)
=======================

The training ECO adds about 1,100 cells in free sites of release 1.1's layout and changes neither the
grid nor the taps. The worst pins stay where they were, and the drop rises with the power:

==== ============== ======== ======== ========== ============= ========= ======== ========
Rail Run            Own mW   Own mV   At 1.25 mV Worst at (um) Hot spots Sign-off Sign-off
                                                                         mV       mW
==== ============== ======== ======== ========== ============= ========= ======== ========
VDD  signoff8       58.3     7.61     9.51       2682.2, 336.9 none      4.99     55.1
VDD  signing13      58.5     7.63     9.53       2682.2, 336.9 none      5.00     55.4
VSS  signoff8       58.3     7.70     9.62       2684.3, 362.6 none      5.16     55.1
VSS  signing13      58.5     7.72     9.64       2684.3, 362.6 none      5.18     55.4
==== ============== ======== ======== ========== ============= ========= ======== ========

Sign-off's worst pins are those of release 1.1 (signing12): the clock buffer ``clkbuf_6_8__f_clk`` at
2,592.7, 252.8 um on VDD and the cell ``_076903_`` at 2,574.1, 249.2 um on VSS, each 0.01 to 0.02 mV
higher. No map was drawn for release 1.2.

Release 1.3 (signing15)
=======================

Release 1.3 is a new layout from the RTL on the same outline, grid and taps. Its power at the virus
workload is higher, 57.0 mW by sign-off against 55.4 mW, mostly in the clock network (12.0 against
11.0 mW), whose tree is held to 0.35 ns of skew. The worst pins moved east in the lane band, between
the third and the fifth tap, and the drop fell:

==== ============== ======== ======== ========== ============= ========= ======== ========
Rail Run            Own mW   Own mV   At 1.25 mV Worst at (um) Hot spots Sign-off Sign-off
                                                                         mV       mW
==== ============== ======== ======== ========== ============= ========= ======== ========
VDD  signing13      58.5     7.63     9.53       2682.2, 336.9 none      5.00     55.4
VDD  signing15      60.1     6.81     8.51       3426.1, 321.0 none      4.91     57.0
VSS  signing13      58.5     7.72     9.64       2684.3, 362.6 none      5.18     55.4
VSS  signing15      60.1     6.70     8.38       3426.2, 325.2 none      5.07     57.0
==== ============== ======== ======== ========== ============= ========= ======== ========

Sign-off's worst pins are the cell ``_136509_`` at 2,777.3, 231.1 um on VDD and ``_104775_`` at
2,807.6, 234.0 um on VSS. The project's report reads 1.4 and 1.3 times sign-off's drop at about the
same power, as before, for the reason given below. No map was drawn for release 1.3.

Own report against sign-off (irsolve1)
======================================

The project's report reads more drop than sign-off on every layout. On release 1.3 the cause was
traced to the grid model of the two analyses. The inputs were first made equal: the final DEF of
signing15 with the LEF views that sign-off reads, the kit's layer and cut resistances, the five
taps of VDD as 6 um squares on TopMetal1, and the cell powers of the project's report
(``build/own/ir/cells.tsv``, 60.1 mW). Each analysis then wrote its resistive network of VDD as a
SPICE deck (``write_pg_spice``), and ngspice solved both decks by operating point:

======================================================== ========== ===================== ==========
Analysis of VDD, same inputs                             Worst mV   Worst pin (um)        ngspice mV
======================================================== ========== ===================== ==========
router's grid analysis (the project's report)            6.81       3,426.1, 321.0        6.81
router's grid analysis, Liberty and SDC not read         6.81       3,426.1, 321.0        not run
OpenROAD's grid analysis, no Liberty or SDC read         5.21       2,777.3, 231.1        5.21
OpenROAD's grid analysis, typical Liberty read           22.3       not read              not run
OpenROAD's grid analysis, typical Liberty and SDC read   41.1       not read              not run
sign-off (signing15, its own cell powers, 57.0 mW)       4.91       2,777.3, 231.1        not run
======================================================== ========== ===================== ==========

ngspice's solution of each network equals the figure of the tool that wrote it, so the difference
lies in how the network is built from the layout. The router's network has 677,186 resistors and
OpenROAD's 1,180,340. OpenROAD merges the cells' Metal1 supply pins into the rails, splits the via
arrays between Metal1 and Metal2 into more nodes (28,751 resistors against 12,339, with about the
same total conductance) and feeds each SRAM's current in at its Metal4 pins. Near the router's worst pin the
two decks already differ on TopMetal1 (6.04 against 4.37 mV at 3,374.7, 321.3 um), so the
difference is spread over the whole grid rather than one local feature. OpenROAD's analysis at
the same power and the same per-cell figures agrees with sign-off's worst pin and its drop (5.21 mV
at 60.1 mW is 4.94 mV at 57.0 mW). Its figure rises several times over once Liberty and SDC are
read in the same session, with the same total power. Sign-off's session reads neither. Whether the
earlier openroad trial above had read them was not checked.

Which network is nearer the silicon was not decided. The project's report stays on the router's
analysis, which is the more pessimistic and below the limit. VSS was not compared. The decks and
the scratch scripts that wrote and solved them were not committed.
