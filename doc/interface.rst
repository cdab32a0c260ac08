==========================
Sahand-EQ interface
==========================

This is the behaviour of ``sahand_eq`` at its ports and through its
configuration and status registers. The algorithm and the internal engine are
in *Sahand-EQ equalizer specification*.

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
``scan_en``           in    1     high in scan shift
``scan_in``           in    8     scan chain inputs
``scan_out``          out   8     scan chain outputs
``mbist_en``          in    1     static, high in memory BIST mode
``mbist_done``        out   1     memory BIST finished
``mbist_fail``        out   1     memory BIST found a fault
===================== ===== ===== ===========================================================

A transfer takes place on a rising edge of ``clk`` where ``tvalid`` and
``tready`` are both high.

Samples
=======

Each branch carries two samples a symbol. The sample with ``tlast`` high is
the second sample of its symbol. The frame marker is set by the down-converter
on the first sample of the same symbol on all four branches.

``br{b}_tready`` is low while the block is in reset, while ``mbist_en`` is
high, and while the branch's alignment buffer holds 127 or more symbols
(branch 0 also while its configuration queue is full). It does not depend
combinationally on ``tvalid``.

After a reset, and after memory BIST, each branch drops samples until a first
sample that carries the frame marker; that symbol is symbol 0 of every
branch. The four branches must then deliver their frame markers within 64
symbols of each other. A branch whose next frame marker arrives more than 64
symbols before the others' is realigned: its stored samples are discarded and
it searches for the next marker again.

Configuration packets
=====================

A configuration word is a branch 0 transfer with ``br0_tuser[1]`` high. The
first word of a packet has ``br0_tuser[2]`` high, and the last has
``br0_tlast`` high. Configuration words are not samples and do not advance the
symbol count of branch 0. After a reset the parser drops configuration words
until a first word.

Header word:

========= ===================================================================
Bits      Meaning
========= ===================================================================
[31:28]   packet type: 1 register write, 2 state write, 3 status request
[27:16]   reserved, zero
[15:0]    register index (type 1 and 3) or state address (type 2)
========= ===================================================================

A register write is the header and one data word a register, written to
consecutive registers from the index. A state write is the header and two data
words a state word (I then Q, each in bits [23:0]), written to consecutive
state addresses. The state address is ``{bank[2:0], row[7:0]}``. A status
request is the header alone; it asks for one status beat of the register
index.

Every action of a packet is tagged with the symbol number of the next sample
on branch 0 and takes effect between the end of the adaptation of the
previous symbol and the start of the filter of the tagged symbol. The
configuration queue holds 8 actions.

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
0x10  ID            r      see below  [31:16] 0x5A45, [3:0] LANES
0x11  SYMBOLS       r      0          symbols decided since reset
0x12  RESCUES       r      0          rescues since reset
0x13  GAMMA         r      model      conversion factor of the last symbol, W24
===== ============= ====== ========== ===========================================

Output stream
=============

``out_tdata[63:60]`` is the tag.

Symbol beat, tag 0:

========= ===================================================================
Bits      Meaning
========= ===================================================================
[59:56]   flags: [0] 16-QAM, [1] a rescue happened in the previous symbol
[55:48]   symbol number, low 8 bits
[47:40]   reserved, zero
[39:32]   decision: I level in [35:32] and Q level in [39:36], signed
[31:0]    soft symbol: I in [15:0], Q in [31:16], S16
========= ===================================================================

Status beat, tag 1:

========= ===================================================================
Bits      Meaning
========= ===================================================================
[59:48]   register index
[47:0]    register value; a W24 register gives I in [23:0] and Q in [47:24]
========= ===================================================================

The status beats requested by the actions tagged for symbol n are sent in
request order after the symbol beat of symbol n-1 and before the symbol beat
of symbol n. At most one beat leaves a cycle.
