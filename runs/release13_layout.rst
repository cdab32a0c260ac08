=========================
Layout of release 1.3
=========================

Release 1.3 is built by the whole flow from its RTL, not as an ECO. The RTL and testbench hold
release 1.2's training patches, the configuration queue's new tag rule and nothing else, and the
constraints time ``mbist_en`` and ``scan_en`` where they change. Every run below used
``THREADS=8`` unless it says 4, from the same synthesis (77,601 cells, 11,614 registers).

First runs
==========

The first full run (m14a) placed the merged netlist no worse than release 1.1 (+0.19 ns placed,
+0.16 ns after the clock tree), but global routing ran 4,795 tracks over the adjusted capacity
against release 1.1's 136, and setup fell to -1.18 ns there and -1.6 ns routed. The worst paths were
the scalar words' reads::

  u_eq_core.u_scalar.read_b_select[8]$_DFFE_PP0P_/Q_N  u_eq_core.u_scalar.converted_b[26]$_DFF_PP0_/D  -1.18
  u_eq_core.u_scalar.shared_addend[6]$_DFF_PP0_/Q      u_eq_core.u_scalar.product_word[19]$_DFF_PP0_/D -0.92

m14a also showed a fault of the early macro clock step: it took its drivers from every clock
buffer, and three state banks were hung on the MAC lane's gated clock. The step now takes only
buffers of the free tree.

Diagnosis
=========

Runs to global route, each changing one thing:

============== ========================================= ========= ============== ========
Run            Change                                     GR WNS    Tracks over    Threads
============== ========================================= ========= ============== ========
rel11          release 1.1 (``0967aef``)                  +0.18     145            8
D2             release 1.1 with the queue's tag rule      +0.25     377            4
m14a           merged netlist                             -1.18     4,795          8
B              merged, layout multicycle on scan_en back  -1.99     4,865          4
D1             merged, placement not timing-driven        -0.31     5,980          4
E1             merged, words fenced in 700 x 250 um       failed    201% at fence  4
E5             merged, words as a fixed bit-sliced array  not read  12,549         4
Hb             merged, placement density 0.70             -0.56     946            4
Hc             merged, words' flops padded two sites      +0.20     549            4
============== ========================================= ========= ============== ========

The tag rule does not move the result (D2), nor does the scan enable's constraint (B), so the
training logic changed the placement. Release 1.1's placer put the scalar unit's 32 words of 48 bits
in the lane band. In m14a it split them across row M into the north band, in D1 it packed them into
the lane band west of the centre gap, and in both the gcells round the words' two 32-to-1 read
selects of every bit ran out. A fence (E1) drew every net of the unit into one box, and a fixed
array (E5) put all the selects' wires into it. Padding the words' flops by two sites on each side
(Hc) gave the selects room wherever the placer put them, and the same change at eight threads (m14b)
gave the same figures.

Closing
=======

============ ================================================ ========= ========= ========
Run          Change                                           GR WNS    Final WNS Hold
============ ================================================ ========= ========= ========
m14b         padded words                                     +0.20     -0.31     +0.10
m14c         timing repair again after the antenna diodes     +0.20     -0.03     +0.10
m14d         scan enable tree                                 +0.02     +0.23     +0.08
m14e         clock tree held to 0.35 ns of skew               +0.10     +0.19     +0.08
============ ================================================ ========= ========= ========

In m14b the repair stage reached +0.087 ns. Then the antenna step added diodes, and the rerouted
wires took the sequencer's ``bist_mode_qq`` to the operand bus to -0.31 ns. The stage now repairs
once more after the diodes, and a round that breaks an antenna rule is undone.

In m14c one endpoint stayed at -0.03 ns, the test enable of a clock gate, whose clock arrives about
0.6 ns before the registers'. Placement had buffered ``scan_en`` into 2,824 inverters and buffers,
and this path ran through 22 of them (2.06 ns). Detailed placement now removes them and drives
the 11,777 scan and test enables by a tree of fanout 8 at most, sinks grouped by location along a
Z-order curve (1,685 buffers in four levels). The worst ``scan_en`` path in m14d has +0.23 ns.

signing14 rebuilt m14d from a clean checkout of ``21587ce`` (the same DEF) and ran ``make signoff``.
Every check passed but ``clocks``, and ``mutants`` stood open::

  FAIL  clocks       18 of 20 items passed
        fail port_skew/capture/slow_1p08V_125C/clk: 0.72832 ns (at most 0.5), u_mbist_ctrl.expected_register[10]$_DFF_PP0_/CLK at 3.026, mean 2.298; 175 of 11614 port registers over
        fail port_skew/capture/typ_1p20V_25C/clk: 0.5251 ns (at most 0.5), u_mbist_ctrl.expected_register[10]$_DFF_PP0_/CLK at 2.025, mean 1.5; 2 of 11614 port registers over

Timed in capture, ``scan_en`` makes each of the 11,614 registers a port register, and sign-off holds
each within 0.5 ns of the mean clock arrival. The registers were reached between 2.055 and 3.026 ns
at the slow corner, where release 1.1's spread over 0.456 ns. The late ones stand under clock gates
whose registers lie far apart: the memory BIST check gate's 88 registers, by every macro, hang 1.1 ns
below the gate in five levels and arrived 0.57 ns after the mean on average. The tree builder had
reported 1.0 ns of skew at the tree step.

Two fixes were tried. Hanging each late gate or leaf buffer on an earlier net of the routed tree
(60 of them, in the repair stage) left the latest register 0.74 ns after the mean on the flow's own
extraction and setup at -0.12 ns, and was dropped. Building the tree with ``-max_skew 0.35`` (m14e)
gave a tree of 363 ps at the tree step, and sign-off's ``clocks`` check on m14e's layout passed, the
latest register 0.397 ns after the mean in capture at the slow corner (``--only clocks``)::

  port_skew/capture/slow_1p08V_125C/clk: 0.39725 ns (at most 0.5), u_eq_core.u_bus.opa[47]$_DFFE_PP0P_/CLK at 2.973, mean 2.576; 0 of 11614 port registers over

The tree's mean latency rose from 2.298 to 2.576 ns at the slow corner.

Sign-off
========

signing15 rebuilt m14e from a clean checkout of ``d3b2fc3`` (the same DEF) and ran ``make signoff``:
``SIGNOFF OPEN``, 28 checks passed and the mutation check open, with setup +0.092 ns (capture, slow,
``scan_en`` to a scan enable), hold +0.082 ns, 57.0 mW and 4.91 / 5.07 mV of IR drop
(*Sign-off checks on the routed layout*). The project's own checks passed, 5 of 5.

``make bist-reads`` on signing15's database lists, for each SRAM port, the arrival of its functional and
its BIST clock pin and the worst slack of the paths through its read data in the mbist mode, every
corner extracted as sign-off does. Both pins of every port hang on one net and arrive together. The
alignment buffers' port A is their write port, whose read data nothing reads::

  port                                                 net      clk_ns  bist_ns setup_ns hold_slow hold_fast
  g_branch[0].u_buffer.u_sram.u_macro/A                same      1.596    1.596   unread        -        -
  g_branch[0].u_buffer.u_sram.u_macro/B                same      1.640    1.640    0.580    4.460    1.540
  g_branch[1].u_buffer.u_sram.u_macro/B                same      1.561    1.561    0.750    4.080    1.420
  g_branch[2].u_buffer.u_sram.u_macro/B                same      1.807    1.807    1.660    4.050    1.410
  g_branch[3].u_buffer.u_sram.u_macro/B                same      1.771    1.771    1.280    3.770    1.300
  u_eq_core.g_bank[0].u_bank.u_sram.u_macro/A          same      1.686    1.686    0.620    4.110    1.420
  u_eq_core.g_bank[1].u_bank.u_sram.u_macro/A          same      1.644    1.644    0.530    4.360    1.560
  u_eq_core.g_bank[2].u_bank.u_sram.u_macro/A          same      1.633    1.633    0.620    4.030    1.420
  u_eq_core.g_bank[3].u_bank.u_sram.u_macro/A          same      1.806    1.806    0.600    4.370    1.570
  u_eq_core.g_bank[4].u_bank.u_sram.u_macro/A          same      1.783    1.783    0.930    3.970    1.340
  u_eq_core.g_bank[5].u_bank.u_sram.u_macro/A          same      2.184    2.184    0.760    4.500    1.630
  u_eq_core.g_bank[6].u_bank.u_sram.u_macro/A          same      2.045    2.045    0.880    4.140    1.440
  u_eq_core.g_bank[7].u_bank.u_sram.u_macro/A          same      1.938    1.938    0.780    4.210    1.510

The worst BIST read has 0.53 ns of setup slack (state bank 1) and 1.30 ns of hold slack at the fast
corner (alignment buffer 3). The rows of the A ports of buffers 1 to 3, unread like buffer 0's, are
left out above.

Not checked here
================

The experiments B, D1, D2, E1, E5 and Hb stopped at global route, and none was judged by sign-off.
The kit's extra-rule DRC was run only on signing15's GDS (fulldrc15, 862 rules, no marker).
