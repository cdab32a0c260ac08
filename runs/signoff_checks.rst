====================================
Sign-off checks on the routed layout
====================================

The routed databases of run1b, run1c and run1d were given to the sign-off command group by group,
each group under a configuration of its own name so that the groups could run side by side
(``signoff run ... -D flow_dir=build/run1 --only GROUP``). Run1c is run1b with slew and capacitance
repair added to the global-route step, and run1d repeats that repair after timing repair. No whole run
has been made.

Results
=======

============= ======== ==========================================================================
Check         Layout   Result
============= ======== ==========================================================================
placement     run1b    pass
macros        run1b    pass
grid          run1b    pass
antenna       run1b    pass
routing       run1b    pass (34 min); the router's checker skips some LEF58_ENCLOSURE rules
corners       run1b    pass
parasitics    run1b    pass
clocks        run1b    pass
sdc           run1b    pass
constrained   run1b    pass
exceptions    run1b    pass, 12 case-analysis lines, each with its reason
slack         run1b    fail: setup -1.60 ns in func, capture and mbist; recovery -1.09 ns in capture
electrical    run1b    fail: 9 pins over the slew limit, 3 outputs over 300 fF
electrical    run1c    fail: 2 outputs over 300 fF (worst 347.5 fF)
electrical    run1d    pass
slack         run1c    fail: setup -1.58 ns; recovery -1.11 ns in capture; hold 0.077 ns
power, ir     run1c    error: the workload test=virus fails on the final netlist
size          run1b    fail: 1.1767e+05 cells without buffers and ties, at most 96,000
structure     run1b    pass
equiv         run1b    pass, with scan_en held at 0 and the scan outputs not compared
crossings     run1b    pass; the shift mode was not searched
============= ======== ==========================================================================

Hold passes in every mode at both corners (worst 0.082 ns). The setup figures::

  fail setup/func/slow_1p08V_125C: -1.6027 ns (at least 0), u_eq_core.u_scalar.combine_addend_1[0]$_DFF_PP0_/Q
       to u_eq_core.u_scalar.combine_sum_2[101]$_DFF_PP0_/D; 2276 of 30756 endpoints miss, by 937.4 ns in all
  fail recovery/capture/slow_1p08V_125C: -1.0871 ns (at least 0), rst_n to
       u_eq_core.u_sequencer.u_slot0_queue.word[2][149]$_DFFE_PP0P_/RESET_B; 7719 of 14789 endpoints miss

The setup misses are the RTL paths of *Placed timing of the full RTL*. The recovery misses are the
capture-mode reset from ``rst_n``, which that record also describes.

Electrical limits
=================

Nine pins exceeded the slow-corner slew limit by up to 0.42 ns, and three outputs the 300 fF
capacitance limit by up to 12 fF, all on long nets whose extracted load exceeded the global-route
estimate::

  _140249_/A                              2.507400    2.927043   -0.419643 (VIOLATED)
  rebuffer19116/Y                       300.000000  312.383118  -12.383106 (VIOLATED)

The global-route step now runs ``repair_design`` with 20% of the slew and capacitance limits in
hand. On run1c it found 11 slew and 9 capacitance violations on the global-route parasitics, resized
1,092 cells and added 1,353 buffers. Two outputs were still over 300 fF, on nets that the following
timing repair had changed, so run1d runs the same repair again after timing repair (464 cells resized,
124 buffers). Both routes stayed free of router violations.

Not run
=======

The ``rtl`` check was started on run1b and stopped after 30 minutes, since run1b's netlist comes from
an older commit than the RTL that the check reads. ``power`` and ``ir`` stopped with an error, because
the workload fails on the netlist as it does on the RTL::

  error run: the workload test=virus fails on the final netlist: BENCH FAIL symbol beat 2 is
  0002001f3b28d2ba, expected 0002001f3fd8d4cf

The drop on the grid at the five supply taps is therefore not yet known. ``drc`` and ``lvs`` were not run: the merged GDS is 180 MB, and the kit's decks were
not started in this session. The bench fails on the RTL, so ``bench``, ``gatesim``, ``coverage``,
``mutants`` and ``goals`` cannot pass and were not run here.

Whole run
=========

``make signoff`` was run once on a clean clone of commit ``acbbf37`` (``build/flow2/clone``, run
signoff1 in *Runs*). It rebuilt the design from synthesis to the merged GDS in its own ``build/flow``
and started the whole sign-off run. The run was stopped during ``drc`` after 52 minutes, so it gave
no verdict and no ``report.json``. The lines below are from its log.

============= ==========================================================================================
Check         Result
============= ==========================================================================================
lock          not applicable in the clone, which has no locked copy beside it
design        pass
bench         open: ``test=late_config``, symbol beat 10 took 38 cycles against 33
coverage      open: not measured, the coverage runs stop at the failing ``late_config`` run
size          pass; the pending row was removed
placement     pass
mutants       open: not measured, the run without a mutant fails ``late_config``
structure     pass
grid          pass
antenna       pass
crossings     pass; the shift mode was not searched
equiv         pass, with ``scan_en`` held at 0 and the scan outputs not compared
macros        pass
parasitics    pass
electrical    pass
slack         open: setup -1.16 ns in func, capture and mbist, 1,218 of 27,540 endpoints; hold,
              recovery and removal met in every mode at both corners
corners       pass
gatesim       open: ``late_config`` fails on both netlists from every start; the other 18 items pass
power         pass; the pending row was removed
exceptions    pass
constrained   pass
clocks        pass
sdc           pass
ir            pass, worst static drop 13.2 mV on VDD and 13.5 mV on VSS, against 19.2 mV; the pending
              row was removed
routing       pass
lvs           fail: 2,185,316 shapes of the database missing from the GDS, 133,797 opens, 236 ports
              without a label; see below
rtl           open: ``design.json`` states a synchronous reset, but ``rst_n`` clears ``reset_ctrl``'s
              register asynchronously; the comparison itself passes
drc           stopped, see below
============= ==========================================================================================

The worst setup path::

  fail setup/func/slow_1p08V_125C: -1.1558 ns (at least 0), u_eq_core.u_sequencer.bist_mode_q$_DFF_PP0_/Q
       to u_eq_core.u_scalar.shared_addend[40]$_DFF_PP0_/D; 1218 of 27540 endpoints miss, by 383.3 ns in all

Capture recovery, at -1.09 ns on run1b, no longer fails. ``bist_mode_q`` is constant in ``func`` and
``capture``, but case analysis does not pass through the register (see *Placed timing of the full
RTL*, section Run3).

GDS merge
---------

The LVS failures came from the merged GDS. The merge script had set the DEF reader's layer map under
an option name that the reader does not have, and the reader had silently ignored it. The routed
shapes were therefore numbered by the order of the LEF layers (7/0, 9/0, 11/0 and so on) rather than
by the kit's layer map, and some fell on device layers::

  fail devices: 1 devices or device layers are drawn outside the netlist's cells: layer 14/0 over a
       cell at (118.09, 3.78)

The GDS also had 25 top cells, one for every library cell that the design does not place. With the
map applied and the unplaced cells pruned, the routed shapes lie on Metal1 (8/0) to TopMetal1
(126/0) with their pin labels, and the GDS has one top cell. The check was run again on that GDS
alone (``signoff run ... --only lvs``, 23 minutes), and every item of it passes.

DRC was running on the faulty GDS and was stopped, since its result would not describe the layout.
The kit's deck has not yet been run on a correct GDS.

The floorplan and scan check that ``make signoff`` runs after the command passed on signoff1's
routed database (placed utilization 51.1% without fill, eight chains of 1,640 or 1,641 flops, no
inversions). ``make handoff`` then wrote the hand-off views of signoff1 into its ``build/handoff``
in 50 s: the GDS with the corrected map, the LEF abstract, Liberty and SPEF for the slow and fast
corners, the routed netlist and the four mode SDCs. Its SPEF comes from the kit's maximum and minimum
RC rules, while sign-off scales the nominal rules by 1.12 and 0.88, so the two do not agree exactly.
The mode SDCs read sign-off's ``sdc.tcl`` for the mean clock arrival, which the receiving flow must
also have.

Whole run of the two-lane layout (signoff2)
===========================================

The layout of ``4c01666`` (two lanes) was rebuilt from a clean build folder and given to the command
whole, from a copy of the sources, so that the lock was not compared. It took 2 h 1 min, most of it
the kit's extra DRC rules on one core.

======================= ==============================================================================
Check                   Result
======================= ==============================================================================
size                    fail: 98,613 cells, buffers and ties aside (at most 96,000)
slack                   setup -0.66 ns in func, capture and mbist, 214 of 27,541 endpoints, the
                        sequencer's slot stage into the lane's operand bus behind a hold buffer
gatesim, rtl            pass, so their pending rows were stale
drc                     pass, 0 markers, with the kit's extra rules
lvs, ir, power, routing pass; IR 16.6 mV worst
mutants                 24 of 30 over all modules (open)
all others              pass
======================= ==============================================================================

Whole runs of the frozen one-lane RTL (signoff3 to signoff5)
============================================================

Signoff3 was ``make signoff SIGNOFF_FLAGS=--record`` on the layout of ``c245008`` (frozen RTL
``bfcf651``, run4m's flow without the antenna step). Its antenna check failed on one net::

  fail nets: 1 nets break an antenna rule: net29200 on Metal3 at
       u_eq_core.g_bank[4].u_bank.u_sram.u_macro/A_ADDR[2] (ratio 207.57, at most 200.00)

and the run was stopped once the repair stage had its antenna step (*Closing the one-lane layout*).
Its slack, electrical, equiv, crossings and grid checks had passed, and so had the clocks check except
for the clock slew below.

Signoff4 is the same command on the layout of ``8b07e1d`` (same RTL, antenna repair in the repair
stage). It took 25 minutes, with the kit's extra DRC rules left out, and its verdict is::

  SIGNOFF FAIL sahand_eq (not signed off): 27 passed; failed: clocks; open: mutants; not applicable:
  frozen, rebuilt, levels, faults, record

=================== ===================================================================================
Check               Result
=================== ===================================================================================
slack               pass in all four modes and three corners: setup +0.025 ns, hold +0.094 ns
electrical          pass
clocks              fail: clock slew 186.93 ps at the typical corner (at most 150) on 3 of 11,413
                    register clock pins, a lane leaf net with registers on both sides of row M
size                pass: 76,739 cells, buffers and ties aside (at most 96,000); 82,447 after synthesis
power               104.6 mW on test=virus (internal 75.8, switching 28.8), typical corner
ir                  pass: 8.75 mV on VDD, 9.17 mV on VSS (at most 19.2 mV, 1.6%)
drc                 pass: 0 markers, 590 rules; the extra rules left out
lvs, antenna        pass
gatesim, rtl, equiv pass
coverage            pass: 98.7% of lines, 97.4% of branches
mutants             open: 24 of 30 over all modules (at least 26), 17 of 20 in control logic
record              not compared: 16 figures written to ``runs/signoff.csv``
=================== ===================================================================================

``make signoff`` then ran the project's own checks on the final netlist and layout, all five passing
(``tests/netlist/README.rst``): the scan shift through all eight chains, the four-state reset, the
memory BIST with good models and with a stuck-at bit, utilization (55.4% placed, without fill), and
the IR report (12.02 mV on VDD and 12.49 mV on VSS at the virus power, no hot spot). The floorplan and
scan check passed on the routed database: eight chains of 1,426 or 1,427 flops, no inversions, a
centre gap of 400.5 um.

Signoff5 is the same command on the layout of ``eb312a1``, whose clock tree keeps its leaf clusters
within 120 um (*Closing the one-lane layout*). It took 27 minutes, and its verdict is::

  SIGNOFF OPEN sahand_eq (not signed off): 28 passed; open: mutants; not applicable: frozen,
  rebuilt, levels, faults, record

=================== ===================================================================================
Check               Result
=================== ===================================================================================
slack               pass in all four modes and three corners: setup +0.043 ns, hold +0.080 ns
clocks              pass, clock slew at every register clock pin within 150 ps
electrical, size    pass: 76,739 cells, buffers and ties aside; 82,447 after synthesis
power               103.8 mW on test=virus, typical corner
ir                  pass: 9.04 mV on VDD, 9.98 mV on VSS (at most 19.2 mV, 1.6%)
drc, lvs, antenna   pass; the kit's extra DRC rules left out
gatesim, rtl, equiv pass
coverage            pass: 98.7% of lines, 97.4% of branches
mutants             open: 24 of 30 over all modules (at least 26), 16 of 20 in control logic
record              not compared: 16 figures written to ``runs/signoff.csv``, which holds this run's
=================== ===================================================================================

The project's own checks then passed on the final netlist and layout, all five: the scan shift
through all eight chains, the four-state reset, the memory BIST with good models and with a stuck-at
bit, utilization (55.4% placed, without fill) and the IR report (12.01 mV on VDD and 12.42 mV on VSS
at 83.7 mW, no hot spot). The floorplan and scan check passed on the routed database: eight chains of
1,426 or 1,427 flops, no inversions, a centre gap of 400.5 um.

Whole run of the signed-off RTL (signoff6)
==========================================

Signoff6 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``2d74393``, the RTL after
the changes of *Closing the layout after the RTL changes* with the flow of its run m10. The flow rebuilt
every stage from synthesis to the merged GDS, and the sign-off command then took 28 minutes, with the
kit's extra DRC rules left out. Its verdict is::

  PASS  slack        78 of 78 items passed, 334 s
  PASS  corners      18 of 18 items passed, 336 s
  PASS  ir           2 of 2 items passed, 1036 s
  PASS  lvs          11 of 11 items passed, 1291 s
  PASS  drc          3 of 3 items passed, 1353 s
  PASS  mutants      2 of 2 items passed, 1446 s
  PASS  rtl          7 of 7 items passed, 1654 s
  SIGNOFF PASS sahand_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================== ===================================================================================
Check               Result
=================== ===================================================================================
slack               pass in all four modes and three corners: setup +0.026 ns, hold +0.097 ns
clocks              pass: clock slew 60.2 ps at worst (at most 150), port registers within 0.395 ns of
                    the mean arrival at the slow corner (at most 0.5)
electrical          pass: worst capacitance 286.1 fF (at most 300), worst fanout 8 (at most 8)
size                pass: 78,987 cells, buffers and ties aside (at most 96,000); 84,527 after synthesis
power               103.9 mW on test=virus (internal 76.6, switching 27.3), typical corner
ir                  pass: 6.67 mV on VDD, 7.08 mV on VSS (at most 19.2 mV, 1.6%)
drc, lvs, antenna   pass: 0 markers of 590 rules, 0 opens, 0 shorts; the extra DRC rules left out
equiv               pass: 11,558 of 11,558 registers proved equal to the synthesized netlist
rtl                 pass: 11,819 of 11,863 registers' next states proved equal to the RTL; 44 rest on
                    64 random runs of 20,000 cycles with no difference
coverage            pass: 98.9% of lines, 97.6% of branches
mutants             pass: 26 of 30 over all modules (at least 26), 16 of 20 in control logic (at least
                    70%)
goals               pass: 1,294 symbol cycles at one lane (at most 1,536), latency 32 cycles (at most 33)
record              not compared: 16 figures written to ``runs/signoff.csv``, which holds this run's
=================== ===================================================================================

The figures line of the log reads::

  figures: bench_symbol_cycles=1294 bench_lanes=1 bench_latency_cycles=32 synth_cells=84527
  ... power_mw=103.91 period_ns=6.944 setup_slack_ns=0.025573 hold_slack_ns=0.09704
  timed_endpoints=1.3269e+05 exceptions=13 excepted_endpoints=0 symbol_cycles_times_lanes=1294

The project's own checks then passed on the final netlist and layout, all five (``own checks: 5
passed, 0 failed``): the scan shift through all eight chains (2,954 shifts), the four-state reset, the
memory BIST with good models and with a stuck-at bit, utilization (55.3% placed, without fill) and the
IR report (8.13 mV on VDD and 7.83 mV on VSS at 83.3 mW, no hot spot). The floorplan and scan check
passed on the routed database. Its line is not copied into the sign-off log, which shows only the
command, and reads in ``build/flow/check_floorplan_routed.log``::

  outline 4354.56 x 1088.64 um, placed utilization 55.3%, centre gap 400.5 um, chains 1444 1445 1445
  1445 1444 1445 1445 1445, inversions 0 0 0 0 0 0 0 0
  floorplan check passed

Sign-off's notes name what it did not check: the inside of the SRAM macros in DRC and LVS, the kit's
extra DRC rules and density, glitch power, and the scan outputs in equivalence, which compares only with
``scan_en`` low. Shift mode was not searched for crossings.

Release runs
============

release1
--------

``signoff run signoff/sahand_eq.toml --release -j 8`` was run once, on the build that signoff6 judged
(the clean checkout of ``2d74393`` with the recorded ``runs/signoff.csv``), in 30 min 40 s. It applies
the release bars, under which nothing may be open, and ends::

  PASS  mutants      2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS sahand_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check of signoff6 passed again with the same figures, and ``record`` found all 18 recorded
figures within 2% of ``runs/signoff.csv``. Its report is ``report.json`` with ``"release": true``.
The two pending rows of the project's own (rescue on 16-QAM, start-up) are outside the command's
checks and stay open.

Whole run of the BIST drain fix (signoff7)
==========================================

Signoff7 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``9ecf2fd``: the RTL of
signoff6 with the memory BIST drain fix (``mbist_ctrl`` pulses ``drain_abort`` as it leaves the drain,
and the sequencer restarts once idle), the drain phase of the ``reset`` bench run, and the repair stage
with 0.5 ns of setup in hand. The flow rebuilt every stage from synthesis to the merged GDS, and the
sign-off command then took 28 minutes, with the kit's extra DRC rules left out. Its verdict is::

  PASS  slack        78 of 78 items passed, 552 s
  PASS  corners      18 of 18 items passed, 552 s
  PASS  power        3 of 3 items passed, 594 s
  PASS  drc          3 of 3 items passed, 1140 s
  PASS  lvs          11 of 11 items passed, 1151 s
  PASS  gatesim      24 of 24 items passed, 1156 s
  PASS  ir           2 of 2 items passed, 1239 s
  PASS  mutants      2 of 2 items passed, 1433 s
  PASS  rtl          7 of 7 items passed, 1680 s
  SIGNOFF PASS sahand_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================== ===================================================================================
Check               Result
=================== ===================================================================================
slack               pass in all four modes and three corners: setup +0.423 ns, hold +0.049 ns
clocks              pass: clock slew 63.5 ps at worst (at most 150), port registers within 0.260 ns of
                    the mean arrival at the slow corner (at most 0.5)
electrical          pass: worst capacitance 289 fF (at most 300), worst fanout 8 (at most 8)
size                pass: 78,388 cells, buffers and ties aside (at most 96,000); 84,424 after synthesis
power               104.3 mW on test=virus (internal 76.0, switching 28.2), typical corner
ir                  pass: 7.53 mV on VDD, 7.45 mV on VSS (at most 19.2 mV, 1.6%)
drc, lvs, antenna   pass: 0 markers of 590 rules, 0 opens, 0 shorts; the extra DRC rules left out
equiv               pass: 11,558 of 11,558 registers proved equal to the synthesized netlist
rtl                 pass: 11,819 of 11,863 registers' next states proved equal to the RTL; 44 rest on
                    64 random runs of 20,000 cycles with no difference
bench, gatesim      pass: twelve runs on the RTL, and on the synthesized and final netlists from four
                    starts each; the ``reset`` run includes the drain stop
coverage            pass: 98.9% of lines, 97.7% of branches
mutants             pass: 26 of 30 over all modules (at least 26), 16 of 20 in control logic (at least
                    70%)
goals               pass: 1,294 symbol cycles at one lane (at most 1,536), latency 32 cycles (at most 33)
record              not compared: 16 figures written to ``runs/signoff.csv`` of the checkout
=================== ===================================================================================

Setup and hold by corner, the worst over the four modes:

======== ========== ========== ========== ==========
Corner   Setup      Hold       Setup      Hold
         signoff7   signoff7   signoff6   signoff6
======== ========== ========== ========== ==========
slow     +0.423 ns  +0.210 ns  +0.026 ns  +0.280 ns
typical  +1.742 ns  +0.122 ns  +1.477 ns  +0.186 ns
fast     +2.239 ns  +0.049 ns  +2.079 ns  +0.097 ns
======== ========== ========== ========== ==========

Setup gained 0.40 ns at the slow corner with the repair stage's larger margin, and hold lost 0.05 to
0.07 ns at every corner. The figures line of the log reads::

  figures: bench_symbol_cycles=1294 bench_lanes=1 bench_latency_cycles=32 synth_cells=84424
  ... power_mw=104.28 period_ns=6.944 setup_slack_ns=0.42285 hold_slack_ns=0.049005
  timed_endpoints=1.3269e+05 exceptions=13 excepted_endpoints=0 symbol_cycles_times_lanes=1294

The project's own checks then passed on the final netlist and layout, all five (``own checks: 5
passed, 0 failed``): the scan shift through all eight chains (2,954 shifts), the four-state reset,
the memory BIST with good models and with a stuck-at bit, utilization (56.8% placed, without fill,
against the planned 52%) and the IR report (8.26 mV on VDD and 8.26 mV on VSS at 83.2 mW, no hot
spot)::

  SCAN PASS 8 chains, 2954 shifts
  RESET PASS 2 edges in reset, 1000 after, 0 errors, 0 edges with an unknown control output
  MBIST PASS mbist_done after edge 4614 (expected 4614), mbist_fail 0 (expected 0), 0 errors
  MBIST PASS mbist_done after edge 4614 (expected 4614), mbist_fail 1 (expected 1), 0 errors

The netlist reset run of the own checks keeps ``mbist_en`` low, and their memory BIST runs hold it
high until ``mbist_done``, so the stop in the drain is checked on the netlists only by sign-off's
``gatesim``. The floorplan and scan check passed
on the routed database (``build/flow/check_floorplan_routed.log``)::

  outline 4354.56 x 1088.64 um, placed utilization 56.8%, centre gap 400.5 um, chains 1444 1445 1445
  1445 1444 1445 1445 1445, inversions 0 0 0 0 0 0 0 0
  floorplan check passed

Sign-off's notes name what it did not check, as in signoff6: the inside of the SRAM macros in DRC and
LVS, the kit's extra DRC rules and density, glitch power, and the scan outputs in equivalence, which
compares only with ``scan_en`` low. Shift mode was not searched for crossings. A release run on
signoff7's build is not part of this record.

Release run (release2)
----------------------

The same command was run once on the build that signoff7 judged (the clean checkout of ``9ecf2fd``
with the recorded ``runs/signoff.csv``), in 29 min 55 s. It ends::

  PASS  rtl          7 of 7 items passed, 1784 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS sahand_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check of signoff7 passed again under the release bars, and ``record`` found all 18 recorded
figures within 2% of ``runs/signoff.csv``. Release 1.0 is ``9ecf2fd``.

Whole run of release 1.1 (signoff8)
===================================

Signoff8 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``e19e8fd``: release 1.0's
design with 160 clock gates (*Power by register group and clock gating*), the flow's timer correlated
with sign-off's and the repair stage's margins of 0.05 ns (setup) and 0.065 ns (hold) (*The flow's timer
correlated with sign-off*), the power goal of release 1.1 and the mutants row in ``signoff/pending``. The
flow rebuilt every stage and the sign-off command took 30 minutes, with the kit's extra DRC rules left
out (they were run on the same GDS by the second configuration, below). The whole ``make signoff`` took
35 min 31 s. Its verdict is::

  PASS  power        3 of 3 items passed, 669 s
  PASS  ir           2 of 2 items passed, 967 s
  PASS  gatesim      24 of 24 items passed, 1009 s
  PASS  lvs          11 of 11 items passed, 1409 s
  PASS  drc          3 of 3 items passed, 1413 s
  OPEN  mutants      1 of 2 items passed, 1577 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 2 set aside)
  PASS  rtl          7 of 7 items passed, 1775 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN sahand_eq (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt,
  levels, faults, record

=================== ===================================================================================
Check               Result
=================== ===================================================================================
slack               pass in all four modes and three corners: setup +0.294 ns, hold +0.072 ns; the
                    setup and hold checks at the 160 clock gates' enables are met by +0.582 ns and
                    +0.272 ns at worst
clocks              pass: clock slew 59.1 ps at worst (at most 150), port registers within 0.116 ns of
                    the mean arrival at the slow corner (at most 0.5)
electrical          pass: worst slew 2.322 ns (at most 2.507), worst fanout 8 (at most 8)
size                pass: 71,581 cells, buffers and ties aside (at most 96,000); 77,094 after synthesis
power               55.1 mW on test=virus (internal 36.7, switching 18.4), typical corner; goal at most
                    88.6 mW
ir                  pass: 4.99 mV on VDD, 5.16 mV on VSS (at most 19.2 mV, 1.6%)
drc, lvs, antenna   pass: 0 markers of 590 rules, 0 opens, 0 shorts; the extra DRC rules left out here
equiv               pass: 11,564 of 11,564 registers proved equal to the synthesized netlist
rtl                 pass: 11,485 of 11,533 registers' next states proved equal to the RTL; 48 rest on
                    64 random runs of 20,000 cycles with no difference
bench, gatesim      pass: twelve runs on the RTL, and on the synthesized and final netlists from four
                    starts each
coverage            pass: 98.9% of lines, 97.7% of branches
mutants             open: 23 of 30 over all modules (at least 26), 16 of 20 in control logic (at least
                    70%); the survivors and their reasons are in ``tests/bench/README.rst``, Mutants
goals               pass: 1,294 symbol cycles at one lane, latency 32 cycles, die area, power 55.1 mW
record              not compared: 16 figures written to ``runs/signoff.csv`` of the checkout
=================== ===================================================================================

Setup and hold by corner, the worst over the four modes:

======== ========== ========== ========== ==========
Corner   Setup      Hold       Setup      Hold
         signoff8   signoff8   signoff7   signoff7
======== ========== ========== ========== ==========
slow     +0.294 ns  +0.156 ns  +0.423 ns  +0.210 ns
typical  +1.981 ns  +0.131 ns  +1.742 ns  +0.122 ns
fast     +2.502 ns  +0.072 ns  +2.239 ns  +0.049 ns
======== ========== ========== ========== ==========

The repair stage of signoff8 aimed at 0.05 ns of setup where signoff7's aimed at 0.5 ns; setup still
came out at +0.294 ns, and fast hold gained 0.023 ns with the hold margin of 0.065 ns. The project's own
checks passed on the final netlist and layout, all five: the scan shift through all eight chains (1,445
and 1,446 flops), the four-state reset, the memory BIST with good models and with a stuck-at bit,
utilization (54.5% without fill) and the IR report (7.61 mV on VDD and 7.70 mV on VSS at 58.3 mW, no hot
spot). The floorplan and scan check passed on the routed database::

  outline 4354.56 x 1088.64 um, placed utilization 54.5%, centre gap 400.5 um, chains 1445 1446 1445
  1446 1445 1446 1445 1446, inversions 0 0 0 0 0 0 0 0
  floorplan check passed

run11a, ``make signoff`` in place at the same RTL, flow and constraints (``b649ac8``), gave the same
final DEF, byte for byte, and the same figures; its ``record`` failed, because the figures of release
1.0 stood in ``runs/signoff.csv`` then.

Release run of release 1.1 (release3)
======================================

``signoff run signoff/sahand_eq.toml --release -j 8 -D flow_dir=build/flow`` was run once on the build
that signoff8 judged, in its clean checkout, into a folder of its own, in 27 minutes. A minute after it
started, that checkout was brought forward to ``ed5c349`` (documents, the wording of the mutants row and
one fault case of the own checks; the RTL, constraints, flow and sign-off configuration unchanged)::

  FAIL  mutants      1 of 2 items passed, 1507 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 2 set aside)
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL sahand_eq (not signed off): 29 passed; failed: mutants; not applicable: frozen,
  rebuilt, levels, faults

Under the release bars every check of signoff8 passed again, ``record`` found all 18 recorded figures
within 2% of ``runs/signoff.csv``, and the mutation check failed as in signoff8: a release allows no open
item, so the pending row does not carry it. The draw and its survivors are those of signoff8. Release
1.1 is therefore released with the mutation check failing, as its pending row states; release 1.0
remains the signed-off release.

Whole runs of release 1.2 (signing12 and signing13)
====================================================

Signing12 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``b2bc8ec``, the first
with both configurations. The flow rebuilt release 1.1's database, bit for bit the one of signoff8
(``final.def`` sha256 ``045c9765``), and then the ECO (*Training mode as an ECO on release 1.1*).
Release 1.1's configuration gave the verdict of signoff8 with every recorded figure unchanged, and
the own checks passed 5 of 5 on its layout::

  OPEN  mutants      1 of 2 items passed
          fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 2 set aside)
  SIGNOFF OPEN sahand_eq (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt,
  levels, faults, record

The ECO's configuration failed ``structure``, ``parasitics``, ``frozen``, ``power`` and ``ir`` on
faults of the ECO stage, which the run record gives with their fixes; its other checks passed, DRC
and LVS among them. It was stopped before its mutation check. Signing13 is the ECO's part of ``make
signoff`` (its configuration with ``--record``, the own checks on the ECO's netlist and layout, and the
IR table) from a clean checkout of ``e33476b``, whose build was given signing12's release 1.1 database:
the stamps matched, so ``make`` rebuilt only the ECO stage. It took 36 min 38 s::

  PASS  frozen       5 of 5 items passed, 544 s
  PASS  equiv        6 of 6 items passed, 326 s
  PASS  power        3 of 3 items passed, 1128 s
  PASS  ir           2 of 2 items passed, 1408 s
  PASS  lvs          11 of 11 items passed, 1350 s
  PASS  drc          3 of 3 items passed, 1426 s
  OPEN  mutants      1 of 2 items passed, 1695 s
          fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 2 set aside)
  PASS  rtl          7 of 7 items passed, 1823 s
  OPEN  goals        5 of 6 items passed
          fail cells_added: 1099 (at most 1000)
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN sahand_eq_eco (not signed off): 28 passed; open: mutants, goals; not applicable:
  rebuilt, levels, faults, record

=================== ===================================================================================
Check               Result (signing13)
=================== ===================================================================================
frozen              pass: ports, pins, pin order, outline and placement unchanged from release 1.1's
                    final DEF; 1,099 cells added, 0 removed, 0 resized, 0 moved, 3,051 nets rerouted
equiv, rtl          pass: 11,614 of 11,614 registers against the patched RTL's synthesis; against the
                    patched RTL 11,535 of 11,582 proved and the rest on 64 random runs
slack               pass in all four modes and three corners: setup +0.131 ns (slow), +1.620 ns
                    (typical), +2.199 ns (fast); hold +0.072 ns
clocks              pass: clock slew 59.1 ps; port registers within 0.360 ns of the mean arrival at the
                    slow corner (at most 0.5), the worst the training unit's last flop of chain 1, which
                    drives ``scan_out[1]``
electrical          pass: worst capacitance 285.5 fF (at most 300), worst slew 2.323 ns, fanout 8
size                pass: 72,242 cells, buffers and ties aside; 77,453 after synthesis
power               55.4 mW on test=virus (internal 36.8, switching 18.6); goal at most 88.6 mW
ir                  pass: 5.00 mV on VDD, 5.18 mV on VSS (at most 19.2 mV)
coverage            98.9% of lines, 97.8% of branches
own checks          scan shift (8 chains, 2,988 shifts), four-state reset, memory BIST with and without a
                    stuck bit, utilization 54.9%, IR 7.63 / 7.72 mV at 58.5 mW with no hot spot: 5 of 5
=================== ===================================================================================

Release runs of release 1.2 (release4 and release5)
---------------------------------------------------

``signoff run --release`` was run once on each configuration of signing13's build, in its clean
checkout, each into a folder of its own and one after the other, the hand-off and CI beside them:

========== ================================ ======== =============================================================
Run        Configuration                    Time     Result
========== ================================ ======== =============================================================
release4   ``signoff/sahand_eq.toml``       27 min   ``SIGNOFF FAIL``: 29 passed; failed: mutants (24 of 30);
           (release 1.1's database)                  ``record`` 18 of 18 figures within 2%
release5   ``signoff/sahand_eq_eco.toml``   31 min   ``SIGNOFF FAIL``: 29 passed; failed: mutants (24 of 30) and
           (the ECO's database)                      goals (``cells_added`` 1,099, at most 1,000); ``record`` 18 of
                                                     18 figures within 2%
========== ================================ ======== =============================================================

Under the release bars every check of signing12 and signing13 passed again, and only the items of
``signoff/pending`` failed, since a release allows no open item.

Release 1.3 (signing14 and signing15)
=====================================

Release 1.3 has one configuration again, ``signoff/sahand_eq.toml``, on the layout that the flow builds
from the merged RTL. signing14 ran ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
``21587ce`` and failed ``clocks`` only: with ``scan_en`` timed in capture every register is a port
register, and 175 lay more than 0.5 ns after the mean arrival (*Layout of release 1.3*). signing15 ran
the same from a clean checkout of ``d3b2fc3``, whose clock tree is held to 0.35 ns of skew, with
signing14's build up to detailed placement (the stamps matched). Its sign-off run took 34 min::

  PASS  slack        78 of 78 items passed, 743 s
  PASS  clocks       20 of 20 items passed, 1370 s
  PASS  exceptions   3 of 3 items passed, 1369 s
  PASS  ir           2 of 2 items passed, 1517 s
  PASS  lvs          11 of 11 items passed, 1271 s
  PASS  drc          3 of 3 items passed, 1444 s
  OPEN  mutants      1 of 2 items passed, 1932 s
  PASS  rtl          7 of 7 items passed, 2045 s
  SIGNOFF OPEN sahand_eq (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt,
  levels, faults, record

=================== ===================================================================================
Check               Result (signing15)
=================== ===================================================================================
slack               pass in all four modes and three corners: setup +0.092 ns (capture, slow, ``scan_en``
                    to a scan enable), +0.248 ns in func and mbist (slow); hold +0.082 ns (fast)
clocks              pass: clock slew 68.5 ps; in capture every one of the 11,614 registers within
                    0.397 ns of the mean arrival at the slow corner (at most 0.5), in func and mbist the
                    245 port registers within 0.297 ns
exceptions          pass: 9 case analyses, each with its reason, none without a path
equiv, rtl          pass: 11,614 of 11,614 registers against the synthesized netlist; against the RTL
                    11,536 of 11,582 proved and the rest on random runs
electrical          pass: no pin over its slew, capacitance or fanout limit
size                pass: 72,055 cells, buffers and ties aside; 77,589 after synthesis
power               57.0 mW on test=virus (internal 37.2, switching 19.8; clock network 12.0); goal at
                    most 88.6 mW
ir                  pass: 4.91 mV on VDD, 5.07 mV on VSS (at most 19.2 mV)
coverage            98.9% of lines, 97.8% of branches
mutants             open: 24 of 30 (bar 26), 16 of 20 in control logic (bar 14)
own checks          scan shift (8 chains, 2,968 shifts), four-state reset, memory BIST with and without a
                    stuck bit, utilization 55.2%, IR 6.81 / 6.70 mV at 60.1 mW with no hot spot: 5 of 5
=================== ===================================================================================

``signoff run --release`` was run once on signing15's build, in its clean checkout, into a folder of
its own (release6, 34 min): ``SIGNOFF FAIL`` on the mutation check only (24 of 30), 29 checks passed and
``record`` 18 of 18 figures within 2%, since a release allows no open item.

signing16 ran ``make signoff`` without ``--record`` from a clean checkout of ``050c7f4``, whose later
commits change documents, tests and the CI steps only, into an empty build folder. It rebuilt the
layout from the RTL in 28 min with sign-off, gave the same final DEF as signing15 (sha256
``488e27a8253a7bf7...``) and the same figures, and ended in ``SIGNOFF OPEN``: 29 passed, ``record``
18 of 18 among them, mutants open at 24 of 30. The own checks passed 5 of 5 with the same IR report.

The kit's extra DRC rules
=========================

``signoff/sahand_eq_drc.toml`` runs sign-off's DRC with the kit's extra rules on the GDS and DEF of the
main configuration's build. It was run on the GDS of release 1.0 (fulldrc10, signoff7's build), on
that of release 1.1 (fulldrc11, signoff8's build) and on that of release 1.3 (fulldrc15, signing15's
build, beside the hand-off, the release run and CI):

========== ============ ========== ============================================================
Run        Layout       Time       Result
========== ============ ========== ============================================================
fulldrc10  signoff7     4,090 s    ``PASS  drc  3 of 3 items passed``; 862 rules, no marker
fulldrc11  signoff8     4,706 s    ``PASS  drc  3 of 3 items passed``; 862 rules, no marker
fulldrc15  signing15    5,380 s    ``PASS  drc  3 of 3 items passed``; 862 rules, no marker
========== ============ ========== ============================================================

The main configuration runs 590 of the kit's rules; the extra rules bring them to 862. All three runs checked
the macros as black boxes, the kit's own, and not the density rules, and all matched the GDS to the
database (no shape missing, no cell different). fulldrc11 ran beside the release run and the hand-off,
which is why it took longer.

Density and the stricter antenna deck
=====================================

Both were run once on signing15's GDS, after the release had landed. The kit's density rules ran in
sign-off's DRC from a scratch configuration, not committed, with the files and macros of the main one
and ``density = true``, so with the extra rules too (run density16, ``--only drc -j 4``, 3,854 s), and
before that alone from the kit's own script (density15, 616 s). density16 ends in ``SIGNOFF FAIL`` on
``drc``, 3 of 16 items passed (the GDS against the database and the deck), 72 markers, every one from
the density rules. Both runs give the same 13 rules, each a minimum density, and no maximum broken:

=========== ========= ========== ==================================================================
Layer       Density   Minimum    Rules broken
=========== ========= ========== ==================================================================
Activ       34.2%     35%        AFil.g
Metal1      27.1%     35%        M1.j, and M1Fil.h in 4 windows of 800 um
Metal2      13.7%     35%        M2.j, M2Fil.h in 20 windows
Metal3      19.6%     35%        M3.j, M3Fil.h in 12 windows
Metal4      16.1%     35%        M4.j, M4Fil.h in 20 windows
Metal5      22.6%     35%        M5.j, M5Fil.h in 8 windows
TopMetal1   10.7%     25%        TM1.c
TopMetal2   0%        25%        TM2.c
=========== ========= ========== ==================================================================

GatPoly (23.3%, at least 15%) and the other density rules pass. The block carries no fill, and
TopMetal2 is the chip's, so the rules cannot be met inside the block alone. The chip's fill has to
cover the block's area, which has no fill blockage. The figures are for the block without the chip's
fill and say nothing of the filled chip.

The stricter copy of the kit's antenna deck, which counts a diode or driver only where it joins the
gate through the metals up to the one being judged, was made from the kit's deck at run time by the substitutions
that ``signoff help closing`` gives, and run by KLayout in batch mode on the same GDS (antenna15,
23 min). It reported no marker in any of its 31 rule categories. It was not run on a layout with a
known antenna fault, so it was not seen to fail.
