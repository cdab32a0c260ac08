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
