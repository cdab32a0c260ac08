================================
First synthesis of the full RTL
================================

Run1 synthesized the RTL of commit ``f2d1dfd`` with ``make synth``, and the one-lane build with
``make synth-one-lane``. At that commit ``rtl/sequencer.sv`` did not elaborate in synthesis, because
two continuous assignments call ``channel_bank_address``, a function with an output argument. The run
used a copy in which those two ``assign`` statements were written as ``always_comb``, with no other
change. The committed sources still need that fix before ``make synth`` runs on them.

Result
======

The design is close to four times the planned 32,000 cells. At two lanes the synthesized netlist
exceeds the size limit of 1.5 times the specification's 64,000 cells (96,000 cells, buffers and ties
aside). At one lane it stays just inside it.

=============================== ============== ==============
Figure                          LANES = 2      LANES = 1
=============================== ============== ==============
cells                           124,456        100,448
cells without buffers and ties  117,682        95,314
size limit                      96,000         96,000
registers                       14,789         12,879
clock gates                     5              3
standard cell area (um2)        1,838,503      1,513,364
macro area (um2)                951,866        951,866
synthesis estimate of the miss  0.22 ns        0.27 ns
=============================== ============== ==============

Synthesis reported the latest path as the macros' read data into ``u_mbist_ctrl.mismatch``, which is
compared without a register after the macro (see *Placed timing of the full RTL*).

Where the cells go
==================

A second build kept every module apart (``set_keep_hierarchy -all``) to count cells by module. It
gives 127,161 cells in all, slightly more than the flat build.

========================== ========= ======== ============
Module                     Instances Cells    Area (um2)
========================== ========= ======== ============
``booth_multiplier``       24        43,030   555,234
``scalar_unit`` (own)      1         30,882   436,754
``mac_lane`` (own)         2         10,239   129,731
``regressor``              1         8,738    150,321
``sequencer`` (own)        1         6,677    88,320
``vector_slot``            2         6,239    106,883
``instr_queue``            4         5,696    106,242
``lane_bus``               2         3,050    52,533
``action_queue``           1         2,825    54,018
``state_bank`` (own)       8         1,746    52,600
``recip_unit`` (own)       1         1,648    27,809
``mbist_ctrl``             1         1,336    18,833
all others                 ...       5,055    ...
========================== ========= ======== ============

The 24 radix-4 Booth multipliers (16 in the lanes, four in the scalar unit, four in the reciprocal)
hold a third of the cells, at 1,700 to 2,400 cells each. The scalar unit's own logic, mainly the 32
complex W24 scalar registers and their read and write selection, holds another quarter. The
architecture's estimate of 5,500 flip-flops compares with 14,789.

Outline
=======

The floorplan step sizes the core at 52% utilization from this netlist. Each flip-flop grows by
16.33 um2 when it becomes an ``sg13g2_sdfrbp_1``, so the cells after scan come to 2,080,859 um2 at two
lanes. With the macros the core is 5.83 mm2, a 4:1 outline of 4,830.24 x 1,209.60 um, against
3,590 x 900 um in the plan. At one lane it would be about 4,540 x 1,135 um. The macro rows fit either
outline with room to spare: the centre gap of rows M and S is 729 um (at least 200 um), and the channel
west of each alignment buffer is 505 um (at least 100 um).

The next commit of the RTL already moved the outline by 10 um, and with it the TopMetal1 straps under
the supply taps, so that the floorplan check failed on the power sources. The floorplan step now holds
the core at run1's 4,830.24 x 1,209.60 um, prints the starting utilization of each new netlist (52.1%
for that commit) and stops when it leaves 45 to 55%.

Not done
========

The lane count is not chosen here. Both builds were run, but only the two-lane build was placed. No
effort or trade-off other than the script's defaults was tried in synthesis.
