======================================
Training mode as an ECO on release 1.1
======================================

This is the record of release 1.2, built from ``0967aef``. Release 1.3 merged the patches into the
RTL and builds its layout by the whole flow, so the ECO stage, ``eco/`` and the ECO's sign-off
configuration are no longer in the repository, and the commands below are those of ``0967aef``.

``make eco-training`` adds release 1.2's training mode to release 1.1's routed database
(``build/flow/12_eco``) and writes ``build/eco/flow``: ``final.def``, ``final.gds``, the routed netlist
``13_training.v``, the parasitics of each corner, the timing reports and the stitch log
``13_training_scan.log``. The figures below come from run eco12a, the stage as committed in ``0382366`` with the
RTL patch of ``3ff5f41``, and from the sign-off runs ``before`` (release 1.1's final
DEF) and ``eco2`` (the ECO's), both ``signoff run signoff/sahand_eq.toml --only slack,electrical``.

From the patched RTL's synthesis, ``make eco-training`` took 3 min 14 s with four threads: the
register comparison, the unit's synthesis, the patch, the layout stage and the GDS. Two builds from
the same inputs wrote the same ``final.def`` (sha256 ``a783a6c5``).

How the stage works
===================

The register comparison (``make eco-compare``) pairs the registers of release 1.1's synthesis with
those of the patched RTL's and lists every compare point that differs. It found the 53 registers and
clock gates of ``train_ctrl``, 30 ``feedback_q`` bits, the 32 x 48 scalar words, 30 ``status_beat``
bits and ``symbol_beat[58]``, and proved every other point equal. ``symbol_beat[58]`` was not removed
by synthesis, because the registers are kept: it stands in release 1.1 with a constant input, and
``out_tdata[58]`` and ``waiting_beat[58]`` already read it, so the output formatter needs no edit.

``eco/insertions.txt`` says what goes in front of each changed register, and the stage fails when a
changed register has no entry or an entry no changed register:

========================== ========================================================== ========
Registers                  Insertion                                                  Cells
========================== ========================================================== ========
``symbol_beat[58]``        the input takes ``training`` in place of its constant      0
``status_beat[30:0]``      OR of the old input and the unit's ``status_value``        30
                           (bit 15 unchanged)
``feedback_q``             2:1 select by ``training``; the unit's level decode is     30 + 47
                           copied beside the registers, 1.4 mm east of the unit
``g_scalar[*].word``       2:1 select on the one net a bit that carries the slicer    48 + 13
                           error ANDed with ``second_from_slice``, ahead of the        + 1
                           buffers to the 32 words; the select is ``training AND
                           second_from_slice``, and 13 inverted nets take the error
                           through an inverter
========================== ========================================================== ========

The net of each error bit is found by query: the deepest net that all 32 words of the bit share,
that no other bit shares, and that ``second_from_slice`` low holds constant (a one marks an inverted
copy). It found 48 nets, 13 of them inverted.

The unit's cells come from the patched RTL synthesized with ``train_ctrl`` kept as a module (built
in place for a period of 4.5 ns); its registers take the names of the full synthesis. Each unit input
is found on release 1.1's netlist: a register output by name, other nets by their value over 256
random states of the shared registers, and the action apply strobe, which no random state sets, by a
solver's proof (z3) among the start nets of the same sources. No cone of existing logic had to be copied.

Placement is incremental global placement of the new cells with every start cell locked, then
legalization; the gates in front of changed registers stay at the old nets. Each of the three new
clock gates takes a tree net with fanout and capacitance to spare whose arrival, with the gate's
latency measured on the placed cells, comes nearest the mean arrival of the sequencer's and scalar
unit's registers, and drives a root buffer and leaf buffers of at most eight registers each. The 50
new scan flops join the chains of their bands ahead of ``scan_out``. Routing is incremental, repair on
global routes and on extracted wires works on the ECO's nets only with every start cell and untouched
net held ``dont_touch``, and the start's fill cells come back under their own names wherever no new
cell stands. The names of the start's fill cells that are gone or came back in another size are in
``13_training.fills_removed``, for the exception of the frozen check.

Results
=======

========================================== ======================== ================================================
Figure                                     Before (release 1.1)     After (eco12a)
========================================== ======================== ================================================
sign-off setup, func, slow / typ / fast    +0.294 / +1.981 / +2.502 +0.290 / +1.630 / +2.205
sign-off hold, func, slow / typ / fast     +0.156 / +0.131 / +0.072 +0.156 / +0.131 / +0.072
sign-off setup, shift, slow                +30.149                  +30.131
sign-off electrical                        37 of 37                 37 of 37, worst capacitance 285.5 fF (limit 300)
flow's setup / hold, per-corner extraction +0.23 / +0.08            +0.05 / +0.08
flow's setup on global routes              not run                  +0.35
cells added (fill not counted)                                      1,100 (goal 1,000: missed)
start cells moved, resized, removed                                 0, 0, 0
start fill cells removed                                            1,721 (475 new fill cells)
start nets rerouted                                                 234
new nets                                                            1,149
cell area with macros (um2)                2,585,345                2,600,493
router DRC after detailed routing          0                        0
========================================== ======================== ================================================

Capture and mbist read as func in both runs. The worst setup path after the ECO is still release
1.1's (``shared_addend[4]`` to ``product_word[4]``). In the flow's own report the worst paths through
the ECO run from ``result_1_q`` through the unit to the scalar words, at +0.05 ns.

Incremental global routing of the 1,151 new and touched nets left an overflow of 576 tracks, 208 after
repair, all on edges with free tracks. The start's global routes, rebuilt in memory from the routed
database, already exceed the adjusted capacity by 3,418 tracks; incremental routing leaves them as
they are, and detailed routing ended with no violation.

============================================= =====
Cells added                                   Count
============================================= =====
unit logic                                    521
unit registers and clock gates                53
insertions                                    122
feedback decode beside ``feedback_q``         47
buffers into start nets (data, scan enable)   96
clock buffers under the new gates             11
repair buffers on global routes and wires     227
hold cells                                    22
antenna diode                                 1
============================================= =====

Clock
=====

``13_training.new_clocks.rpt``, slow corner::

  gate u_eq_core.u_train.u_register_gate.u_cell from clknet_leaf_55_clk: clock slew at most 0.093 ns over 28 pins
  gate u_eq_core.u_train.u_count_gate.u_cell from clknet_9_12__f_clk: clock slew at most 0.094 ns over 27 pins
  gate u_eq_core.u_train.u_generator_gate.u_cell from clknet_leaf_40_clk: clock slew at most 0.085 ns over 23 pins
  new           50 registers, clock arrival 2.263 to 2.789 ns, mean 2.453 ns
  slicer        71 registers, clock arrival 2.441 to 2.495 ns, mean 2.473 ns
  sequencer   2208 registers, clock arrival 2.284 to 2.535 ns, mean 2.358 ns

The new registers' mean arrival lies between the slicer's and the sequencer's; the spread of 0.53 ns
comes from the three gates' subtrees. Hold repair on the ECO's nets added 22 hold cells.

Checks
======

============================================== ================================================
Check                                          Result
============================================== ================================================
``make eco-equiv``: routed netlist against     equivalent in the first round, no changed cone
``build/eco/synth.v``, scan outputs off
``make scan-sim`` on ``13_training.v`` with    ``SCAN PASS 8 chains, 2988 shifts``; chains of
``STITCH_LOG=13_training_scan.log``            1,445 to 1,462 flops
``make gds`` as ``flow/merge_gds.py``          ``final.gds`` written
``make -n gds`` for release 1.1                nothing to be done
the patch with the ``status_beat`` entry       fails: 30 changed registers with no insertion
taken out of the insertions
the patch with an extra entry for              fails: the insertion has no changed register
``control_register``
the comparison with one ``status_beat`` OR     lists ``status_beat[3]`` as a changed cone, so
turned into an AND in the routed netlist       ``make eco-equiv`` would fail
============================================== ================================================

Not run: the ECO's whole sign-off (``signoff/sahand_eq_eco.toml``), DRC and LVS on
the ECO's GDS, the testbench on the ECO's netlist, the four-state reset and memory BIST simulations,
and IR drop.

What failed on the way
======================

* The equivalence checker stops on registers that only one side holds, and a run that finds
  differences may list only the first: on the same inputs one build's first run listed 216 points and
  the next build's a single one, so its twelve rounds ended without a verdict. Stand-ins for unpaired
  registers, sweeps that collect the differing points, and rounds that cut every point found give the
  complete list (17 rounds).
* With the unit synthesized once as a module of its own, without the timing of its place, its
  reference error was a chain of about 30 gates and the routed ECO missed setup by 5.24 ns; built in
  place it missed by 2.97 ns. Built for
  4.5 ns the unit takes 613 cells against 586, and the ECO met timing; at 4.0 ns and at the SDC's
  period it missed again (-0.68 and -1.60 ns) with 1,272 and 1,505 cells added.
* Copying the cones that the unit needs cost 166 cells at first. Matching by value removed most of
  them; the apply strobe reads 0 in every random state, and only the solver's proof found it.
* The first choice of the nets of error bits 0 and 1 was one net that both share; nets that another
  bit shares are now left out.
* Placing new cells into the nearest runs of fill cells spread the unit over 1.9 mm and missed setup
  by 8.4 ns; incremental global placement keeps its cells together (see the picture below).
* The first gates, fed from the nearest leaf nets, ran 0.65 ns late with up to 0.67 ns of clock slew.
  The root buffer, the measured latency and leaf buffers of size 8 brought them to the figures above.
* ``repair_antennas`` moved start cells while they were PLACED; they now stay LOCKED to the end.
* Adding a gate to a clock tree net of 0.284 pF and stubs to full data nets pushed them over the
  repair stage's 0.285 pF; new loads now go only to nets under 0.22 pF (0.25 pF for clock nets).
* The ``dont_touch`` held during repair was written into the database, and writing the netlist for the
  equivalence check stopped on it; it is released after repair.
* The scan trace stopped at repair's delay cells and inverter pairs, so the stitch log gave chains of
  65 to 284 flops and the scan simulation failed on all eight; the trace now passes through them.
* ``save_image`` draws no highlight outside the GUI, so ``make eco-picture`` draws the region before and
  after and a third picture with only the ECO's cells.

Sign-off of the ECO
===================

The first whole run of ``signoff/sahand_eq_eco.toml`` on the stage's database (signing12, from a clean
checkout of ``b2bc8ec``) failed five checks that the stage's own checks had not seen:

======================== ============================================== ===============================================
Check                    Sign-off's finding                             Cause and fix
======================== ============================================== ===============================================
netlist reading          a cell could not be added because a signal of  a new net took the name of the cell that drives
(frozen, first try)      its name (``eco_insert_select_0``) existed     it; new nets named after a cell of the patch now
                                                                        take the suffix ``_net``
structure                5 nets with drivers that can fight:            the old end of each chain kept the net named
                         ``scan_out[0]`` to ``scan_out[4]``             ``scan_out[N]`` after the port moved to the new
                                                                        flops, and a netlist reader joins a net to the
                                                                        port of its name; that net is now renamed
                                                                        ``scan_chain_N_end``
parasitics               202 of 104,488 loaded nets with no or partial  the patch's names carried their brackets
                         parasitics, such as ``eco_bufnet_13``          unescaped, where the start's names keep them
                                                                        escaped; the extraction took 202 nets as
                                                                        disconnected and the timer found the new
                                                                        registers' pins under other names. Names are
                                                                        now escaped as the start's, and the stage
                                                                        extracts, counts the nets in pieces and routes
                                                                        them again (0 in the next build)
power, ir                error: the parasitics do not fit the layout    the same names
                         (a new register's name not found)
frozen                   ``FILLER_*`` under ``except`` matches no       the check does not count fill cells; the
                         change                                         exception is gone
======================== ============================================== ===============================================

Its other checks passed on that layout: placement, grid, antenna, crossings, equiv, electrical, slack,
corners, macros, coverage, routing, gatesim, DRC and LVS. The run was stopped before its mutation check
and the own checks. The stage with the three fixes (``e33476b``) was built in a second clean checkout
from the same release 1.1 database, and ``--only structure,parasitics,frozen,power,ir,equiv`` passed on it
(eco13_quick, power 55.36 mW). signing13 is the whole run on that build (below and in
*Sign-off checks on the routed layout*).

Open
====

The ECO adds 1,100 cells against the goal of 1,000. The unit alone is 574 cells and the insertions
122; the rest are buffers that the full start nets need (their drivers already carry eight loads) and
the repair of the unit's long outputs.

``make eco-picture`` draws the region from x 1,100 to 3,800 um and y 100 to 700 um from both DEFs
(here those of signing12's release 1.1 database and signing13's ECO)
(``eco_training_before.png``, ``eco_training_after.png``) and the ECO's cells alone beside the macros
(``eco_training_cells.png``): the unit by the centre gap of rows M and S, the error selects towards
the scalar words in the west, and the feedback decode beside ``feedback_q`` in the east.

.. image:: eco_training_cells.png
