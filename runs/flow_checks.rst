============================
Flow checks on faulty inputs
============================

Each check that the flow adds was run once on a damaged copy of run1's placed database or of its
constraints, and failed as it should. The damaged copies were made in scratch sessions and are not
part of the flow.

===================================== ============================================ ==========
Damage                                Check                                        Result
===================================== ============================================ ==========
VDD pin of one cell disconnected      stage check (end of placement steps)         failed
state bank 1 moved onto bank 0        stage check                                  failed
output delays of ``out_*`` removed    stage check                                  failed
SDC naming a port and a pin that do   log check of every step                      failed
not exist
state bank 2 turned to R180           floorplan check                              failed
power sources of the earlier outline  floorplan check                              failed
===================================== ============================================ ==========

Stage check, all three faults in one database::

  FAULT unconnected supply pin _118262_/VDD
  FAULT macro u_eq_core.g_bank\[1\].u_bank.u_sram.u_macro overlaps u_eq_core.g_bank\[0\].u_bank.u_sram.u_macro
  FAULT constraints: Warning: There are 65 output ports missing set_output_delay.
  RESULT: 3 faults in sahand_eq

Log check on a session that read the faulty SDC::

  [WARNING STA-0366] port 'nosuch_port' not found.
  [WARNING STA-0363] pin 'nosuch/Q' not found.
  [WARNING STA-0471] set_false_path does nothing: one of its lists is empty.
  build/run1/bad_sdc.log: failed

Floorplan check with bank 2 turned::

  FAULT state bank 2 is R180, not MX
  FAULT _118777_ lies inside a macro keep-out
  FAULT 1296 cells in all lie inside macro keep-outs
  Error: check_floorplan.tcl, 245 floorplan check: 7 faults

The floorplan check also failed on run1 itself before the sign-off configuration was given the taps of
the new outline, with one pair of faults for each of the ten sources::

  FAULT power source 0 of VDD at 350.80 438.48 is on no TopMetal1 strap of VDD
  FAULT power source 0 of VDD at 350.80 438.48 is not at the supply tap

Scan chains
===========

On an earlier placement of the same RTL, the first version of the floorplan check reported seven of
the eight chains broken. Timing repair had moved the scan input of the next flop behind an inverter
pair, which the check did not follow. The check now follows buffers, inverters and the inverted
output, and counts the inversions on each chain. Run1's chains are whole:

======== ============== ==========
Chain    Flops          Inversions
======== ============== ==========
0 to 7   1,848 or 1,849 0
======== ============== ==========

No chain ends on a flop that loads macro read data through three gates or fewer. The stitcher and
the check use the same rule, so the rule itself is not checked independently.

Stages rebuilt by content
=========================

Every stage of the Makefile depends on a stamp that holds the SHA-256 of each of its inputs: the
sources, the stage's script and those it sources, the flow's constraints, and the previous stage's
output and stamp. ``flow/stamp.sh`` rewrites the stamp only when a hash differs, so a new date alone
redoes nothing, and a failed stage leaves no output behind (``.DELETE_ON_ERROR``).

The check was made in ``build/flow2/stampdemo``, a copy of the working tree with run2's synthesized
netlist and placed stage databases in its ``build/flow``. A first ``make -n place`` wrote the stamps,
and the databases were then touched in stage order to stand in for a finished build.

====================================== ============================================================
Action                                 ``make -n place``
====================================== ============================================================
nothing changed                        ``Nothing to be done for 'place'.``
every tracked source touched           ``Nothing to be done for 'place'.``
the same, with the previous Makefile   synthesis and all eight layout stages
a blank line added to                  ``flow/scan_stitch.tcl`` and ``flow/detail_place.tcl`` only
``flow/scan_stitch.tcl``
``flow/pins.tcl`` removed              ``No rule to make target 'flow/pins.tcl'``, exit 2
``5_pdn.odb`` removed                  power grid to detailed placement
====================================== ============================================================

Under ``make -n`` an input that an earlier stage would build may not exist yet, and the stamp then
records it as missing. In a real run a missing input fails the stamp.

The stamp records the inputs last seen, not those that the output was built from. A script that is
changed and then restored before a build therefore redoes its stage once more. A restored cache must
keep the relative dates of a stage's stamp and output, as ``tar`` and ``cp -p`` do.

Floorplan check on the routed database
======================================

``make signoff`` runs the floorplan and scan check on the routed database after the sign-off command.
Run on run1's routed database, the check first failed on fill cells, which it counted as placed
area::

  FAULT placed utilization 95.4% is over 60%

Fill cells are now left out of the utilization and the keep-out test, and the same database passes::

  outline 4830.24 x 1209.60 um, placed utilization 57.7%, centre gap 729.3 um, chains 1848 1849 1848
  1849 1849 1848 1849 1849, inversions 0 0 0 0 0 0 0 0
  floorplan check passed

Hand-off manifest, pin map and cell count
=========================================

Each was run once on a broken input and stopped with a non-zero exit:

====================================== ============================================================
Input                                  Message
====================================== ============================================================
manifest, routed DEF cut to 1 MB       ``final.def differs from the file that sign-off run ...``
manifest, ``timing/shift.typ.rpt``     ``timing/shift.typ.rpt: missing or empty``
removed
manifest, ``hold_wns`` renamed in      ``timing/mbist.fast.rpt: no hold_wns in its summary``
``timing/mbist.fast.rpt``
pin map, ``test_mode`` moved to        ``pin test_mode touches 0 die edges``
x = 5 um
pin map, PINS count raised by one      ``PINS declares 237 pins and holds 236``
cell count, a register renamed out     ``instance u_stray.out_tdata[0]$_DFF_PP0_ belongs to no unit``
of every unit
cell count, the macros' Liberty left   ``cell RM_IHPSG13_2P_256x32_c2_bm_bist ... is in no Liberty``
out
====================================== ============================================================
