=============================
Placed timing of the full RTL
=============================

Run1's placed database (``build/run1/8_detail_place``, sources as in *First synthesis of the full
RTL*, two lanes) was timed in each sign-off mode with that mode's constraints, at the slow corner
for setup and at both corners for hold. The scan flops, the five clock gates, the 5% derates and the
uncertainties are in. Clocks are ideal, since the flow has no clock tree step yet, and parasitics are
estimated from placement. The placement step had already run setup repair with ideal clocks.

Slack by mode
=============

======== ======== ========== ========= ========= =========================================
Mode     WNS (ns) TNS (ns)   Hold (ns) Hold TNS  Failing setup endpoints
======== ======== ========== ========= ========= =========================================
func     -1.57    -998.79    -0.72     -259.44   2,252
shift    31.49    0.00       -0.72     -259.44   none (40 ns period)
capture  -1.57    -6534.54   -0.72     -259.44   12,468, mostly recovery from ``rst_n``
mbist    -1.57    -998.79    -0.72     -259.44   2,252
flow     -1.57    -7200.02   -0.72     not run   the flow's own set, with the test pins free
======== ======== ========== ========= ========= =========================================

Setup paths that the RTL must shorten
=====================================

The worst paths in ``func`` mode, grouped by start and end register (indices dropped)::

  -1.57  21  u_eq_core.u_scalar.rescue -> u_eq_core.u_scalar.u_recip.mantissa_q[][]
  -1.48 132  u_eq_core.u_scalar.combine_row_1[] -> u_eq_core.u_scalar.combine_sum_2[]
  -1.43   2  u_eq_core.u_sequencer.u_scalar_queue.read_pointer[] -> u_eq_core.u_scalar.u_recip.mantissa_q[][]
  -1.36  48  u_eq_core.u_scalar.rescue -> u_eq_core.u_scalar.operand_b[]
  -1.35  25  u_eq_core.u_sequencer.u_scalar_queue.read_pointer[] -> u_eq_core.u_scalar.operand_a[]
  -1.33   4  g_branch[].u_buffer.u_sram.u_macro -> u_mbist_ctrl.mismatch[]
  -1.26   8  u_eq_core.g_bank[].u_bank.u_sram.u_macro -> u_mbist_ctrl.mismatch[]
  -0.87  73  g_branch[].u_buffer.u_sram.u_macro -> u_align_reader.first_samples[]
  -0.77 112  u_eq_core.g_bank[].u_bank.u_sram.u_macro -> u_eq_core.g_bank[].u_bank.read_data[]
  -0.72 1484 u_eq_core.u_scalar.control_2[] -> u_eq_core.u_scalar.scalar[]
  -0.63   3  u_mbist_ctrl.bist_mode -> u_eq_core.g_bank[].u_bank.select_q
  -0.48   2  u_eq_core.g_lane[].u_lane.g_slot[].u_ir.sum[] -> ...u_ir.product[]
  -0.47 127  u_mbist_ctrl.bist_mode -> u_eq_core.g_bank[].u_bank.write_data_q[]
  -0.44  56  u_eq_core.u_scalar.operand_b[] -> u_eq_core.u_scalar.g_product[].u_multiplier.sum[]

The columns are the worst slack in ns, the number of failing endpoints and the path.

=================================== ==========================================================
Path                                Cause and fix
=================================== ==========================================================
scalar unit operand and reciprocal  The rescue flag and the scalar queue's read pointer select
inputs                              the operands of the multipliers and of the reciprocal in the
                                    same cycle that they are decoded. The select needs its own
                                    register stage, or the decoded selects must be registered.
combine path                        ``combine_row_1`` to ``combine_sum_2`` is a full-width add and
                                    round in one cycle.
memory BIST compare                 ``mbist_ctrl`` compares the macros' read data straight from
                                    the macro pins. With a clock-to-output of 5.3 ns at the slow
                                    corner, the compare must follow a register at the macro.
alignment and bank read data        The macro-to-register paths miss by up to 0.87 ns with ideal
                                    clocks. The plan clocks the macros about 0.8 ns ahead of the
                                    registers, which the flow has not built yet;
                                    ``first_samples`` is also not a register at the macro edge.
scalar register writes              ``control_2`` fans out to the write enables of 1,484 scalar
                                    register bits across the scalar unit.
bank selection in BIST              ``bist_mode`` reaches the bank registers through the BIST
                                    multiplexers late.
=================================== ==========================================================

Recovery in scan capture
========================

In ``capture`` the reset pins follow ``rst_n`` directly, with the west-edge budget of 3.5 ns. The
placed netlist drives 14,789 reset pins through a buffer tree that ``repair_design`` built for slew
and fanout only, and recovery fails by up to 1.20 ns::

  -1.20 432  rst_n -> u_eq_core.u_sequencer.u_slot1_queue.word[][]
  -1.20 160  rst_n -> u_eq_core.g_lane[].u_lane.g_slot[].u_rr.carry[]
  -1.13 188  rst_n -> u_eq_core.g_lane[].u_bus.opb[]

In ``func`` and ``mbist`` the same pins are driven from ``u_reset_ctrl.rst_n_q`` with a whole cycle,
and recovery passes with 2.26 ns to spare.

In scan capture the tester holds ``rst_n`` inactive, so these paths never switch in that mode, and
the reset's own recovery and removal are timed in ``func`` and ``mbist`` through the registered reset.
The capture constraints therefore hold ``rst_n`` at 1 by case analysis, with that reason beside it.
Run2's placed database was timed in capture before and after, with ``flow/mode_timing.tcl`` (slow
corner, ideal clocks, placement parasitics):

============================= ============= ============
Capture, run2 placed          Before        After
============================= ============= ============
Failing recovery endpoints    8,360         0
Worst setup or recovery (ns)  -1.82         -1.82
Setup TNS (ns)                -4550.45      -910.45
Failing setup endpoints       2,289         2,289
============================= ============= ============

The worst path is the same register path before and after, so WNS does not move. The sign-off
early check on run2's placed DEF (``build/flow2/early_capture``) passes its exceptions and
constrained groups with the new line::

  PASS  exceptions   3 of 3 items passed
  PASS  constrained  33 of 33 items passed
  held: 0 resets or [[inserted]] enables keep one value in every mode

Hold at the macro inputs
========================

Every hold miss is at a macro input, as the design review expected for the macros' large input hold
times at the slow corner::

  -0.72 121  u_mbist_ctrl.bank_write_data[] -> ...u_sram.u_macro/A_BIST_DIN[]
  -0.68 336  u_eq_core.g_bank[].u_bank.write_data_q[] -> ...u_sram.u_macro/A_DIN[]
  -0.67 123  g_branch[].u_buffer.write_data_q[] -> ...u_sram.u_macro/A_DIN[]
  -0.43  25  g_branch[].u_buffer.read_address_q[] -> ...u_sram.u_macro/B_ADDR[]

The plan meets these with the early macro clock branch, so they are left to the clock tree step and
are not repaired with delay cells here.

Later commit
============

Run2 is the CI flow on a clean clone of commit ``7d91d3e``, whose RTL synthesizes to 103,857 cells
with 12,455 registers. Its placed slack in the flow's own constraint set is -0.91 ns (TNS -740.29 ns).
The scalar unit's paths are gone from the worst list, and the macro read paths now lead::

  -0.91   6  g_branch[].u_buffer.u_sram.u_macro/B_DOUT[] -> u_mbist_ctrl.buffer_mismatch[]
  -0.81  23  u_eq_core.g_bank[].u_bank.u_sram.u_macro/A_DOUT[] -> u_mbist_ctrl.bank_mismatch[]
  -0.65  11  g_branch[].u_buffer.u_sram.u_macro/B_DOUT[] -> u_align_reader.first_samples[]
  -0.57   3  test_mode -> g_branch[].u_buffer.read_address_q[]

The memory BIST still compares the macros' read data without a register after the macro.

Run3: placed and clock-tree timing by mode
==========================================

Run3 is the flow on a clean clone of commit ``28f3db9`` (103,440 cells, 13,122 registers after
synthesis), built by ``make cts mode-timing`` into ``build/run3``. ``flow/mode_timing.tcl`` timed the
placed and the clock-tree databases in each sign-off mode with that mode's constraints, setup at the
slow corner and hold at both, on placement parasitics. Clocks are ideal on the placed database and
propagated on the clock-tree database, where the port budgets count from the tree's mean arrival.

========== ======== ======== ========= ======= ========== ========== ======== ==========
Database   Mode     WNS (ns) TNS (ns)  Failing Hold slow  Hold fast  Failing  Recovery
                                       setup   (ns)       (ns)       hold     failing
========== ======== ======== ========= ======= ========== ========== ======== ==========
placed     func     -0.59    -27.27    175     -0.71      -0.29      607      0
placed     shift    32.47    0.00      0       -0.71      -0.29      607      0
placed     capture  -0.59    -27.27    175     -0.71      -0.29      607      0
placed     mbist    -0.59    -27.27    175     -0.71      -0.29      607      0
clock tree func     -0.79    -75.30    252     0.14       0.065      0        0
clock tree shift    32.27    0.00      0       0.14       0.065      0        0
clock tree capture  -0.79    -75.30    252     0.14       0.065      0        0
clock tree mbist    -0.79    -75.30    252     0.14       0.065      0        0
========== ======== ======== ========= ======= ========== ========== ======== ==========

Failing hold counts the endpoints at the fast corner on the placed database (601 at the slow
corner). Capture recovery, which failed on run1 and run2, is gone with ``rst_n`` held inactive in
that mode. The flow's own constraint set, with the test pins free, gives -0.79 ns and a TNS of
-1442.32 ns on the clock-tree database, because it also times the test paths at 6.944 ns.

The worst setup paths on the clock-tree database in ``func``, among the 30 worst, grouped by start
and end register (indices dropped)::

  -0.79   8  u_eq_core.u_scalar.u_recip.u_multiplier.sum[] -> u_eq_core.u_scalar.u_recip.y[]
  -0.62   1  u_eq_core.u_scalar.operand_b[] -> u_eq_core.u_scalar.partial_carry[]
  -0.58   2  u_eq_core.u_scalar.operand_b[] -> u_eq_core.u_scalar.partial_sum[]
  -0.56  12  u_eq_core.u_sequencer.scalar_issue -> u_eq_core.u_scalar.u_recip.mantissa_q[][]
  -0.54   4  u_eq_core.u_scalar.combine_valid_1 -> u_eq_core.u_scalar.operand_b[]
  -0.53   3  u_eq_core.u_scalar.combine_valid_1 -> u_eq_core.u_scalar.combine_addend_1[]

All of them lie in the scalar unit and its reciprocal: the multiplier's carry-save output into the
Newton step's ``y`` register, the operand registers into the partial products, and the issue flag
into the reciprocal's mantissa select. On the placed database the same groups lead at -0.59 ns. The
macro read paths, which led on run2, no longer appear among the 30 worst now that read data is
registered at the macro.

Hold on the placed database fails only at the state banks' data inputs (worst -0.71 ns,
``write_data_q`` to ``A_DIN``), as expected before the early macro branch exists. With the clock
tree and its hold repair, the worst hold is 0.14 ns at the slow corner on those same inputs and
0.065 ns at the fast corner from the north data ports into the ingress input registers.

``func``, ``capture`` and ``mbist`` give the same figures to the last digit. Their case analysis
reaches only the logic between the mode pins and the first register that samples them (for example
``u_eq_core.u_sequencer.bist_mode_q``), so all three time the same register-to-register paths.
A path that starts at such a register is therefore timed in every mode, even where the mode holds it
constant. The sign-off run of ``acbbf37`` reports its worst setup path from ``bist_mode_q`` into the
scalar unit in all three modes.

Not checked
===========

Run1's figures have no clock tree, so skew, latency and the early macro branch are not in them, and
the hold misses of its ``shift`` mode are the same 700 macro-input endpoints as in the other modes.
Neither run1 nor run3 is routed here, so every parasitic is a placement estimate, and run3's
clock-tree database is timed before the repair on global routes. Routed timing is sign-off's, in
*Sign-off checks on the routed layout*.
