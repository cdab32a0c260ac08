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
