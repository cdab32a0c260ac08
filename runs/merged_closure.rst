=========================================
Closing the layout after the RTL changes
=========================================

The restoring rescue, the configuration-packet fix for design review S5 and the reset-gated assertions
changed the sequencer, the parser, the action queue and the branch ingress after the RTL freeze. The
flow of signoff5, unchanged, no longer met timing on the new netlist. These runs took it back to a
routed layout that meets setup, each from the stage that changed, with the scripts of the named
commit. Every figure is the flow's own (``sdc/flow.sdc`` with ``sdc/layout.sdc`` from m2 on, slow
corner, 5% derates, 0.2 ns setup uncertainty); the last column is the figure of the repair stage on
extracted wires.

====== ================================================== ========== ========== ============ ==========
Run    Change                                             Clock tree Global     Congestion   Routed
                                                          WNS (ns)   route (ns) (tracks)     (ns)
====== ================================================== ========== ========== ============ ==========
m1     merged RTL, flow of signoff5                       -0.29      -1.03      1,448        -0.80
m2     test_mode held at 0 in the layout                  +0.06      -2.23      2,174        -1.41
m3     scalar unit's registers held east of bank 5        -0.71      failed     failed       not run
m4     soft blockages over the centre gap                 +0.06      -0.81      674          -0.90
m5     products registered in the scalar unit (RTL)       +0.17      -0.59      641          -0.90
m6     lane and bus registers held to the band's centre   -0.97      failed     failed       not run
m7     scan_en at five periods; repair without margin     +0.19      -0.75      224          -0.60
m8     repair priced for a core with room                 +0.28      -0.07      211          +0.12
m9     BIST compares from registers at each macro (RTL);  +0.15      -0.25      274          +0.26
       repair with 0.4 ns in hand
m10    repair prices every net exactly                    +0.15      -0.25      274          +0.34
m11    memory BIST drain fix (RTL); repair with 0.5 ns    +0.18      +0.16      254          +0.53
====== ================================================== ========== ========== ============ ==========

Sign-off read m1 at -1.09 ns setup in every mode: 763 endpoints missed, all in the scalar unit, from the
48-bit accumulate add through the rounding into the 32 scalar registers (``shared_addend`` and
``accumulator_imag`` to ``scalar[]``, 579 ends), the accumulate loop itself, the register file's read
selects and the combine addend. The scalar unit had been placed over the centre gap of rows M and S,
where the buses between the bands cross, and global routing detoured its wires (m1 and m2 placed it
the same way).

Three settings of global placement (timing weights at twice the default and three times the nets,
register spreading turned off, both together) left the placement of every unit within a few microns of
m1, so they were not kept. At the start of placement the worst ends were the reset pins of all 11,400
flops, timed from ``test_mode`` at the functional period although no mode times its edges; m2 holds
``test_mode`` at its functional value in the layout, which moved the worst ends of placement to the
engine but did not move the scalar unit.

A region for the scalar unit's registers east of banks 5 and 7 (m3) and one for the lane and its
operand bus at the centre of the lane band (m6) both failed global routing: 8,604 nets had to enter
the east end past banks 5 and 7, and the lane band's centre overflowed. Neither is kept. Soft
blockages over the centre gap of rows M and S (m4) keep the placer's cells out of the buses' channel:
the scalar unit moved west, congestion fell from 2,174 to 674 tracks and the total negative slack at
global route from -960 to -8.9 ns.

Registering the product in the scalar unit (m5, RTL commit ``c60a81f``) took the accumulate add and its
rounding out of the cycle that drives the 32 registers. The program, generated with products readable
a cycle later, keeps 1,292 cycles. The worst ends moved to the lane's operand bus registers and the
Booth multipliers behind them.

The repair stage on m5 undid every round. Its repair of slew and capacitance, with its own margin on
top of the stage's 265 fF and 2.2 ns, buffered 1,266 nets in one round, and the rerouted wires cost
3.8 ns of setup. m7 takes the margin off and gives ``scan_en``, which changes only in scan shift at
40 ns, five functional periods for setup (hold stays at the first edge): its 11,400 enable pins had
become the worst ends of the clock tree step (-0.97 ns in m6). Congestion fell to 224 tracks and the
routed miss to -0.60 ns, on the lane's operand paths. The setup repair on m7's routed wires gained
nothing.

The repair steps priced area against period at the tool's default, which on this core stops repair on
a miss over 4% of the period (the log's own note, at -0.75 ns). With 40% of the core free, m8 prices
area lower (``tools/layout_settings.tcl``): global route ends at -0.07 ns and -0.10 ns total.

Sign-off read m8 at -0.215 ns setup on 16 endpoints, although the repair stage had reached +0.12 ns in
its own extraction: five compares of memory BIST at the far banks, fed by the one ``expected_register``
at the west end, and paths of the lane's operand bus (``conj_a``, ``opb``) whose Booth trees drive long
nets. m9 gives each macro's compare a register of its own for the expected value and the check flag
(RTL commit ``530e58f``; ``mbist_done`` keeps its edge), and repairs with 0.4 ns in hand. Sign-off then
read one endpoint at -0.085 ns, a scalar register read behind a ``sg13g2_buf_1`` on a 206 fF net, which
the repair stage's quick pricing of most nets had not seen. m10 prices every net exactly in the repair
stage and meets setup at sign-off in every mode at every corner: +0.026 ns at the slow corner, hold
+0.097 ns at the fast corner, 37 of 37 electrical items (``signoff run --only slack,electrical``).

================= ======== ======== ========
Sign-off          m1       m8       m10
================= ======== ======== ========
setup (ns)        -1.090   -0.215   +0.026
failing ends      763      16       0
hold (ns)         +0.060   not kept +0.097
electrical        1 pin    pass     pass
================= ======== ======== ========

Not kept: the regions of m3 and m6 and the placement settings tried on m1. The flow's own figures
stayed optimistic against sign-off by 0.1 to 0.35 ns throughout, so every layout was judged by sign-off's
slack check before a whole run.

After signoff6 a simulation found that memory BIST stopped during its drain gave the engine neither the
restart nor the clear sequence of the interface, and could stop the block. The fix (``7afbff1``) adds a
pulse from ``mbist_ctrl`` to the sequencer. Its layout, m11, built with m10's scripts, met timing at
global route (+0.16 ns), but sign-off read one path from bank 7's read data into the operand bus at
-0.018 ns, 0.44 ns below the repair stage's +0.42 ns. The repair stage now keeps 0.5 ns in hand
(``9ecf2fd``); sign-off read +0.423 ns setup and +0.049 ns hold on the result, and the whole run from a
clean checkout of ``9ecf2fd``, signoff7, ended in ``SIGNOFF PASS``. The larger margin cost 69,000 um2
of repair cells (2,690,446 um2 after the repair stage against 2,621,611 in m10).
