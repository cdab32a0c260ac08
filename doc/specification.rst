=====================================
Sahand-EQ equalizer specification
=====================================

Sahand-EQ (``sahand_eq``) is the adaptive space-time equalizer of a
quad-diversity troposcatter modem. Four diversity branches (two antennas,
two frequencies) arrive from the digital down-converter, are aligned, and are
filtered jointly by a decision-feedback equalizer whose 40 complex
coefficients are adapted every symbol by a multichannel fast transversal RLS
engine. Soft symbols, decisions and status leave on one 64-bit stream to the
decoder. The block is one flat level in IHP SG13G2, clocked at 144 MHz, with
twelve SRAM macros.

This document is the block's reference for release 1.2. The interface seen
at the ports and through the configuration and status registers is in
*Sahand-EQ interface*. Release 1.2 adds the training mode (Training, and the
start from reset under Start-up) to release 1.1. The program, the schedule
and every cycle count are those of release 1.1.

.. contents::
   :local:
   :depth: 1

Main figures
============

============================ =====================================================
Item                         Value
============================ =====================================================
Clock ``clk``                144 MHz (6.944 ns) in ``func``, ``capture`` and
                             ``mbist``; 25 MHz (40 ns) in ``shift``
Lanes (``LANES``)            1 (the reference model also keeps and checks a
                             two-lane program)
Symbol slot                  1536 / ``LANES`` cycles (1,536 at one lane)
Symbol rate                  93.75 ksym/s at one lane (187.5 at two)
Coefficients                 4 branches x 8 feedforward taps (T/2) + 8 feedback
                             taps = 40 complex
Prediction channels          9 (eight feedforward phases and the feedback line)
MAC units                    two complex 16 x 24 multiply-accumulate units a lane
Schedule                     1,294 cycles a symbol at one lane, from a 1,292-cycle program (754 at two)
Latency                      at most 33 cycles, last sample to decision beat
SRAMs                        4 x RM_IHPSG13_2P_256x32_c2_bm_bist (alignment),
                             8 x RM_IHPSG13_1P_256x48_c2_bm_bist (state)
Size                         77,106 cells after synthesis at one lane (release
                             1.1), 11,564 of them registers (see Size)
============================ =====================================================

Number formats
==============

Every value is complex, with the real part (I) and the imaginary part (Q)
held as separate two's complement integers of the same format.

====== ====== ================ =================== =====================================
Name   Bits   Value            Range               Used for
====== ====== ================ =================== =====================================
S16    16     n / 2^15         [-1, 1)             input samples, decisions, regressor
W24    24     n / 2^20         [-8, 8)             state words, scalar registers
OP16   16     n / 2^(15-e)     [-2^e, 2^e)         multiplier operand from a scalar,
                                                   exponent e = 0 to 3
ACC    48     n / 2^35         [-2^12, 2^12)       accumulators
====== ====== ================ =================== =====================================

A state word in a bank holds I in bits [23:0] and Q in bits [47:24]. A sample
on a branch holds I in bits [15:0] and Q in bits [31:16].

The following conversions are exact integer operations, applied to I and Q
separately. ``>>>`` is an arithmetic shift right and ``sat(v, b)`` clamps v
to the range of a b-bit two's complement integer.

================ ===============================================================
Conversion       Definition
================ ===============================================================
ACC to W24       ``sat((a + 2^14) >>> 15, 24)``
W24 to OP16      ``sat((w + 2^(4+e)) >>> (5+e), 16)``, exponent e from the instruction
W24 to ACC       ``w << 15``
S16 to ACC       ``s << 20``
S16 to W24       ``s << 5``
================ ===============================================================

A product of a 16-bit operand ``a`` and a W24 operand ``b`` enters the
accumulator as ``(a * b) << e``, where e is 0 for an S16 operand from the
regressor and the instruction's exponent for an OP16 operand. The operand
``ONE`` stands for exactly 1.0 and gives ``b << 15``. Complex products are
formed from four exact real products, ``(aI*bI - aQ*bQ)`` and
``(aI*bQ + aQ*bI)``. Conjugation negates the Q part of an operand before the
product, and a negative sign negates the product. Accumulation is exact in
48 bits; the program keeps every sum inside the ACC range, and the reference
model asserts this. Every result leaves the accumulator through ACC to W24.
Where a later instruction goes on from such a word, as FINAL goes on from
the filter sum of EARLY (see Recursion), the sum is rounded and saturated
twice.

Adaptation algorithm
====================

Regressor
---------

The regressor is arranged as nine prediction channels. Channel numbers, their
source and their length are:

======= ====================================== ====== ===== ===========
Channel Source                                 Length Index Two lanes
======= ====================================== ====== ===== ===========
0       branch 0, second sample of a symbol    4      3     lane 0, 0
1       branch 1, second sample                4      4     lane 0, 1
2       branch 0, first sample                 4      0     lane 0, 2
3       branch 1, first sample                 4      1     lane 0, 3
4       branch 2, first sample                 4      2     lane 0, 4
5       branch 2, second sample                4      5     lane 1, 0
6       branch 3, second sample                4      6     lane 1, 1
7       branch 3, first sample                 4      7     lane 1, 2
8       past decisions                         8      8     lane 1, 3
======= ====================================== ====== ===== ===========

The regressor holds the channels in the order of their index. Channels 0 to
4 then take taps 0 to 19 and channels 5 to 8 taps 20 to 39, the two halves
that the lanes of a two-lane build hold, and the newest entries of the
second-sample channels are taps 12, 16, 20 and 24, so the last step of the
filter reads one row of 13 taps after the last sample of a symbol.

Each symbol, every channel takes one new entry at delay 0 and drops its
oldest. The entries entering at symbol n form the vector xi(n) of nine
entries (the eight samples of symbol n and half the decision of symbol n-1,
which in training is the reference; see Training), and the entries leaving
form eta(n). The decision enters halved because the
oldest decision cannot be predicted from the regressor, so the backward
energy of the decision channel tends to the decision power divided by
``1 - lambda``; halving divides it by four and also keeps the start-up value
of g small. The extended regressor holds, for each
channel c of length L, the entries at delays 0 to L, 49 entries in all. Its
entries at delays 0 to L-1 are the regressor x(n) of the current symbol, and
its entries at delays 1 to L are x(n-1).

Tap row i (0 to 39) is channel entry (c, d) in index order. Its extended row
is ``ext(i) = i + min(i / 4, 8)``, and ``i + 9`` past the last tap. The
extended row of (c, d) is ``5 * index(c) + d``. The tap of the delay-0 entry
of a channel is its head tap (``4 * index(c)``), and the tap of its delay
L-1 entry is its last tap.

At two lanes, lane 0 holds the 25 extended entries of channels 0 to 4 and
lane 1 the 24 of channels 5 to 8, each in channel order, so each lane owns 20
taps and every shift stays inside one lane. Within a lane the extended row
is ``ext(i) = i + c_local(i)``, where ``c_local`` is the channel's index
within the lane (lane 0: ``i / 4``; lane 1: ``min(i / 4, 3)``), and the head
taps are 0 and 4 of both lanes for the second-sample channels.

The regressor shifts once a symbol, before the EARLY segment. The heads of
the first-sample channels and of the decision channel are loaded with the
shift. The heads of the second-sample channels (0, 1, 5 and 6) read zero
from the shift until the second samples are loaded, which happens before the
FINAL segment starts.

A reset and the exit from memory BIST clear all 49 extended entries and the
register that holds half the decision for the next shift. Symbol 0 therefore
sees zero at every delay above 0 and a zero head in the decision channel,
and the default state that the clear sequence writes is the exact initial
state of the recursion (see Recursion).

Recursion
---------

The engine runs the a priori form of the multichannel fast transversal
filter, with N = 40 taps and p = 9 channels. Symbols are n = 1, 2, ...;
``^H`` is the conjugate transpose and lambda the forgetting factor.

========================= =================================================
Quantity                  Meaning
========================= =================================================
A (40 x 9)                forward predictor
B (40 x 9)                backward predictor
c (40)                    a priori gain, lambda^-1 R^-1(n-1) x(n)
Q (9 x 9)                 lambda^-1 times the inverse forward error energy
beta (9 x 9)              backward error energy
g, gamma                  inverse conversion factor and conversion factor
w (40)                    filter coefficients
========================= =================================================

For symbol n, with the regressor entries already shifted:

#. Filter output ``y = w^H(n-1) x(n)``; decision ``d = slice(y)``; error
   ``e = d - y``, or ``e = r - y`` against the reference r of a training
   symbol, or zero in a hold symbol (see Training). The engine forms y in two
   parts. EARLY sums every tap except the four newest samples (the heads of
   channels 0, 1, 5 and 6) and converts the sum to a W24 word E by ACC to
   W24. FINAL adds the exact sum f of the four newest taps, so
   ``y = sat(E + ((f + 2^14) >>> 15), 24)``. While the older taps alone stay
   inside the W24 range, y differs from ACC to W24 of the exact sum by at most
   one LSB, because E is rounded on its own. Beyond that range E saturates:
   older taps of +16 and newest taps of -8 give -2^-20, not the saturated +8.
#. Forward a priori error ``e_f = xi(n) - A^H(n-1) x(n-1)``.
#. ``u = Q(n-1) e_f``; ``g_x = g(n-1) + Re(e_f^H u)``;
   ``gamma_x = 1 / g_x`` (first reciprocal).
#. Extended gain, per channel: delay 0 gets ``u``, delays 1 to L get
   ``c(n-1) - A(n-1) u`` shifted down by one delay. The entries at delay L
   form ``c_p`` (9 entries) and the rest form ``c'`` (40 entries).
#. Forward update ``A(n) = A(n-1) + c(n-1) (gamma(n-1) e_f)^H``.
#. ``Q(n) = lambda^-1 (Q(n-1) - gamma_x u u^H)``.
#. Backward a priori error ``e_b = lambda beta(n-1) c_p``.
#. ``g(n) = g_x - Re(e_b^H c_p)``; ``gamma(n) = 1 / g(n)`` (second
   reciprocal).
#. Rescue test on gamma(n) (see below).
#. ``c(n) = c' + B(n-1) c_p``.
#. Backward update ``B(n) = B(n-1) + c(n) (gamma(n) e_b)^H``.
#. ``beta(n) = lambda beta(n-1) + gamma(n) e_b e_b^H``.
#. Weight update ``w(n) = w(n-1) + c(n) (gamma(n) e)^H``.

The recursion is the exponentially weighted least-squares solution with the
initial correlation ``R(0) = delta diag(lambda^-d)``, where d is the delay of
each tap. The initial state that makes this exact is ``A = B = 0``,
``c = 0``, ``g = gamma = 1``, ``Q = (lambda delta)^-1 I`` and
``beta = delta diag(lambda^-L)`` with L the length of each channel. The
weights start from any chosen w(0). In double precision the recursion matches
a direct RLS with an explicit inverse to within 2.2e-10 relative in the a
priori errors, gains, conversion factor and weights over 300 symbols
(``python3 model/check_ftf.py``).

The engine stores beta divided by 8, so that the backward energy of the
decision channel (up to about 0.25 / (1 - lambda) = 32) stays inside the W24
range. The pass that forms ``beta c_p`` restores the factor through its
operand exponent, and the rank-one update of beta uses ``gamma e_b / 8``.

The one-lane program performs 2,387 multiply-accumulates a symbol. Its two
MAC units issue 2 a cycle, so they alone need 1,194 cycles. The two-lane
program performs 1,219 a lane, 51 more in all because its passes also cover
the empty fifth channel of lane 1, and its four MAC units need 610 cycles.
Both schedules are bounded by the bank accesses rather than the MAC units
(see Symbol schedule).

Training
--------

Training takes the error against a known preamble instead of the decision, so
that the equalizer converges from any weights, the defaults included. A
write of the ``TRAIN`` register (*Sahand-EQ interface*, section Training)
starts it at symbol s with LENGTH training symbols after DELAY hold symbols.
The interface defines the register, the symbols of each phase, the
reference generator and its mapping to slicer levels, which a transmitter
must follow. The phase of a symbol is set at its SLICE and gives the error
and the decision channel's entry:

============== ================================ ================================
Phase          Error written by SLICE           Decision channel at the next
                                                shift
============== ================================ ================================
hold           zero                             zero
training       ``sat(r - y, 24)``               ``r >>> 1`` as S16
decision-      ``sat(d - y, 24)``               ``d >>> 1`` as S16
directed
============== ================================ ================================

Here y is the W24 filter output, d the slicer's decision word and r the
reference word of the symbol, the slicer's decision word for the reference's
levels in the order that ``CONTROL[2]`` sets for the symbol. The error is
saturated as the slicer's error is. Halving is exact, because every level is
even. ``S[d]`` and the decision field of the symbol beat keep the slicer's
own decision in every phase, so the decoder always sees what the equalizer
decided.

In a hold symbol the weight update adds ``c(n) (gamma(n) 0)^H``, so the
weights do not change, while the rest of the recursion runs as in any
symbol: the predictors, the gain and the energies take the symbol's samples.
A zero enters the decision channel, because the decision of a filter not yet
trained is of no use as a past symbol and the reference of a hold symbol is
not defined.

DELAY is the decision delay, the symbols between the period in which the far
end sends a preamble symbol and the output compared with it (*Sahand-EQ
interface*, section Training). The feedforward channels have length 4, so
the taps of symbol n hold the samples of periods n-3 to n, and the compared
output sees its preamble symbol through min(DELAY+1, 4) periods of the span.
Where the channel puts the main part of a symbol m periods after the period
in which it is sent, that part is inside the span at the comparison only
while ``DELAY-3 <= m <= DELAY``. Outside this range no tap carries the main
part of the compared symbol, and the weights train towards no useful
solution. In the channels of *Sahand-EQ adaptation convergence* the pulse
peaks one symbol after its symbol is sent and the paths add up to two
symbols, so m lies between 1 and 3, and a DELAY of 3 or 4 keeps the main
part inside the span. In the 5,000-symbol model runs of that document
(section Delay and length) DELAY 4 gave the lowest error after training in
all four runs, 2.5 to 3.7 dB below DELAY 2, so the start-up uses 4.

In a training symbol the reference takes the place of the decision in the
error and in the decision channel, exactly where the decision enters in
release 1.1. The rest of the recursion is unchanged. After the last
training symbol the engine runs decision-directed from the weights that
training left.

With adaptation disabled (``CONTROL[1]`` low) the RLS segment is not run, so
the phases change only the decision channel and the beat's flag. A rescue
in a hold or training symbol restores as in any symbol. How the count and
the generator go on in both cases is given in *Sahand-EQ interface*,
section Reference preamble.

The reference word and the phase are held in registers before FINAL(n), so
training adds no cycle to the slicer, and the symbol length and the latency
are those of Symbol schedule and Latency.

Rescue
------

The a priori fast transversal filter is not numerically stable. In fixed
point the rounding errors of the predictors grow by about one e-fold every
``1 / (1 - lambda)`` = 128 symbols, and after a few hundred symbols the
conversion factor leaves the range that an exact recursion keeps it in. The
rescue detects this and restarts the recursion from the initial state, while
the weights, which do not drift, carry the equalizer through the restart.

State is kept as two copies, the old one read and the new one written during
a symbol. The role bit ``r`` selects which copy is old and toggles at the end
of every symbol that passes the rescue test.

The rescue test is the SCHK of the RLS segment, on gamma(n). It fails when
rescue is enabled (``CONTROL[0]`` high) and gamma(n) lies outside
[``GAMMA_MIN``, ``GAMMA_MAX``], or when a reciprocal of the symbol saturated.
A failed test is a rescue, and it has these effects:

#. The rest of the symbol's RLS segment is skipped. Instructions already
   dispatched complete. The weight update comes after the test and does not
   run, so the weights keep their values of symbol n-1.
#. ``r`` does not toggle.
#. Once the last of those instructions has written its result, the restore
   writes the initial state into every state word except the weights, in
   both copies. It writes the eight banks in parallel, one row a cycle from
   row 0 to row 255, and leaves the 80 weight words (both copies of w)
   untouched, so it takes 256 cycles.
#. ``RESCUES`` increments, and the beat of symbol n+1 carries the rescue
   flag.

After the restore A, B and c are zero, Q, beta, g, gamma and the constant
1/8 hold their defaults (see State memory map), and the temporaries are
zero. Symbol n+1 therefore runs exactly as the first symbol after a clear
sequence, with the weights w(n-1) and the regressor as it stands. The
restore changes nothing else: the ``GAMMA`` register keeps the conversion
factor of the last symbol that passed the test, and the scalar registers,
operand vectors, configuration registers and counters keep their values. No
symbol reads a scalar register or an operand vector entry that an earlier
symbol wrote, except ``S30`` and ``S31``, so nothing in the scalar unit
needs restoring. The decision and the beat of symbol n have already left and
are not affected.

The restored state is the default table that the clear sequence also writes
(``rtl/state_defaults.sv``, generated with the program), which is the exact
initial state of the recursion for the default ``LAMBDA`` and ``delta`` = 1
and is known to be good. It is not a snapshot of the last symbol that passed
the test, as the requirements put it. A copy taken a few symbols before the
rescue has already drifted (*Sahand-EQ adaptation convergence*, section
Long-run stability), and the map has 54 free words against the 926 words of
one copy of the non-weight state, so no third copy fits. This is a deviation
from the requirements.

The table cannot be configured. A host may write non-weight state words with
state writes, for example an initial state of its own before symbol 0. Such a
word lasts until the recursion writes that word, or until the next rescue,
reset or memory BIST. After a rescue the recursion restarts from the default
table whatever ``LAMBDA`` holds. With a ``LAMBDA`` other than the default the
restored Q and beta are not the exact initial state for that ``LAMBDA``
(``(lambda delta)^-1`` and ``delta lambda^-L``). No run has been made of a
rescue with a non-default ``LAMBDA``.

With the present program the SCHK issues at RLS cycle 422 and the last
instruction dispatched before it (an A update pass) writes its last word in
bank cycle 562. The restore then runs to about cycle 820, so a rescued
symbol leaves the engine idle earlier than the 1,012 cycles of a full RLS
segment and never uses the slack of the slot. Every state word is written
before the next EARLY segment reads it.

Special cases:

* Rescue in the first symbol after a reset or after memory BIST. The restore
  writes the defaults over every non-weight word, both the words that RLS(0)
  wrote to the new copy before its test and any that a host wrote before
  symbol 0. Weights written before symbol 0 are kept.
* Two rescues in a row. Each one restores the same initial state, over
  whatever the failed symbol wrote to the new copy before its test, and
  keeps the weights of the last symbol that passed. When every symbol fails (a
  ``GAMMA_MIN`` above the conversion factor that the initial state gives,
  for example) the recursion restarts every symbol and the weights stay
  frozen. ``RESCUES`` counts every rescue.
* Rescue while configuration actions are pending. Actions tagged for symbol
  n+1 are applied only after the restore has ended (see Segment handover),
  so a state write tagged n+1 survives into symbol n+1 whatever word it
  writes. A state write applied before the rescue (tagged n or earlier)
  survives only if it wrote a weight. A status request for ``RESCUES`` or
  ``GAMMA`` tagged n+1 returns the values after the rescue.
* Rescue disabled (``CONTROL[0]`` low). The test never fails, a saturated
  reciprocal is ignored, the role toggles every symbol and the drift is not
  stopped.
* Rescue in the symbol drained at memory BIST entry. The rescue flag that
  was due on the next beat is dropped, as after a reset, and ``RESCUES``
  restarts at 0.
* Adaptation disabled (``CONTROL[1]`` low). The RLS segment is not run, so
  there is no test, no rescue and no toggle of ``r``.
* Reset or memory BIST during the restore. A reset aborts the restore and
  starts the clear sequence, which writes the defaults into every word,
  weights included. Memory BIST lets the engine drain for 2048 cycles, in
  which the restore ends, and its exit also starts the clear sequence.

*Sahand-EQ adaptation convergence* gives the long runs that show the
equalizer adapting with this rescue.

Adaptation engine
=================

The engine contains the lanes, the scalar unit with the reciprocal unit,
the state banks, the regressor and the sequencer. Its behaviour is defined by
the instruction semantics below and the program that the reference model
generates; the RTL sequencer plays that program from a generated table.

Resources
---------

=================== =================================================================
Resource            Description
=================== =================================================================
Lane                banks 0 to 7, the whole extended regressor, MAC units 0
                    and 1
MAC unit            complex 16 x W24 product, two pipeline stages, ACC accumulator
Vector slot s       drives MAC unit s (s = 0, 1)
Operand vector V_s  nine OP16 entries per slot, written by the scalar unit,
                    read by slot s; the contents persist across segments
Scalar registers    32 W24 registers ``S0`` to ``S31``, read and written by the
                    scalar unit, written by the combine path
Scalar unit         one complex 16 x W24 multiplier, adder, the reciprocal unit
=================== =================================================================

Two scalar registers have a fixed use: ``S30`` and ``S31`` hold ``LAMBDA``
and ``LAMBDA_INV``. A register write of those indices tagged ahead of symbol
n loads them before EARLY(n), and one tagged inside symbol n loads them
after RLS(n) has read them, so it applies from symbol n+1 (see Segment
handover). A reset loads their defaults. The other
registers reset to zero. The ``GAMMA`` register is kept beside the scalar
unit. Every SCHK that does not raise the rescue flag loads it with the real
part of ``S[a]``, and a reset sets it to 1.0 (1,048,576).

At two lanes, lane l owns banks 4l to 4l+3, the regressor half of its
channels and its own MAC units 0 and 1. Each slot then drives its MAC unit
in both lanes in lockstep, with the operand vector broadcast to both.

Lane addresses
--------------

A state word has an 11-bit lane address ``la``. Its bank is
``4*la[10] + 2*(la[9] xor (rel and r)) + la[0]`` and its row is
``la[8:1]``, where ``rel`` is the stream's role-relative flag. Each half of
the address space is therefore one group of four banks, consecutive lane
addresses alternate between the two banks of a pair, and the two copies of a
role-relative vector lie in the two pairs of one group. Address arithmetic
is modulo 2048. The copy written is at the address of the copy read xor 512,
so an area never crosses a multiple of 512.

At two lanes the lane address has 10 bits and the bank is
``4l + 2*(la[9] xor (rel and r)) + la[0]`` for lane l. Address arithmetic is
modulo 1024 there, the copy written is at the address read plus 512, and a
vector placed across address 512 has part of its words in each pair. The
two-lane program fits narrower fields:

============= ========= ========= ==============================================
Field         One lane  Two lanes Reason
============= ========= ========= ==============================================
start         11        10        the RLS segment may grow to the 1,536-cycle
                                  slot
no, nk        6         5         a regressor dot product has 40 elements
base, lbase   11        10        11-bit lane addresses
xoff          6         unused    regressor offset
============= ========= ========= ==============================================

Vector instructions
-------------------

A vector instruction runs on one slot. It walks an outer index o from 0 to
NO-1 and an inner index k from 0 to NK-1, one element a cycle, o-major (at
two lanes, in both lanes at once). For each element:

* operand A (16-bit): ``REG`` (regressor entry at extended row
  ``ext(idx + xoff) + xs``, with idx = o or k, the regressor offset xoff and
  the delay shift xs = 0 for x(n) or 1 for x(n-1); the filter ``rfilt`` reads zero for entries at delay 0
  (``NO_HEAD``) or for all other entries (``HEAD_ONLY``)), ``OPV`` (entry o
  or k of the slot's operand vector, with its exponent), or ``ONE``;
  optionally conjugated;
* operand B (W24): the bank word at address stream B, optionally conjugated;
  with ``hold`` it is read only when k = 0 and kept for the rest of the row;
* the product, optionally negated, is added to the accumulator.

With ``ONE``, the operand A exponent and ``conj_a`` are ignored.

Mode ``EACH`` starts every element from the addend (stream C, or zero) and
writes every element's result. Mode ``ROW`` starts each row (each o) from the
addend, read at k = 0, and writes or sends the result after k = NK-1.

Each address stream (B, C, D) is ``base + so*O + sk*k`` (modulo 2048), where
O is o or ``ext(o)``, with its own role-relative flag. A stream is evaluated
with the k of the element that uses it (C at k = 0 in ROW mode, D at
k = NK-1). The generated program does not use ``ext``; the RTL still
implements it.

The regressor offset xoff lets a pass start at any tap. The program uses
it for the forward partial sums over taps 20 to 39 and for the newest filter
taps.

Destinations: ``BANK`` (ACC to W24, written at stream D) or ``SCALAR`` (the
ACC result is sent to the combine path). Only slot 0 sends to the combine
path, and only in ROW mode. The combine path adds an optional scalar
register addend with a sign (``S[sadd + o]``) to the result, rounds to W24
and writes ``S[sdst + o]`` (``SUM``). The sum of the result and the addend
(``w << 15``) is exact, and ACC to W24 is applied once to that sum, so the
lanes' results are never saturated on their own. The addend itself was
rounded and saturated when it was written. At two lanes ``SUM`` adds the two
lanes' results, and ``SPLIT`` takes each lane's own result, lane 0 to
``S[sdst + o]`` and lane 1 to ``S[sdst + soff + o]``, with lane 1's addend
at ``S[sadd + soff + o]``. The one-lane program does not use ``SPLIT``.

Instruction fields (the packed type ``instr_t`` of ``eq_pkg`` holds them by
these names, with the scalar fields ``sop``, ``n``, ``sa``, ``sb``, ``sc``,
``sd``, ``ia``, ``ib``, ``sconj_a``, ``sconj_b``, ``sneg``, ``sexpo``,
``opv_slot``, ``opv_index``, ``ldsel``, ``lbase`` (11 bits) and the control
field ``cop``):

============= ====== =======================================================
Field         Bits   Meaning
============= ====== =======================================================
start         11     slot cycle of dispatch, counted from the segment start
unit          2      0: slot 0, 1: slot 1, 2: scalar unit, 3: control
no, nk        6, 6   outer and inner counts (1 to 63)
mode          1      EACH or ROW (field ``each``)
opa           2      REG, OPV, ONE
idx_a         1      operand A indexed by o (0) or k (1)
xs            1      regressor delay shift
xoff          6      regressor offset
rfilt         2      regressor filter: ALL, NO_HEAD, HEAD_ONLY
expo          2      exponent of an OPV operand
conj_a,conj_b 1, 1   conjugate operand A, operand B
neg           1      negate the product
hold_b        1      read operand B at k = 0 only
addend        1      none or stream C (field ``add_en``)
dest          2      BANK, SCALAR SUM, SCALAR SPLIT (two lanes only)
base, so, sk  11,6,6 per stream B, C and D (so and sk signed), with ext
                     and rel flags
sdst, soff    5, 4   combine destination and lane 1 offset (two lanes only)
sadd, ssign   5, 2   combine addend register and sign (none, +, -)
============= ====== =======================================================

Pipeline timing
---------------

An element issued at cycle t has its bank addresses in the address
registers at the macros during cycle t (bank cycle t), meets its operands at
the MAC unit at t+3 (two cycles to the data register at the macro and one to
the bus register at the lane), has its product at t+5 and its accumulator
result at t+6. A bank write of that result uses bank cycle t+7.
A combine-path result for a row whose last element issued at t is written to
the scalar registers at the end of cycle t+8 and can be read by the scalar
unit from t+9; its addend register is read between t+6 and t+8. A single-port
bank takes one access a bank cycle, read or write; two reads of the same word
in the same cycle by the two slots count as one. A word written in bank
cycle w can be read from bank cycle w+1. An operand vector entry or
regressor entry used by an element issued at t may be read in any cycle
from t to t+3, and the program changes none of them in that window. The
program table respects every one of these rules and the reference model
checks them. A program never relies on a register or bank word keeping its
old value inside the latency window of a pending write to it.

Scalar unit
-----------

The scalar unit issues one element a cycle. An instruction of n elements
issues its elements in n consecutive cycles, and the next scalar instruction
may issue in the cycle after its last element. Operands are read when their
element issues. A result can be read by an element issuing three cycles
after the element that produced it, with these exceptions: an SMUL product
four cycles after its element, the single result of SMAC four cycles after
its last element, SRECIP after 10 cycles, SLDB after 5 cycles, and an SSTB
element writes its bank word in bank cycle t+2. Products take the extra
cycle because they are rounded into a register of their own before they
are written, which keeps the 48-bit add out of the cycle that drives the 32
registers.
The scalar registers take one write a cycle; a SPLIT row or a SLICE counts as
one write.

Two read ports of the scalar registers are shared between the scalar unit
and the combine path, which adds two rules for the program. A combine row
with an addend sign must not arrive (six cycles after its last element) in a
cycle in which an SMUL, SMAC, SADD, SSUB or SOPV element issues. At two
lanes, a SPLIT row with an addend sign and a lane 1 result must also not
arrive in the cycle after an SMAC issues. The RTL reports a break of either rule in simulation; the
reference model's checker does not yet test them.

============ ================================================================
Operation    Definition (i = 0 .. n-1)
============ ================================================================
SMUL         ``S[d+i] = W24(S[a+i*ia] x OP16(S[b+i*ib], e))`` with conjugate flags
SMAC         ``S[d] = W24(S[c]<<15 + sum_i S[a+i*ia] x OP16(S[b+i*ib], e))``
SADD, SSUB   ``S[d+i] = sat(S[a+i*ia] +/- S[b+i*ib], 24)``
SREAL        ``S[d+i] = (Re S[a+i*ia], 0)``
SRECIP       ``S[d] = recip(Re S[a])``, real
SOPV         ``V_s[j+i] = OP16(S[a+i*ia], e)``, optionally conjugated or negated
SLDR         ``S[d+c] = S16 to W24 of the regressor head (delay 0) or tail
             (delay L) of channel c``, for c = 0 .. n-1
SLDB, SSTB   load ``S[d+c]`` from, or store ``S[a+c]`` to, the bank word of
             channel c (c = 0 .. n-1)
SCHK         rescue test of ``S[a]`` against GAMMA_MIN and GAMMA_MAX
SLICE        ``S[d] = decision(S[a])``, ``S[d+1] = S[d] - S[a]`` (in
             training against the reference, see Training), and the
             symbol beat is sent
============ ================================================================

In SMUL and SMAC the W24 operand is ``S[a]`` and the OP16 operand is
``S[b]``; ``sconj_a`` and ``sconj_b`` conjugate them and ``sneg`` negates the
products. In SOPV the conjugation and negation are applied exactly to the
W24 value before the OP16 conversion. SLDB and SSTB addresses are
role-relative, at ``la = lbase + offset`` with the offset chosen by
``ldsel``: HEAD, the channel's head tap; TAIL, the channel's last tap;
INDEX, the channel's index (at two lanes, in the channel's lane and at its
index within that lane).

SLICE uses the order set in ``CONTROL[2]``. A decision level is ``+1`` or
``-1`` for QPSK and ``-3``, ``-1``, ``+1`` or ``+3`` for 16-QAM, taken
separately for I and Q. A value is positive when it is zero or above; a
16-QAM value is ``+3`` from 663,168 (W24) upward and ``-3`` below -663,168.
The decision word is the level times 23,170 (QPSK) or times 10,362 and
31,086 for levels 1 and 3 (16-QAM), as S16, shifted to W24. The soft symbol
of the beat is ``S[a]`` converted to S16 by ``sat((w + 2^4) >>> 5, 16)``.
Half the decision as S16 (shifted right by one, exact because every level is
even) is the entry of the decision channel at the next shift. The subtraction
``S[d] - S[a]`` is saturated to 24 bits. In hold and training symbols the
error and the decision channel's entry follow the table of Training.

SCHK sets the rescue flag when rescue is enabled and either the real part
of ``S[a]`` lies outside [``GAMMA_MIN``, ``GAMMA_MAX``] or an SRECIP has
saturated since the previous SCHK. Every SCHK clears the saturation record,
including the SCHK of 1.0 that the clear sequence issues with the test
disabled, and so does a reset. Both reciprocals of a symbol issue before its
SCHK, so the record of a symbol's test holds exactly the reciprocals of that
symbol. A symbol without an RLS segment (adaptation disabled) issues neither. When the flag is set, no instruction of the segment
whose start is three or more cycles after the SCHK is dispatched,
instructions already dispatched complete, and the restore follows them (see
Rescue). The program starts no instruction in the two cycles after an SCHK,
and it writes no weight before the SCHK, so nothing it writes before the
test outlives a rescued symbol.

Reciprocal
----------

``recip(x)`` takes a W24 value x and returns a W24 value. For x <= 0 it
returns 2^23 - 1 and raises the saturation flag. Otherwise:

#. Shift left by s (0 to 22) so that ``m = x << s`` has bit 22 set.
#. Seed ``y0 = T[(m >> 16) & 63]`` with
   ``T[i] = round(2^30 / (129 + 2i))`` (units of 2^-22, so that y
   approximates ``2^45 / m``).
#. Two Newton steps: ``t = (m * y) >> 23``, ``y = (y * (2^23 - t)) >> 22``.
#. If s >= 5: ``r = sat(y << (s - 5), 24)``; else
   ``r = (y + 2^(4-s)) >> (5 - s)``. A saturated result raises the flag.

All shifts are on non-negative integers and truncate. The result is within
2 LSB of 2^40 / x wherever it does not saturate.

Control and segments
--------------------

The program has three segments, each a list of instructions in start order
with their start cycles counted from the segment's own start. The last word
of a segment is a control word ``COP_END`` whose start is the segment
length: every write of the segment is visible by then. The sequencer starts a
segment only when the previous one has ended and its trigger holds.

========= ===================================================== =================
Segment   Trigger                                                Work
========= ===================================================== =================
EARLY     previous RLS ended (for a rescued symbol, the         filter sum without
          restore ended), first samples of symbol n staged on   the four newest,
          all four branches, no action tagged ahead of symbol n forward sums,
          queued                                                Q scaling,
                                                                gamma(n-1)
FINAL     second samples of symbol n present on all branches,   newest samples,
          no action tagged inside symbol n queued               xi(n), slicer,
                                                                output
RLS       FINAL ended                                           steps 2 to 13
========= ===================================================== =================

The regressor shifts, and the role bit toggles, between RLS(n-1) and EARLY(n).
Configuration actions tagged ahead of symbol n are applied one a cycle while
the engine is idle, or in the last cycles of RLS(n-1): register writes and
status requests once every word of the segment has been dispatched, its
rescue test has resolved and the scalar unit is idle, and state writes in its
last cycle (see Symbol schedule, Segment handover). Actions tagged inside
symbol n, whose words came between its two samples on branch 0, are applied
one a cycle while the engine is idle between EARLY(n) and FINAL(n). Until
all four branches are locked, every action is tagged ahead of symbol 0, and
these actions are applied after the clear sequence while the engine waits
for its first symbol.

The queue always drains, although a full queue holds branch 0
(*Sahand-EQ interface*, section Actions and tags). Before all four branches
are locked the engine runs no symbol, so every queued action is due at once
and needs no sample from any branch, while branch 0 may still be searching
or have to reach the sample that realigns it. Once they are locked, an
action tagged ahead of symbol n needs only RLS(n-1) to end, and one tagged
inside symbol n only EARLY(n). Every sample of branch 0 that these segments
take precedes the action's word on branch 0, so it is in branch 0's buffer
or already taken, and the engine reaches the action without a further
sample of branch 0.

An action tagged inside symbol n can reach the queue while RLS(n-1) still
runs, because the first sample of n arrives 276 cycles before RLS(n-1) ends
at one lane when the input is paced, and earlier still when it is always
valid. It holds back neither RLS(n-1) nor EARLY(n), and is applied after
EARLY(n) has ended. When the second samples of n are already present at
that point, EARLY(n) ends without handing over to FINAL(n), the engine
applies the action while idle, and FINAL(n) starts from idle. The ``packets``
bench run covers this with branch 0 two slots ahead of the other branches in
its last 16 symbols.

State memory map
================

Each area below holds one copy of its vector, all 40 taps or all nine
channels, and the two copies lie in the two pairs of one bank group. The
table gives the lane address of the copy read in a symbol; the copy written
is that address xor 512. Both copies have the same default.

======== ======== ========== ===== ==============================================
Area     Read at  Written at Words Content
======== ======== ========== ===== ==============================================
A        1        513        360   forward predictor, ``A[i, c]`` at
                                   ``la + 9i + c``
c        362      874        41    gain, tap i at ``la + i``; the word below
                                   (361 or 873) takes u of channel 2
beta     914      402        81    beta / 8, row r (the channel at index r)
                                   at ``la + 9r``, column c the channel number
B        1024     1536       360   backward predictor, same layout as A
Q        1384     1896       81    same layout as beta
w        1465     1977       40    weights, tap i at ``la + i``
g        1505     2017       3     g, gamma and the constant 1/8
======== ======== ========== ===== ==============================================

Group 0 (banks 0 to 3, ``la[10]`` low) holds A, c and beta, and group 1
holds B, Q, w and g. The temporaries are written at 1508 (u), 2029 (e_b)
and 1526 (the results of ``beta c_p``), nine words each in channel index
order. The forward partial sums of EARLY go to 995, eight words: the sums
over taps 0 to 19 of rows 5 to 8, then those over taps 20 to 39. Like the
temporaries, they are role-relative, so they lie at 483 to 490 when the
other copy is read. Counting both roles, the map uses 2,002 of the 2,048
words. Lane addresses 0, 491 to 512, 1003 to 1023, 1535 and 2047 are free.

During RLS the new copy of c first receives the extended gain: row i of
``c(n-1) - A u`` goes to word ``la + i`` of the new copy, the last tap of each
channel holds ``c_p`` until it is loaded, and the head of each channel then
takes u at the word below its head tap. The gain pass then runs from row 39
down to row 0, reading word ``i - 1`` and writing c(n) to word i.

The groups separate the passes that run side by side:

* The extended gain and the A update use group 0 only, so the loads and
  stores of the scalar unit, whose temporaries are in group 1, find free
  bank cycles while they run.
* The gain and the B update read and write B in group 1 and c in group 0.
* The read copy of beta is in the upper pair and that of c in the lower
  pair. The beta update, which reads and writes the new copy of beta in
  every cycle, and the weight update, which reads the new copy of c in every
  cycle, then use different pairs of group 0 and run side by side, while
  the weight update's own w accesses are in group 1.
* The Q update reads and writes the new copy of Q in every cycle, and the
  new copy of u, which it reads once a row, is in the other pair of group 1.
* The partial sums are written to the pair of group 0 that the forward sums
  do not read, and away from the Q scaling in group 1.
* A starts at an odd address and c at an even one, so the first element of
  an extended gain row, which reads ``A[i, 0]`` and ``c(n-1)[i]`` in one
  pair, never reads one bank twice.

The clear sequence writes these default words into both copies; every other
word is zero. The restore after a rescue writes the same words except the
weights. The values are W24 real.

=============== ==================== =======================================
Word            Value                Position
=============== ==================== =======================================
Q diagonal      1,056,833 (1.00787)  ``(lambda delta)^-1``, row of channel c,
                                     column c
beta diagonal   135,249 (0.12898)    ``delta lambda^-4 / 8``, channels 0 to 7
beta diagonal   139,560 (0.13309)    ``delta lambda^-8 / 8``, channel 8
g, gamma        1,048,576 (1.0)      1505 and 1506
constant        131,072 (0.125)      1507
w               524,288 (0.5)        tap 1 (1466), branch 0 first sample at
                                     delay 1
=============== ==================== =======================================

The defaults use ``LAMBDA`` = 1,040,384 (1 - 2^-7, exact as OP16),
``LAMBDA_INV`` = 1,056,832 (exact as OP16 with exponent 1), ``delta`` = 1.0,
``GAMMA_MIN`` = 65,536 (1/16) and ``GAMMA_MAX`` = 1,064,960 (1 + 1/64).
``delta`` sets how far g rises in the transient after a clear or a restore,
where it is about ``1 + x^H x / delta``. At the representative signal level
(RMS 0.25 per branch) the samples add about 2.5 and the halved decisions 2
to ``x^H x``, so g rises to about 5.5 and gamma falls to about 0.18, above
``GAMMA_MIN``. The W24 range holds g below 8, so gamma cannot fall under
1/8. The defaults are specified for inputs of up to RMS 0.4 per branch. In
model runs of random complex samples from the defaults (40 symbols a level),
no symbol was rescued at RMS 0.25 and 0.4, and the smallest gamma was 0.139
at RMS 0.4. After a restore forced at symbol 12, gamma in the next six
symbols was 0.56 to 0.23 at RMS 0.25 and fell to 0.125 at RMS 0.5 and
above. At RMS 0.5 to 0.7 a reciprocal saturated every 9 to 15 symbols and
each of those symbols was rescued, with the same count when the gamma bounds
were opened, but no run showed every symbol rescued. A larger ``delta`` ties the weights more tightly to their
values at the restart, and each restore then costs adaptation: with
``delta`` = 4 the 16-QAM run of *Sahand-EQ adaptation convergence*, cut to
4,000 symbols, read 1.44 dB above the direct RLS in its worst block, against
0.74 dB with ``delta`` = 1. The physical words are listed in
``rtl/state_defaults.sv``.

Two-lane map
------------

At two lanes every lane has the same map. The copy written is 512 higher
than the copy read (modulo 1024).

======== ======== ===== =====================================================
Area     Read at  Words Content
======== ======== ===== =====================================================
A        1        180   forward predictor, ``A[i, c]`` at ``la + 9i + c``
c        182      20    gain, tap i at ``la + i``; the word below
                        (181 or 693) takes u of the lane's first channel
B        202      180   backward predictor, same layout as A
w        382      20    weights, tap i at ``la + i``
Q        402      45    row r (the lane's channel r) at ``la + 9r``, column c
                        the channel number
beta     447      45    beta / 8, same layout as Q
g        1009     3     g at 1009, gamma at 1010 and the constant 1/8 at
                        1011, lane 0 only
======== ======== ===== =====================================================

Three areas are temporaries of one symbol in the copy written, five words
each, one word a channel by its index within the lane: e_b at 492, u at 500
and the results of the ``beta c_p`` pass at 505. In EARLY the partial forward
sums of rows 5 to 8 go to 1012, the copy of the u area that no pass reads.
The new copy of c is used as at one lane, with the gain pass running from
row 19 down. Lane addresses 0, 510, 511, 512, 1022 and 1023 are free.

The addresses keep passes that run side by side out of each other's banks.
A starts at an odd address and c at an even one, as at one lane. B starts at an even address, like c, so that the
read of ``c(n)[i]`` in the first element of a B update row falls in the bank
of its pair that the write of the row before leaves free. The copies of A,
B, c, Q and beta read in a symbol share one pair, so the Q update and the
beta update, which read and write their own new copy in every cycle, use the
other pair while ``beta c_p`` works only in the first.

The two-lane defaults are the same words at the positions of this map: the
g words in lane 0 only, and the weight of 0.5 at lane 0 tap 9.
``python3 model/gen_program.py --two-lane`` writes the two-lane program and
its physical default words to ``build/twolane``.

Symbol schedule
===============

The program is generated by ``python3 model/gen_program.py`` and placed by
the model's list scheduler, which honours every rule of the pipeline timing,
the one-access-a-bank-cycle rule and the scalar unit's issue rule. The RLS
segment is placed close to the order in which the program lists it, each
instruction at the first cycle that meets every rule. An independent checker
in the model verifies the placed program (``python3 model/selftest.py``).
Besides those rules it holds each segment to 127 words, end word included,
which the sequencer's 7-bit word index sets, and it replays the program
fetch: one word a cycle in program order into a queue of two words a unit,
each word due three cycles before its start on a slot and two cycles before
on the scalar unit, which registers it again, with the first word taken as fetched nine cycles before
the segment starts. A load's address word also enters a queue of two load
addresses, as soon as that has room and even while the scalar queue is
full, and is due two cycles before the load's start. A word that cannot
enter its queue stops the fetch.

The segment lengths, as the self-test prints them, are:

========= ====== ===== ========================================================
Segment   Cycles Words Main work (cycles)
========= ====== ===== ========================================================
EARLY     256    16    forward sums of rows 0-4 on slot 0 (0-200), partial
                       sums of rows 5-8 on slot 1 (0-160), Q scaling
                       (160-241), older filter taps (200-240), combine
                       (240-248)
FINAL     24     4     newest taps 12-24 (0-13), load of xi (0-9), SLICE (21)
RLS       1012   58    beta scaling (0-81) beside u (12-93); extended gain and
                       A update in lockstep on the odd rows (96-276); Q update
                       (276-357) beside beta c_p (295-376); extended gain and
                       A update of the even rows (357-556); gain from row 39
                       down (563-923) with the B update behind it (580-940);
                       beta update (924-1005) beside the weight update
                       (940-980)
Total     1292
========= ====== ===== ========================================================

The instruction-by-instruction cycle table is the generated program itself
(``rtl/seq_program.sv`` lists every instruction with its start cycle and a
label).

The total is within the planned 1,400 cycles. With the two cycles of the
RLS handover (Segment handover) a symbol takes 1,294 cycles, which leaves 242
cycles of the 1,536-cycle slot to absorb a late symbol. The arrangement follows from the
bank accesses of the passes:

* xi is loaded in FINAL and gamma(n-1) in EARLY, where the scalar unit is
  idle, so that u starts at cycle 12.
* Rows 5 to 8 of the forward sums keep the rounding of two lanes. Each half
  (taps 0 to 19 and 20 to 39) is rounded to W24 on its own and the combine
  adds the two halves, as it adds the two lanes' partial sums at two lanes.
  The two halves of a row follow each other on slot 1, so the bank parity of
  slot 1 changes at the same cycles as that of the forward sums on slot 0,
  and the two slots never read one bank of A together.
* u is formed on slot 0 in three passes, one for each run of consecutive
  channel numbers in the regressor order (channels 2 to 4, 0 to 1 and 5 to
  8), so that the combine path writes it in channel order.
* The extended gain and the A update run in lockstep on the two slots, so the
  word of A that both read is one bank access. The odd rows hold every last
  tap, so they run first and ``c_p`` can be loaded when they end. Rows that
  follow each other with a step of 2 form one instruction.
* The Q update and ``beta c_p`` then run side by side. Both need a new operand
  vector, so the extended gain and the A update stop for them. ``beta c_p``
  writes its results to the bank, because u, ``c_p`` and gamma e_f fill the
  scalar registers until the extended gain resumes.
* u for the gain heads is loaded while the A update runs and stored as soon
  as its writes have ended, so the gain starts 7 cycles after the extended
  gain.
* The gain runs from row 39 down, and the B update follows on the other
  slot.
* The beta update and the weight update run side by side, since their bank
  accesses fall into different pairs (see State memory map).
* Rows of one slot are joined into one instruction also when words of other
  units lie between them. The checker holds the joined program to program
  order.

In the FINAL segment the last element issues at cycle 12, the combine result
is in ``S10`` from cycle 21, and SLICE issues at cycle 21. The symbol beat
reaches ``out_tdata`` five cycles later (see Latency). FINAL is 8 cycles
longer than at two lanes, because the four newest samples are taps 12 to 24 of one
13-element row.

Segment handover
----------------

A segment whose trigger holds while the previous segment runs starts in
that segment's last dispatch cycle, but no earlier than four cycles before
its end, so its cycle 0 is the previous segment's length. The three
segments of a symbol then follow each other without a gap, except that the
RLS segment starts only once its first program words are queued, two cycles
after the end of FINAL. The input always valid therefore gives one symbol
beat every 1,294 cycles (``symbol_cycles`` of the bench run virus). A segment whose trigger comes while the engine is
idle dispatches its first words in the cycle after the trigger and issues
its first element three cycles later. Samples enter the regressor two
cycles before the first issue.

Configuration actions tagged for the next symbol are applied one a cycle
once the RLS segment has dispatched all of its words, its rescue test has
resolved and the scalar unit is idle. With the present program that is from
cycle 938 of 1,012, the cycle after the dispatch of its last word, the
weight update, which starts at 940. New ``LAMBDA`` and ``LAMBDA_INV`` values
are then loaded into ``S30`` and ``S31`` through the combine path in a cycle
that no lane result uses. Up to 69 register writes and status requests fit
in this window without delaying the next EARLY segment. An action still
queued when the segment ends stops the handover, and the next EARLY segment
then starts from idle. State writes wait until the last cycle of the RLS
segment, after its last bank write, so they always delay the next EARLY
segment (see Latency for the figures). When the RLS segment is skipped, the
actions are applied while the engine is idle, as before symbol 0. When it
is rescued, they are applied while the engine is idle after the restore has
ended.

Actions tagged inside a symbol are applied only once its EARLY segment has
ended, so FINAL does not start in the last cycles of EARLY while one is
queued, and waits one cycle for each action still queued when the second
samples are ready. ``LAMBDA`` and ``LAMBDA_INV`` written there are loaded
into ``S30`` and ``S31`` in the windows above, after the symbol's RLS segment
has read them.

Latency
-------

The latency of a symbol is the number of rising edges of ``clk`` after the
edge that transfers the last of its samples on the four branches, up to and
including the edge that samples its symbol beat on ``out_tdata``. It is made
up as follows:

====================================================== ======
Step                                                   Cycles
====================================================== ======
last sample transferred to FINAL cycle 0               6
FINAL cycle 0 to SLICE                                 21
SLICE to the scalar unit's soft symbol and decision    3
registers
sequencer's symbol beat register, which adds the       1
symbol number and the flags
output register of ``out_tdata``                       1
Total                                                  32
====================================================== ======

This holds while the EARLY segment has ended, and no action tagged inside
the symbol is queued, when the second samples arrive. A symbol whose samples
arrive d cycles late starts its FINAL segment d cycles late. That segment,
its RLS segment and the next EARLY segment take 1,294 cycles, 242 fewer than
the slot, so the next symbol's FINAL segment waits max(0, d - 242) cycles.

Configuration actions use the same 242 cycles of slack. For symbol n, with
symbol n-1 d cycles late and actions of cost c (below), the latency is
``32 + max(0, d + c - 242)``, and the limit of 33 cycles holds while
d + c <= 243. The host must keep the actions of every symbol within this
budget. The costs were measured on the RTL with the testbench's late symbol
set from 0 to 242 cycles, one packet of each kind and size ahead of or
inside a symbol:

=========================================== ======================================
Actions of symbol n                         Cost c (cycles)
=========================================== ======================================
k register writes or status requests ahead  0 for k <= 69, else k - 69
N state writes ahead                        6 for N = 1, 13 for 8, 29 for 16,
                                            78 for 40, 160 for 80, about 2N
k actions inside, k <= 6                    k + 5
=========================================== ======================================

The figures are for one packet. Every further packet adds its header, one
more word on branch 0, and so at most one cycle to c. Runs of the testbench
with the packets sent after the second sample of symbol 9 and symbol 10 on
time (paced cases of 110 to 130 state writes and of 300 to 340 register
writes, not among the bench runs; ``tests/bench/packet_cost.sh``, run pcost1)
measured it wherever the latency exceeded
32 cycles both in one packet and in several: exactly one cycle for each
further packet of ten, of either kind, and 23 or 24 cycles for the 24 or 25
further packets of five state writes. 118 state writes gave 32 cycles in one
packet and 34 in packets of ten, and 110 gave 32 in both.

A state write costs two cycles because it is two words on branch 0, and the
first sample of n follows the packet. A packet of seven or more actions
inside n fills the queue and holds branch 0 until EARLY(n) has ended. The
second sample of n then follows the packet's last word, so its own lateness
counts against symbol n+1. If that sample arrives while actions are still
queued, FINAL(n) waits for them and the latency of n is 35 cycles. With the
input on time this happens above about 236 register writes inside a symbol.
Below that, and up to 140 state writes inside a symbol, the latency stays at
32 cycles. On time, the host may therefore send per symbol at one lane about
310 register writes and status requests (by the cost above; 200 were run),
or 120 state writes, ahead of it, or up to 236 register writes or 140 state
writes inside it. In one packet, 123 state writes ahead of an on-time symbol
gave 33 cycles and 125 gave 37 (same runs as the packets above).

One more cycle in FINAL or in the output path would exceed the limit. The
bench runs paced and late_config (one symbol 230 cycles late, ahead of a
packet of two register writes and two status requests) give 32 cycles each.
With the symbol 243 cycles late the same case gives 33 cycles, with 244
cycles 34, and with 300 cycles 90 (runs of the testbench with its late
symbol changed, not among the bench runs).

Bank enables
------------

A state bank is enabled only in the bank cycles in which the program reads
or writes it, in the clear sequence, for a state-write action and in memory
BIST. Two reads of one word in one cycle by the two slots take one enable.
An enabled cycle costs the macro's access energy and an idle one only its
leakage, so the enables of a symbol set the SRAM share of the power-virus
power (Power grid, Power-virus workload). The role bit swaps the two pairs of
each group, so banks 0 and 1 of one role take the accesses of banks 2 and 3
of the other, and banks 4 and 5 those of banks 6 and 7. Enables in a symbol
of role 0, from ``python3 model/workload.py`` at commit 97e3886, which also
lists the cycle of every enable segment by segment:

====== ===== ===== ===== =====
Bank   EARLY FINAL RLS   Total
====== ===== ===== ===== =====
0      180   0     333   513
1      180   0     330   510
2      8     0     362   370
3      8     0     378   386
4      62    6     446   514
5      60    7     442   509
6      41    0     291   332
7      40    0     291   331
====== ===== ===== ===== =====

The eight banks take 3,465 enables in the 1,294 cycles of a symbol, 33.5% of
the bank cycles. No port shows an enable. The testbench counts them through
its SRAM models and holds every bank to these counts in the power-virus run
(*Sahand-EQ top-level testbench*, section Power workload). At commit 99ccb86
the RTL took exactly the sum of both roles over every two symbols of that
run, 883 to 896 enables a bank.

Two-lane schedule
-----------------

The model keeps the two-lane program and holds it to the same checker at
the two-lane geometry. Its segment lengths, as the self-test prints them,
are:

========= ====== ===== ========================================================
Segment   Cycles Words Main work (cycles)
========= ====== ===== ========================================================
EARLY     133    9     forward sums of rows 0-4 on slot 0 (0-100), partial
                       sums of rows 5-8 (0-80) and Q scaling (80-125) on
                       slot 1, combine (100-104), older filter taps (105-125),
                       load of gamma(n-1)
FINAL     16     4     newest five taps (0-5), load of xi (0-9), SLICE (13)
RLS       605    124   beta scaling (0-45) beside u (12-57); extended gain and
                       A update in lockstep, last taps first (64-118); Q update
                       (137-182) beside beta c_p (141-186); rest of the
                       extended gain and A update (191-322); gain from row 19
                       down (330-514) with the B update two rows behind
                       (347-531); beta update (533-578); weight update
                       (578-598)
Total     754
========= ====== ===== ========================================================

Its arrangement follows from the bank accesses of the passes:

* xi is loaded in FINAL and gamma(n-1) in EARLY, where the scalar unit is
  idle, so that u starts at cycle 12.
* The extended gain and the A update run in lockstep on the two slots, so the
  word of A that both read is one bank access. The rows of the last taps come
  first, so that ``c_p`` is in the bank early.
* The Q update and ``beta c_p`` then run side by side. Both need a new operand
  vector, so the extended gain and the A update stop for them. ``beta c_p``
  writes its results to the bank, because u, ``c_p`` and gamma e_f fill the
  scalar registers until the extended gain resumes.
* A nine-element load or store finds no free bank cycle while the extended
  gain and the A update run, because their row boundaries fill both banks of
  a pair. The store of u, the load of ``c_p`` and the load of the ``beta c_p``
  results are placed before, between or after those rows, and u is loaded
  again from its store for the heads of the gain.
* The gain runs from row 19 down as soon as the extended gain has ended, and
  the B update follows two rows behind on the other slot.
* The beta update and the weight update cannot run beside the B update or
  beside each other: the beta update reads and writes one pair in every cycle,
  and the weight update makes three bank accesses a cycle.

The total of 754 cycles fits the 768-cycle slot at two lanes, so two lanes
sustain one symbol a slot, but it exceeds the planned 740 cycles, and 14
cycles instead of 28 remain to absorb a late symbol. The RLS segment is bound
by sequences that the banks do not let overlap: the 64 cycles before the
extended gain can start, the extended gain with the A update (180 cycles),
the Q update with ``beta c_p`` (45), the gain with the B update (180 and two
rows) and the beta update with the weight update (65), about 560 cycles in
all. The remaining 45 cycles are losses of the placement, 28 of them around
the Q update, where the scalar unit loads ``c_p``, reloads the operand vectors
and loads back the ``beta c_p`` results one after the other.

At two lanes FINAL reaches SLICE at cycle 13, so the latency is 24 cycles.
With the two cycles of the RLS handover a symbol takes 756 cycles, which
leaves 12 cycles of slack, and the latency is ``24 + max(0, d + c - 12)``.
The limit of 33 cycles then holds while d + c <= 21. The two-lane RTL is not
built, so the costs are derived from the one-lane figures. The window for
register writes and status requests runs from RLS cycle 576, after the
dispatch of the weight update, to about 5 cycles before the end at 605, so
about 24 of them are free. State writes cost about 2N as at one lane, so at
most 8 of them (cost 13) fit ahead of an on-time symbol, and up to 6
actions inside a symbol cost k + 5 <= 11. A longer packet inside symbol n
holds branch 0 until EARLY(n) ends, 12 cycles before the second sample is
due, so its second sample arrives about L - 19 cycles late after L register
writes, or 2N - 26 cycles late after N state writes. That lateness must stay
within 21 cycles for symbol n+1, which allows about 40 register writes or 23
state writes inside a symbol. The bench runs paced and late_config gave 24
and 30 cycles on the two-lane RTL of commit f955954, with the late symbol
then 20 cycles late. The 30 cycles fit a slack of 14 rather than 12, and
that RTL was not run again.

The model's self-test runs the one-lane and the two-lane engines on the same
40 symbols of random samples and finds every symbol beat equal.

Clocks, resets and modes
========================

One clock, ``clk``, enters at the west end. There is no asynchronous input
and no clock-domain crossing.

======== =========== ========= ========= =========
Mode     test_mode   scan_en   mbist_en  Period
======== =========== ========= ========= =========
func     0           0         0         6.944 ns
shift    1           1         0         40 ns
capture  1           0         0         6.944 ns
mbist    0           0         1         6.944 ns
======== =========== ========= ========= =========

The table gives the level of each test pin during a mode. Sign-off times
each mode with its own constraints. Case analysis holds ``test_mode`` in
every mode, ``scan_en`` at 0 in ``func`` and ``mbist``, ``mbist_en`` at 0 in
``shift`` and ``capture``, and ``rst_n`` at 1 in ``capture``. ``mbist_en`` is
not held in ``func`` and ``mbist``, because it rises and falls with ``clk``
running to start and end memory BIST. It is timed there as an input, 3.5 ns
each way like the other west-end pins. ``scan_en`` is not held in ``shift``
and ``capture``, because it falls before each capture edge and rises after
it. It is timed as an input in both modes, so its fall is timed at the
capture period.

The layout is built against one set of constraints, the functional one with
``scan_en`` and ``mbist_en`` left free at the functional period, as
``capture`` and ``mbist`` time them. Placement and repair then also see the
scan and BIST paths, build the scan enable's tree to the capture edge, and
repair hold on the scan chains. Only ``test_mode`` is held there, at 0. It
is static in every mode and no mode times its edges, and left free at the
functional period it makes the reset pins of every flip-flop the worst ends
of placement.

``rst_n`` is synchronous and active low. It is sampled by a register in
``reset_ctrl``, whose output drives the reset pins of the flip-flops; in
``test_mode`` the pin drives them directly. The tester holds ``rst_n``
inactive in scan capture, so the reset paths are timed in ``func`` and
``mbist`` through the register. A reset aborts the current symbol, clears
every stream and queue and the regressor, restores the configuration
defaults and starts the clear sequence.

The tree is built from the root at the west end along the lane band. The
clock reaches the macros' clock pins ahead of the register leaves: the SRAMs'
input hold times at the slow corner are 0.85 ns on address and about
1.05 ns on data, with negative setup times, and their clock-to-output is
5.3 ns. The early clock meets the input hold without delay cells and widens
the read path from the macro to its data register. The plan is 0.8 ns of
lead at the slow corner. The tree builder alone gave 0.38 to 0.80 ns in the
first tree (*Runs*, Clock tree of the full RTL), so each functional clock
pin of a macro gets a buffer of its own beside the macro, fed from a tree
net early enough for the pin to land about 0.8 ns ahead of the registers'
mean. The same buffer drives the port's BIST clock pin, so both clock pins
of a port see one arrival and the reads of memory BIST are timed from the
real one. Clock gates are ``sg13g2_slgcp_1`` behind ``clock_gate``, with
``scan_en`` as their test enable.

Clock gating
------------

Every register group whose write enable is low in most cycles of the paced
workload has a clock gate, and the gate's enable is exactly the group's write
condition. A gated register loads its next value on every edge of its gated
clock and has no hold multiplexer. Where a group has several sources, the
gate's enable is the OR of their conditions and the register selects among
them. A group that must hold in some cycles of its enable cannot share that
gate. A gate drives at least 8 registers. Each gate is placed with its
registers, and the tree builder takes its clock pin as a sink of the main
tree and builds a subtree below it.

================================ ===== ========= ====== =================================================
Unit                             Gates Registers Enable Groups gated
                                       gated     duty
================================ ===== ========= ====== =================================================
scalar unit and reciprocal          65     3,643   3.3% each scalar word, each operand vector entry, the
                                                        reciprocal unit, the accumulator, the loads, the
                                                        slicer outputs, the select masks, the operand and
                                                        product stages
regressor                            1     1,568   0.2% every entry
sequencer                           21     1,306   2.0% instruction queue entries, each slot's current
                                                        instruction, the scalar instruction, load and
                                                        store counters, status and symbol beats, the
                                                        decision and rescue counters
state banks                         24       832    18% address, read data and write data of each bank
MAC lane and lane operand bus        6     1,082    90% the lane (one gate), slot 0's bank word, the
                                                        bus, slot 1's operand B, each slot's addend
configuration parser and action     11       787  <0.1% each queue entry, the head word, the state-write
queue                                                   address and real part
branch ingress and alignment        20       522  <0.1% each branch's input word, symbol count, buffer
buffers                                                 write and read address, read data
alignment reader                     8       256   0.1% each branch's first and second word
output formatter                     2       128  <0.1% the output word and the waiting beat
memory BIST                          2       108      0 address, data, check and mismatch registers
total                              160    10,232        of 11,564 registers
================================ ===== ========= ====== =================================================

The enable duty is the share of the power-virus window's cycles in which a
gate is enabled, weighted by its registers (``make cell-power``, signing
run of release 1.1). One gate sits below another: slot 0's bank word
below the lane's gate.

Groups written in most cycles stay on the free clock: the vector slots'
pipeline stages (busy in 78 to 92% of cycles), the MAC lane's pipeline under
the lane's one gate, the scalar unit's instruction pipeline (``control_1``,
``control_2``). Some idle groups also stay ungated, because an exact enable
would be a deep path or would duplicate a state machine: the configuration
registers, the symbol counter and the control queue of the sequencer, whose
write condition rests on the action tag compare; the combine row operands of
the scalar unit, whose enable comes from the sequencer's load window about 17
cells deep; ``GAMMA``, which holds when the conversion factor check fails;
the alignment buffers' pointers; and the memory BIST state machine.

Some enables are wider than the write, because they are kept shallow. The
select masks of the scalar unit are clocked when their next or their current
value is non-zero. The memory BIST registers load on every edge while
``quiesce`` is high and are settled four edges before it falls. The status
beat register loads in a window that contains the cycle applying a status
request, so it can change while ``status_valid`` is low, where it is not
read. The reciprocal unit runs on a gate opened for its pipeline's length
(``recip_pending``), so a change of its latency must change that gate too.

The queues, the rescue counter and the decision counter open their gates
during reset and in the cycle after it (``resetting``). Their reset is
asynchronous and needs no clock in the hardware, but a simulation that starts
in reset without a falling edge of ``rst_n`` would otherwise leave them at
their random start.

The clear sequence writes the default state into all eight state banks in
parallel, row 0 to 255, in 256 cycles, after every reset and every exit from
memory BIST. The branches accept samples during it, and the engine starts no
segment until it has ended. Memory BIST clears the streams, the queue, the
counters, the regressor and ``TRAIN`` as a reset does
(*Sahand-EQ interface*, section Memory BIST), but it does not reset the
scalar unit, so the clear sequence also zeroes ``S0`` to ``S29``, loads
``S30`` and ``S31`` with ``LAMBDA`` and ``LAMBDA_INV``, sets the ``GAMMA``
register to 1.0 and clears both operand vectors. The restore after a rescue uses the
same row counter and write path, but does not write the weights and leaves
the scalar unit alone (see Rescue).

Start-up
========

After every reset and every exit from memory BIST the clear sequence loads
the default state, with the default weights 0.5 at tap 1 (branch 0's first
sample at delay 1) and zero elsewhere. These pass one branch through and
suit no particular channel. The block starts from them by training: the host
writes ``TRAIN`` before the first sample, and the transmitter's preamble
arrives from symbol 0. The hold symbols fill the regressor with the preamble,
the training symbols adapt the weights against the reference, and the block
then runs decision-directed. No state is written. The procedure at the ports
is given in *Sahand-EQ interface*, section Start-up. For the channels of
*Sahand-EQ adaptation convergence* a LENGTH of 200 symbols and a DELAY of 4
are chosen, and its section Training from reset gives the runs that chose
them and the runs that start from reset with them.

Weights acquired outside the block may instead be written into both copies of
the weight area by state-write packets before the first sample. The
predictors, gain and energies keep their defaults, which are the exact
initial state of the recursion for any starting weights, and the engine
runs decision-directed from symbol 0. The channel cases of the testbench of
release 1.1 start this way, with 80 state writes.

A decision-directed start from the default weights, without training and
without written weights, is not supported. In the one model run made from
them the adaptation settled on a solution whose small error came from the
feedback taps reproducing past decisions, with decisions unrelated to the
transmitted symbols (*Sahand-EQ adaptation convergence*, section What was
not run). Nothing in the block detects such a lock.

Size
====

The plan estimated about 32,000 cells: 5,500 flip-flops and radix-4 Booth
multipliers at about 22 um2 a cell, 0.72 mm2 in all. The planned size is
that of the one-lane synthesis of ``2d74393``, the RTL of the first signing
run (signoff6), and the outline was fixed from it. Release 1.1 gates the
clocks of idle register groups, and each gate replaces the hold multiplexers
of its registers, so its netlist is smaller:

=================================== ============ ============
Figure                              ``2d74393``  release 1.1
=================================== ============ ============
cells                               84,539       77,106
registers                           11,558       11,564
logic gates                         72,946       65,370
macros and clock gates              12 and 23    12 and 160
sign-off size limit                 96,000       96,000
=================================== ============ ============

The RTL frozen at ``bfcf651`` gave 82,459 cells. The restoring rescue, the
action tags and the memory BIST compare registers added about 200, and the
scalar unit's product register with its own write path about 2,200. The
memory BIST drain fix of ``9ecf2fd`` (release 1.0) synthesizes to 84,424
cells. The registers are twice the estimate, and each register has about six
logic gates, because the kit has no full-adder cell and every bit of a
carry-save tree or an adder is built from XOR, XNOR and AOI gates.

Cells by unit
-------------

Registers, macros and clock gates keep their instance paths after synthesis
and are counted by the path's prefix. Logic gates lose their names, so each is
counted with the unit of the nearest register, macro, clock gate or output
port that it feeds. A gate shared by two units therefore counts once, with
the nearer. The table is the output of ``scripts/count_cells.py`` on the
synthesized netlist of release 1.1 (the sign-off size check counts the same
netlist as 77,094 cells, without the 12 macros):

================== ========= =========== =================== ====== ======
Unit               Registers Logic gates Macros, clock gates  Cells  Share
================== ========= =========== =================== ====== ======
scalar_unit            3,458      21,925                  65 25,448  33.0%
mac_lane                 808      17,070                   1 17,879  23.2%
sequencer              2,208       7,814                  21 10,043  13.0%
lane_bus                 276       5,023                   4  5,303   6.9%
regressor              1,568       3,621                   1  5,190   6.7%
recip_unit               409       4,076                   0  4,485   5.8%
state_bank x 8           856       2,395                  32  3,283   4.3%
action_queue             757         972                   9  1,738   2.3%
mbist_ctrl               146         872                   2  1,020   1.3%
align_buffer x 4         400         444                  16    860   1.1%
align_reader             285         353                   8    646   0.8%
branch_ingress x 4       218         299                   8    525   0.7%
out_formatter            130         391                   2    523   0.7%
config_parser             43         103                   2    148   0.2%
output ports               0           8                   0      8   0.0%
eq_core                    1           4                   1      6   0.0%
reset_ctrl                 1           0                   0      1   0.0%
Total                 11,564      65,370                 172 77,106 100.0%
================== ========= =========== =================== ====== ======

The large shares have these causes:

* ``scalar_unit``: the 32 scalar registers of one W24 complex word each
  (1,536 flip-flops) and the two operand vectors of nine OP16 complex entries
  (576). Every scalar register is written by the scalar unit, the combine
  path, the loads and the slicer, and read through two ports that select one
  of 32 words of 48 bits. The unit also holds the complex 16 x 24 multiplier
  (four Booth products in one carry-save tree), the 48-bit SMAC accumulator
  and the combine adders.
* ``mac_lane``: two complex MAC units, each with four 16 x 24 Booth products
  summed in two carry-save trees into 48-bit accumulators for I and Q. These
  eight products are the largest block of arithmetic in the design.
* ``sequencer``: the program table, decoded into logic, the address streams
  B, C and D of both vector slots, the slots' pipeline stages (464
  flip-flops) and the instruction queues (720 flip-flops).
* ``lane_bus``: the selection of operands and addends from the eight banks
  for both slots, with their bus registers at the lane.
* ``regressor``: the 49 extended entries of 32 bits in flip-flops (1,568),
  with the shift and the read of any extended row.
* ``recip_unit``: the normalizer, the seed table and the 24 x 24 multiplier
  of the Newton steps.
* ``action_queue``: eight queued actions of 48 data bits with their address,
  kind and tag (748 flip-flops).

At two lanes the same RTL gave 124,456 cells (*Runs*, First synthesis of the
full RTL), which is why the block is built with one lane.

Floorplan
=========

The block is a 4:1 rectangle with its long edges against the down-converter
(north) and the decoder (south). The die and the core are the same
rectangle, since the block has no ring of its own.

Outline
-------

The outline is sized at 52% starting utilization, counting the standard
cells after scan and the macros over the core. It was fixed at RTL freeze
from the synthesis of the one-lane RTL (commit ``0c00fa7``, *Runs*):

=================================== ==================
Figure                              Value
=================================== ==================
standard cells after scan           1,519,050 um2
flip-flops                          11,763
macros                              951,866 um2
core at 52%                         4.75 mm2
outline (width x height)            4,354.56 x 1,088.64 um
outline area                        4,740,548 um2
starting utilization                52.1%
=================================== ==================

The height is 288 rows of 3.78 um and the width a whole number of 0.48 um
sites. The RTL timing changes that followed, up to the freeze at ``bfcf651``,
shrank the cells after scan to 1,473,456 um2 (11,413 flip-flops), so the
frozen design starts at 51.2% in this outline. The floorplan step stops when
a netlist's starting utilization leaves 45 to 55%.

Macro rows
----------

Every macro has its pins on one long edge, and blocks Metal1 to Metal4. The
macros stand in three rows with a 20 um halo around each.

====== =============================== ======= ===================================================
Row    Macros                          Orient  Position
====== =============================== ======= ===================================================
A      alignment buffers 0 to 3        R0      flush with the north edge, pins facing south;
                                               buffer b ends at x = (b+1) W/4, so a 386 um
                                               channel lies west of each
M      state banks 0, 1 (west), 4, 5   R0      bottom at y = 616.14 um, pins facing south
       (east)
S      state banks 2, 3 (west), 6, 7   MX      flush with the south edge, pins facing north
       (east)
====== =============================== ======= ===================================================

The single lane reads all eight banks, so rows M and S stand around the
centre supply tap (x = 0.5 W), banks 1, 3, 4 and 6 on either side of a
400 um centre gap and banks 0, 2, 5 and 7 one bank further out, 10 um from
their neighbours. The rows run from x = 774 um to 3,581 um. The centre gap
carries the buses between the north band and the lane band and the south
output pins. A first layout with a 200 um gap left 3,324 tracks of global
routing over the adjusted capacity, most of them in the gap, against 1,435
with 400 um (*Runs*). The north band between rows A and M is 217 um high and
holds the ingress, the configuration parser and the alignment reader; the
lane band between rows S and M is 497 um high and holds the lane, the scalar
unit, the sequencer and the regressor. The ends of the die beside rows M and
S take the logic that the bands cannot hold.

Pins
----

======================= ====== ===================================================
Ports                   Edge   Place
======================= ====== ===================================================
``br{b}_*``             north  an 80 um span ending 10 um west of buffer b
``out_*``               south  the centre gap of rows M and S, 30 um inside it
``clk``, ``rst_n``,     west   anywhere along the edge
test, scan and BIST
======================= ====== ===================================================

Pins on the north and south edges keep clear of the stacked vias under each
TopMetal1 pair, because the pins are placed before the grid exists. Signal
pins use Metal2 (north and south) and Metal3 (west).

Power grid
==========

The supply nets are ``VDD`` and ``VSS``; the macros' ``VDD!`` and
``VDDARRAY!`` join ``VDD`` and ``VSS!`` joins ``VSS``.

========== ========= ================================================================
Layer      Direction Straps
========== ========= ================================================================
Metal1     E-W       cell rails, 0.44 um
Metal5     E-W       over the rows, a VDD and a VSS strap every 16 rows (60.48 um),
                     2.0 um wide, each on a rail of its own net
Metal5     E-W       over each macro, 2.0 um wide at a 12 um pitch, crossing the
                     macro's Metal4 supply pins
TopMetal1  N-S       VDD and VSS pairs over the full height, 6.0 um wide, 3.0 um apart,
                     at a pitch of W/40 (108.86 um)
TopMetal2  none      the chip's
========== ========= ================================================================

The rails reach TopMetal1 through stacked vias at every crossing. A row
strap lies on a rail of its own net (``VDD`` at 3.78 um plus a multiple of
7.56 um, ``VSS`` at multiples of 7.56 um), so it never covers a stacked via
of the other net. The row straps join the TopMetal1 straps east-west, which
the rails alone did poorly, since only every eighth TopMetal1 pair is tapped.
Every Metal4 shape of every macro supply pin must hold a via to a Metal5
strap of its net. The macro grid has no halo, because a halo wider than the
10 um gap between the banks of a pair cuts the neighbour's straps short of
its outermost supply shapes. The chip feeds each rail at five taps on
TopMetal1, at x = (2i+1) W/10 for i = 0 to 4 on the east-west centre line,
and these are the sign-off's power sources.

The static drop must stay within 24 mV at 1.25 times the power of the
power-virus workload. Static drop is linear in the current, so the limit is
19.2 mV (1.6% of 1.2 V) at the workload's own power, which is how the
sign-off states it.

A hot spot is a 50 um square tile of the core, counted from its south-west
corner, whose worst cell supply pin drops more than half the limit (9.6 mV
at the workload's power, 12 mV at 1.25 times) and more than every other tile
within 250 um (five tiles each way). Fill cells draw no current and are left
out. Half the limit flags a tile while the RTL and the placement can still
move its drop by a few millivolts. A hot spot is cleared by
straps, vias or spreading clock buffers, never by lowering the activity, the
workload or the clock. The worst drop and the hot spots of each rail are
reported before and after every change to the grid.

Power-virus workload
--------------------

The power at which the IR drop is signed off is that of the testbench run
``virus``. Its input is always valid, so the engine runs one symbol after
another without an idle cycle. All four branches carry uniform random
samples over the whole S16 range in I and Q, every seventh symbol at the
extreme values, and the first packet writes ``CONTROL`` = 2, which disables
rescue and leaves adaptation enabled. Every symbol then runs the whole
program, and each MAC unit issues in every cycle that the schedule gives it.
The figures below come from ``python3 model/workload.py`` at commit 97e3886
and from the case ``tests/cases/virus``, and the bench run ``virus`` measured
the same symbol length at 99ccb86:

=================================== ===========================================
Figure                              Value
=================================== ===========================================
cycles between symbol beats         1,294 (the program's 1,292 and the RLS
                                    handover)
lane MAC elements a symbol          2,387: 1,224 on slot 0 (94.6% of the
                                    cycles) and 1,163 on slot 1 (89.9%)
scalar unit multiplications         65 a symbol
state bank enables                  3,465 a symbol (Bank enables)
mean sample magnitude               0.56 to 0.62 of full scale, by branch and
                                    part
=================================== ===========================================

A case for this run must meet the definition, and the testbench checks it.
On every branch, I and Q each reach a magnitude of 2^15 and have a mean
magnitude of at least 0.45 of full scale (uniform samples give 0.5). After
the last symbol, ``CONTROL`` reads rescue disabled and adaptation enabled,
``RESCUES`` reads 0 and ``SYMBOLS`` the number of symbols, and no symbol beat
carries the rescue flag. Every interval between symbol beats after the fifth
equals the cycles of a symbol above, so that no symbol was shortened by a
rescue or a skipped adaptation, nor lengthened by waiting for input, and
every state bank takes the enables of Bank enables, both roles over every two
symbols.

Design for test
===============

Every flip-flop becomes an ``sg13g2_sdfrbp_1`` after the floorplan and before
the power grid. After the first global placement the flops are stitched into
eight chains by location, each chain taking one east-west band of the core,
from ``scan_in[k]`` to ``scan_out[k]``. A flop that captures SRAM read data
has no scan path through the macro, so it never ends a chain. ``scan_en``
drives the scan enables through a buffer tree of its own and is the test
enable of every clock gate. In ``test_mode`` the reset pin drives the
flip-flops' resets directly. Memory BIST runs a March C- test of all twelve
SRAMs through their BIST ports when ``mbist_en`` is high (*Sahand-EQ
interface*, section Memory BIST).
