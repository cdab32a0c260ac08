====
Runs
====

Every run is named by its build folder. Timing is the flow's constraint set (``sdc/flow.sdc``) at the
slow corner with 5% derates and the setup uncertainty, after the step's own repair. Up to detailed
placement the clocks are ideal; from the clock tree on they are propagated. Hold is the worst hold
slack at either corner. The overflow is that of global placement up to the clock tree, and that of
global routing after it. Area is the cell and macro area after the stage, from the router's
``report_design_area``.

SRAM timing rests on the kit's Liberty views of the macros, which come from the memory compiler and
not from extraction. Figures on SRAM paths are therefore estimates.

========= ============================ ===== ============== ========== ======== ========= ========== ======= ==============
Run       Sources                      LANES Stage reached  WNS (ns)   TNS (ns) Hold (ns) Overflow   DRC     Area (um2)
========= ============================ ===== ============== ========== ======== ========= ========== ======= ==============
run1      ``f2d1dfd``, see record      2     detailed place -1.57      -7200.02 -0.72     0.0998     not run 3,292,157
run1      ``f2d1dfd``, see record      2     clock tree     -1.76      -6864.67 0.10      0.0998     not run 3,351,406
run1      ``f2d1dfd``, see record      2     global route   -1.37      -3859.02 0.10      762 [#]_   not run 3,392,477
run1b     as run1, new pins            2     detailed place -1.65      -5422.67 -0.69     0.0995     not run 3,292,021
run1b     as run1, new pins            2     clock tree     -1.88      -6699.01 0.10      0.0995     not run 3,351,546
run1b     as run1, new pins            2     global route   -1.44      -2972.08 0.10      250 [#]_   not run 3,363,795
run1b     as run1, new pins            2     detailed route not run    not run  not run   250        0 [#]_  3,363,795
run2      ``7d91d3e``, CI clone        2     detailed place -0.91      -740.29  -0.67     0.0986     not run 2,849,077
signoff1  ``acbbf37``, clean clone     2     detailed place -0.96      -2830.83 -0.70     0.0996     not run 2,920,506
signoff1  ``acbbf37``, clean clone     2     clock tree     -0.71      -1417.90 0.09      0.0996     not run 2,976,761
signoff1  ``acbbf37``, clean clone     2     global route   -0.80      -100.98  0.10      336 [#]_   not run 2,986,688
signoff1  ``acbbf37``, clean clone     2     detailed route [#]_       record   record    336        0       2,986,688
run3      ``28f3db9``, clean clone     2     detailed place -0.58      -188.50  -0.71     0.0986     not run 2,921,088
run3      ``28f3db9``, clean clone     2     clock tree     -0.79      -1442.32 0.10      0.0986     not run 2,989,979
run1      ``f2d1dfd``, see record      1     synthesis      not run    not run  not run   not run    not run 2,465,230 [#]_
signoff2  ``4c01666``, rebuilt         2     detailed place -0.86      -985.59  -0.65     not kept   not run not kept
signoff2  ``4c01666``, rebuilt         2     clock tree     -1.05      -1903.30 0.04      not kept   not run not kept
signoff2  ``4c01666``, rebuilt         2     global route   -0.46      -239.80  0.10      2,036 [#]_ not run not kept
signoff2  ``4c01666``, rebuilt         2     detailed route -0.66 [#]_ record   record    2,036      0       not kept
run4a     ``769731c``                  1     detailed place -0.45      -561.90  -0.71     not kept   not run not kept
run4a     ``769731c``                  1     global route   -2.79      -1331.98 -0.93     3,324 [#]_ not run 2,762,943
run4b     timing-driven placement      1     detailed place -0.06      -1.22    -0.70     not kept   not run not kept
run4b     timing-driven placement      1     global route   -0.90      -478.81  -0.01     4,937 [#]_ not run not kept
run4c     400 um centre gap            1     global route   -0.30      -158.89  -0.02     1,435      not run not kept
run4d     ``986672f``                  1     global route   -0.73      -68.82   0.01      not kept   not run not kept
run4d     ``986672f``                  1     repair stage   -1.16      -175.08  0.07      not kept   0       not kept
run4e     lane band region             1     detailed place -2.07      -4097.24 -0.62     failed     not run not kept
run4f     ``bbff81a``                  1     global route   -0.10      -1.78    0.09      not kept   not run not kept
run4f     ``bbff81a``                  1     repair stage   0.04 [#]_  0.00     0.09      not kept   0       not kept
run4g     ``e5f25b1``                  1     global route   -2.03      -1565.69 -0.37     12,166     not run 2,682,264
run4g     ``e5f25b1``                  1     repair stage   -1.53      -1965.96 0.05      12,166     0       2,696,845
run4h     ``c52dfae``                  1     global route   -1.59      -1574.49 0.09      5,025      not run 2,682,264
run4h     ``c52dfae``                  1     repair stage   -1.71      -1927.96 0.08      5,025      0       2,696,845
run4i     scalar unit region           1     detailed place -1.45      -2453.84 -0.60     failed     not run not kept
run4j     ``b68df1b``                  1     global route   -1.01      -865.98  0.08      2,750      not run not kept
run4j     ``b68df1b``                  1     repair stage   -1.16      -387.46  0.05      2,750      0       not kept
run4k     placement density 0.75       1     global route   -1.05      -2674.33 -0.07     3,943      not run not kept
run4k     placement density 0.75       1     repair stage   -1.17      -2942.11 0.10      3,943      0       not kept
run4l     ``a9b24c9``                  1     global route   -0.22      -21.02   0.09      124        not run not kept
run4l     ``a9b24c9``                  1     repair stage   -0.02 [#]_ -0.54    0.10      124        0       not kept
run4m     ``32632d2``, RTL ``b68df1b`` 1     repair stage   0.03 [#]_  0.00     0.10      124        0       not kept
signoff3  ``c245008``, RTL ``bfcf651`` 1     detailed place -0.09      -0.09    -0.70     not kept   not run 2,552,226
signoff3  ``c245008``, RTL ``bfcf651`` 1     clock tree     -0.25      -282.37  0.10      not kept   not run 2,603,180
signoff3  ``c245008``, RTL ``bfcf651`` 1     global route   -0.20      -4.96    0.05      193        not run 2,601,625
signoff3  ``c245008``, RTL ``bfcf651`` 1     repair stage   0.14 [#]_  0.00     0.08      193        0       2,625,049
signoff4  ``8b07e1d``, RTL ``bfcf651`` 1     repair stage   0.14       0.00     0.08      193        0       not kept
run4n     routed tree evened out       1     repair stage   0.10 [#]_  0.00     0.10      193        0       not kept
signoff5  ``eb312a1``, RTL ``bfcf651`` 1     clock tree     -0.24      -139.20  0.10      not kept   not run 2,603,988
signoff5  ``eb312a1``, RTL ``bfcf651`` 1     global route   0.08       0.00     0.08      638        not run 2,621,997
signoff5  ``eb312a1``, RTL ``bfcf651`` 1     repair stage   0.10 [#]_  0.00     0.09      638        0       2,627,352
irgrid1   ``a39dfb0``, RTL ``bfcf651`` 1     clock tree     -0.32      -336.10  0.10      not kept   not run 2,604,686
irgrid1   ``a39dfb0``, RTL ``bfcf651`` 1     global route   -0.20      -3.42    -0.03     211        not run 2,588,614
irgrid1   ``a39dfb0``, RTL ``bfcf651`` 1     repair stage   -0.29 [#]_ -2.88    0.05      211        0       2,588,614
m1        ``a842acb``                  1     global route   -1.03      -189.78  0.10      1,448      not run not kept
m1        ``a842acb``                  1     repair stage   -0.80 [#]_ -81.14   0.07      1,448      0       not kept
m2        ``8b07e1d``, see record      1     global route   -2.23      -959.93  -0.04     2,174      not run not kept
m4        ``d91269a``                  1     global route   -0.81      -8.94    0.10      674        not run not kept
m4        ``d91269a``                  1     repair stage   -0.90      -45.80   0.07      674        0       not kept
m5        ``168ff9a``                  1     global route   -0.59      -3.67    0.07      641        not run not kept
m5        ``168ff9a``                  1     repair stage   -0.90      -49.41   0.06      641        0       not kept
m7        ``59d4f55``                  1     global route   -0.75      -13.58   0.10      224        not run not kept
m7        ``59d4f55``                  1     repair stage   -0.60      -8.35    0.05      224        0       not kept
m8        ``a9b342a``                  1     global route   -0.07      -0.10    0.05      211        not run not kept
m8        ``a9b342a``                  1     repair stage   0.12 [#]_  0.00     0.10      211        0       not kept
m10       ``2d74393``                  1     clock tree     0.15       0.00     0.10      not kept   not run 2,573,691
m10       ``2d74393``                  1     global route   -0.25      -0.25    -0.18     274        not run 2,615,204
m10       ``2d74393``                  1     repair stage   0.34 [#]_  0.00     0.10      274        0       2,621,611
m11       ``9ecf2fd``, BIST drain fix  1     clock tree     0.18       0.00     0.10      not kept   not run 2,554,482
m11       ``9ecf2fd``, BIST drain fix  1     global route   0.16       0.00     -0.02     254        not run 2,600,633
m11       ``9ecf2fd``, BIST drain fix  1     repair stage   0.53 [#]_  0.00     0.06      254        0       2,690,446
run11t    first clock gates, see note  1     detailed place 0.22       0.00     -0.65     0.0997     not run 2,449,462
run11t    first clock gates, see note  1     clock tree     0.18       0.00     0.10      not kept   not run 2,515,205
run11t    first clock gates, see note  1     global route   0.10       0.00     -0.04     152 [#]_   not run 2,563,211
run11t    first clock gates, see note  1     repair stage   0.07 [#]_  0.00     0.10      152        0       2,574,939
signoff8  ``e19e8fd``, clock gating    1     detailed place 0.17       0.00     -0.68     0.0992     not run 2,449,925
signoff8  ``e19e8fd``, clock gating    1     clock tree     0.20       0.00     0.10      not kept   not run 2,504,816
signoff8  ``e19e8fd``, clock gating    1     global route   0.18       0.00     0.10      136        not run 2,533,271
signoff8  ``e19e8fd``, clock gating    1     repair stage   0.23 [#]_  0.00     0.08      136        0       2,585,345
eco12a    training ECO on release 1.1  1     global route   0.35       0.00     0.09      208        not run 2,600,493
eco12a    training ECO on release 1.1  1     ECO stage      0.05       0.00     0.08      208        0       2,600,493
signing12 ``b2bc8ec``, release 1.1     1     repair stage   0.23       0.00     0.08      136        0       2,585,345
signing13 ``e33476b``, training ECO    1     global route   0.35       0.00     0.09      208        not run 2,600,493
signing13 ``e33476b``, training ECO    1     ECO stage      0.05       0.00     0.08      208        0       2,600,493
rel11     ``0967aef``, release 1.1     1     global route   0.18       0.00     0.10      145        not run 2,533,271
m14a      training merged, see record  1     global route   -1.18      -41.49   -0.38     4,795      not run not read
m14d      padding, scan enable tree    1     detailed place 0.07       0.00     -0.66     not kept   not run 2,487,790
m14d      padding, scan enable tree    1     clock tree     0.18       0.00     0.10      not kept   not run 2,558,825
m14d      padding, scan enable tree    1     global route   0.02       0.00     0.03      1,362      not run 2,593,486
m14d      padding, scan enable tree    1     repair stage   0.23 [#]_  0.00     0.08      1,362      0       2,692,799
m14e      tree skew held to 0.35 ns    1     clock tree     0.04       0.00     0.10      not kept   not run 2,542,026
m14e      tree skew held to 0.35 ns    1     global route   0.10       0.00     0.10      1,422      not run 2,564,317
m14e      tree skew held to 0.35 ns    1     repair stage   0.19 [#]_  0.00     0.08      1,422      0       2,617,635
========= ============================ ===== ============== ========== ======== ========= ========== ======= ==============

.. [#] Tracks over the capacity left after a 0.3 adjustment on Metal2 to Metal5, on 748 gcell edges,
   all of which still have free tracks; no edge is over its full capacity.
.. [#] As above, on 250 gcell edges.
.. [#] The router's own count; sign-off's routing check is in *Routing of the full RTL*.
.. [#] Tracks over the reduced capacity left after the incremental global route.
.. [#] Timing of the routed layout is sign-off's, in *Sign-off checks on the routed layout*, section
   Whole run. The router's own DRC count is 0.
.. [#] Synthesized area with macros, before scan and layout.
.. [#] The incremental global router's own overflow figure, which counts otherwise than the tracks over
   the adjusted capacity given for later runs.
.. [#] Sign-off's setup slack on extracted parasitics (*Sign-off checks on the routed layout*, signoff2).
.. [#] Tracks over the capacity left after the adjustment, as the global router reports it. From run4a
   on, every such edge still has free tracks, so no edge is over its full capacity.
.. [#] As for signoff2, the incremental router's own figure.
.. [#] The repair stage's own extraction; sign-off read -0.38 ns on two endpoints (*Closing the one-lane
   layout*).
.. [#] Sign-off read -0.11 ns on six endpoints, and two pins over the slew limit.
.. [#] Sign-off read +0.003 ns setup and +0.061 ns hold, with every electrical check passing.
.. [#] Sign-off read +0.025 ns setup and +0.094 ns hold; the whole runs signoff3 and signoff4 are in
   *Sign-off checks on the routed layout*.
.. [#] Sign-off read -0.106 ns on one endpoint, the BIST mismatch OR into ``mbist_fail``.
.. [#] Sign-off read +0.043 ns setup and +0.080 ns hold; the whole run is in *Sign-off checks on the
   routed layout*.
.. [#] The repair stage's own extraction, on the Metal5 mesh of the power grid; the worst path runs from
   the operand bus into the lane's accumulator (*IR drop of the frozen one-lane layout*).
.. [#] Sign-off read -1.09 ns on 763 endpoints of the scalar unit (*Closing the layout after the RTL
   changes*, which gives every run from m1 to m10, failed and dropped ones too).
.. [#] Sign-off read -0.215 ns on 16 endpoints.
.. [#] Sign-off read +0.026 ns setup and +0.097 ns hold, with every electrical check passing.
.. [#] Sign-off read +0.423 ns setup and +0.049 ns hold in signoff7, the whole run from a clean checkout of
   ``9ecf2fd``; before the repair stage kept 0.5 ns in hand it read -0.018 ns on one endpoint.
.. [#] Congested gcell edges in the global router's report (``10_congestion.rpt``), every one with free
   tracks; the same count for m11's layout is 245.
.. [#] run11t is the first build of release 1.1's flow (repair margins from *The flow's timer correlated
   with sign-off*) on the first commits of the three clock gating branches, merged on a scratch branch.
   Sign-off's slack, electrical, power and clock checks passed on it: +0.087 ns setup, +0.095 ns hold,
   55.7 mW.
.. [#] The flow's report now times each corner with its own extraction, as sign-off does. Sign-off read
   +0.294 ns setup and +0.072 ns hold in signoff8, the whole run from a clean checkout of ``e19e8fd``;
   run11a, ``make signoff`` in place at the same RTL, flow and constraints, gave the same DEF.
.. [#] signing14 rebuilt this layout from a clean checkout of ``21587ce`` (same DEF) and failed only
   ``clocks``: 175 registers more than 0.5 ns after the mean in capture (*Layout of release 1.3*).
.. [#] signing15's figures, from a clean checkout of ``d3b2fc3``, are in *Layout of release 1.3*. signing16
   rebuilt the same DEF from a clean checkout of ``050c7f4`` (*Sign-off checks on the routed layout*).

Records
=======

* *First synthesis of the full RTL*: cell counts at one and two lanes, the outline that follows, and
  where the cells go.
* *Placed timing of the full RTL*: slack by mode and the paths that the RTL must shorten, on run1
  and, placed and with its clock tree, on run3.
* *Flow checks on faulty inputs*: each check of the flow seen to fail once.
* *Clock tree of the full RTL*: how early the macros are clocked, and hold after repair.
* *Routing of the full RTL*: the shorts at the south pins, and run1b, routed after the fix.
* *Sign-off checks on the routed layout*: each check group's result on run1b and run1c, the first
  whole run (``make signoff``, signoff1), the whole run of the rebuilt two-lane layout (signoff2) and
  the whole runs of the frozen one-lane RTL (signoff3 to signoff5) and the whole run of the signed-off
  RTL (signoff6).
* *Closing the one-lane layout*: run4a to run4n and signoff3 to signoff5, from the one-lane RTL's first layout to
  setup met at sign-off, with the cause and fix of each step.
* *Hand-off views*: the extraction and cell library that make the hand-off timing agree with sign-off,
  and the views' results on signoff5 and on the signed-off database of signoff6.
* *Power by register group and clock gating*: the power of each unit's registers and clock network
  before and after release 1.1's clock gating, the gates' enable duty, and why the project's power
  figure read 20% below sign-off's.
* *The flow's timer correlated with sign-off*: the causes of the flow's optimism, the endpoint-by-endpoint
  comparison before and after on release 1.0's and release 1.1's databases, and the repair margins.
* *IR drop of the frozen one-lane layout*: the macro supply pins off the grid, the hot spots of
  signoff5 and irgrid1 with the drop maps of both rails, irgrid1's timing, and the drop on the signed
  layout (signoff6) beside sign-off's.
* *Training mode as an ECO on release 1.1*: eco12a, release 1.2's training mode inserted into
  release 1.1's routed database, its cells, timing and clocks before and after, and each step that
  failed on the way.
* *Closing the layout after the RTL changes*: m1 to m11, from the restoring rescue and the S5 fix to
  setup met at sign-off, and the memory BIST drain fix, with the cause and fix of each step.
* *Layout of release 1.3*: the merged netlist's congestion round the scalar words and its cause,
  the scan enable tree, the repair after the antenna diodes and the clock tree's skew for the timed
  ``scan_en``, m14a to m14e with the experiments at global route, and signing14 and signing15.

The placed picture (``placed.png``) is generated by ``make picture`` from signoff3's placed DEF, and
the routed picture (``routed.png``) by ``make routed-picture`` from the final DEF of m14e (signing15).
