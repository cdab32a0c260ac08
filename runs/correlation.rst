==========================================
The flow's timer correlated with sign-off
==========================================

Release 1.0's repair stage kept 0.5 ns of setup in hand, because its timing read up to 0.44 ns better
than sign-off's on the same layout (runs m8, m9 and m11). Before that margin was set again, the flow's
timer and sign-off's were compared endpoint by endpoint on release 1.0's routed database (the build of
signoff7, ``9ecf2fd``). ``make correlate`` runs ``flow/correlate.tcl`` in each sign-off mode with that
mode's constraints, and ``scripts/correlate.py`` takes the 200 worst endpoints of each mode, corner and
side from sign-off's own timing tables (``timing/MODE/CORNER/sta.tsv`` of the sign-off run) and the
flow's slack at the same endpoint.

Causes
======

Three differences between the two setups were found, and each moved the comparison:

* Wire capacitance by corner. The kit's extraction rules are nominal. Sign-off takes the slow corner's
  wire capacitance 12% above them and the fast corner's 12% below, while the flow extracted nominal
  wires for both corners.
* Via resistance. The platform's RC script sets every via to a tenth of the technology LEF's
  resistance (2 against 20 ohms a cut), and the routed database carries that setting into extraction.
  Sign-off extracts with the LEF's values.
* Cell timing. The flow read the kit's Liberty files (revision 0.1.4). Sign-off reads the platform's
  (0.1.3), whose tables differ for the scan flops (``sg13g2_sdfrbp``) and for ``a21oi``, ``a22oi``,
  ``o21ai``, ``nand4`` and ``nor4``. Both synthesis and the layout now read the platform's files.

The delay calculators differ too (the router's own against OpenSTA in sign-off). What is left after the
three fixes is put down to them and to the two extraction engines. Clock propagation into the macros
agrees: at the macro pins that both reports list after the fixes, hold differs by -0.006 to +0.018 ns at
the slow corner (140 pins) and by 0 to +0.010 ns at the fast corner (136 pins), and setup by +0.017 to
+0.046 ns (10 pins, none among sign-off's 200 worst).

The flow's timer takes the result of an extraction only through ``-for_timing`` or a SPEF file. The
final report of the repair stage in release 1.0 called the extraction without either and timed the
design without wire parasitics. That report now reads a SPEF of each corner.

Results
=======

Flow slack minus sign-off slack over sign-off's 200 worst endpoints, functional mode (ns). The other
modes give the same figures, except for scan shift setup, which has over 29 ns of slack. "Before" is the
flow of release 1.0 as its repair stage timed the design. "Repair" is the new repair stage, which can
hand its timer only one extraction and so takes the slow corner's wires at both corners. "Report" is
the new final report, with a SPEF of each corner.

================================= ======== ======== ======== ========
Setup                             slow     slow     fast     fast
                                  setup    hold     setup    hold
================================= ======== ======== ======== ========
before, mean                      +0.055   -0.033   -0.037   +0.013
before, most optimistic           +0.563   +0.124   +0.037   +0.104
capacitance scaled, mean          -0.142   -0.020   -0.017   +0.006
capacitance scaled, most opt.     +0.140   +0.074   +0.050   +0.090
and kit via resistance, mean      -0.221   -0.019   -0.059   -0.015
and kit via resistance, most opt. -0.031   +0.002   -0.025   -0.004
repair (platform Liberty), mean   -0.041   +0.006   -0.075   +0.003
repair, most optimistic           +0.030   +0.030   -0.018   +0.045
report (platform Liberty), mean   -0.041   +0.006   -0.029   +0.005
report, most optimistic           +0.030   +0.030   +0.006   +0.017
================================= ======== ======== ======== ========

In the "before" run 70 of sign-off's 200 worst fast-corner hold endpoints were not among the flow's 3,000
worst, and 3 of its slow setup endpoints; after the fixes every one is found.

The repair margins follow from the repair view: setup 0.030 ns and hold 0.045 ns of optimism at most,
each with 0.02 ns in hand, give ``-setup_margin 0.05`` and ``-hold_margin 0.065`` in ``flow/eco.tcl``.
The residual is within the 0.05 ns aimed for on the optimistic side. On the pessimistic side the flow
reads slow setup up to 0.10 ns low, which costs some repair but no sign-off margin.

Release 1.1
===========

The comparison was repeated with ``make correlate`` on release 1.1's routed database (run11a, the
flow with the margins above, before its signing run), against that run's sign-off timing. Functional
mode, flow minus sign-off over sign-off's 200 worst endpoints (ns):

================================= ======== ======== ======== ========
View                              slow     slow     fast     fast
                                  setup    hold     setup    hold
================================= ======== ======== ======== ========
repair, mean                      -0.075   +0.006   -0.074   +0.020
repair, most optimistic           +0.007   +0.021   +0.004   +0.043
report, mean                      -0.075   +0.006   -0.026   +0.002
report, most optimistic           +0.007   +0.021   +0.024   +0.007
================================= ======== ======== ======== ========

Every residual on the optimistic side stays inside the margins (0.05 ns setup, 0.065 ns hold). The
flow's final report read the worst setup at +0.23 ns and the worst hold at +0.08 ns on that layout, and
sign-off +0.294 and +0.072 ns.

Not checked
===========

The comparison covers the 200 worst endpoints of each check on two databases, release 1.0's and release
1.1's. Endpoints with more slack were not compared.
