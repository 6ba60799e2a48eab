=====================
Narmada-ANC interface
=====================

This document gives what is seen at the pins of Narmada-ANC, release 1.3:
the pads and their order, the packet formats of both ports, the
configuration registers, the status packet and the outcome wherever two
requests meet on one address or resource. Behaviour and number formats are
in the specification (*Narmada-ANC order-cancellation controller*).

1 Pins
======

1.1 Signal pins
---------------

All signal pins are 3.3 V I/O cells of the kit. The top level ``narmada_chip``
has the ports below.

=================  ====  =====  ================  ===========================================
Pin                Dir   Width  Clock             Function
=================  ====  =====  ================  ===========================================
``clk``            in    1      --                core clock, 115 MHz; 100 MHz in scan
``rst_n``          in    1      asynchronous      reset, active low, 200 ns minimum
``tach``           in    1      asynchronous      shaft tach pulse, rising edge marks
``test_mode``      in    1      static            scan and test clocking
``scan_en``        in    1      registered        shift when high in test mode
``bist_start``     in    1      asynchronous      rising edge starts memory BIST
``smp_clk``        in    1      --                sample port clock, 25 MHz
``smp_valid``      in    1      ``smp_clk``       word valid
``smp_data``       in    16     ``smp_clk``       word; scan inputs on bits 7:0
``drv_clk``        out   1      --                forwarded ``clk`` / 4, 50 % duty
``drv_valid``      out   1      ``drv_clk``       word valid
``drv_data``       out   16     ``drv_clk``       word; scan outputs on bits 7:0
``sts_lock``       out   1      ``drv_clk``       tracker locked
``sts_alarm``      out   1      ``drv_clk``       any alarm set
``bist_done``      out   1      ``drv_clk``       last BIST run ended
``bist_fail``      out   1      ``drv_clk``       last BIST run found a fault
=================  ====  =====  ================  ===========================================

Inputs are sampled by ``smp_clk`` with 2 ns minimum and 18 ns maximum input
delay. Outputs change after the rising edge of ``drv_clk`` and are valid
14 ns before the next one, so receivers sample on the rising edge. ``drv_clk``
is made by a register on the core clock and is high for two core cycles and
low for two. It is held low while ``rst_n`` is low, and its first rising edge
comes within eight core cycles after ``rst_n`` rises. ``sts_lock``,
``sts_alarm``, ``bist_done`` and ``bist_fail`` are low while ``rst_n`` is low
and while the drive domain is in reset.

The drive clock and the output timing at the pins are given below, with the
board's 2 pF load on every output. The output times count from the rising
edge of ``drv_clk`` at its own pin.

==============================  ==========================  ===================
Parameter                       func, bist                  shift, capture
==============================  ==========================  ===================
``drv_clk`` period              34.78 ns, four ``clk``      40 ns, four ``clk``
``drv_clk`` high and low time   17.39 ns each               20 ns each
``drv_clk`` rising edge         ``clk`` edge of the         ``clk`` edge of
                                ``drv_clk_div`` pulse       group 0
output valid before the edge    14 ns                       --
output held after the edge      0 ns                        --
==============================  ==========================  ===================

The output pad rises more slowly than it falls, so the high time at the pin
is up to 0.4 ns shorter than in the table at the slow and fast corners. In
test modes the tester masks every output but the scan outputs, which are
strobed against the group edges (specification, section 9.4).

1.2 Pin list
------------

The south edge keeps the previous part's order, so that the board can be
reused. Pads are listed from west to east on the south and north edges and
from south to north on the east and west edges. Pads on the south edge stand
at 80 um and abut, except that a 1 um I/O filler parts each IOVDD pad from
the IOVSS pad east of it (pads 1 and 2, 21 and 22).

=====  ==========  ==============================================================
Edge   Count       Pads in order
=====  ==========  ==============================================================
south  42          IOVDD, IOVSS, ``smp_data[15]`` to ``smp_data[8]``,
                   ``smp_clk``, ``smp_valid``, ``smp_data[7]`` to ``smp_data[0]``,
                   IOVDD, IOVSS, ``drv_data[0]`` to ``drv_data[7]``,
                   ``drv_clk``, ``drv_valid``, ``drv_data[8]`` to ``drv_data[15]``,
                   IOVSS, IOVDD
north  7           VDD, VSS, IOVDD, ``clk``, IOVSS, VSS, VDD
east   8           VDD, VSS, VDD, VSS, ``bist_fail``, ``bist_done``, ``sts_alarm``,
                   ``sts_lock``
west   9           VSS, VDD, VSS, VDD, ``bist_start``, ``scan_en``, ``test_mode``,
                   ``tach``, ``rst_n``
=====  ==========  ==============================================================

The core supply pads of the east and west edges sit in the southern half, next
to the south band of logic.

2 Sample port
=============

2.1 Header
----------

=====  =======  =====================================================
Bits   Field    Meaning
=====  =======  =====================================================
15:12  type     1 SAMPLES, 2 MATRIX, 3 FACTOR, 4 REGISTER, 5 COMMIT
11:9   order    order for MATRIX and FACTOR, else ignored
8:0    base     first memory word or register address, ignored in SAMPLES
                and COMMIT
=====  =======  =====================================================

2.2 Payloads
------------

The payloads are as follows.

========  ======================================================================
Type      Payload
========  ======================================================================
SAMPLES   32 words, channels 0 to 31, each a 16-bit sample
MATRIX    4n words; each group of four is one 64-bit word of ``u_tm``
FACTOR    4n words; each group of four is one 64-bit word of ``u_ch``
REGISTER  one 16-bit value for each register from ``base`` upward
COMMIT    one word; bit *k* commits order *k*, bits 15:8 are ignored
========  ======================================================================

The memory layout of matrix and factor words is given in the specification,
section 3.3.

3 Configuration registers
=========================

Registers are 16 bits wide and are written by REGISTER packets. They are not
read back; their effect is seen in the status packet and the outputs.

========  ============  ========  ===========================================================
Addr      Name          Reset     Bits
========  ============  ========  ===========================================================
0         ``CTRL``      0x0000    0 ``adapt``, 1 ``output``, 2 ``clear`` (self-clearing),
                                  3 ``rst_smp``, 4 ``rst_core``, 5 ``rst_drv`` (self-clearing)
1 to 8    ``HARM[k]``   k + 1     6:0 harmonic number of order k, at address k + 1
9         ``MU``        0x0000    15:0 step size, unsigned, 16 fraction bits
10        ``LEAK``      0x0000    4:0 leakage shift, 0 disables leakage
11        ``AVG``       0x0000    2:0 averaging shift
12        ``SWAP``      0x0001    7:0 frames from mark to bank swap, 0 counts as 1
16 to 31  ``GAIN[s]``   0x4000    15:0 gain of speaker s, at address 16 + s, unsigned, 14
                                  fraction bits
========  ============  ========  ===========================================================

Writing ``CTRL`` with a soft reset bit set also writes ``adapt`` and
``output`` from the same word. ``clear`` clears every alarm and both error
counters.

While the ``tach`` alarm is set (status word 5, bit 3), the chip acts as
though ``adapt`` and ``output`` were clear, and it extracts no revolution
(specification, section 11.2). The two bits keep the value written to them
and take effect again once ``clear`` has removed the alarm. The mute has no
status bit of its own.

4 Drive port
============

4.1 Frames
----------

Each frame commit of the sample port produces one sample frame and one status
packet on the drive port, in that order, each followed by at least one idle
cycle. A frame whose synthesis is cut by a reset of the core pipeline, and
every frame committed while that reset lasts, produce no drive frame, and
neither does a frame committed in the first cycles of a BIST hold
(specification, section 7.1). A frame already handed to ``drv_tx`` is sent
whole unless a reset of the drive domain cuts it, and no frame is sent while
that reset lasts.

==============  ==========================================================
Word            Content
==============  ==========================================================
sample header   ``0x1`` in 15:12, frame sequence number (mod 4096) in 11:0
samples         16 words, speaker 0 first
status header   ``0x2`` in 15:12, the same sequence number in 11:0
status          8 words, below
==============  ==========================================================

The sequence number counts the frames sent since the drive domain's last
reset, and the first frame after that reset carries 0.

4.2 Status packet
-----------------

The status words are sampled in the core domain when the sample frame is
handed over.

====  ==================================================================================
Word  Content
====  ==================================================================================
0     0 locked, 1 alarm, 2 ``bist_done``, 3 ``bist_fail``, 4 BIST running, 5 memory
      clear done, 15:8 ``active`` mask
1     7:0 ``ready`` mask, 15:8 ``bank`` mask
2     9:0 revolution length ``N`` in frames (0 until the first full revolution, and
      0 after a stopped tach, whose revolution counts as 1,024)
3     length of the last solve in cycles, saturating at 0xFFFF
4     longest solve since the last reset or clear, saturating
5     alarms: 0 ``fifo_overflow``, 1 ``bad_header``, 2 ``length_error``, 3 ``tach``,
      4 ``short_rev``, 5 ``extract_overrun``, 6 ``solve_late``
6     7:0 bad header and length errors, 15:8 FIFO overflows (each saturating at 255)
7     revolutions closed by a mark, valid or not (mod 65536); not cleared by
      ``CTRL.clear``
====  ==================================================================================

5 Requests that meet
====================

Where two requests can meet on one memory or flag, the outcome is fixed as
below.

======================  =================================  =======================================
Resource                Requests                           Outcome
======================  =================================  =======================================
``u_tm``, ``u_ch``      configuration write, solver read   the write goes first and the solver
                                                           stalls one cycle; the order is no
                                                           longer ready, so the solve's result
                                                           for it is not swapped in
``u_err``               extractor write, gradient read     the extractor writes order *k* only
                                                           after the gradient has read it; the
                                                           solve sees the average before the write
``u_amp``               synthesizer read, solver update    the synthesizer goes first; the solver
                                                           writes only the inactive bank
``bank[k]``             swap, rewrite of order *k*         no toggle for an order rewritten
                                                           between mark and swap
``ready[k]``            COMMIT and MATRIX/FACTOR write     in packet order; the later one wins
                        in the same stream
``active``, ``ready``   COMMIT during a core pipeline      the commit is held until the clear ends
                        reset or the clear after it
``active``, ``ready``   held COMMIT and a later            in packet order; the reset clears the
                        ``CTRL.rst_core``                  held commit
all macros              memory BIST, any functional use    BIST waits until every unit is idle;
                                                           packets during BIST are dropped
``CTRL``                soft reset bit, ``adapt``,         all fields of the word take effect
                        ``output``                         together
``CTRL``                ``clear`` and ``rst_core`` in one  the clear acts at once and the core
                        word                               reset after it, so a start-up ``tach``
                                                           alarm that follows the reset stays set
alarms                  alarm raised and ``clear`` in the  the alarm stays set, and the clear
                        same cycle                         removes only the older alarms
``tach`` alarm          ``clear`` and the status packet    a clear that reaches the alarm register
                        of the frame that raised it        before that frame's status words are
                                                           sampled removes the alarm unseen, and
                                                           the chip plays and adapts again once
                                                           lock returns (specification,
                                                           section 11.3)
``tach`` alarm          ``clear`` and the frame commit     the clear cannot land between a frame
                                                           commit and the end of its point
                                                           placement; output samples return at
                                                           the first frame committed after it
lost flags              ``clear`` and the write of point   a revolution whose mark frame was muted
                        0 of a revolution                  is not extracted, also when the clear
                                                           comes before its point 0 is written
                                                           (specification, section 5)
solver                  ``tach`` alarm and a running       the solve runs on and makes its bank
                        solve                              swap, which the output plays after the
                                                           clear
======================  =================================  =======================================
