==============
Hand-off views
==============

``make handoff`` writes every view of the block, the timing of each mode at three corners, the IR
report and the netlist simulations from the routed database that a sign-off run judged. It stops
unless the routed DEF, the GDS and the synthesized netlist have the checksums that the run recorded.
It was first run on a copy of the routed database of signoff5 (layout of ``eb312a1``), in about five
minutes on two threads, where the extraction and cell library below were chosen. It was then run on
the signed-off database of signoff6, and on that of signoff7.

Parasitics and cell library
===========================

The first version extracted the parasitics in the router's own session and read the kit's copy of
the standard-cell Liberty, as the flow's stages do. Its slow-corner timing in functional mode did not
agree with signoff5:

=============================================== ============ ============ ================
Parasitics and standard-cell Liberty            Setup (ns)   Hold (ns)    Failing setup
=============================================== ============ ============ ================
router's extraction, kit's Liberty              -0.042       +0.174       8 endpoints
sign-off's SPEF, kit's Liberty                  -0.016       +0.219       5 endpoints
router's extraction, platform's Liberty         +0.134       +0.195       0
sign-off's SPEF, platform's Liberty             +0.044       +0.241       0
signoff5                                        +0.043       +0.241       0
=============================================== ============ ============ ================

Two things differ from sign-off. The kit's standard-cell Liberty is a later revision (0.1.4) than
the platform's (0.1.3), which sign-off reads. The router's extraction, from the same pattern rules,
gives other wire loads than the extraction that sign-off makes: with the platform's Liberty it read
slow setup 0.09 ns better and hold 0.05 ns worse than sign-off's SPEF, and with the kit's setup
0.03 ns worse.

The hand-off therefore extracts the layout with the open extraction that sign-off makes, from the
final DEF, and scales the nominal capacitance by 1.12 at the slow corner and 0.88 at the fast one in
the SPEF's capacitance unit. Its three SPEF files are the same as signoff5's apart from the date line.
The timing sessions read the platform's standard-cell Liberty and the kit's macro views.

Result on signoff5
==================

============ ============================= ===============================
Corner       Setup, hand-off (sign-off)    Hold, hand-off (sign-off)
============ ============================= ===============================
slow         +0.044 (+0.043)               +0.241 (+0.241)
typical      +2.059 (+2.094)               +0.141 (+0.141)
fast         +2.511 (+2.511)               +0.080 (+0.080)
============ ============================= ===============================

Capture and memory BIST read the same figures as functional mode, and shift mode differs from
sign-off by 0.001 ns. The typical corner's worst setup path runs from the ``mbist_fail`` register to
its pin, whose budget counts from the mean clock arrival; the 0.035 ns difference from sign-off was
not traced.

The scan shift simulation of the handed-off netlist passed through all eight chains, and the memory
BIST simulation passed with good models and failed, as it must, with one stuck-at bit. The IR report
read 12.01 mV on VDD and 12.42 mV on VSS at 83.7 mW, with no hot spot. The manifest was seen to stop
the target on a truncated DEF, on a missing timing report and on a summary line it could not read.

Hand-off of signoff6
====================

The hand-off was built in the clean checkout of ``2d74393`` that signoff6 ran in, on four threads::

  make handoff THREADS=4 SIGNOFF_RUN=signoff6 SIGNOFF_REPORT=/var/cache/sahand_eq/signoff6/report.json

The run name and report were given on the command line because the Makefile's defaults still name
signoff5 and the report under ``build/signoff``. The target took 5 minutes and ended with status 0.
Its manifest opens with::

  Hand-off of sahand_eq
  commit 2d743936649939987d0aed6592c0704932fd1459 with uncommitted changes
  sign-off run signoff6, verdict PASS, signoff 1.6d, report /var/cache/sahand_eq/signoff6/report.json
    build/flow/final.def sha256 f58b3fea03dd543e..., as sign-off read it
    build/flow/final.gds sha256 d57d826a07665d49..., as sign-off read it
    build/flow/synth.v sha256 d01bce5991e782fd..., as sign-off read it

The uncommitted change is ``runs/signoff.csv``, which signoff6's ``--record`` rewrote in that
checkout. The manifest then lists the 31 files of the hand-off with their sizes and checksums. Every
file was opened and checked:

=============================== ======================================================================
File                            Content as read
=============================== ======================================================================
``sahand_eq.gds``               the same bytes as ``build/flow/final.gds``
``sahand_eq.lef``               4,354.56 x 1,088.64 um, 234 signal pins and the two supply pins,
                                obstructions on Metal1 to TopMetal1 over the outline, nothing on
                                TopMetal2
``sahand_eq.v``                 routed netlist, no fill cell
``sahand_eq.slow.lib``,         234 pins, 464 timing groups each, with setup, hold and
``sahand_eq.fast.lib``          clock-to-output arcs
``sahand_eq.CORNER.spef``       the same as signoff6's SPEF of each corner apart from the date line
``sahand_eq.MODE.sdc``          the four modes, with their case analysis
``timing/MODE.CORNER.rpt``      twelve summaries, no failing endpoint of any check
``ir/``                         8.13 mV on VDD and 7.83 mV on VSS at 83.3 mW, no hot spot, the same
                                bytes as the own check of signoff6
``sim/scan``                    ``SCAN PASS 8 chains, 2954 shifts``, chains of 1,444 and 1,445
``sim/mbist``                   ``mbist_done`` after edge 4,614 with ``mbist_fail`` low, and high with
                                a stuck-at bit in state bank 5
=============================== ======================================================================

The supply pins of the abstract differ from those that the integration notes gave for signoff5 (16
Metal1 pins of each rail on the east edge). Besides the 39 TopMetal1 straps of each
rail, it lists the Metal1 row rails where they meet the west and east edges (144 and 123 VDD pins, 145
and 124 VSS pins) and 34 Metal5 pins of each rail on the east edge, where the Metal5 mesh ends. All
are fed from the block's own grid and need no connection.

Timing, worst slack in ns, hand-off against signoff6:

======== ======== ========= ========= ======== =========
Mode     Corner   Setup     Sign-off  Hold     Sign-off
======== ======== ========= ========= ======== =========
func     slow     +0.023    +0.026    +0.280   +0.280
func     typical  +1.478    +1.477    +0.186   +0.186
func     fast     +2.080    +2.079    +0.097   +0.097
shift    slow     +28.342   +28.341   +0.280   +0.280
shift    typical  +31.419   +31.419   +0.186   +0.186
shift    fast     +33.099   +33.098   +0.097   +0.097
capture  slow     +0.023    +0.026    +0.280   +0.280
capture  typical  +1.696    +1.717    +0.186   +0.186
capture  fast     +2.225    +2.286    +0.097   +0.097
mbist    slow     +0.023    +0.026    +0.280   +0.280
mbist    typical  +1.478    +1.477    +0.186   +0.186
mbist    fast     +2.080    +2.079    +0.097   +0.097
======== ======== ========= ========= ======== =========

Hold agrees in every mode and corner. The worst setup path at the slow corner is the one that sign-off
reports (``u_eq_core.u_scalar.read_a_select[0]`` to ``operand_a[17]``), 0.003 ns worse in the hand-off.
That difference was not traced. In capture mode at the typical and fast corners the worst path runs
from the ``mbist_fail`` register to its pin, whose budget counts from a register near the mean clock
arrival that each timing session picks for itself. At the fast corner sign-off picked
``u_config_parser.u_queue.entries[91]``, arriving at 1.179 ns, and the hand-off
``u_eq_core.u_scalar.operand_b[2]``, arriving at 1.066 ns with 0.053 ns of reconvergence pessimism
given back. The required time is therefore 0.060 ns earlier in the hand-off, which is the difference
seen. The same cause is likely at the typical corner, where it was not traced.

Nothing failed. Note that the target also rewrites the project's own IR report in ``build/own/ir``
and the activity in ``build/netlist``, outside the hand-off folder. Both came out byte for byte the
same as those of signoff6's own checks.

Hand-off of signoff7
====================

The hand-off was built in the clean checkout of ``9ecf2fd`` that signoff7 ran in, on four threads,
after signoff7's own checks had ended::

  make handoff THREADS=4 SIGNOFF_RUN=signoff7 SIGNOFF_REPORT=.../signoff7/report.json

The run name was given on the command line because the Makefile of ``9ecf2fd`` names signoff6 by
default, and the report is signoff7's ``report.json`` (its path is shortened here). The target took
4 minutes and ended with status 0. Its manifest opens with::

  Hand-off of sahand_eq
  commit 9ecf2fd6db43cbd2a4441198398871608ace2114 with uncommitted changes
  sign-off run signoff7, verdict PASS, signoff 1.6d, report .../signoff7/report.json
    build/flow/final.def sha256 decfcbb02b74ba53..., as sign-off read it
    build/flow/final.gds sha256 8f93c7a78b5095d5..., as sign-off read it
    build/flow/synth.v sha256 5b51d01adff383a1..., as sign-off read it

The uncommitted change is again ``runs/signoff.csv``, which signoff7's ``--record`` rewrote in that
checkout. The manifest lists the 31 files of the hand-off with their sizes and checksums. The files
were checked as follows:

=============================== ======================================================================
File                            Content as read
=============================== ======================================================================
``sahand_eq.gds``               the same bytes as ``build/flow/final.gds``
``sahand_eq.lef``               4,354.56 x 1,088.64 um, 234 signal pins and the two supply pins,
                                obstructions on Metal1 to TopMetal1 over the outline, nothing on
                                TopMetal2
``sahand_eq.v``                 routed netlist, no fill cell
``sahand_eq.slow.lib``,         234 pins, 464 timing groups each, with setup, hold and
``sahand_eq.fast.lib``          clock-to-output arcs
``sahand_eq.CORNER.spef``       the same as signoff7's SPEF of each corner apart from the date line
``sahand_eq.MODE.sdc``          the four modes, with their case analysis
``timing/MODE.CORNER.rpt``      twelve summaries, no failing endpoint of any check
``ir/``                         8.26 mV on VDD and 8.26 mV on VSS at 83.2 mW, no hot spot, the same
                                bytes as the own check of signoff7
``sim/scan``                    ``SCAN PASS 8 chains, 2954 shifts``
``sim/mbist``                   ``mbist_done`` after edge 4,614 with ``mbist_fail`` low, and high with
                                a stuck-at bit in state bank 5
=============================== ======================================================================

The supply pins of the abstract are as in signoff6: 39 TopMetal1 straps of each rail, the Metal1 row
rails at the west and east edges (144 and 123 VDD pins, 145 and 124 VSS pins) and 34 Metal5 pins of
each rail where the Metal5 mesh meets the edges. Of the 34, 18 lie on the west edge and 16 on the east
edge, in signoff7 and in the abstract of signoff6 alike; the signoff6 section above puts all 34 on
the east edge.

Timing, worst slack in ns, hand-off against signoff7, as the manifest gives it:

======== ======== ========= ========= ======== =========
Mode     Corner   Setup     Sign-off  Hold     Sign-off
======== ======== ========= ========= ======== =========
func     slow     +0.421    +0.423    +0.210   +0.210
func     typical  +1.742    +1.742    +0.122   +0.122
func     fast     +2.240    +2.239    +0.049   +0.049
shift    slow     +29.131   +29.124   +0.210   +0.210
shift    typical  +31.924   +31.922   +0.122   +0.122
shift    fast     +33.424   +33.421   +0.049   +0.049
capture  slow     +0.421    +0.423    +0.210   +0.210
capture  typical  +2.165    +2.164    +0.122   +0.122
capture  fast     +2.513    +2.512    +0.049   +0.049
mbist    slow     +0.421    +0.423    +0.210   +0.210
mbist    typical  +1.742    +1.742    +0.122   +0.122
mbist    fast     +2.240    +2.239    +0.049   +0.049
======== ======== ========= ========= ======== =========

Hold agrees in every mode and corner. Setup agrees to within 0.003 ns, except in shift mode at the
slow corner (0.007 ns more in the hand-off). The hand-off is 0.002 ns worse at the slow corner in
the other three modes. Neither difference was traced. The capture-mode port path that differed in
signoff6 by 0.021 and 0.061 ns is not the worst path in signoff7, and capture mode agrees. The
port delays of the hand-off's SDC files refer to ``u_eq_core.g_bank[5].u_bank.write_data_q[41]``,
and sign-off's slow-corner session used ``u_eq_core.g_bank[4].u_bank.write_data_q[7]``.

Nothing failed. The target again rewrote the project's own IR report in ``build/own/ir`` and the
activity in ``build/netlist``. The report files copied into ``ir/`` (``ir_report.txt``,
``ir_summary.csv``, ``power.rpt`` and both voltage files) are byte for byte those of signoff7's own
checks, as copied before the target ran.

Hand-off of signoff8 (release 1.1)
==================================

The hand-off was built in the clean checkout of ``e19e8fd`` that signoff8 ran in, on four threads, after
signoff8's own checks had ended::

  make handoff THREADS=4 SIGNOFF_RUN=signoff8

The target took about 12 minutes, beside the release run, and ended with status 0. A minute after it
started, the checkout was brought forward to ``ed5c349``, which changes documents, the wording of the
mutants row of ``signoff/pending`` and one fault case of the own checks, and neither the RTL nor the flow;
so its manifest names that commit, with the uncommitted ``runs/signoff.csv`` that signoff8's ``--record``
rewrote::

  Hand-off of sahand_eq
  commit ed5c349a6e83f718ea35e4b8aaedfea7b6e65174 with uncommitted changes
  sign-off run signoff8, verdict OPEN, signoff 1.6d, report build/signoff/sahand_eq/report.json
    build/flow/final.def sha256 045c97653ad3478b..., as sign-off read it
    build/flow/final.gds sha256 42fbce29f3423fc3..., as sign-off read it
    build/flow/synth.v sha256 8b61dfdfdbbe4c2f..., as sign-off read it

=============================== ======================================================================
File                            Content as read
=============================== ======================================================================
``sahand_eq.gds``               the same bytes as ``build/flow/final.gds``
``sahand_eq.lef``               4,354.56 x 1,088.64 um, 234 signal pins and the two supply pins on
                                Metal1, Metal5 and TopMetal1, obstructions on Metal1 to TopMetal1
``sahand_eq.v``                 routed netlist, no fill cell
``sahand_eq.slow.lib``,         234 pins, 464 timing groups each
``sahand_eq.fast.lib``
``sahand_eq.CORNER.spef``       the same as signoff8's SPEF of each corner apart from the date line
``sahand_eq.MODE.sdc``          the four modes, with their case analysis
``timing/MODE.CORNER.rpt``      twelve summaries, no failing endpoint of any check
``ir/``                         7.61 mV on VDD and 7.70 mV on VSS at 58.3 mW, no hot spot, the same
                                report as the own check of signoff8
``sim/scan``                    ``SCAN PASS 8 chains, 2956 shifts``
``sim/mbist``                   ``mbist_done`` after edge 4,614 with ``mbist_fail`` low, and high with
                                a stuck-at bit in state bank 5
=============================== ======================================================================

Timing, worst slack in ns, hand-off against signoff8, as the manifest gives it:

======== ======== ========= ========= ======== =========
Mode     Corner   Setup     Sign-off  Hold     Sign-off
======== ======== ========= ========= ======== =========
func     slow     +0.294    +0.294    +0.156   +0.156
func     typical  +1.871    +1.981    +0.132   +0.131
func     fast     +2.426    +2.502    +0.072   +0.072
shift    slow     +30.149   +30.149   +0.156   +0.156
shift    typical  +32.496   +32.495   +0.132   +0.131
shift    fast     +33.822   +33.821   +0.072   +0.072
capture  slow     +0.294    +0.294    +0.156   +0.156
capture  typical  +1.871    +1.981    +0.132   +0.131
capture  fast     +2.426    +2.502    +0.072   +0.072
mbist    slow     +0.294    +0.294    +0.156   +0.156
mbist    typical  +1.871    +1.981    +0.132   +0.131
mbist    fast     +2.426    +2.502    +0.072   +0.072
======== ======== ========= ========= ======== =========

Hold agrees in every mode and corner to 0.001 ns, and setup at the slow corner exactly. At the typical
and fast corners the hand-off reads setup 0.110 and 0.076 ns lower. Sign-off's worst setup there is the
``mbist_fail`` output (+1.981 ns at the typical corner), a port path whose budget counts from a reference
register that each session picks: the hand-off's SDC files name ``u_eq_core.u_bus.slot1_b[42]`` and
sign-off's typical session ``u_align_reader.g_stage[2].second_word[7]``. The hand-off's own worst path
at those corners was not read further.

Hand-off of signing13 (release 1.2)
===================================

From release 1.2 ``make handoff`` builds the views of the ECO's database (``build/eco/flow``, stage
``13_training``) and holds the manifest to the ECO's sign-off report. It was run in the clean checkout
of ``e33476b`` that signing13 ran in, after signing13 had ended, beside the release run of release
1.1, on four threads::

  make handoff THREADS=4 SIGNOFF_RUN=signing13

It took 6 min 18 s and ended with status 0. The manifest names ``e33476b`` with the uncommitted
``runs/signoff.csv`` that signing13's ``--record`` rewrote::

  Hand-off of sahand_eq
  commit e33476b8240c5992d3e0ca5d9c1fdae7e43be28a with uncommitted changes
  sign-off run signing13, verdict OPEN, signoff 1.6d, report build/signoff/sahand_eq_eco/report.json
    build/eco/flow/final.def sha256 163a00e944370b76..., as sign-off read it
    build/eco/flow/final.gds sha256 9b7924788c1beb6b..., as sign-off read it
    build/eco/synth.v sha256 fd48ece2a76de561..., as sign-off read it

The scan shift simulation of the handed-off netlist passes (``SCAN PASS 8 chains, 2988 shifts``), the
memory BIST simulation ends with ``mbist_done`` after edge 4,614 and ``mbist_fail`` low, and high with a
stuck-at bit in state bank 5, and the IR report is that of the own check (7.63 mV on VDD, 7.72 mV on VSS
at 58.5 mW, no hot spot). Timing, worst slack in ns, hand-off against signing13:

======== ======== ========= ========= ======== =========
Mode     Corner   Setup     Sign-off  Hold     Sign-off
======== ======== ========= ========= ======== =========
func     slow     +0.129    +0.131    +0.156   +0.156
func     typical  +1.526    +1.620    +0.132   +0.131
func     fast     +2.171    +2.199    +0.072   +0.072
shift    slow     +30.072   +30.071   +0.156   +0.156
shift    typical  +32.473   +32.472   +0.132   +0.131
shift    fast     +33.811   +33.810   +0.072   +0.072
capture  slow     +0.129    +0.131    +0.156   +0.156
capture  typical  +1.526    +1.620    +0.132   +0.131
capture  fast     +2.171    +2.199    +0.072   +0.072
mbist    slow     +0.129    +0.131    +0.156   +0.156
mbist    typical  +1.526    +1.620    +0.132   +0.131
mbist    fast     +2.171    +2.199    +0.072   +0.072
======== ======== ========= ========= ======== =========

Hold agrees in every mode and corner to 0.001 ns. Setup reads 0.002 ns lower at the slow corner and
0.094 and 0.028 ns lower at the typical and fast corners; as in release 1.1, the port budgets of each
session count from a reference register that it picks for itself, and the hand-off's worst paths at
those corners were not read further. No report has a failing endpoint. The LEF, Liberty and SPEF files
were not opened beyond the manifest's checks.

Not done
========

The views were not read by a chip-level flow, and the Liberty models were not compared with flat
timing, because there is no chip database. Since release 1.1 the flow's own stages time with the
platform's Liberty, as sign-off and the hand-off do.
The hand-off timing sessions pick their own reference register for the port budgets, so the SDC
files name ``operand_a[27]`` while sign-off's slow-corner session used ``u_eq_core.u_scalar.scalar[79]``.

Hand-off of signing15 (release 1.3)
===================================

From release 1.3 ``make handoff`` builds the views of the flow's own routed database again
(``build/flow``, stage ``12_eco``) and holds the manifest to the sign-off report of
``signoff/sahand_eq.toml``. The timing models are written from the functional SDC with ``scan_en`` left
free, so that ``scan_en`` and ``mbist_en`` have setup and hold arcs like the other inputs; ``test_mode``
is held and has none. It was run in the clean checkout of ``d3b2fc3`` that signing15 ran in, after
signing15 had ended, on eight threads::

  make handoff THREADS=8 SIGNOFF_RUN=signing15

It ended with status 0. The manifest names ``d3b2fc3`` with the uncommitted ``runs/signoff.csv``
that signing15's ``--record`` rewrote::

  Hand-off of sahand_eq
  commit d3b2fc3cd9d728b593cb0c8f61e7895fc7285512 with uncommitted changes
  sign-off run signing15, verdict OPEN, signoff 1.6d, report build/signoff/sahand_eq/report.json
    build/flow/final.def sha256 488e27a8253a7bf7..., as sign-off read it
    build/flow/final.gds sha256 633a22153c13676c..., as sign-off read it
    build/flow/synth.v sha256 496877930ae15da5..., as sign-off read it

The scan shift simulation of the handed-off netlist passes (``SCAN PASS 8 chains, 2968 shifts``), the
memory BIST simulation ends with ``mbist_done`` after edge 4,614 and ``mbist_fail`` low, and high with a
stuck-at bit in state bank 5, and the IR report is that of the own check (6.81 mV on VDD, 6.70 mV on VSS
at 60.1 mW, no hot spot). Timing, worst slack in ns, hand-off against signing15:

======== ======== ========= ========= ======== =========
Mode     Corner   Setup     Sign-off  Hold     Sign-off
======== ======== ========= ========= ======== =========
func     slow     +0.248    +0.248    +0.233   +0.232
func     typical  +1.612    +1.611    +0.129   +0.141
func     fast     +2.139    +2.139    +0.066   +0.082
shift    slow     +28.953   +28.954   +0.233   +0.232
shift    typical  +31.782   +31.781   +0.129   +0.141
shift    fast     +33.335   +33.334   +0.066   +0.082
capture  slow     +0.094    +0.092    +0.233   +0.232
capture  typical  +1.178    +1.177    +0.129   +0.141
capture  fast     +1.744    +1.744    +0.066   +0.082
mbist    slow     +0.248    +0.248    +0.233   +0.232
mbist    typical  +1.612    +1.611    +0.129   +0.141
mbist    fast     +2.139    +2.139    +0.066   +0.082
======== ======== ========= ========= ======== =========

Setup agrees to 0.002 ns. Hold at the typical and fast corners reads lower in the hand-off, whose worst
hold endpoint there is the output ``br0_tready`` (+0.129 and +0.066 ns). Sign-off reads that output at
+0.226 and +0.131 ns. No hold fails in either.

The difference was traced at the fast corner (run hold16: a session of the router's timer and one of
OpenROAD's on signing15's routed database, its fast SPEF and each side's SDC, from scratch scripts that
were not committed). Both count the output's budget from a register on the mean arrival, sign-off from
``u_eq_core.u_scalar.g_scalar[25].word[11]`` and the hand-off from ``g_scalar[31].word[36]``, each
reached 1.10 ns early and 1.22 ns late, against a mean of 1.161 ns over 11,630 registers. The two
timers take different arrivals of that register for an output's hold check. The router's timer, which
the hand-off runs, takes the late arrival less the credit for the common clock path (1.219 and
0.051 ns), and sign-off's timer the early arrival (1.103 ns) without credit:

=============================================== ============== =================
``br0_tready`` hold, fast corner                Reference (ns) Slack (ns)
=============================================== ============== =================
hand-off (router's timer)                       1.168          +0.066
counted from the mean arrival                   1.161          +0.074
sign-off                                        1.103          +0.131
=============================================== ============== =================

Counted from the mean arrival, as the specification's port budgets are, the hand-off is 0.008 ns
pessimistic and sign-off 0.057 ns optimistic. The typical corner has the same pattern (late arrival
1.761 ns less 0.070 in the hand-off), but its mean was not computed.

Timing models against flat timing (model16)
===========================================

``make model-check`` times the block twice in the functional mode at the slow and fast corners: flat,
in the router's session on the routed database and the hand-off SPEF, and as a chip would, in
openroad with the block as one cell of a top whose ports are the block's, read from the hand-off's
Liberty model. The chip side applies 5% derates to that cell and propagates the clock, so that the
model's clock tree delays count. Both sides count every port budget from the block's mean clock
arrival, so that a difference is the model's. It was run on signing15's hand-off::

  make model-check HANDOFF_DIR=.../clean15/build/handoff HANDOFF_FLOW=.../clean15/build/flow

============ ====== ========== ========== ========== ==========
Group        Corner Setup flat Model      Hold flat  Model
============ ====== ========== ========== ========== ==========
north_in     slow   1.757      1.687      0.737      0.814
tready       slow   2.661      2.736      0.291      0.221
south_out    slow   0.961      1.033      0.420      0.349
west_in      slow   0.788      0.717      0.737      0.815
west_out     slow   2.092      2.169      0.371      0.299
north_in     fast   3.175      3.152      0.214      0.239
tready       fast   3.476      3.501      0.074      0.051
south_out    fast   2.674      2.699      0.140      0.117
west_in      fast   2.198      2.174      0.247      0.272
west_out     fast   2.807      2.832      0.108      0.085
============ ====== ========== ========== ========== ==========

The mean arrival is 2.576 ns at the slow corner and 1.161 ns at the fast one. The models read within
0.078 ns of flat timing at the slow corner and 0.025 ns at the fast one, about 3% and 2% of the mean
arrival. Inputs read 0.07 ns less setup and 0.08 ns more hold than flat at the slow corner, and
outputs 0.08 ns more setup and 0.07 ns less hold, so input hold and output setup are the optimistic
side. Without the chip's derates the models read output setup 0.32 ns above flat at the slow corner:
their output arcs carry no derate, so the chip must apply its own. Models written from an SDC without
the derates read input hold 0.21 ns above flat, and the check fails on them, as it must (over its
limit of 0.1 ns).

The check covers the worst path of each port group, not every port, in the functional mode only.
The abstract LEF was read by the chip top only for the cell's size and pins.

Hand-off of signing16
=====================

``make handoff THREADS=8 SIGNOFF_RUN=signing16`` ran in the clean checkout of ``85410a0``, whose build
signing16 had made, and ended with status 0 in 5 min 21 s. Its manifest names the commit with no
uncommitted change, the same DEF and netlist checksums as signing15's and the timing table above,
figure for figure. The Liberty models equal signing15's byte for byte. The GDS differs only in the
dates of its library and cell headers (359 of 14,871,481 records). ``make model-check`` on it gave
the result of model16.
