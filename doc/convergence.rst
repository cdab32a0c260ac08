=================================
Sahand-EQ adaptation convergence
=================================

The adaptation engine runs the multichannel a priori fast transversal filter
of *Sahand-EQ equalizer specification*, section Adaptation algorithm, in the
fixed-point formats of that document. The recursion is not numerically
stable, and the rescue of that specification (section Rescue) restarts it
from the initial state while keeping the weights. This note shows the
equalizer starting from reset by training (release 1.2) and adapting over
20,000 symbols with that rescue, against a direct RLS in double precision on
the same samples, and the same channels started from weights loaded before
traffic (release 1.1). The figures come from the reference model, in these
runs:

* runs A to D from reset with training (section Training from reset);
* runs A to D from loaded weights (section Start from loaded weights);
* the drift check: ``check_ftf.run(symbols=n, delta=4.0)`` of
  ``model/check_ftf.py`` for n = 1,000, 2,000 and 3,000.

The runs with loaded weights took about five minutes each on one thread and
those with training about a minute and a half each, four at a time. Rescue is enabled
with the default bounds in every run.

Channel
=======

The channel model is ``model/channel.py``. Each of the four branches has
three Rayleigh paths with independent fading. Path delays are uniform over 0
to 2 symbols and path powers fall as ``exp(-delay)``, a delay spread of about
one symbol. The fading of each path is the sum of eight oscillators with a
Doppler frequency of 2e-4 of the symbol rate (37.5 Hz at 187.5 ksym/s). The
pulse is a raised cosine with roll-off 0.35, sampled twice a symbol. The
signal is scaled to an RMS of 0.25 a branch for unit path power, and white
noise is added at 15 dB below that level (``--snr`` sets another level), so
the SNR of a realization varies with its fading.

================= ============ ============ ============ ============
Run               A            B            C            D
================= ============ ============ ============ ============
Channel seed      3            18           12           12
Symbols           20,000       20,000       20,000       20,000
Modulation        QPSK         QPSK         16-QAM       16-QAM
SNR per branch    14.5 dB      15.5 dB      24.7 dB      29.7 dB
Signal RMS        0.236        0.265        0.241        0.241
================= ============ ============ ============ ============

Training from reset
===================

Setup
-----

Each run starts from the state that the clear sequence writes after a reset,
with the default weights and no state write, and ``TRAIN`` written before
symbol 0 with LENGTH 200, DELAY 4 and SEED 0x4B3D. The transmitter sends the
preamble of *Sahand-EQ interface*, section Training, in the slicer's levels
from symbol 0, and random symbols after it, all through the channel above.
Symbols 0 to 3 are hold symbols, 4 to 203 training symbols, and from 204 on
the engine runs decision-directed. The commands are:

* run A: ``python3 model/convergence.py 3 20000 --train 200``;
* run B: ``python3 model/convergence.py 18 20000 --train 200``;
* run C: ``python3 model/convergence.py 12 20000 --qam16 --snr 25 --train 200``;
* run D: ``python3 model/convergence.py 12 20000 --qam16 --snr 30 --train 200``.

DELAY and the seed take their defaults of ``model/convergence.py`` (4 and
0x4B3D), and ``--delay`` and ``--train-seed`` set others. The direct RLS
starts from the same default weights and is trained the same way. It takes
the engine's regressor, whose decision channel holds what the engine put
there, a zero error in the hold symbols (its inverse correlation is still
updated), the reference in the training symbols and the engine's decisions
after them. The error of both is taken against the reference in training
and against the engine's decision after it, and averaged over the hold
symbols, the training symbols and then blocks of 500 symbols. Decision
errors are counted from symbol 204, against the symbol sent four symbols
earlier, for the engine's decisions and for the slicer levels of the direct
RLS's own output. A run meets the goal when it makes no decision error after
training and every block after training is within 1 dB of the direct RLS.

Delay and length
----------------

The feedforward taps of every channel span symbols n-3 to n. The pulse of
the channel model peaks one symbol after its symbol is sent and the paths
add up to two symbols of delay, so the main part of symbol m lies in symbols
m+1 to m+3 of the input. A decision delay of 3 or 4 keeps that whole part
inside the span, and 4 also gives the span the samples that precede it. The
5,000-symbol runs below compare delays 2, 3 and 4 at LENGTH 200 (mean error
after training, engine and direct RLS, in dB; commands as above with 5000
symbols and ``--delay D``):

========= =============== =============== =============== ===============
DELAY     Run A           Run B           Run C           Run D
========= =============== =============== =============== ===============
2         -14.4  -14.4    -16.1  -16.0    -23.6  -23.8    -25.8  -27.5
3         -16.2  -16.2    -17.7  -17.6    -25.4  -25.6    -27.9  -29.5
4         -18.1  -18.1    -18.6  -18.5    -26.3  -26.5    -29.0  -30.3
========= =============== =============== =============== ===============

Delay 4 is 2.5 to 3.7 dB better than the delay of 2 that the loaded weights
use, and delay 2 made decision errors in runs C (one, symbol 4181) and D
(three, symbols 4181 to 4578). DELAY is therefore 4. It is also the length
of the feedforward channels, so the hold symbols fill them with the preamble
before the first comparison.

The length must let the recursion settle. An exact RLS of 40 taps needs
about twice as many symbols, and the forgetting factor keeps about
``1 / (1 - lambda)`` = 128 symbols. At 5,000 symbols and DELAY 4, the first
block after training read (engine, in dB):

========= ======= ======= ======= =======
LENGTH    Run A   Run B   Run C   Run D
========= ======= ======= ======= =======
100       -19.5   -21.7   -26.2   -29.2
200       -19.7   -21.1   -27.0   -30.5
300       -19.9   -20.9   -27.1   -30.9
========= ======= ======= ======= =======

Every length made no decision error after training. LENGTH 100 leaves the
16-QAM runs 0.8 and 1.4 dB short of 200 in that block and run C's worst
block 0.95 dB above the direct RLS, against 0.50 dB at 200, while 300 gains
at most 0.4 dB on 200. LENGTH is therefore 200, which also ends training before the
first rescue in every run (symbols 365 to 497 below).

Results
-------

========================== ========== ========== ========== ==========
Run                        A          B          C          D
========================== ========== ========== ========== ==========
Error in training          -12.0 dB   -14.2 dB   -11.8 dB   -11.9 dB
First block after training -19.6 dB   -21.1 dB   -27.0 dB   -30.3 dB
(direct RLS)               (-19.7)    (-21.2)    (-26.9)    (-30.6)
Mean after training        -18.4 dB   -17.5 dB   -26.7 dB   -29.5 dB
(direct RLS)               (-18.4)    (-17.4)    (-26.9)    (-30.9)
Decision errors after      0          0          0          0
training (direct RLS)      (0)        (0)        (0)        (0)
Worst block above the RLS  0.13 dB    0.15 dB    0.96 dB    2.51 dB
Blocks above 1 dB          0 of 40    0 of 40    0 of 40    29 of 40
Rescues, first (symbol)    38, 497    40, 387    49, 398    54, 365
Goal                       met        met        met        missed
========================== ========== ========== ========== ==========

The error in training is the mean over the 200 training symbols, the first
of which start from the default weights. The engine and the direct RLS agree
to 0.01 dB in training, since no rescue falls there.

Every run starts from reset without loaded weights and makes no decision
error in the 19,796 symbols after training. Runs A to C meet the goal. Run D
misses it: from symbol 704 on, the engine lies 0.3 to 2.5 dB above the
direct RLS and above 1 dB in 29 of the 40 blocks. This is the cost of the
restarts at high SNR that the runs from loaded weights show (3.42 dB at
worst there, Results below), not a fault of training: the first block after
training is within 0.36 dB, and the gap opens with the rescues that follow.

Start from loaded weights
=========================

Setup
-----

The commands are:

* run A: ``python3 model/convergence.py 3 20000`` (QPSK, channel seed 3);
* run B: ``python3 model/convergence.py 18 20000`` (QPSK, channel seed 18);
* run C: ``python3 model/convergence.py 12 20000 --qam16 --snr 25``
  (16-QAM, channel seed 12);
* run D: ``python3 model/convergence.py 12 20000 --qam16 --snr 30``.

The weights are acquired on a preamble of 200 known symbols by an RLS in
double precision with a decision delay of two symbols, then loaded into the
weight area as W24, as a host would do with state writes. The equalizer
starts from the default state of the specification (``lambda`` = 1 - 2^-7,
``delta`` = 1) with those weights and an empty regressor, and runs
decision-directed from the first symbol after the preamble.

The reference is an exponentially weighted RLS with an explicit inverse
(``DirectRls`` of ``model/ftf_float.py``), with the same ``lambda``,
``delta`` and starting weights. It is fed the engine's regressor, that is the
same samples and the engine's own decisions in the decision channel, and the
engine's decisions as its desired signal, so the two see exactly the same
data. It is never restarted. The error ``|d - y|^2`` of both is averaged over
blocks of 500 symbols. Decision errors are counted against the transmitted
symbols at the preamble's decision delay, from the first symbol after the
preamble.

A run meets the goal when it makes no decision error and every block of the
engine is within 1 dB of the direct RLS.

Results
-------

========================== ========== ========== ========== ==========
Run                        A          B          C          D
========================== ========== ========== ========== ==========
Rescues                    39         43         50         55
First rescue (symbol)      579        397        391        351
Shortest gap (symbols)     348        292        344        325
Decision errors            0          0          29         42
Worst block above the RLS  0.14 dB    0.16 dB    1.13 dB    3.42 dB
Goal                       met        met        missed     missed
========================== ========== ========== ========== ==========

The engine restarts about once every 400 to 500 symbols and each restart
passes unseen in the QPSK runs: in runs A and B no block is more than
0.16 dB above the direct RLS, and most blocks are below it. The largest
accumulator value was 0.0017 of the ACC range in runs A and B and 0.0020 in
runs C and D. The smallest conversion factor that passed the rescue test was
0.176 in run C.

The 16-QAM runs miss the goal. In run C all 29 decision errors fall in
symbols 0 to 499, the start from the preamble's weights with an empty
regressor and a cold recursion, and none follows. Three blocks of run C are
above the 1 dB margin (1.12, 1.02 and 1.13 dB, marked below). At the higher
SNR of run D the engine lies 1.2 to 3.4 dB above the direct RLS in almost
every block, and besides 27 errors in the first block it makes 15 in block
4000-4499. A restart throws away the correlation that the recursion has
gathered, and the cost of that grows as the noise falls: the rescue keeps
the equalizer adapting at every SNR run here, but above about 25 dB it does
not keep it within 1 dB of an RLS that never restarts.

The table gives the mean error of the engine and of the direct RLS in each
block; a block more than 1 dB above the RLS is marked with an asterisk.

=========== =============== =============== =============== ===============
Symbols     Run A           Run B           Run C           Run D
=========== =============== =============== =============== ===============
0-499        -15.3  -14.9    -17.7  -17.6    -17.2  -16.2    -17.9  -16.7
500-999      -16.7  -16.7    -18.0  -17.9    -24.2  -24.8    -27.1  -29.0*
1000-1499    -16.1  -16.0    -16.9  -16.8    -22.5  -23.2    -24.9  -27.5*
1500-1999    -15.0  -14.8    -15.1  -15.1    -22.0  -22.5    -24.8  -26.8*
2000-2499    -14.3  -14.3    -14.7  -14.6    -22.3  -22.6    -25.0  -26.9*
2500-2999    -13.4  -13.3    -16.2  -15.8    -23.6  -23.6    -26.2  -27.8*
3000-3499    -13.2  -13.1    -17.3  -17.1    -24.7  -25.2    -27.3  -29.2*
3500-3999    -13.2  -13.1    -16.6  -16.6    -25.4  -26.2    -26.7  -30.1*
4000-4499    -13.5  -13.4    -15.0  -15.1    -24.5  -25.5    -21.4  -20.6
4500-4999    -13.9  -13.9    -14.3  -14.2    -24.5  -25.0    -26.0  -28.7*
5000-5499    -14.3  -14.2    -15.5  -15.4    -23.4  -24.2    -25.6  -28.6*
5500-5999    -14.9  -14.8    -17.8  -17.4    -23.4  -23.6    -26.1  -28.0*
6000-6499    -14.9  -14.9    -18.9  -19.1    -23.4  -23.8    -25.8  -28.1*
6500-6999    -15.5  -15.5    -19.4  -19.2    -23.6  -24.1    -26.1  -28.2*
7000-7499    -16.0  -16.0    -16.9  -16.6    -24.3  -24.9    -27.2  -28.7*
7500-7999    -16.5  -16.4    -15.4  -15.2    -23.0  -24.1*   -25.9  -27.9*
8000-8499    -16.4  -16.6    -14.4  -14.3    -21.7  -22.7*   -24.6  -26.8*
8500-8999    -15.3  -15.3    -16.1  -15.8    -21.5  -22.1    -24.1  -26.4*
9000-9499    -14.2  -14.3    -17.2  -17.2    -21.5  -21.8    -24.3  -26.0*
9500-9999    -13.9  -13.7    -17.6  -17.7    -22.7  -22.8    -24.7  -26.9*
10000-10499  -14.7  -14.6    -16.8  -16.9    -23.6  -24.3    -25.8  -28.1*
10500-10999  -15.9  -15.8    -16.5  -16.6    -23.9  -25.0*   -25.5  -28.8*
11000-11499  -16.5  -16.6    -16.5  -16.7    -23.4  -24.2    -25.1  -28.2*
11500-11999  -16.0  -16.1    -16.5  -16.5    -23.6  -23.8    -26.1  -28.1*
12000-12499  -14.9  -14.9    -15.4  -15.4    -24.4  -24.5    -27.1  -28.8*
12500-12999  -14.6  -14.7    -14.8  -14.7    -25.3  -25.5    -27.9  -29.7*
13000-13499  -15.3  -15.2    -15.2  -14.9    -26.1  -26.5    -28.2  -30.4*
13500-13999  -16.3  -16.3    -15.7  -15.8    -26.1  -26.6    -28.4  -30.7*
14000-14499  -16.8  -16.8    -16.8  -16.8    -25.8  -26.2    -28.9  -30.5*
14500-14999  -16.3  -16.1    -17.1  -17.1    -25.2  -25.3    -28.4  -29.5*
15000-15499  -13.8  -13.7    -16.5  -16.6    -25.2  -25.2    -28.9  -29.3
15500-15999  -12.2  -12.3    -16.4  -16.4    -24.9  -24.8    -28.1  -28.8
16000-16499  -13.4  -13.2    -17.1  -17.2    -24.1  -24.6    -26.7  -28.4*
16500-16999  -14.5  -14.3    -17.9  -18.0    -23.1  -23.6    -26.0  -27.4*
17000-17499  -14.3  -14.3    -19.0  -18.9    -22.2  -22.6    -25.0  -26.8*
17500-17999  -12.8  -12.7    -19.4  -19.0    -22.6  -22.6    -25.7  -26.9*
18000-18499  -11.3  -11.1    -18.8  -18.3    -23.6  -23.6    -26.3  -27.8*
18500-18999  -12.4  -12.2    -17.5  -17.2    -24.3  -24.8    -26.7  -28.8*
19000-19499  -14.3  -14.1    -15.1  -14.7    -24.1  -24.7    -26.8  -28.7*
19500-19999  -15.5  -15.3    -11.8  -11.6    -24.1  -24.4    -26.5  -28.4*
=========== =============== =============== =============== ===============

Run D is above the margin in 36 of its 40 blocks, run C in 3, runs A and B
in none.

Long-run stability
==================

The drift that the rescue answers is the known numerical instability of the
unstabilized fast transversal filter, not a fault of the fixed-point program.
In double precision the same recursion departs from a direct RLS with an
explicit inverse by 3e-10 after 1,000 symbols, 5e-7 after 2,000 and 8e-4
after 3,000 (the drift check above), a growth of about 1,000 times every
1,000 symbols, close to one e-fold per ``1 / (1 - lambda)`` = 128 symbols.
Starting from W24 rounding errors near 1e-6, the fixed-point engine leaves
the rescue bounds after 300 to 600 symbols, which sets the rescue rate of
runs A to D.

An earlier rescue kept the state of the previous symbol. That state had
already drifted, so from about symbol 1,100 nearly every symbol was rescued,
the adaptation stopped and decision errors followed (2,000-symbol runs on
seeds 3 and 18 of an earlier model, first rescue at symbols 806 and 732). A
restart from the initial state removes the drift, because the predictors
start again from exact values, and the weights are the only part of the
state that carries the equalization.

The initial state uses ``delta`` = 1 rather than the earlier 4. With
``delta`` = 4 each restart ties the weights to their values at the restart
for longer, and 4,000 symbols of run C read 1.44 dB above the direct RLS in
their worst block, against 0.74 dB with ``delta`` = 1 (``python3
model/convergence.py 12 4000 --qam16 --snr 25``, with ``DELTA`` set to 4.0
in ``model/program.py`` for the first figure). ``delta`` = 0.5 lowers the
conversion factor after a restart so far that the recursion restarted every
few tens of symbols and the equalizer lost lock in the same 4,000 symbols.

Start without loaded weights
============================

Release 1.1 lists start-up among the open items of sign-off: a
decision-directed start from the default weights locked onto a wrong
solution in one model run, the block had no training mode, and the start-up
procedure loaded trained weights by state writes before traffic. With
release 1.2's training the model now starts every channel case of this note
from reset without a state write and without loaded weights, and makes no
decision error after training in any of them (Training from reset, runs A
to D). This rests on the reference model only. The RTL of the training mode
and its testbench runs are not part of these figures, and run D still misses
the 1 dB goal for the restart cost above.

What was not run
================

No run covers a change of channel faster than the Doppler frequency above, a
decision delay other than 2 with loaded weights or other than 2, 3 and 4 with
training, a training that starts in mid-traffic or restarts, a preamble that
reaches the input a symbol earlier or later than the symbol that ``TRAIN``
applies to, another seed than 0x4B3D, or a decision-directed start from the
default weights with the present channel model. That start was tried once,
on channel seed 3 of an earlier version of the channel model with samples
about 2.3 times larger. It settled on a solution whose small error came from
the feedback taps reproducing past decisions, with decisions unrelated to
the transmitted symbols. Runs with rescue disabled were not repeated with
the present model. The start-up errors of runs C and D from loaded weights,
in the first block, were not located more closely than that block.
