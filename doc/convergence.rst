=================================
Sahand-EQ adaptation convergence
=================================

The adaptation engine runs the multichannel a priori fast transversal filter
of *Sahand-EQ equalizer specification*, section Adaptation algorithm, in the
fixed-point formats of that document. This note shows the engine converging
on a representative troposcatter channel, compares it with the same recursion
in double precision, and records how long the recursion stays stable. The
figures come from the reference model, from two named runs and from the
check of the recursion against a direct RLS:

* run A: ``python3 model/convergence.py 3 2000`` (channel seed 3);
* run B: ``python3 model/convergence.py 18 2000`` (channel seed 18);
* runs C and D: the same with ``reload`` as a third argument (see below);
* the drift check: ``check_ftf.run(symbols=n, delta=4.0)`` of
  ``model/check_ftf.py`` for n = 1,000, 2,000 and 3,000.

Channel
=======

The channel model is ``model/channel.py``. Each of the four branches has
three Rayleigh paths with independent fading. Path delays are uniform over 0
to 2 symbols and path powers fall as ``exp(-delay)``, a delay spread of about
one symbol. The fading of each path is the sum of eight oscillators with a
Doppler frequency of 2e-4 of the symbol rate (37.5 Hz at 187.5 ksym/s). The
pulse is a raised cosine with roll-off 0.35, sampled twice a symbol. The
signal is scaled to an RMS of 0.25 a branch for unit path power, and white
noise is added at 15 dB below that level, so the SNR of a realization varies
with its fading.

================= ============ ============
Run               A            B
================= ============ ============
Channel seed      3            18
Symbols           2000 QPSK    2000 QPSK
SNR per branch    14.5 dB      16.7 dB
Signal RMS        0.236        0.304
================= ============ ============

Setup
=====

The equalizer starts as after a reset, with the default state of the
specification (``lambda`` = 1 - 2^-7, ``delta`` = 4), except for the weights.
The weights are acquired on a 48-symbol preamble of known symbols by an RLS
in double precision with a decision delay of two symbols, then loaded into
the weight area as W24, as a host would do with state writes. After the
preamble the equalizer runs decision-directed. The double-precision
reference is the same recursion fed with the same samples and the fixed-point
engine's decisions, so the two can be compared symbol by symbol. Rescue is
enabled with the default bounds.

Results
=======

The mean squared error ``|d - y|^2`` is averaged over blocks of 25 symbols.
The last column is the largest difference between the fixed-point and the
double-precision filter output in the block.

============== ========== ========== ===============
Symbols (A)    Fixed (dB) Float (dB) Max ``|y - y_f|``
============== ========== ========== ===============
0-24           -4.6       -4.6       3.8e-05
50-74          -8.7       -8.5       1.2e-01
100-124        -12.4      -12.4      1.3e-04
200-224        -14.8      -14.8      4.2e-04
300-324        -16.5      -16.5      4.3e-04
500-524        -16.2      -16.2      3.2e-03
700-724        -17.1      -17.0      1.6e-02
800-824        -16.1      -16.4      6.3e-02
1000-1024      -15.2      -15.7      1.8e-01
1200-1224      -12.3      -16.0      3.0e-01
1400-1424      -10.9      -16.3      4.0e-01
1600-1624      -6.3       0.9        2.5e+00
1900-1924      -7.9       -2.5       1.8e+00
============== ========== ========== ===============

The error falls from -4.6 dB to about -16 dB within 200 symbols. Up to
symbol 700 the fixed-point and double-precision errors agree to 0.2 dB in
every block, and the outputs differ by less than 2e-2 except in block 50-74,
where the largest difference is 0.12. Run B behaves the same
way: -8.7 dB in the first block, -18 dB from symbol 200, and agreement to
0.1 dB up to symbol 700.

=============== ======================== ========================
Symbols         Run A                    Run B
=============== ======================== ========================
100-599         0 decision errors,       0 decision errors,
                0 rescues                0 rescues
600-1099        0 errors, 291 rescues    0 errors, 365 rescues
1100-1599       0 errors, 500 rescues    27 errors, 497 rescues
1600-1999       293 errors, 393 rescues  232 errors, 400 rescues
First rescue    symbol 806               symbol 732
=============== ======================== ========================

Decision errors are counted against the transmitted symbols at the decision
delay of the preamble. The largest accumulator value was 0.16 of the ACC
range in run A and 0.04 in run B. Saturating W24 results were counted in a
separate 150-symbol run on channel seed 3: none occurred once beta was stored
divided by 8, against 15 in the rank-one update of beta before.

Long-run stability
==================

The recursion is not stable over long runs. The fixed-point output starts to
depart from the double-precision output after about 700 symbols, the
conversion factor then leaves its range, and from about symbol 1100 nearly
every symbol is rescued. A rescue keeps the state of the previous symbol, but
that state has already drifted, so the adaptation stops rather than
recovering. The weights hold their last values, and decision errors follow
once the channel has moved.

The drift is the known numerical instability of the unstabilized fast
transversal filter, not a fault of the fixed-point program. In double
precision the same recursion departs from a direct RLS with an explicit
inverse by 3e-10 after 1,000 symbols, 5e-7 after 2,000 and 8e-4 after 3,000
(the drift check above), a growth of
about 1,000 times every 1,000 symbols, close to one e-fold per
``1 / (1 - lambda)`` = 128 symbols. Starting from W24 rounding errors near
1e-6, the fixed-point engine reaches errors of order one after about 800
symbols, which is what runs A and B show.

At 187.5 ksym/s, 800 symbols are 4.3 ms. The rescue as specified therefore
does not keep the equalizer adapting in service. Keeping it stable needs a
change to the recursion or to the rescue, for example the stabilized form of
the fast transversal filter, which also computes the backward a priori error
directly as ``eta(n) - B^H(n-1) x(n)`` (one more pass of 180
multiply-accumulates a lane) and feeds the difference between the two forms
back into the update, or a rescue that reloads the default predictor state
while keeping the weights.

The second option was modelled. With ``reload``, the script writes the
default state into every bank word except the weights after each rescued
symbol, as a clear sequence that skipped the weight rows would. Runs C and D
repeat runs A and B with it:

=============== ======================== ========================
Symbols         Run C (seed 3)           Run D (seed 18)
=============== ======================== ========================
100-599         0 errors, 0 rescues      0 errors, 0 rescues
600-1099        0 errors, 1 rescue       0 errors, 1 rescue
1100-1599       0 errors, 1 rescue       0 errors, 1 rescue
1600-1999       0 errors, 0 rescues      0 errors, 0 rescues
Error, 1800-24  -15.0 dB                 -14.3 dB
=============== ======================== ========================

Each reload restarts the recursion, which then runs for several hundred
symbols before it drifts out again, while the weights carry the equalizer
through the restart. The model does not include the time such a partial
clear would take in the engine (up to 256 cycles), the specification does
not define it, and its schedule was not made.

What was not run
================

Only QPSK was run for this note; the 16-QAM cases of the testbench check
bit-exactness only. No run covers a change of channel faster than the
Doppler frequency above, a slicer decision delay other than two symbols, or
a start from the default weights without a preamble. A decision-directed
start from the default weights was tried once, on channel seed 3 of an
earlier version of the channel model with samples about 2.3 times larger. It
settled on a solution whose small error came from the feedback taps
reproducing past decisions, with decisions unrelated to the transmitted
symbols.
