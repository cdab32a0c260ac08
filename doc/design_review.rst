=========================
Sahand-EQ design review
=========================

The plan of the block was read against its requirements before design work,
and again later, by readers who had no part in it. Each finding below is a
concrete case that breaks the plan, with its severity, the fix now in the
design (or the reason for none) and the test or run that covers it. The
findings whose fix does not yet hold are listed after the table.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Three lanes need 434 issue cycles and about 90 dependent cycles, more
       than a 512-cycle slot, and three update accesses a MAC would need nine
       or more single-port banks.
     - high
     - The lane count is 1 or 2. The specification gives the reason.
     - Schedule check of the reference model (``model/gen_program.py``);
       ``FIGURE symbol_cycles`` and ``FIGURE lanes`` of ``+test=virus``.
   * - R2
     - A reset of the block alone in mid-traffic with branch 2 forty symbols
       behind branch 0 pairs the wrong symbols for good, and a reset between a
       configuration header and its data makes the parser take data for a
       header.
     - high
     - Frame marker on ``tuser[0]`` of every branch, on the same symbol. After
       a reset each deskew writer drops samples until its marker. The parser
       drops words until a first word (``br0_tuser[2]``).
     - ``+test=reset``
   * - R3
     - A schedule of exactly 768 cycles turns one late symbol into a latency
       of 34 cycles for every later symbol, and 769 cycles breaks the
       throughput.
     - high
     - The three program segments are planned at 740 cycles or fewer,
       configuration cycles included, leaving 28 cycles of slack.
     - Schedule check of the reference model; ``+test=late_config``.
   * - R4
     - A reset in the middle of an update leaves one state copy half written,
       and after power-up or memory BIST the state banks hold arbitrary data
       or the test pattern.
     - medium
     - A clear sequence writes the default state into both copies after every
       reset and every BIST exit, eight banks in parallel, in 256 cycles.
     - ``+test=reset``, ``+test=bist``; four-state reset simulation.
   * - R5
     - Lane 0's partial sum of 1.2 saturates to 1.0 while lane 1 holds -0.7,
       so the output is 0.3 instead of 0.5.
     - medium
     - Lane partial sums and the early sum stay at the 48-bit accumulator
       width and are rounded and saturated once, after the final add.
     - ``+test=opposite_sums``; the model asserts the ACC range.
   * - R6
     - The SRAMs' input hold at the slow corner (0.85 ns on address, about
       1.05 ns on data) needs about 0.8 ns of delay on every input if the
       macros are clocked like the registers.
     - medium
     - The SRAM clock pins hang on an early branch of the tree, about 0.8 ns
       ahead of the register leaves; otherwise delay cells, counted in the
       area before the outline is frozen.
     - Sign-off's setup and hold on every SRAM pin at the slow and fast
       corners, and the macro clock offsets after routing (*Closing the
       one-lane layout*).
   * - R7
     - The regressor shift drops the nine entries that the forward prediction
       and the backward error still read.
     - low
     - The regressor holds the extended vector of 49 entries, so x(n) and
       x(n-1) are both present.
     - Every bench run, bit-exact against the model from the first symbol.
   * - R8
     - The early sum cannot include each branch's first sample while it is
       still in the alignment SRAM.
     - low
     - First samples are staged as soon as all four branches hold them.
     - ``FIGURE latency_cycles`` of ``+test=paced``.
   * - R9
     - The extended gain shifts entries across the lane boundary, so one
       single-port bank would need two accesses in a cycle.
     - low
     - Lanes are split by prediction channel (lane 0 channels 0 to 4, lane 1
       channels 5 to 8), so every shift stays inside a lane and no boundary
       queue is needed.
     - Bank-conflict check of the reference model.
   * - R10
     - About 5,500 flip-flops and the multipliers put the area near 0.72 mm2,
       and the floorplan had no one-lane arrangement.
     - low
     - Radix-4 Booth multipliers; a one-lane floorplan with the lane on the
       centre tap. The planned size is the one-lane synthesis of the frozen
       RTL, 82,459 cells with 11,413 registers (*Sahand-EQ equalizer
       specification*, section Size), and the outline was sized from its
       area.
     - Sign-off's size check in signoff5: 76,739 cells without buffers and
       ties against 96,000; cells by unit from ``scripts/count_cells.py``.
   * - S1
     - Nine entries enter the 40-entry regressor each symbol, so the
       predictors are 40 x 9 and the recursion needs about 1,880
       multiply-accumulates before the 9 x 9 energy work (about 2,300 in
       all), not 1,300. Two lanes of one multiplier issue at most 1,536 in
       768 cycles.
     - high
     - Each lane has two complex MAC units driven by two vector slots, and
       gain words are held in a register across the nine channels of a row.
       The count is derived in the model and the schedule checked at 740
       cycles or fewer.
     - Schedule check of the reference model; ``+test=virus``.
   * - S2
     - Two ping-pong copies and a separate snapshot of 720 predictor words
       need 2,160 words, more than the 2,048 of the eight banks.
     - high
     - Two copies of all state fit the banks, with the map in the
       specification, and no separate snapshot is kept. A rescue first kept
       the old copy, which had already drifted, so it now restores the
       default initial state and keeps the weights (see Restoring rescue and
       action tags).
     - Memory map check of the reference model; ``+test=rescue``.
   * - S3
     - A reset between the branches' frame markers lets branch 1 start on
       frame F while branch 0 waits for F+1, so the reader pairs symbols a
       frame apart for good.
     - high
     - The four markers after a reset must arrive within 64 symbols of each
       other. A branch that started more than 64 symbols ahead discards its
       samples and searches for its next marker.
     - ``+test=skew_realign``
   * - S4
     - A state-write packet longer than the action queue, sent before any
       traffic, is either lost (no backpressure) or hangs branch 0 (the queue
       is emptied only during a symbol).
     - medium
     - ``br0_tready`` is low while the queue is full, and the engine applies
       queued actions whenever it is idle between symbols.
     - ``+test=paced`` and the other channel cases send 80 one-word state
       writes before the first sample, ten times the queue depth.

   * - S5
     - A packet of more than eight actions between the first and the second
       sample of a symbol fills the queue with actions tagged for the next
       symbol. ``br0_tready`` falls, branch 0's second sample never arrives,
       the symbol's adaptation never ends, and the queue never drains.
     - medium
     - An action is tagged by the next sample of branch 0, first or second.
       Actions tagged between the two samples of a symbol are applied after
       its EARLY segment, and its FINAL segment waits for them, so no queued
       action waits for a sample behind it on branch 0.
     - ``packets`` bench run: packets of 9, 16 and 80 actions between the two
       samples of a symbol and 60 symbols of random packets, bit-exact against
       the model. The RTL before the fix stops on it.

Status of the findings
======================

R3 and S1 are met at one lane, the lane count now built. The generated
program takes 1,292 cycles (EARLY 256, FINAL 24, RLS 1,012), and a symbol
1,294 cycles of the 1,536-cycle slot, so 242 cycles of slack absorb a late
symbol. Its latency is
32 cycles, one below the limit of 33, because the newest samples are read in
one 13-element row. With the segments handed over without a gap, a symbol d
cycles late gives 32 + max(0, d - 242) cycles. ``+test=late_config`` (230
cycles late, with a packet of four actions) measures 32 and passes. The
two-lane program, which the model still checks, takes 754 cycles against the
planned 740, 756 with the RLS handover, and leaves 12 cycles of slack. Both schedules are bound by bank
accesses: the rank-one updates of A, B, Q and beta read and write a word
every cycle, and the passes that could overlap meet in a bank.

R6 is met by a step of the clock tree script. Each macro clock pin under
0.6 ns ahead of the registers at the slow corner is fed by a buffer of its
own from an earlier tree net. On the signed layout (signoff6) the tree
builder left eight pins between 0.09 and 0.56 ns ahead, and the step moved
all eight. After routing and repair the registers' mean arrival is 2.342 ns
at the slow corner (repair stage's own extraction), and the macro clock pins
are 0.50 to 1.29 ns ahead of it:

============================== ==================
Macro clock pins               Ahead of the mean
============================== ==================
alignment buffers, A and B     0.79 to 1.29 ns
state banks 0 and 1            0.50 and 0.60 ns
state banks 2 to 7             0.77 to 1.03 ns
============================== ==================

Banks 0 and 1 end below the step's 0.6 ns and below the 0.75 ns that the
latest macro pin had in signoff5. Bank 1 was not moved, so it was at least
0.6 ns ahead when the step ran, and bank 0 was moved from 0.09 ns. Their
final leads come from the later stages and the routed wires, which the step
does not see. Hold is met there without the planned lead:
sign-off's worst hold slack over every pin, macro inputs included, is
+0.280 ns at the slow corner and +0.097 ns at the fast one (signoff6). Hold
repair at the clock tree added 591 buffers and resized 83 cells, and the
repair stage after routing added 51 more buffers (signoff6; 701 at the clock
tree in signoff5).

On the layout of the memory BIST drain fix (signoff7, ``9ecf2fd``) the tree
builder left six pins between 0.09 and 0.55 ns ahead (banks 2, 3, 5, 6 and
7, and port B of alignment buffer 0), and the step moved all six. After
routing and repair the registers' mean arrival is 2.291 ns at the slow
corner (repair stage's own extraction), and the macro clock pins are 0.57 to
1.19 ns ahead of it (``build/flow/12_eco.clocks.rpt``):

============================== ==================
Macro clock pins               Ahead of the mean
============================== ==================
alignment buffers, A and B     0.72 to 0.96 ns
state banks 0 and 1            0.57 and 0.85 ns
state banks 2 to 7             0.71 to 1.19 ns
============================== ==================

Bank 0 again ends below the step's 0.6 ns. The step did not move it, and
the clock tree stage's report has it 0.61 ns ahead after the step, so the
last 0.04 ns were lost in the later stages. Hold is met there:
sign-off's worst hold slack over every pin is +0.210 ns at the slow corner
and +0.049 ns at the fast one (signoff7). Hold buffers added by the layout
stages, from their logs:

======================== =========================== ===========================
Stage                    signoff6 (``2d74393``)      signoff7 (``9ecf2fd``)
======================== =========================== ===========================
clock tree               591 buffers, 83 resized     506 buffers, 138 resized
global route             1,201 buffers, 419 resized  1,906 buffers, 534 resized
repair after routing     53 buffers, 15 resized      235 buffers, 62 resized
======================== =========================== ===========================

The signoff6 counts above include the global route stage and the repair
stage's later rounds (2 buffers), which the paragraph before leaves out.
In signoff7 the repair stage keeps 0.5 ns of setup in hand (0.4 ns in
signoff6).

R10 is closed by correcting the plan. The first synthesis gave 124,456
cells at two lanes, nearly four times the estimate of 32,000 and over the
sign-off size limit, so the block is built with one lane. The one-lane RTL
of ``2d74393`` synthesizes to 84,539 cells, which is now the planned size
(*Sahand-EQ equalizer specification*, section Size). The frozen RTL gave
82,459, and ``9ecf2fd``, signed off in signoff7, gives 84,424. The scalar unit, with its 32 complex scalar
registers and their selection, holds 34% of the cells and the lane, with its
eight Booth products, 21%. Registers are twice the estimate, and because the
kit has no full-adder cell each register comes with about six logic gates.

The rescue now restarts the recursion from the initial state and keeps the
weights (*Sahand-EQ equalizer specification*, section Rescue). It was
reviewed with the action tags (below). In *Sahand-EQ adaptation convergence*
the QPSK runs meet their goal and the 16-QAM runs miss it.

Restoring rescue and action tags
================================

The changed sections (the restoring rescue and the application of actions
between the samples of a symbol) were read by a reviewer who had no part in
them, given only the requirements and those sections. Each finding was then
checked against the RTL and the reference model. None is a fault of the RTL,
so every fix is in the text.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V1
     - The requirements restore from a last-good snapshot. The restore writes
       the fixed defaults for ``LAMBDA`` = 1 - 2^-7 and ``delta`` = 1 over an
       initial state that a host wrote for other values, and the text claimed
       that a rescue in symbol 0 rewrites the same words.
     - high
     - Text. The specification states the deviation and its reason (the
       recent copy has drifted, and 54 free words cannot hold 926), what a
       host's own state words last until, and that a restore with another
       ``LAMBDA`` was not run. The symbol-0 case now says the defaults are
       written over the configured words.
     - ``rescue`` bench run (default ``LAMBDA``). No run with a
       non-default ``LAMBDA`` across a rescue.
   * - V2
     - The EARLY trigger read "configuration queue drained", so an action
       tagged inside symbol n, queued while RLS(n-1) runs, would hold
       EARLY(n) while it waits for EARLY(n) to end.
     - high
     - Text. The RTL holds EARLY(n) only for an action tagged ahead of n and
       FINAL(n) only for one inside n, and does not hang. The triggers now
       say so, with the case of an action queued during RLS(n-1).
     - ``packets`` bench run, extended with 16 symbols in which branch 0
       runs two slots ahead; the same case without its leading weight
       packets run with every branch always valid (92 symbol and 20 status
       beats, bit-exact, by hand through the testbench's always-valid driver,
       not among the bench runs).
   * - V3
     - The weight rows of the interface hold at one lane only. At two lanes
       they are rows 191 to 200 of every bank.
     - medium
     - Text. The interface gives the rows for one and two lanes.
     - Recomputed from the two-lane address rule; two lanes not built.
   * - V4
     - With ``delta`` = 1, gamma after a restore was claimed to fall under
       ``GAMMA_MIN`` above RMS 0.56 and rescue every later symbol.
     - medium
     - Text. The W24 range holds g below 8, so gamma stays at 1/8 or more.
       The specification gives the defaults for inputs up to RMS 0.4 and
       the model figures above it, where a saturated reciprocal rescues
       every 9 to 15 symbols.
     - Model runs of random samples at RMS 0.25 to 1.0, with and without a
       forced restore (not kept as a test).
   * - V5
     - With symbol n-1 late, actions inside n or more than 69 register
       writes ahead of n push the latency above 33 cycles, which "delays
       nothing" and "unless state writes are pending" hid.
     - medium
     - Text. The latency is ``32 + max(0, d + c - 242)`` with a table of
       measured costs c, and the host must keep d + c <= 243.
     - The ``late_config`` case and 41 one-packet cases run with the late
       symbol set from 0 to 242 cycles (testbench copy, not among the bench
       runs).
   * - V6
     - At two lanes a packet of more than about 40 register writes inside a
       symbol breaks the limit, and the interface allowed any length.
     - medium
     - Text. A per-symbol action budget at one lane (measured) and two lanes
       (derived), and the interface says the limit holds only within it.
     - One-lane costs as for V5; two lanes derived, not run.
   * - V7
     - A weight written to one copy after a rescue can land in the copy that
       is not read and is lost.
     - low
     - Text. Weights written during traffic go to both copies.
     - Not run.
   * - V8
     - A non-weight state write was said to last until the next rescue, but
       the recursion overwrites it.
     - low
     - Text. It lasts until the recursion or a rescue, reset or memory BIST
       writes the word.
     - Not run.
   * - V9
     - The slack was counted with the RLS handover at one lane (242) and
       without it at two (14), and the text gave 88 cycles at 300 late.
     - low
     - Text. 90 cycles at 300 late, 33 at 243 and 34 at 244 on the present
       RTL. Two lanes: 12 cycles of slack, limit held to 21 cycles late.
     - ``late_config`` case with the late symbol changed (testbench copy).
       The two-lane figure of f955954 fits 14 and was not run again.
   * - V10
     - The map counted the partial sums in one role and listed 483 to 490
       as free.
     - low
     - Text. 2,002 words in both roles, and 491 to 512 free.
     - Read from the model's map.

The ambiguous statements were settled from the RTL. The rescue test is
enabled and (outside or saturated). The saturation record is cleared by
every SCHK, including the clear sequence's, and by a reset. A rescue flag
pending at memory BIST entry is dropped. Actions after a rescued symbol wait
for the restore to end, which is also when the previous RLS counts as ended.

Two points remain open, and a third was fixed after the signing run. The
meaning of "dispatched" in the cut-off rule after an SCHK was not traced in
the RTL. When ``mbist_en`` fell during the drain, the sequencer saw no change
of ``bist_mode`` and so got neither the restart nor the clear sequence,
while the ingress and the parser were cleared, against the interface, which
says the clear sequence runs and the counters restart. A scratch simulation
after the signing run showed it: with ``mbist_en`` high for 300 edges after
ten symbols, ``SYMBOLS`` read 0x0a and ``RESCUES`` 5 after the exit instead
of 0 and 23 beats differed, and a stop while the engine waited between the
two samples of a symbol stopped the block until a reset. Stops after the
drain matched the interface. This is fixed in the RTL: ``mbist_ctrl``
pulses ``drain_abort`` when it leaves the drain, and the sequencer then
starts no new work and applies no action, and once it is idle takes one
cycle of BIST mode, so that it restarts and clears as on a BIST exit. The
drain phase of the ``reset`` bench run checks it (*Sahand-EQ top-level
testbench*, Reset): it stops BIST in the drain while the engine waits
between the two samples of a symbol and compares every beat after it with
the model. It fails on the RTL before the fix and passes with it.
Synthesis, layout and sign-off were run on the fix in signoff7 (``make
signoff`` from a clean checkout of ``9ecf2fd``): ``SIGNOFF PASS`` with 29
checks, the ``reset`` run passing on the RTL and on the synthesized and
final netlists.
The always-valid run of the ``packets`` case is not among the bench runs,
and the case with its leading weights stops on the frame search when driven
always valid, because branch 0 waits behind a full queue during the
clear sequence while the others pass their symbol 65.

Clock gating
============

Release 1.1's clock gates (137 new, 160 in all) were read by a reviewer who
had no part in them, given the requirements, the plan, the specification's
section Clock gating and the change to the RTL. The reviewer went through
every gate against release 1.0's write condition, and traced every output
port in each cycle of the twelve bench runs on both releases, with a reset
moved to 30 points of the symbol slot, memory BIST stopped at 25 points from
the drain to after ``mbist_done``, forced reset and BIST pulses at over 160
points of five runs, and four random start states.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - After a status beat, ``out_tdata`` holds that beat until the next
       beat, where release 1.0 showed the last symbol beat; in the
       ``status`` run at cycle 277, release 1.0 gives 0 and release 1.1
       ``0x101000005a450001``, both with ``out_tvalid`` low. Every run
       differs so, in 284 to 69,175 cycles, and nowhere else.
     - low
     - Text. The interface defines ``out_tdata`` only while ``out_tvalid``
       is high, and now says what it holds between beats in each release.
       The RTL was not changed, because the output gate's enable would have
       to open on idle cycles too and the layout would be signed again.
     - The reviewer's port traces; the testbench checks valid beats only.

Nothing else differed at the ports, and no missed write, lock-up of a gate
by its own register, fault of the one gate under another, or gap in the
scan enable's wiring was found. Scan shift and capture were not simulated
by the reviewer (the own scan check of signoff8 shifts the netlist's
chains), nor were the gates' enable timing or configurations other than one
lane.


Training mode (release 1.2)
===========================

The plan's section on the training mode as a functional ECO was read against
the requirements and the specification and interface of release 1.1, and
three faults of the ECO method (T1 to T3) were fixed in the plan. The
specification and interface of the training mode were then read against the
requirements by one reader who had no part in them (P1 to P6). That reading
took place while the RTL patch was being written in parallel, not before the
patch as for the earlier findings, so the patch was not written from
documents that had already been read. The P rows are fixed in the documents
and in the one test case named below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - T1
     - About 60 new flip-flops on one clock gate hung on an existing leaf
       buffer give a fanout of 60 against the kit's 8, a gated clock
       transition near 0.73 ns against 150 ps and a leaf of 9 sinks. A leaf
       near the slicer sits under a gate that opens only in SLICE cycles, so
       a ``TRAIN`` write applied in RLS is lost.
     - high
     - The new registers have clock gates of their own (three in
       ``train_ctrl``), fed from an ungated tree buffer with fanout to spare,
       each driving a buffered subtree of at most 8 sinks a buffer. Slew,
       skew and hold cells are checked and counted in the cell budget.
     - ECO sign-off: ``electrical``, ``clocks``, ``slack`` (gating checks)
       and ``equiv``; the testbench's ``TRAIN`` writes ahead of and inside a
       symbol (``train/restart``).
   * - T2
     - Flag [2] of the symbol beat is a constant 0 in release 1.1, so an ECO
       limited to the slicer, the register decode and the status select never
       drives ``out_tdata[58]``. ``equiv`` fails on it, and the bench fails on
       the first hold or training beat.
     - high
     - The changed cones come from a register-level comparison of the two
       syntheses, not from a list of units. It finds ``symbol_beat[58]``,
       whose D pin moves to ``u_train.training``, and placement is allowed
       beside every changed cone.
     - The ECO's register-level comparison (``make eco``) and ``equiv``; the
       bench's beat-by-beat comparison of hold and training symbols with the
       model.
   * - T3
     - Copying the resynthesized error cone in as new instances removes
       release 1.1 cells (the frozen placement fails) or leaves them as dead
       loads on the slicer's longest path. Resizing a start driver during
       repair moves a start cell.
     - high
     - Every edit is an insertion on release 1.1's netlist: a select on the
       scalar unit's second write port, a select on the feedback decision
       register, an OR term in the status select and a new D net for
       ``symbol_beat[58]``. Start cells are fixed during repair, and any
       start cell that still changes is listed under the frozen exception
       with its reason.
     - The ECO's ``frozen`` check (placement, pins, outline) with
       ``cells_moved`` 0 and ``cells_removed`` only fillers; ``equiv``
       against the full resynthesis.
   * - P1
     - Neither document said what the regressor and the half-decision
       register hold after a reset or a memory BIST exit. After traffic,
       memory BIST and a ``TRAIN`` write with DELAY 0, the beat of symbol 0
       and every later weight differ between a design that clears them and
       one that keeps the old samples and decision.
     - medium
     - The specification (Regressor) states that a reset and the BIST exit
       clear all 49 extended entries and the half-decision register, which
       the model and the RTL do. The sentence that memory BIST resets nothing
       outside the macros is replaced.
     - ``train/mid_training`` run ``reset``: traffic, memory BIST stopped in
       its drain, a ``TRAIN`` write ahead of symbol 0 (LENGTH 6, DELAY 0),
       every beat compared with the model. It passes on the patched RTL and
       fails at beat 1 with the decision register kept over the exit. A full
       memory BIST before training is not covered.
   * - P2
     - With DELAY 7, or with DELAY 4 and the main path in the period of the
       frame marker, no feedforward tap holds the compared preamble symbol,
       while the text claimed DELAY+1 symbols of a 4-symbol span.
     - low
     - The specification (Training) gives the span, periods n-3 to n, the
       rule ``DELAY-3 <= m <= DELAY`` and why DELAY 4 suits the convergence
       channels (main part at m = 1 to 3, 2.5 to 3.7 dB below DELAY 2 in its
       model runs).
     - The convergence runs of the model with DELAY 2, 3 and 4. No bench
       case trains with the main path outside the span.
   * - P3
     - A realignment of branch 0 after a ``TRAIN`` write leaves the queued
       action with a tag of the old count. Training then starts 65 or more
       symbols after the preamble, or the reader cannot tell whether it
       starts at all.
     - medium
     - The interface (Realignment) states that queued actions keep their
       tags and apply by branch 0's new count, as the model and the RTL do,
       and tells the host when a ``TRAIN`` write can miss the preamble.
     - None. No case realigns branch 0.
   * - P4
     - The stated stages from SLICE to ``out_tdata`` (3 in the scalar unit
       and the output register) add to 31, while the latency table gives 5
       for that step and the total of 32.
     - low
     - The latency table lists the scalar unit's 3 cycles, the sequencer's
       symbol beat register and the output register, which add to 5 and the
       total to 32.
     - ``FIGURE latency_cycles`` 32 of the paced runs, including
       ``train/mid_training`` run ``reset`` on the patched RTL.
   * - P5
     - The status beat of ``TRAIN``, like that of every 32-bit register, had
       no stated layout for bits [47:32].
     - low
     - The interface (Output stream) states that every register other than a
       W24 register gives its 32 bits in [31:0] and zero in [47:32].
     - ``train/status`` run ``status``, which reads ``TRAIN`` after a write
       of all ones.
   * - P6
     - The slicer levels, the phase rule, the clearing of ``TRAIN`` by
       memory BIST and the stepping of the generator were each stated in two
       to five places, so a change had to be made in all of them.
     - low
     - Each is stated once (levels in the specification's Scalar unit, the
       symbols of each phase in the interface's Training and their error and
       decision channel in the specification's Training, the BIST clear in
       the interface's Memory BIST, the stepping in Reference preamble), and
       the other places refer to it.
     - None needed. The documents were read for the copies.

The same reading found that the specification placed a ``LAMBDA`` write
before the filter of its tagged symbol, while the action table and Segment
handover apply a write tagged inside symbol n from symbol n+1. The
specification (Resources) now states both cases.

The checks named for T1 to T3 were run in the ECO's whole sign-off run
signing13 (*Sign-off checks on the routed layout*) and passed: ``frozen``
(no release 1.1 cell moved, resized or removed), ``equiv`` against the full
synthesis of the patched RTL, ``rtl``, ``slack`` with the gating checks of
the three new clock gates, ``clocks`` and ``electrical``. The ECO's
register-level comparison found ``symbol_beat[58]`` among the changed
registers (T2). The patched testbench's twelve runs, which read the training
cases under ``tests/cases/train``, passed there on the RTL and on the
synthesized and final netlists (``bench`` and ``gatesim``), each paced run
with a latency of 32 cycles.

Faults found after release 1.2 (release 1.3)
============================================

These faults were found in release 1.2 after its layout, by working cases
through the interface and the constraints. They were not found by a reading
of the plan, and release 1.3 fixes them in the RTL, the constraints and the
flow, with a new layout from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - Q1
     - A reset falls while branches 1 to 3 have sent the frame marker of
       symbol 70 of a 70-symbol frame and branch 0, two to three symbols
       behind, has not. Branch 0 locks alone, a status request is tagged
       ahead of its symbol 20, it is realigned at its symbol 65, and eight
       status requests follow while it searches. ``br0_tready`` falls at
       seven queued actions and never rises: the engine, which runs no
       symbol until all four branches are locked, never reaches symbol 20.
     - high
     - Every action completed before all four branches are locked is
       tagged ahead of symbol 0 and applied while the engine waits for its
       first symbol, so the queue drains without samples of branch 0
       (interface, Actions and tags).
     - Case ``queue/requests`` of the reset run: a hang before the fix,
       100 zero soft symbols and every status beat after it. The same hang
       without a reset (branches 1 to 3 starting after a frame marker):
       run ``tb_sahand_eq_io_realign_queue`` of the io unit tests, no
       symbol before the fix, every action delivered and 100 symbols in
       step after it.
   * - Q2
     - As Q1, but the host polls ``SYMBOLS`` ahead of every eighth symbol
       of branch 0. The queue fills before branch 0's symbol 65, so it is
       never realigned, and the engine pairs its stream symbol 70+n with
       the others' 140+n until the next reset.
     - high
     - As Q1: the requests drain while the others search, and branch 0 is
       realigned.
     - Case ``queue/polling`` of the reset run: misaligned symbols from
       symbol 1 before the fix, 100 zero soft symbols after it.
   * - Q3
     - As Q2, with seven or more actions sent in the 256 cycles of the
       clear sequence and the input at full rate, so that branches 1 to 3
       reach the next frame marker within those cycles. No action is
       applied before the clear sequence has ended, so a full queue holds
       branch 0 and it can miss its realignment.
     - medium
     - None. The interface (Realignment) states the condition. At the
       paced rate the clear sequence is a fifth of a symbol.
     - None.
   * - C1
     - ``mbist_en`` was held by case analysis in every mode, so its paths
       into the BIST controller's enable and state registers were timed in
       none. A late ``mbist_en`` can split the enable from the state for
       one edge and restart the test, which moves every edge count of the
       interface.
     - medium
     - ``mbist_en`` is free, and timed against the west end's 3.5 ns, in
       func and mbist. The hand-off models give it arcs.
     - Sign-off ``slack`` in func and mbist at both corners (signing14).
   * - C2
     - ``scan_en`` was held in shift and capture alike, and the layout gave
       its paths five functional periods, so the fall before each capture
       edge was timed nowhere.
     - medium
     - ``scan_en`` is free, and timed, in shift and capture. The layout
       times it at the functional period and drives it by a tree of fanout
       8 built by location (*Layout of release 1.3*).
     - Sign-off ``slack`` in capture at both corners, gating checks
       included (signing14).
   * - C3
     - The clock step moved each macro's functional clock pins onto a buffer
       about 0.8 ns ahead of the registers but left the BIST clock pins on
       the tree's leaf, while the kit's Liberty times the read data from the
       functional pin only. Every BIST read was timed from an earlier
       launch than the real one, by 0.2 ns or more on each moved macro.
     - medium
     - Each port's BIST clock pin hangs on the buffer of its functional
       twin, and the clock report lists both pins.
     - ``make bist-reads`` on the signed database: both arrivals of every
       port and the slack of its read paths in the mbist mode
       (*Layout of release 1.3*).
