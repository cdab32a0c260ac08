===========================
Release 1.2 training patch
===========================

Release 1.2 adds the training mode of *Sahand-EQ interface*, section
Training, to release 1.1 as a functional ECO. ``rtl/`` stays release 1.1's.
``eco/rtl.patch`` holds the change, and ``make eco-sources`` applies it to a
copy under ``build/eco/src``, which ``eco/design.json`` names. ``make
eco-synth`` synthesizes the patched RTL in full into ``build/eco/synth.v``,
the netlist that the ECO's equivalence check compares with.

Every edit is made so that it can be implemented on release 1.1's routed
netlist by insertion alone. All new state is in one new unit, ``train_ctrl``
(``u_eq_core.u_train``), clocked through three clock gates of its own. Each
edit in an existing module is a select or an OR term in front of the input of
a release 1.1 register, with the select and the new value taken from
``train_ctrl``.

Training unit
=============

``train_ctrl`` holds the written ``TRAIN`` fields, the phase of the current
symbol and the reference generator. The phase and the counts move on the
symbol beat of every sliced symbol (``u_scalar.symbol_valid``), and a
``TRAIN`` write is always applied between two slices, so it takes effect at
the symbol that the action table gives. A write in the cycle of a beat wins
over the count step. A write in the cycle between a slice and its beat would
be counted in the wrong symbol. The sequencer opens no action window there,
and a simulation check in the unit reports any action applied in that cycle.

The generator holds the state before the current symbol, and its four bits
b0 to b3 are XORs of adjacent state bits, so the reference of a symbol is
ready as soon as the generator is loaded or stepped, well ahead of FINAL.

================ ===== ==================== ======================================= ===============
Register         Bits  Clock gate           Loaded by                               Cleared by
================ ===== ==================== ======================================= ===============
``delay``        3     ``u_register_gate``  ``TRAIN`` write                         reset, restart
``seed``         15    ``u_register_gate``  ``TRAIN`` write                         reset, restart
``remaining``    12    ``u_count_gate``     write (LENGTH), training symbol beat    reset, restart
``hold_count``   3     ``u_count_gate``     write (DELAY if LENGTH is not zero),    reset
                                            hold symbol beat
``hold``         1     ``u_count_gate``     write, hold symbol beat                 reset, restart
``training``     1     ``u_count_gate``     write, training symbol beat             reset, restart
``generator``    15    ``u_generator_gate`` write (SEED, 0x7FFF for zero),          reset
                                            training symbol beat
================ ===== ==================== ======================================= ===============

The 50 registers use the asynchronous reset of every other register.
``restart`` is memory BIST's restart, at which ``SYMBOLS`` and ``RESCUES``
also restart. The hold count and the generator are not cleared by it because
nothing reads them until the next write loads them. Hold symbols do not step
the generator, as the interface requires.

``training`` is high in hold and training symbols and is the select of every
edit below. In a hold symbol ``hold`` forces the reference error and the
decision channel to zero. The reference error ``sat(r - y, 24)`` is formed in
the unit from the W24 estimate register ``u_scalar.result_1_q`` with its own
25-bit subtractor and saturation, one for I and one for Q.

Inputs
======

=================== ======================================================== =============
Input               Release 1.1 source                                       Kind
=================== ======================================================== =============
``action_apply``    ``u_sequencer.apply_action``, the action apply strobe    cone
``action_kind``,    ``u_config_parser.u_queue.head_data``                    register
``action_address``,
``action_data``
``restart``         ``u_sequencer.bist_mode_q | u_sequencer.bist_mode_qq``   cone of two
                                                                             registers
``symbol_done``     ``u_scalar.symbol_valid``                                register
``qam16``           ``u_sequencer.control_register[2]``                      register
``estimate``        ``u_scalar.result_1_q``                                  register
=================== ======================================================== =============

The apply strobe is the one same-cycle signal of the sequencer that the unit
needs, because a status request behind a ``TRAIN`` write must read the new
value. It is defined in the sequencer's configuration actions as
``((idle_gap & action_due) | (action_next & next_window)) & ~abandon`` and is
also the queue's ``action_ready``, so on release 1.1's netlist it is the net
that pops the configuration queue.

Changed release 1.1 registers
=============================

A comparison of the registers' fan-in in the two syntheses
(``build/eco/synth.v`` against release 1.1's ``build/flow/synth.v``) finds
these registers, and no others, with ``train_ctrl`` in their next state.

================================= ============================================ ==========================================
Register                          New next state                               Insertion on release 1.1's netlist
================================= ============================================ ==========================================
``u_scalar.g_scalar[0:31].word``  the second write port carries                a 2:1 select on the net that carries the
                                  ``training ? error : slice_error`` when the  slicer error ANDed with
                                  slicer writes ``S[d+1]``                     ``second_from_slice``, ahead of the
                                                                               buffers that fan it out to the 32 words
``u_scalar.feedback_q``           ``training ? feedback : today's``            a 2:1 select at each D pin; bits 0 and 15
                                                                               are a constant today and take the new
                                                                               net in place of the tie
``u_sequencer.status_beat[30:0]`` ``| status_value`` of the unit, zero unless  an OR term at each D pin (bit 15 stays
                                  the address is 0x05                          zero); index 0x05 reads zero today
``u_sequencer.symbol_beat[58]``   ``training`` at the symbol beat              the D pin moves from the tie net it shares
                                                                               with bit 59 to ``u_train.training``
================================= ============================================ ==========================================

The select for the error is placed on the second write port rather than on
the slicer's level word, because the level word is not a net of release
1.1's netlist. There the slicer's constants are folded into its subtractor,
and the error cone runs from ``result_1_q`` and ``CONTROL[2]`` straight to
the second port. At one lane the second port carries nothing but the slicer
error, gated by ``second_from_slice``. In the synthesis netlist that gated
error is one net a bit, the root of the buffer and inverter tree that carries
it to the 32 words (48 nets, 13 of them in inverted polarity), and each takes
the select. Each was evaluated in the netlist over 2,048 random estimates,
orders and values of ``second_from_slice``, and equals the slicer's saturated
error gated by ``second_from_slice``. ``S[d]``, the symbol beat's decision
field and the soft symbol keep the slicer's own values.

The output formatter needs no edit. ``waiting_beat[58]`` and
``out_tdata[58]`` are registers of release 1.1 whose inputs already take
``symbol_beat[58]``, which synthesis kept as a register with a constant
input.

Timing
======

The selects and the reference come from registers, so every insertion adds
one gate to an existing path and no cycle. The error select lengthens the
path from ``result_1_q`` through the slicer to the scalar words, release
1.1's longest in synthesis. The reference error reaches the select sooner
than the slicer's, since it has no threshold compare. The table gives the
slack of the paths that the edits lengthen on release 1.1's routed database
(``12_eco``, mode ``func``, slow corner, the flow's parasitics), which the
insertions must leave positive after the ECO's repair.

=========================================== ============ =====================================
Endpoints                                   Setup slack  Worst path from
=========================================== ============ =====================================
``u_scalar.g_scalar[*].word`` D             0.520 ns     ``result_1_q`` through the slicer
``u_scalar.feedback_q`` D                   1.459 ns     ``result_1_q`` through the slicer
``u_sequencer.status_beat`` D               0.950 ns     the action head through the decode
``u_sequencer.symbol_beat`` D               4.096 ns
``u_sequencer.control_register`` D          1.478 ns     the apply strobe, which the unit's
                                                         write enable shares
=========================================== ============ =====================================

Hold at the scalar words has 0.158 ns at the fast corner, and an inserted
select only adds to it.

Checks
======

========================================== ============================================================
Run                                        Result
========================================== ============================================================
``make eco-synth``                         no error; 77,465 cells, 11,614 registers, against 77,106 and
                                           11,564 for release 1.1's synthesis
``train_ctrl`` alone, same synthesis       540 cells, of which 50 registers and 3 clock gates
script
``so_bench3``: sign-off groups ``design``  11 of 12 runs pass; ``paced +cases=tests/cases/packets``
and ``bench`` on the patched sources       fails at symbol beat 4 on flag [2]
``so_bench_noidx``: the same with the      12 of 12 pass, every beat as in release 1.1 (patch of
``TRAIN`` index moved to 0xFF              ``e592c9a``, before the simulation check)
``bench_chk``: the eight case roots of     pass, every beat: from reset in QPSK and 16-QAM, restarts,
``tests/cases/train``, from the release    ``CONTROL`` changes, rescues, read-back, reset and memory
1.2 model                                  BIST in mid-training, and ``packets`` (92 symbol beats, 82
                                           with flag [2], and 20 status beats)
``bench_seed7``: the twelve runs and the   as ``so_bench3`` and ``bench_chk``, with every register and
eight training roots from random state     memory started from random values (seed 7)
Verilator lint, ``-Wall`` as the unit      no warning beyond release 1.1's
tests
========================================== ============================================================

The simulation check of an action between a slice and its beat never fired
in these runs, and fires on a write placed there in a directed test of the
unit.

The cell counts of two full syntheses differ by more than the new logic
alone, because each is optimized as a whole (an earlier version of the patch
gave 77,753 cells). The unit's own count and the inserted selects (48 error
bits, 30 decision-channel bits, 30 status bits) are the better measure of
the ECO, about 600 cells besides the 50 registers, before the buffers and
clock tree that the ECO's repair adds.

The ``packets`` run fails because its register-write packets cover the
indices from 0x00 to 0x4F, which release 1.1 ignored above 0x04. Its packet
between the samples of symbol 4 writes 0x1234 to index 0x05, which release
1.2 takes as a ``TRAIN`` write (LENGTH 564, DELAY 1, SEED 0), so symbol 4 is
a hold symbol and its beat has flag [2] set. That run therefore needs expected beats from
the release 1.2 model, or packets that leave index 0x05 alone.

Testbench patch
===============

``eco/tb.patch`` adds the training cases of *Sahand-EQ cases*, section
Training cases, to the runs of release 1.1's testbench. The bench of the
ECO keeps release 1.1's twelve runs, their checks and their figures. A run
can read several case roots in turn (``+cases=ROOT,ROOT,...``), and the
training roots follow release 1.1's root in the runs whose names their
folders carry. The first root runs as in release 1.1. Each later root starts
with ``rst_n`` low for 16 cycles and the bench's own ID request, as the first
does, and then runs the same test on ``ROOT/TEST``. Only ``paced``,
``qam16``, ``rescue``, ``status`` and ``reset`` take more than one root.
The ``packets`` run reads ``train/packets`` instead of ``packets``, because
release 1.2 takes its writes of index 0x05 as ``TRAIN``.

================= ========================================== ======= ======= =======
Run               Case roots after ``tests/cases``           Symbols CPU (s) CPU (s)
                                                                     bench1  bench2
================= ========================================== ======= ======= =======
``virus``         none                                       40      0.66    1.10
``paced``         ``train/from_reset``, ``train/restart``,   540     10.98   13.52
                  ``train/control``, ``train/saturation``
``qam16``         ``train/from_reset``                       230     5.48    6.11
``rescue``        ``train/rescue``                           110     2.10    2.81
``opposite_sums`` none                                       20      0.28    0.62
``status``        ``train/status``                           40      1.01    1.13
``skew_realign``  none                                       30      0.60    0.74
``late_config``   none                                       24      0.39    0.72
``reset``         ``train/mid_training``                     112     2.10    3.24
``bist``          none                                       12      1.13    1.28
``reciprocal``    none                                       75      1.96    1.89
``packets``       ``train/packets`` instead                  92      2.45    2.69
All                                                                  29.1    35.9
================= ========================================== ======= ======= =======

The symbols are the symbol beats compared in all roots of the run (in
``reset``, those of ``before`` up to the reset). The CPU times are the
simulators' own, as the sign-off command's bench check sums them, in runs
so_bench1 (without ``train/saturation``) and so_bench2 of ``signoff run
signoff/sahand_eq_eco.toml --only design,bench -j 4`` on a shared host. The
difference between the two is mostly the host's load, since the one added
root is 10 symbols long. The runs stay under the 40 s that the sign-off
command aims at, with little margin.

The patch is one new file, ``tb/case_roots.svh``, which ``sahand_eq_tb``
includes, and a few lines in ``sahand_eq_tb`` and ``output_checker``.

Checks
------

Every symbol beat is compared with the model's expected beat in all 64 bits,
so flag [2] (``out_tdata[58]``) was already checked on every beat. The patch
adds a check of its own for flag [2], whose error names the flag, and counts
the flagged beats of each root. A register write or status request header
must be taken by branch 0 at the first edge after every reset and every
memory BIST exit of each later root. In every training root the first word
after the bench's reset is its ID request, and in ``train/mid_training`` the
``after`` and ``drain`` cases begin with a status request of ``TRAIN``.

================================== =========================================================
Root                               What the beats compare
================================== =========================================================
``train/from_reset``               training from reset with no state write, QPSK in
                                   ``paced`` and 16-QAM in ``qam16``, then decision-directed
``train/restart``                  ``TRAIN`` writes during training, ahead of symbol 40 and
                                   between the samples of symbols 70 (SEED 0) and 130
``train/control``                  ``CONTROL[2]`` set between the samples of symbol 50 of a
                                   training, adaptation off and on again
``train/saturation``               the reference error saturated low in I and high in Q
``train/rescue``                   rescues in hold and training symbols
``train/status``                   status requests of ``TRAIN`` in every phase
``train/mid_training``             a one-cycle reset inside a packet during training, then
                                   memory BIST stopped in its drain during training, each
                                   followed by ``TRAIN`` read at the first edge
``train/packets``                  release 1.1's ``packets`` stimuli with the beats of 1.2
================================== =========================================================

The ``TRAIN`` read-backs of ``train/status``, ``train/restart``,
``train/control`` and ``train/mid_training`` were also decoded by hand
against *Sahand-EQ interface*, section Reading TRAIN, and agree with it.

Results
-------

Both bench checks pass, with the twelve runs passing and these figures, the
same as release 1.1's:

=================== ======= =====================================================
Figure              Value   Runs
=================== ======= =====================================================
``symbol_cycles``   1294    virus
``lanes``           1       virus
``latency_cycles``  32      every paced run, the worst over all its roots
=================== ======= =====================================================

The six runs that read training roots also pass from all ones
(``+verilator+rand+reset+1``) and from a random start
(``+verilator+rand+reset+2 +verilator+seed+3``), run by hand on a
Verilator build of the same sources. The netlist simulations of the
sign-off command were not run.

``signoff run signoff/sahand_eq_eco.toml --only coverage,mutants -j 4`` on
the patched RTL:

=========================== ================== ==================
Figure                      so_cm1             so_cm2
=========================== ================== ==================
lines                       98.9% (1913/1934)  98.9% (1913/1934)
branches                    97.8% (761/778)    97.8% (761/778)
mutants, all modules        23 of 30           23 of 30
mutants, control logic      16 of 20           16 of 20
=========================== ================== ==================

so_cm1 ran the bench of so_bench1, and so_cm2 that of so_bench2. Both drew
the same mutants and gave each the same verdict and catching run. The
coverage bars (90%) and the control-logic bar (14) are met, and the
all-modules bar (26) is not. No line or branch of ``train_ctrl`` is left
uncovered. The draw of the patched RTL
holds two mutants of ``train_ctrl``, both caught (19, the ``TRAIN`` index
compare, by ``status``; 102, the generator loaded in every cycle, by
``packets``). The seven survivors of all modules (0, 1, 2, 6, 12, 24 and 31)
are the places of release 1.1's survivors (*Sahand-EQ top-level testbench*,
section Mutants), and none is in the logic of the training mode. The
all-modules draw therefore misses its bar by the same three mutants as
release 1.1's draw. The testbench patch does not answer them, since the
tests for release 1.1's survivors belong to release 1.1's testbench, on
which this patch is applied.

With release 1.1's tests for its survivors in the testbench (the memory BIST
rounds and the status requests between the samples of a symbol), the same
check on the merged sources (run eco_quick1, ``--only
lock,design,bench,coverage,mutants -j 4``) drew the same places and caught
mutant 0, for 24 of 30 and 16 of 20, with 98.9% of lines and 97.8% of
branches covered. A second run of the mutants alone with ``patience = 10``
in a scratch copy of the configuration (eco_p10) gave the same 24 of 30: the
check's proofs decided none of the six survivors (1, 2, 6, 12, 24 and 31)
with ten times the time. The configuration therefore keeps the default
patience, and the draw stands in ``signoff/pending``.

Each new check was seen to fail on a bad input, in runs of the same
testbench that are not kept:

=========================================== =====================================================
Input                                       First error
=========================================== =====================================================
release 1.1's ``packets`` root on the       symbol beat 4 has flag [2] 1, expected 0
patched RTL
``train/from_reset`` on release 1.1's RTL   symbol beat 0 has flag [2] 0, expected 1
``train/status`` on release 1.1's RTL       status beat 1 is 1005000000000000, expected
                                            1005000000003006
``reset`` with ``tests/cases`` as its       2 of 3 resets and memory BIST exits in tests/cases had
second root (stray words and state writes   no register access at their first edge
first)
a second root that does not exist           case file tests/cases/train/nothing/paced/counts.hex
                                            is missing
``virus`` with a second root                run 'virus' takes one case root
=========================================== =====================================================

Training logic probe
--------------------

Because the draw holds only two mutants of the training logic, 27 faults
were planted by hand, one at a time, in scratch copies of the patched RTL
(not kept), and the training roots were run on each until one failed. 20
were caught by the cases as first generated. Three survivors led to changes
of the cases: a zero SEED loaded as zero instead of 0x7FFF, and the upper or
the lower saturation of the reference error removed. ``train/restart`` now
writes SEED 0 at symbol 70, and ``train/saturation`` drives the error past
both limits, which catches all three.

==================================================== ====================== =============================
Fault                                                Caught by              Error
==================================================== ====================== =============================
hold count ends one symbol early                     ``status``             status beat 4
one training symbol too many                         ``status``             flag [2] of beat 13
remaining count, ``training`` or SEED not cleared    ``reset``              status beat 0 or flag [2] of
by memory BIST, or the count registers' clock gate                          beat 0 of ``drain``
not opened by it
zero SEED loaded as 0x7FFE                           ``status``             symbol beat 11
zero SEED loaded as zero                             ``paced`` (restart)    symbol beat 82
generator stepped in hold symbols                    ``status``             symbol beat 12
QPSK I and Q bits swapped                            ``reset``              symbol beat 5
16-QAM Gray pairs or sign and magnitude swapped      ``packets``            symbol beats 43 and 51
upper or lower saturation of the error removed       ``paced`` (saturation) symbol beat 1
error or decision channel not zero in hold symbols   ``status``             symbol beat 5
bit 15 of the read-back set                          ``status``             status beat 0
write decoded for any action kind                    ``status``             flag [2] of beat 4
``CONTROL[2]`` ignored by the reference              ``packets``            symbol beat 42
counts stepped outside training                      ``status``             flag [2] of beat 1
reference word one bit off in weight                 ``status``             symbol beat 8
error or decision channel select stuck at release    ``status``             symbol beat 5
1.1's value
==================================================== ====================== =============================

Four survive and are left as they are. ``hold`` not cleared by memory BIST,
DELAY loaded into the hold count with LENGTH zero, and ``hold`` set by a
write of LENGTH zero leave ``hold`` or its count set while ``training`` is
low, and nothing reads them then: the error and decision channel selects
and the count steps all need ``training``, and the next write loads both.
A count step that wins over a ``TRAIN`` write in the same cycle was not
reached, because no write was applied in the cycle of a symbol beat in any
run, nor in a scratch case (not kept) with a ``TRAIN`` write ahead of a
symbol while adaptation is off during training. The interface applies such
a write after the adaptation of the symbol before, or after EARLY of its
own symbol, and the beat leaves at the slice, so the two should not meet.
That last point is argued from the interface and not proved.

The decision errors that the case generator prints are not checked by the
testbench, which compares beats only. Release 1.1's limit on status requests
between the two samples of a symbol still holds, and no training case puts
one there.
