==========================
Sahand-EQ interface
==========================

This is the behaviour of ``sahand_eq`` at its ports and through its
configuration and status registers, in release 1.2. The algorithm and the
internal engine are in *Sahand-EQ equalizer specification*. Every port is
synchronous to the rising edge of ``clk``. Cycle counts below are counted in
rising edges.

Release 1.2 adds the training mode: the ``TRAIN`` register, the reference
preamble (section Training), flag [2] of the symbol beat and the start-up
from reset that uses them. Every other behaviour, and every cycle count, is
that of release 1.1.

Ports
=====

===================== ===== ===== ===========================================================
Port                  Dir   Width Description
===================== ===== ===== ===========================================================
``clk``               in    1     clock, 144 MHz
``rst_n``             in    1     synchronous reset, active low
``br{b}_tdata``       in    32    branch b sample: I in [15:0], Q in [31:16]; or a
                                  configuration word on branch 0
``br{b}_tvalid``      in    1     AXI4-Stream valid
``br{b}_tready``      out   1     AXI4-Stream ready
``br{b}_tlast``       in    1     second sample of a symbol; on a configuration word, the
                                  last word of its packet
``br0_tuser``         in    3     [0] frame marker, [1] configuration word,
                                  [2] first word of a configuration packet
``br{1..3}_tuser``    in    1     frame marker
``out_tdata``         out   64    output beat
``out_tvalid``        out   1     output beat valid; no backpressure
``test_mode``         in    1     static, high in scan shift and capture
``scan_en``           in    1     high in scan shift, low at each scan capture edge
``scan_in``           in    8     scan chain inputs
``scan_out``          out   8     scan chain outputs
``mbist_en``          in    1     high for memory BIST, sampled on rising edges of
                                  ``clk`` (see Memory BIST)
``mbist_done``        out   1     memory BIST finished
``mbist_fail``        out   1     memory BIST found a fault
===================== ===== ===== ===========================================================

A transfer takes place on a rising edge of ``clk`` where ``tvalid`` and
``tready`` are both high. Every ``tready`` comes straight from a register and
never depends on ``tvalid``. The parameter ``LANES`` (default 1) is the
number of MAC lanes. It must equal the lane count of the generated program,
which is one, and it is reported in the ``ID`` register.

Reset
=====

The block is in reset from the first rising edge at which ``rst_n`` is sampled
low up to and including the first edge at which it is sampled high again. A
reset of one cycle is enough. In reset every ``tready`` and ``out_tvalid`` are
low, ``mbist_done`` and ``mbist_fail`` are low, and a word presented at an edge
that samples ``rst_n`` low is never taken. The first transfer can take place
at the second rising edge after the edge that samples ``rst_n`` high, when
``tready`` has risen.

A reset aborts the symbol in progress, which then gives no symbol beat. It
discards every stored sample, every configuration word and every queued
action, restores the register defaults and the counters, clears the
regressor and the past decisions (*Sahand-EQ equalizer specification*,
section Regressor), and starts the clear sequence of the state memory.
Symbol numbering starts again at 0, and training has stopped, because
``TRAIN`` is back at its default of 0.

Start-up
========

The block starts from reset on a training preamble, with no state written
(*Sahand-EQ equalizer specification*, section Start-up). The host starts it
as follows:

#. Run ``clk`` with ``test_mode``, ``scan_en`` and ``mbist_en`` low, and hold
   ``rst_n`` low for at least one cycle.
#. Release ``rst_n``. The clear sequence writes the default state in 256
   cycles. The branches accept words during it.
#. Optionally write the registers (``CONTROL``, ``LAMBDA``, ``LAMBDA_INV``,
   ``GAMMA_MIN``, ``GAMMA_MAX``) by register-write packets on branch 0.
#. Write ``TRAIN`` with the training length, the hold delay and the seed of
   the transmitter's preamble, by a register-write packet on branch 0 before
   its first sample.
#. Start the samples, with the frame marker on the first sample of the same
   symbol on all four branches. That symbol is symbol 0, and it is the
   symbol period in which the far end sends the first preamble symbol.

Every action completed before all four branches are locked is tagged ahead
of symbol 0 (see Actions and tags). The engine applies these actions in
queue order after the clear sequence, while it waits for symbol 0, so
training starts at symbol 0. ``br0_tready`` falls while the action queue is
full and rises again as the engine applies them, with no sample needed, so
the packets can be sent without waiting (see Requests that meet,
initial-state packet longer than the queue). Training can also start later
in the stream, at the symbol that the ``TRAIN`` write applies to (see
Training).

Loading weights
---------------

Instead of training, the host may load weights acquired outside the block,
for example by an RLS on a preamble of known symbols with a decision delay of
two symbols. The 40 weights are written into both copies of the weight area
by state-write packets on branch 0 before its first sample, in place of step
4 above. The predictors, gain and energies keep their defaults, which are the
exact initial state of the recursion for any starting weights.

Weight w(t) of tap t (0 to 39, in the regressor order of the specification)
is a W24 complex state word at lane address 1465 + t in the copy read by
symbol 0 and 1977 + t in the other copy. Both copies are written, so that the
weights hold whichever copy a later symbol reads. The state addresses are:

========= ======================= ======================= =========================
Taps      Copy read by symbol 0   Other copy              Rows
========= ======================= ======================= =========================
even t    bank 5, ``0x5DC`` + t/2 bank 7, ``0x7DC`` + t/2 220 to 239
odd t     bank 4, ``0x4DC`` +     bank 6, ``0x6DC`` +     221 to 240
          (t+1)/2                 (t+1)/2
========= ======================= ======================= =========================

Because consecutive state addresses are consecutive rows of one bank, the
weights can go in four packets of 20 words, one for each bank, or as 80
one-word packets.

Without training and without loaded weights the engine starts from the
default weights, 0.5 at tap 1 and zero elsewhere, and adapts
decision-directed. It then runs and sends symbol beats, but the adaptation
can settle on a wrong solution with decisions unrelated to the transmitted
symbols, and the block does not report it. Training or loaded weights are
needed again after every reset and every exit from memory BIST, because the
clear sequence writes the default weights and training has stopped (see
Reset and Memory BIST).

Samples
=======

Each branch carries two samples a symbol. The sample with ``tlast`` high is
the second sample of its symbol. The frame marker is set by the down-converter
on the first sample of the same symbol on all four branches.

After a reset, and after memory BIST, each branch drops samples until a first
sample that carries the frame marker. That symbol is symbol 0 of the branch,
and the branch is then locked. Symbol n of every branch is handed to the
engine together, so the four branches must start on the same frame.

A locked branch expects a first and a second sample in turn. A second sample
where a first is expected, and a first sample where a second is expected, are
dropped. Frame markers on a locked branch, and on second samples, are ignored.

Configuration words on branch 0 are not samples. They may stand between the
two samples of a symbol.

Ready and backpressure
----------------------

Each branch has an alignment buffer of 128 symbols (256 words). Its
``tready`` is low in the cycle after one of these held:

* the block was in reset or ``mbist_en`` was high (see Memory BIST for the
  exact cycles);
* the branch held 254 or more words (127 symbols), counting every word in its
  buffer of a symbol whose second samples the engine has not yet taken, and a
  sample in its input register. A symbol's words stop counting at the edge
  after the one at which the engine takes its second samples, so a first
  sample already handed to the engine still counts;
* on branch 0 only, the configuration queue held 7 or more actions, counting a
  configuration word in the input register.

With this one-cycle lag at most one more word arrives after the limit, so no
sample and no configuration word is ever lost or overwritten. A full branch
waits, with ``tready`` low, until the engine has taken the oldest symbol of
all four branches. The other branches keep transferring until their own
buffers fill. A configuration queue that is full also holds the samples of
branch 0, because they share one stream.

Realignment
-----------

The branches must deliver their first frame markers within 64 symbols of each
other. A locked branch that receives the first sample of its symbol 65 while
another branch is still waiting for its first frame marker is realigned. Its
stored samples are discarded, and it drops samples again until a first sample
with the frame marker, which becomes its new symbol 0. The sample that
triggers the realignment is examined as the first sample of the search, so it
is kept if it carries the marker. The test is made in the cycle the sample is
in the input register, and a branch that locks in that same cycle still
counts as waiting.

The skew between two branches is the number of symbols by which the frame
marker of one frame reaches one branch after the other. A reset or a memory
BIST exit that falls between the markers of one frame on different branches
makes the branches lock one frame apart. The branches that have not yet
received that frame's marker lock on it, and the others lock on the next
frame's marker. The branches that locked first are realigned, to the next
frame, only if their symbol 65 arrives before the others lock, that is, only
if the frame is longer than 65 symbols plus the skew. With frames of at most
64 symbols plus the skew the first markers fall within 64 symbols of each
other, no branch is realigned, and the branches stay one frame apart until
the next reset or memory BIST. A frame of exactly 65 symbols plus the skew is
decided by the cycles in which the samples arrive, by the test above.

After all four branches are locked, no realignment takes place until the next
reset or memory BIST. A branch that slips later stays misaligned. The test
counts samples as they arrive, so configuration words on branch 0 delay its
realignment. A full configuration queue holds branch 0 until the clear
sequence has ended, up to 256 cycles after the reset or the memory BIST exit,
and an early branch 0 held there can miss its realignment if the other
branches lock meanwhile.

A realignment discards no configuration word or queued action. Because it
takes place only while another branch still waits for its first frame
marker, every action queued before it, across it, or while branch 0
searches again is tagged ahead of symbol 0 (see Actions and tags). These
actions are applied before symbol 0, which is the symbol on whose frame
marker the last branch locks, a later frame than the first marker of the
realigned branch. After a realignment, a ``TRAIN`` write sent before the
first sample therefore starts training at a symbol that does not carry the
first preamble symbol. A host
that writes ``TRAIN`` before the first sample must therefore deliver the
first frame markers, those of one frame, within 64 symbols of each other.
Where that cannot be ensured, it writes ``TRAIN`` once all four branches are
locked, ahead of the symbol that carries the first preamble symbol.

Handover to the engine
----------------------

The first samples of symbol n are read from the four buffers as soon as all
four branches hold them, and are presented to the engine in the sixth cycle
after the edge that transfers the last of them. A buffer read takes this long
because the address, the macro output and the read data are each registered
at the macro. The second samples follow: a second sample that is already in
its buffer is read from it, and the second sample that arrives while the
engine waits for it bypasses the buffer. The second samples of all four
branches are presented to the engine in the second cycle after the edge that
transfers the last of them. Run ``tb_sahand_eq_io_paced`` of the io unit tests
checks both figures. The output register adds one cycle after the
sequencer's symbol beat register.
Together these three cycles are the port share of the latency limit in
*Sahand-EQ equalizer specification*.

Configuration packets
=====================

A configuration word is a branch 0 transfer with ``br0_tuser[1]`` high. The
first word of a packet has ``br0_tuser[2]`` high, and the last has
``br0_tlast`` high. Configuration words are not samples and do not advance the
symbol count of branch 0.

Header word:

========= ===================================================================
Bits      Meaning
========= ===================================================================
[31:28]   packet type: 1 register write, 2 state write, 3 status request
[27:16]   reserved, ignored
[15:0]    register index (type 1 and 3) or state address (type 2)
========= ===================================================================

A register write is the header and one data word a register, written to
consecutive registers from the index. A W24 register takes bits [23:0] of its
data word and ignores bits [31:24]. ``CONTROL`` and ``TRAIN`` take the bits
that the register table gives. A state write is the header and two data
words a state word (I then Q, each in bits [23:0], bits [31:24] ignored),
written to consecutive state addresses. The state address is
``{bank[2:0], row[7:0]}`` in bits [10:0], and bits [15:11] are ignored.
Addresses count modulo 2^16, so a state write packet that passes address
0x7FF goes on at bank 0, row 0. A status request is the header alone; it
asks for one status beat of the register index.

Parsing follows these rules:

* After a reset or memory BIST, words are dropped until a first word.
* A first word always starts a new packet. The packet it cuts short keeps the
  actions it already made, and an I word without its Q word is dropped.
* Words after the last word of a packet, and up to the next first word, are
  dropped. So are the data words of a packet whose type is not 1, 2 or 3, and
  any word after the header of a status request.
* A header that is also the last word makes no action for types 1 and 2.

Actions and tags
----------------

Each register, each complete state word and each status request becomes one
action in the configuration queue, which holds 8 actions and keeps their
order. The tag of an action is taken in the cycle in which the word that
completes it is in branch 0's input register, the cycle after its transfer,
from the lock state of the four branches in that cycle:

* Until all four branches are locked, every action is tagged ahead of symbol
  0. This holds for every action whose completing word is transferred at or
  before the edge that transfers the frame marker on which the last branch
  locks. A realigned branch counts as not locked until it locks again.
* Once all four are locked, an action is tagged with the next sample that
  branch 0 has not yet delivered. That sample is either the first sample of
  symbol n (the action is tagged *ahead of* symbol n) or its second sample
  (the action is tagged *inside* symbol n).

A packet sent without samples between its words on branch 0 therefore has
one tag unless the last branch locks while it is sent, and a packet cut by a
sample has one tag for the actions completed before that sample and another
for the rest. The tags follow the queue order.

The engine applies actions one a cycle, in queue order, at two points of
each symbol:

* Actions tagged ahead of symbol n are applied before the EARLY segment of
  symbol n (the segments are those of *Sahand-EQ equalizer specification*,
  section Control and segments), and that segment does not start while one
  is queued. They are applied in the last cycles of the adaptation of symbol
  n-1 once its rescue test has passed (state writes in its last cycle), or
  while the engine is idle. When symbol n-1 is rescued, they are applied
  only after its restore has ended.
* Actions tagged inside symbol n are applied after the EARLY segment of
  symbol n has ended and before its FINAL segment, which does not start
  while one is queued. They do not hold back the adaptation of symbol n-1
  or EARLY(n), even when they are queued while that adaptation still runs,
  as happens when the input is always valid.

None is applied before the clear sequence has ended.

An action is in the queue from the second cycle after the edge that
transfers its completing word, and a sample reaches the engine no earlier
than the second cycle after its own transfer (see Handover to the engine), so
an action is always queued before the sample that it is tagged with reaches
the engine. No queued action waits for a sample that stands behind it on
branch 0, so the queue drains while ``br0_tready`` is low:

* Before all four branches are locked the engine runs no symbol, and every
  queued action is tagged ahead of symbol 0, so every one is due at once.
  The engine applies them in queue order, one a cycle, once the clear
  sequence has ended and while it waits for its first symbol, without a
  sample from any branch. Branch 0 may meanwhile be searching for its marker
  or still have to receive the sample that realigns it.
* Once all four are locked, the engine can apply an action tagged ahead of
  symbol n once the adaptation of symbol n-1 and any restore have ended, and
  one tagged inside symbol n once EARLY(n) has ended. Every sample of branch 0
  that those segments need precedes the action's completing word on branch 0,
  so it is in branch 0's buffer or already with the engine. The engine reaches
  the action with no further sample of branch 0, provided the other branches
  deliver theirs.

A packet of any length can be sent at any point of the stream without stopping
the block: ``br0_tready`` falls while the queue is full and rises again as the
engine applies the head action. The latency limit, however, holds only while
the actions of each symbol stay within the budget given in *Sahand-EQ
equalizer specification*, section Latency. At one lane, with the input on
time, that is about 310 register writes and status requests or 120 state
writes ahead of a symbol, or 236 register writes or 140 state writes inside
it. These counts are for one packet, and every further packet adds its header
and about one cycle to the cost. With the symbol before d cycles late, the
actions' cost c must keep d + c within 243 cycles. At two lanes the bound is
d + c <= 21, which allows about 40 register writes or 23 state writes inside a
symbol on time (derived, not run).

Which symbol an action applies to
---------------------------------

The table gives, for each place of the word that completes an action, when
the action is applied and the first symbol that sees it. Symbol n is the
symbol whose sample is next on branch 0 once all four branches are locked.
A register write is seen at once by the status requests behind it.

======================= ======================= ===================== ====================================
Word that completes the Action                  Applied               Effect
action
======================= ======================= ===================== ====================================
after the second sample any                     before EARLY(n)       applies to symbol n and later
of n-1, before the
first sample of n
between the first and   write of ``CONTROL``,   after EARLY(n),       applies to the slicer and the
the second sample of n  ``GAMMA_MIN``,          before FINAL(n)       adaptation of symbol n
                        ``GAMMA_MAX`` or
                        ``TRAIN``
between the first and   write of ``LAMBDA`` or  after EARLY(n),       the engine takes the new value after
the second sample of n  ``LAMBDA_INV``          before FINAL(n)       the adaptation of symbol n, so it
                                                                      applies from symbol n+1
between the first and   state write             after EARLY(n),       FINAL(n) and RLS(n) read the new
the second sample of n                          before FINAL(n)       word and EARLY(n) read the old one.
                                                                      A word that RLS(n) writes is
                                                                      overwritten.
between the first and   status request          after EARLY(n),       the beat leaves before the symbol
the second sample of n                          before FINAL(n)       beat of n, with the values after the
                                                                      adaptation of n-1
before all four         any                     before EARLY(0),      applies to symbol 0 and later
branches have locked                            after the clear
(transferred at or                              sequence
before the edge that
transfers the marker
on which the last
branch locks)
during the clear        any                     as in the rows        as in the rows above
sequence                                        above, once the clear
                                                sequence has ended
on both sides of a      any                     by the word that      as in the row of that word's place
sample (a packet cut                            completes the action
by a sample)
in reset or in memory   any                     never                 none. A reset and the start of
BIST                                                                  memory BIST discard every queued
                                                                      action.
======================= ======================= ===================== ====================================

The three kinds differ only in what they change. A register write changes
the register, a state write changes one state word, and a status request
sends one status beat of the register index with the values of that moment.

================ ================ ===================== ======================================
Action kind      Address          Data (48 bits)        Effect
================ ================ ===================== ======================================
1 register write register index   data word in [31:0]   writes the register
2 state write    state address    Q in [47:24], I in    writes one state word, to the bank and
                                  [23:0]                row given, whatever the role bit
3 status request register index   zero                  sends one status beat
================ ================ ===================== ======================================

Registers
=========

===== ============= ====== ========== ===========================================
Index Name          Access Default    Meaning
===== ============= ====== ========== ===========================================
0x00  CONTROL       rw     0x00000003 [0] rescue enable, [1] adaptation enable,
                                      [2] 16-QAM (0: QPSK)
0x01  LAMBDA        rw     model      forgetting factor, W24 real
0x02  LAMBDA_INV    rw     model      1 / forgetting factor, W24 real
0x03  GAMMA_MIN     rw     model      rescue lower bound on gamma, W24 real
0x04  GAMMA_MAX     rw     model      rescue upper bound on gamma, W24 real
0x05  TRAIN         rw     0          training: [11:0] ``LENGTH``, [14:12]
                                      ``DELAY``, [30:16] ``SEED`` (see Training)
0x10  ID            r      see below  [31:16] 0x5A45, [3:0] LANES
0x11  SYMBOLS       r      0          symbols decided since reset or memory BIST
0x12  RESCUES       r      0          rescues since reset or memory BIST
0x13  GAMMA         r      model      conversion factor of the last symbol that
                                      passed the rescue test, W24
===== ============= ====== ========== ===========================================

A write to a read-only or unlisted index is ignored. A status request for an
unlisted index returns zero. Indices are decoded in all 16 bits, so every
index of 0x1000 or above is unlisted (a request for 0x1005 returns zero, not
``TRAIN``).

Training
========

In training the error of the adaptation is taken against a reference
preamble that the block generates, instead of the slicer's decision. A write
of ``TRAIN`` starts it at a symbol s, the symbol that the write applies to
(see Which symbol an action applies to; a write tagged ahead of symbol n or
inside it gives s = n).

======== ========= =============================================================
Bits     Field     Meaning
======== ========= =============================================================
[11:0]   LENGTH    training symbols, 0 to 4,095; 0 ends training
[14:12]  DELAY     hold symbols before the first training symbol, 0 to 7
[15]     (zero)    ignored on write, reads 0
[30:16]  SEED      start value of the reference generator; 0 is loaded as 0x7FFF
[31]     (zero)    ignored on write, reads 0
======== ========= =============================================================

With LENGTH above zero the symbols from s on fall into these phases:

=================================== ==================================
Symbols                             Phase
=================================== ==================================
s to s+DELAY-1                      hold
s+DELAY to s+DELAY+LENGTH-1         training
from s+DELAY+LENGTH                 decision-directed, as in release
                                    1.1
=================================== ==================================

*Sahand-EQ equalizer specification*, section Training, defines the error and
the decision channel of each phase. A hold symbol leaves the weights
unchanged. The far end sends preamble symbol k in the symbol period that
reaches the block as symbol s+k, and the filter output of symbol s+DELAY+k
is compared with it. DELAY is the decision delay of the equalizer and must
place the channel's main path inside the feedforward span at the comparison,
by the rule of the same section. The symbol beat of every hold and training
symbol has flag [2] set (see Output stream), and its decision field stays
the slicer's own decision. A write with LENGTH zero starts no hold symbols,
sets no flag, and ends a training in progress from its symbol s.

Reference preamble
------------------

The reference is a PRBS-15 sequence with the polynomial x^15 + x^14 + 1, from
a 15-bit register ``p[14:0]``. At symbol s the register is loaded with SEED
(0x7FFF when SEED is zero). Every training symbol takes four steps of the
register, and each step outputs the bit ``b = p[14] xor p[13]`` and shifts
``p <= {p[13:0], b}``. The four bits of a symbol are b0, b1, b2 and b3 in the
order of their steps. Hold symbols do not step the register, so the first
training symbol takes the first four bits after the seed whatever DELAY is,
and a transmitter sends the same preamble for every DELAY. Every training
symbol steps it four times, in QPSK too, rescued symbols and symbols without
adaptation included.

The bits give the levels of the slicer, whose sample values and decision
words are defined in *Sahand-EQ equalizer specification*, section Scalar
unit. A bit of 0 gives the positive level of its pair:

========== ======================== ========================================
Order      I                        Q
========== ======================== ========================================
QPSK       b0: 0 gives +1, 1 gives  b1, as I; b2 and b3 are not used
           -1
16-QAM     (b0, b1): 00 gives +1,   (b2, b3), as I
           01 gives +3, 10 gives
           -1, 11 gives -3
========== ======================== ========================================

The first bit of a 16-QAM pair is the sign and the second the magnitude (Gray
mapped). The reference word is exactly the slicer's decision word for the
same levels. The order is the one set by ``CONTROL[2]`` in each training
symbol.

The first symbols for SEED = 0x4B3D, from the reference model (``python3
model/training.py 0x4B3D 8``):

====== ========= ============= ========= ========= ===================== =========
Symbol ``p``     b0 b1 b2 b3   QPSK I    QPSK Q    16-QAM I, Q           ``p``
       before                                                            after
====== ========= ============= ========= ========= ===================== =========
0      0x4B3D    1 0 1 1       -1        +1        -1, -3                0x33DB
1      0x33DB    1 0 1 0       -1        +1        -1, -1                0x3DBA
2      0x3DBA    1 0 0 0       -1        +1        -1, +1                0x5BA8
3      0x5BA8    1 1 0 1       -1        -1        -3, +3                0x3A8D
4      0x3A8D    1 0 0 1       -1        +1        -1, +3                0x28D9
5      0x28D9    1 1 1 1       -1        -1        -3, -3                0x0D9F
6      0x0D9F    0 0 1 0       +1        +1        +1, -1                0x59F2
7      0x59F2    1 1 0 1       -1        -1        -3, +3                0x1F2D
====== ========= ============= ========= ========= ===================== =========

Symbol 0 is the first training symbol, s+DELAY. The sequence repeats after
32,767 symbols, longer than the longest training.

Reading TRAIN
-------------

A status request of ``TRAIN`` returns DELAY and SEED as last written (a SEED
of zero reads zero) and, in [11:0], the training symbols that are not yet
sliced. For a request applied ahead of or inside symbol n, [11:0] reads:

=========================================== ====================================
Request at symbol n                         [11:0]
=========================================== ====================================
before the write of ``TRAIN`` is applied    the value before the write
after the write, s <= n <= s+DELAY          LENGTH (hold symbols and the first
                                            training symbol not yet sliced)
s+DELAY < n <= s+DELAY+LENGTH               LENGTH - (n - s - DELAY)
n > s+DELAY+LENGTH, and after reset or      0
memory BIST
=========================================== ====================================

A request tagged inside symbol n is applied before that symbol is sliced, so
it reads the same as one tagged ahead of n. The count falls by one with every
training symbol sliced, rescued or not.

Start in the stream
-------------------

Training can start at any symbol. The host writes ``TRAIN`` ahead of the
symbol s that carries the period of the first preamble symbol, or between the
two samples of s. A write completed before all four branches are locked starts
training at symbol 0 (see Start-up). The weights, predictors and energies are
whatever the recursion holds at s, and the hold symbols give the regressor
DELAY symbols of the preamble before the first comparison.

Rescue
======

While rescue and adaptation are enabled (``CONTROL[0]`` and ``CONTROL[1]``
high, the default), the engine tests the conversion factor of every symbol
it adapts. A symbol whose conversion factor lies outside [``GAMMA_MIN``,
``GAMMA_MAX``], or whose adaptation saturated a reciprocal, is rescued. Its
weight update is skipped, and every state word except the weights is
rewritten with its default, the value that the clear sequence writes after a
reset. The equalizer then goes on adapting from that state with the weights
it had before the rescued symbol. *Sahand-EQ equalizer specification*,
section Rescue, defines the test and the restore.

A host sees a rescue of symbol n as follows:

* ``RESCUES`` increments. It counts from 0 after a reset or memory BIST and
  wraps at 2^32.
* The symbol beat of symbol n+1 has flag [1] set (``out_tdata[57]``). The
  beat of symbol n is not affected.
* ``GAMMA`` keeps the conversion factor of the last symbol that passed the
  test.
* The output of symbol n+1 uses the weights of symbol n-1.
* The symbol takes no longer than one that is not rescued, so the rescue
  adds no latency and needs no slack.

The weights are the state addresses below. A rescue leaves them as they are,
and a state write to them is kept until the weight update overwrites it.
Which of the two copies a symbol reads depends on how many symbols have
passed the rescue test, and no register reports it, so a weight written
during traffic must be written to both copies. A state write to any other
address lasts until the recursion writes that word, or until a rescue, a
reset or memory BIST writes the default over it. An initial state of the
host's own, written before symbol 0, therefore lasts only until the first
rescue. The defaults are fixed in the design and cannot be configured. They
are the exact initial state for the default ``LAMBDA`` and ``delta`` = 1,
and after a rescue they are restored whatever ``LAMBDA`` holds. The
requirements ask for a restore from a last-good snapshot. The block restores
this default state instead, for the reasons given in *Sahand-EQ equalizer
specification*, section Rescue.

============== =============================== ==============================
Lanes          Banks                           Rows
============== =============================== ==============================
1 (built)      4 and 6                         221 to 240
1 (built)      5 and 7                         220 to 239
2 (planned)    all eight                       191 to 200
============== =============================== ==============================

``GAMMA_MIN``, ``GAMMA_MAX`` and the rescue enable are registers, written by
register-write packets, and apply from the test of the symbol their action
is tagged with. With rescue disabled no symbol is rescued, and in long runs
the adaptation drifts until the equalizer fails. With adaptation disabled no
test is made.

Output stream
=============

``out_tdata[63:60]`` is the tag.

Symbol beat, tag 0:

========= ===================================================================
Bits      Meaning
========= ===================================================================
[59:56]   flags: [0] 16-QAM, [1] a rescue happened in the previous symbol,
          [2] hold or training symbol, [3] zero
[55:48]   symbol number, low 8 bits
[47:40]   reserved, zero
[39:32]   decision: I level in [35:32] and Q level in [39:36], signed
[31:0]    soft symbol: I in [15:0], Q in [31:16], S16
========= ===================================================================

Status beat, tag 1:

========= ===================================================================
Bits      Meaning
========= ===================================================================
[59:48]   low 12 bits of the requested index
[47:0]    register value; a W24 register gives I in [23:0] and Q in [47:24]
========= ===================================================================

Every other register gives its 32 bits in [31:0] and zero in [47:32], with
its unused bits as the register table gives them (``CONTROL`` in [2:0],
``TRAIN`` as in Reading TRAIN). The W24 registers are real, so their Q part
reads zero.

The status beats requested by the actions tagged ahead of or inside symbol
n are sent in request order after the symbol beat of symbol n-1 and before
the symbol beat of symbol n. At most one beat leaves a cycle, and ``out_tvalid`` is low
between beats. A status beat gives the register value after every action
queued ahead of its request has been applied.

``out_tdata`` is defined only while ``out_tvalid`` is high. Between beats it
holds the last beat sent (release 1.1); release 1.0 showed the last symbol
beat there, so the two differ after a status beat.

Memory BIST
===========

Memory BIST runs a March C- test (up w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; up r0) on all twelve SRAMs in parallel through their BIST ports,
at the functional clock. A complete test needs ``mbist_en`` high until
``mbist_done`` rises; stopping it earlier is described below.

==================================== ===============================================
Step                                 Rising edges that sample ``mbist_en`` high,
                                     counted from 1
==================================== ===============================================
``tready`` low                       after the second edge; words transferred at
                                     the first two edges are discarded with every
                                     stored sample, word and action
engine drains its symbol             2048 cycles, then the SRAMs are switched to
                                     their BIST ports
March C- on all twelve SRAMs         2560 accesses a SRAM
``mbist_done`` high                  after edge 4614, also when edge 4614 is the
                                     first to sample ``mbist_en`` low; it and
                                     ``mbist_fail`` then fall after the third edge
                                     that samples ``mbist_en`` low, as below (runs
                                     ``tb_sahand_eq_io_bist`` and
                                     ``tb_sahand_eq_io_bist_stop`` of the io unit
                                     tests)
==================================== ===============================================

``mbist_fail`` is valid when ``mbist_done`` is high and is high if any read
returned a value other than the one written. Both keep their values while
``mbist_en`` stays high, fall after the third edge that samples ``mbist_en``
low, and are low outside memory BIST.

When ``mbist_en`` falls, before or after ``mbist_done``, the test stops, the
SRAMs return to their functional ports, and ``tready`` rises after the
seventh edge that samples ``mbist_en`` low, so the first transfer can take
place at the eighth (same run). When ``mbist_en`` falls during the drain,
before the SRAMs have changed port, the two idle cycles around the port
change are not needed: ``tready`` rises after the fifth edge that samples
``mbist_en`` low, and the first transfer can take place at the sixth. The block then continues as
after a reset (see Reset), except that the configuration registers other
than ``TRAIN`` keep their values. ``TRAIN`` is cleared when ``SYMBOLS`` and
``RESCUES`` restart, so it reads 0 and training has stopped. The clear
sequence runs, symbol numbering starts again at 0, and each branch waits for
a frame marker.

A reset during memory BIST aborts it. If ``mbist_en`` is still high, the test
starts again with the drain, and the table counts its edges from the first
edge after the reset as edge 1, so ``mbist_done`` rises after edge 4614 of
that count.

The SRAMs forbid any access in the cycle before and the cycle after their
BIST enable changes. The controller leaves two idle cycles on each side of the
change of ``bist_mode``. The engine takes no bank access while ``bist_mode`` is
high, abandons the symbol it was working on, and drives no access to a macro
in the first cycle in which ``bist_mode`` is low again.

Requests that meet
==================

================================== ==============================================================
Requests                           Outcome
================================== ==============================================================
State write action and the         Never in the same cycle. State writes are applied only between
sequencer on one state bank        the adaptation of symbol n-1 and EARLY(n), between EARLY(n) and
                                   FINAL(n), or before symbol 0 (see Which symbol an action
                                   applies to).
State write action and the clear   The action waits until the clear sequence has ended, so the
sequence                           written word is not overwritten by the default.
State write action and a rescue    Actions tagged n+1 are applied after the restore of a rescued
                                   symbol n has ended, so their words are kept. A state write
                                   applied before the rescue is overwritten by the default unless
                                   it wrote a weight. A weight written to one copy only may be
                                   the copy that is not read (see Rescue).
Status request and a rescue        A request tagged n+1 returns ``RESCUES`` and ``GAMMA`` after the
                                   rescue of symbol n.
Register write and the symbol in   Tagged ahead of symbol n, the new value applies from symbol n on.
progress                           Tagged inside symbol n, see Which symbol an action applies to.
Two actions on one register or     Applied in queue order. The later one wins, and a status
state address                      request between them returns the earlier value.
Status beat and symbol beat        Status beats of the actions tagged ahead of or inside n leave
                                   after the symbol beat of n-1 and before that of n. If the engine offers both in one
                                   cycle, the status beat leaves first and the symbol beat in the
                                   next cycle. The order of beats is never changed otherwise.
Reset in mid-packet                Words of the cut packet after the reset are dropped up to the
                                   next first word. Queued actions are discarded.
Reset in mid-symbol                The symbol gives no beat. Each branch restarts at its next
                                   frame marker as symbol 0.
Word at a full buffer              ``tready`` is low. The word waits at the port, and no stored
                                   sample is overwritten. The engine goes on with the symbols that
                                   all four buffers hold.
Configuration queue full           ``br0_tready`` is low, which holds branch 0 samples too. The
                                   queue always drains (see Actions and tags). Before all four
                                   branches are locked every queued action is tagged ahead of
                                   symbol 0 and is applied once the clear sequence has ended,
                                   with no sample from any branch. Once they are locked, a head
                                   action tagged ahead of symbol n waits at most for the end of
                                   the adaptation of symbol n-1, and one tagged inside symbol n
                                   for the end of EARLY(n). Every sample of branch 0 that these
                                   need is already in its buffer or with the engine.
Initial-state packet longer than   All its actions are tagged ahead of symbol 0. ``br0_tready``
the queue, before all four         falls while the queue is full. After the clear sequence the
branches are locked                engine applies the actions one a cycle, ``br0_tready`` rises
                                   again and the packet completes. No action waits for a sample,
                                   so the packet cannot hang, whether branch 0 is searching,
                                   locked or realigned meanwhile. Actions completed after the
                                   last branch has locked are tagged by the samples of branch 0
                                   (see Actions and tags).
Memory BIST entry in mid-traffic   Stored samples, configuration words and actions are discarded.
                                   The engine has 2048 cycles to finish its work before the SRAMs
                                   change port.
Memory BIST exit                   As after a reset, except for the configuration registers (see
                                   Memory BIST).
Reset or memory BIST during the    A reset abandons the restore. Memory BIST entry lets it end within
restore after a rescue             the drain, and the clear sequence after the BIST exit writes the
                                   default into every state word, weights included. A rescue flag
                                   pending for the next beat is dropped.
Register access in the first cycle The word is taken at the first edge at which ``tready`` is
after a reset or memory BIST ends  high again (see Reset and Memory BIST). No branch is locked
                                   yet, so its action is tagged ahead of symbol 0 and applied
                                   once the clear sequence has ended, before EARLY(0). A
                                   ``TRAIN`` write there starts training at symbol 0, and a
                                   status request returns the register as the reset or memory
                                   BIST left it.
Reset during training              The symbol in progress gives no beat. Training has stopped (see
                                   Reset), so symbol 0 is decision-directed unless ``TRAIN`` is
                                   written again.
Memory BIST during training        A symbol that the engine finishes in the drain is sliced in the
                                   phase it had. Training stops at the exit (see Memory BIST), so
                                   symbol 0 is decision-directed unless ``TRAIN`` is written again.
``TRAIN`` write during training    The write restarts training at its own symbol s: the generator is
                                   loaded with the new SEED, DELAY hold symbols follow and then
                                   LENGTH training symbols. Symbols before s keep the training that
                                   was running. With LENGTH zero the write ends training at s.
``CONTROL[2]`` write during        The reference of the symbol that the write applies to, and of
training                           every later symbol, is mapped in the new order. The generator
                                   is not reloaded and goes on taking four bits a symbol, so the
                                   preamble continues where it stood.
Rescue during training             The restore is that of release 1.1 and keeps the weights. The
                                   rescued symbol has already been sliced in its phase, and the
                                   count and the generator treat it as Reference preamble and
                                   Reading TRAIN give.
Adaptation off during training     No adaptation runs, and the weights stay. The phases and the
(``CONTROL[1]`` low)               decision channel go on as with adaptation on, and the count and
                                   the generator as Reference preamble and Reading TRAIN give.
Status request of ``TRAIN`` and    Applied in queue order. A request behind the write reads the new
a ``TRAIN`` write                  LENGTH, DELAY and SEED, and one ahead of it the value before (see
                                   Reading TRAIN).
Frame marker more than 64 symbols  The early branch is realigned to its next frame marker (see
before the others'                 Realignment). The others are not affected. Queued actions are
                                   kept. They are all tagged ahead of symbol 0, because the
                                   realignment comes before all four branches are locked, and
                                   they are applied before symbol 0.
Protocol errors on a branch        A second sample where a first is expected, or a first where a
                                   second is expected, is dropped.
================================== ==============================================================
