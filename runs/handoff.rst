===========================
Hand-off views of signoff5
===========================

``make handoff`` was run on a copy of the routed database of signoff5 (layout of ``eb312a1``), whose
routed DEF, GDS and synthesized netlist have the checksums that signoff5 recorded. It writes every
view, the timing of each mode at three corners, the IR report and the netlist simulations, in about
five minutes on two threads.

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

Result
======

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

Not done
========

The views were not read by a chip-level flow, and the Liberty models were not compared with flat
timing, because there is no chip database. The flow's own stages still time with the kit's Liberty.
