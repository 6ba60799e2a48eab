==========================================
Narmada-ANC order-cancellation controller
==========================================

Narmada-ANC is a cabin-noise order-cancellation controller for turboprop
aircraft, built as a packaged part in IHP SG13G2. Thirty-two microphone
channels enter on a source-synchronous sample port. The chip resamples them
to shaft angle, reduces each revolution to complex coefficients at eight shaft
orders, solves for the speaker amplitudes that cancel them, and drives sixteen
speakers on a drive port. The core runs at 115 MHz.

This specification describes release 1.3 and is the reference for the RTL,
the reference model, the testbench and the layout. Ports, registers and
packet formats are tabulated in the interface description (*Narmada-ANC
interface*). This document gives the behaviour, the number formats and the
derived sizes. Release 1.3 is laid out anew from the RTL and has the function
of release 1.2 (the tach mute, section 11.2) with the rules given here for a
reset of the core pipeline (section 10) and for a muted mark frame
(section 5). Section 11.4 gives how releases 1.0 and 1.1 behave.

.. contents::
   :depth: 2

1 Overview
==========

1.1 Data flow
-------------

The data path runs as follows:

1. ``smp_rx`` captures the sample port on ``smp_clk`` and writes a 16-word
   asynchronous FIFO.
2. ``pkt_parse`` reads the FIFO on the core clock, separates sample frames
   from configuration packets, gathers configuration words into 64-bit memory
   writes and loads ``cfg_regs``.
3. ``angle_track`` counts sample frames between tach marks and places 128
   angle points in each revolution.
4. ``resampler`` interpolates the 32 channels at every angle point and writes
   the results through ``angle_buf`` into the ping-pong angle buffers.
5. ``order_extract`` correlates the completed revolution with eight shaft
   orders and averages the coefficients into the error memory ``u_err``.
6. ``solver`` forms the gradient through each order's transfer matrix, runs
   forward and back substitution through the stored Cholesky factor and writes
   new speaker amplitudes into ``u_amp``.
7. ``order_synth`` sums the eight orders for each speaker once per sample
   frame and hands the samples to ``drv_tx``, which sends them on the drive
   port followed by a status packet.

1.2 Time base
-------------

All angle and output timing counts sample frames, not clock cycles. Angle
points, the synthesizer's output samples and the amplitude bank swap happen at
frame commits, so the results at the ports depend only on the order of words
and tach edges at the pins, never on the exact cycle at which a word crossed
into the core. A tach edge takes effect at the next frame commit. The nominal
frame rate is 8 kHz, and the logic keeps up with frames at the full rate of the
sample port (one frame in 34 ``smp_clk`` cycles, about 156 core cycles).

1.3 Units
---------

The units are listed below with their clocks. Every memory, clock gate, clock
multiplexer and synchronizer is instantiated through a wrapper (``sram_512x64``,
``sram_256x48``, ``clock_gate``, ``clock_mux``, ``sync_2ff``, ``reset_sync``).

=================  ============================================================  ==================
Unit               Function                                                      Clock
=================  ============================================================  ==================
``smp_rx``         sample port capture, burst framing, FIFO write                ``smp_clk``
``async_fifo``     16 x 17 bit FIFO with Gray pointers                           ``smp_clk``, core
``pkt_parse``      packet decode, 64-bit write gathering, commit, error counts   core
``cfg_regs``       configuration registers and soft reset requests               core
``angle_track``    tach synchronizer, frame count, point placement, lock         core
``resampler``      two samples a channel, linear interpolation                   core
``angle_buf``      ping-pong control of ``u_ab0`` to ``u_ab3``                   core
``order_extract``  correlation at 8 orders, averaging, ``u_err`` port and clear  core
``solver``         gradient, substitution, amplitude update                      core
``order_synth``    output synthesis, ``u_amp`` port and clear, bank bits         core
``drv_tx``         drive port framing, status packet, status pins                ``drv_clk_div``
``mbist``          March C- on all 12 macros, collars, idle handshake            core
``test_clock``     stagger phase, group clock gates, divider, forwarded clock,   ``clk``
                   muxes, resets
=================  ============================================================  ==================

2 Number formats
================

All values are two's complement unless marked unsigned. A shift written
``>>>`` is arithmetic and rounds toward minus infinity. ``sat16`` and
``sat24`` clamp to the signed range of 16 and 24 bits. Complex values are
written (re, im), and each component is computed and saturated separately.

=========================  =========  ========  ==========================================
Quantity                   Width      Frac      Notes
=========================  =========  ========  ==========================================
microphone sample          16         15        full scale is 1.0
angle point sample         16         15        same scale as the samples
sine table entry           16         15        ``T[n] = round(32767 sin(2 pi n/128))``
error coefficient          24 + 24    --        ``u_err``
transfer matrix entry      16 + 16    15        ``u_tm``
factor entry, reciprocal   16 + 16    12        ``u_ch``, range just under +/-8
working vector element     24 + 24    --        gradient, then y, then d
speaker amplitude          24 + 24    23        ``u_amp``, 1.0 is full-scale drive
step size ``MU``           16 uns.    16        register
speaker gain ``GAIN``      16 uns.    14        register, 16384 is 1.0
drive sample               16         15        drive port
=========================  =========  ========  ==========================================

Complex words in ``u_err`` and ``u_amp`` are packed as ``{im[47:24],
re[23:0]}``.

The sine table holds 128 entries. Cosine is ``C[m] = T[(m + 32) mod 128]``
and sine is ``S[m] = T[m]``. Rounding is to the nearest integer; no entry lies
on a half. A quarter table of 33 entries (``T[0]`` to ``T[32]``) with the
usual symmetries gives the same values.

3 Sample port and packets
=========================

3.1 Bursts
----------

A packet is a burst of consecutive cycles with ``smp_valid`` high, sampled on
the rising edge of ``smp_clk``. Bursts are separated by at least one cycle with
``smp_valid`` low. The first word of a burst is its header:

======  =======  ==================================================
Bits    Field    Meaning
======  =======  ==================================================
15:12   type     packet type
11:9    order    order 0 to 7 (matrix and factor packets)
8:0     base     first 64-bit word, or first register address
======  =======  ==================================================

``smp_rx`` accepts a burst only if the cycle before its first word had
``smp_valid`` low, and that cycle may lie inside a reset of the sample domain.
A burst that is running when the reset of the sample domain ends is dropped
whole. Words that find the FIFO full are dropped together with the rest of
their burst, and the overflow alarm is set.

``pkt_parse`` reads the FIFO in every core cycle in which it is not empty,
and nothing stalls it. Words therefore reach the parser spaced as they were
at the port, less the variation of the pointer synchronizer, and a word
cannot catch up with the packet before it. At most one word arrives in each
``smp_clk`` period of 40 ns (25 MHz). Section 7.1 rests on both facts.

3.2 Packet types
----------------

==========  ========  ==================================  ================================
Type        Name      Payload                             Action
==========  ========  ==================================  ================================
``0x1``     SAMPLES   exactly 32 words, channel 0 first   one sample frame, committed at
                                                          the end of its burst
``0x2``     MATRIX    4n words                            n writes to ``u_tm``, order
                                                          ``order``, from word ``base``
``0x3``     FACTOR    4n words                            n writes to ``u_ch``, order
                                                          ``order``, from word ``base``
``0x4``     REGISTER  any number of words                 registers ``base``, ``base+1``
                                                          and so on
``0x5``     COMMIT    exactly 1 word, bits 7:0 a mask     marks the orders in the mask
                                                          loaded
others      --        --                                  burst dropped, ``bad_header``
==========  ========  ==================================  ================================

A SAMPLES or COMMIT packet of another length is dropped whole and counted as a
length error. MATRIX and FACTOR payloads are gathered four words at a time
into one 64-bit word ``{w3, w2, w1, w0}``, where ``w0`` is the first. A
trailing group of fewer than four words is dropped and counted as a length
error, and so is every word whose address lies past the order's region
(256 words for a matrix, 72 for a factor). Register writes to addresses that
hold no register are ignored. Every configuration packet is dropped while the
memory BIST runs; sample frames are dropped then as well.

3.3 Memory layout of configuration data
---------------------------------------

The transfer matrix of order *k* holds the 32 x 16 complex entries ``H[c][s]``
(channel *c*, speaker *s*). Entry index ``e = 16c + s`` lies in word ``e/2``,
the even entry in the low half (``w0`` real, ``w1`` imaginary) and the odd
entry in the high half (``w2``, ``w3``). The word is stored in macro
``u_tm[k/2]`` at address ``256 (k mod 2) + word``.

The factor of order *k* is the lower triangular ``L`` of the regularised
normal matrix, with ``L L^H = H^H H + beta I`` chosen by the host. Its words
are stored in macro ``u_ch[k/4]`` at address ``128 (k mod 4) + word``:

=============  ============================================================
Words          Content
=============  ============================================================
0 to 7         reciprocal diagonal ``r[i] = 1/L[i][i]``: word ``i/2``, low half
               for even *i*, high half for odd *i*; real part only, imaginary
               16 bits ignored
8 to 71        rows 1 to 15 below the diagonal: entry ``L[i][j]`` (``j < i``)
               in word ``8 + R(i) + j/2``, low half for even *j*; a row of odd
               length leaves its last high half unused
=============  ============================================================

``R(i)`` is the sum of ``ceil(r/2)`` for ``r = 1`` to ``i - 1``: 0, 1, 2, 4,
6, 9, 12, 16, 20, 25, 30, 36, 42, 49, 56 for rows 1 to 15. Even columns of
a row therefore always sit in the low half and odd columns in the high half,
which is what lets each solver lane own the working-vector elements of one
parity.

3.4 Loaded orders and commits
-----------------------------

Each order carries two flags. ``active[k]`` makes the synthesizer play the
order. ``ready[k]`` lets the solver update it.

=======================================  ==================  =================
Event                                    ``active[k]``       ``ready[k]``
=======================================  ==================  =================
reset of the core, end of memory BIST    cleared             cleared
MATRIX or FACTOR word written, order k   unchanged           cleared
COMMIT with bit k set                    set                 set
=======================================  ==================  =================

A commit takes effect only once the clearing of ``u_err`` and ``u_amp``
(section 6.4) has finished. One that arrives earlier, also while a reset of
the core pipeline lasts, is held until then. A later ``CTRL.rst_core``
clears a held commit, as it clears the flags. An order that is rewritten
therefore keeps playing its present amplitudes and stops adapting until the
host commits the new set, so a solve never mixes an old factor with a new
matrix.

4 Angle tracking and resampling
===============================

4.1 Revolution mark and lock
----------------------------

``tach`` is synchronized by ``sync_2ff``. A rising edge sets a pending mark,
and the next frame commit becomes the mark frame: frame 0 of a revolution. The
number of frames from one mark frame to the next is the revolution length
``N``.

================================  ==============================================
Condition                         Effect
================================  ==============================================
``N`` in 64 to 1023, and within   revolution valid; two such in a row set lock
``N_prev/8`` of ``N_prev``
``N`` out of range, or changed    lock cleared, ``tach`` alarm
by more than ``N_prev/8``
1024 frames without a mark        lock cleared, ``tach`` alarm, the count stops
================================  ==============================================

``N_prev`` is the length of the previous revolution. At 8 kHz the range is
469 to 7,500 rpm. The rules are refined as follows:

* A revolution is valid only if ``N_prev`` is known. The first revolution
  after reset is never valid and raises the ``tach`` alarm only if it is out of
  range. Lock needs the revolution just ended and the one before it to be
  valid, so it is first set at the fourth mark after reset.
* ``N_prev`` is always the last counted length, even when it was out of range.
  A stopped tach counts as a revolution of 1,024 frames. The mark that ends
  the stop raises the ``tach`` alarm again, ``rev_len`` shows 0 from that mark
  (and the last length until then), and the next revolution is compared with
  1,024.
* The 1,024-frame rule applies only after the first mark since reset. The
  revolution count in the status packet counts every mark after the first.

The ``tach`` alarm is raised at a frame commit, the one at which lock is
cleared, and it is sticky. While it is set the chip is muted (section 11.2).
Lock returns by the rules above, but the mute holds until ``CTRL.clear``.

4.2 Angle points
----------------

Point *m* (0 to 127) of a revolution lies ``m N_prev / 128`` frames after the
mark frame. At frame *n* of the revolution, after the frame is committed, the
tracker emits every point *m* with ``128 (n - 1) < m N_prev <= 128 n``, each
with the phase ``phi = m N_prev - 128 (n - 1)``, between 1 and 128. It keeps
the next point's position ``P = m N_prev`` and, in one cycle, compares it
with ``128 n`` and adds ``N_prev``. Points are placed with the ``N_prev`` of
the revolution before the one being placed, and no point past 127 is emitted.
If the next mark arrives before point 127, the revolution is short: its buffer
is not extracted and the ``short_rev`` alarm is set, also when lock is lost at
the same mark. Only a revolution placed while locked can be short, so the
marks before the first lock raise no ``short_rev``. While the tracker is not
locked no point is emitted.

A mark frame is also frame ``N`` of the revolution that it ends. It first
emits that revolution's remaining points (``128 (N - 1) < m N_prev <= 128 N``)
and then point 0 of the new revolution with ``phi = 128``, so a frame can carry
up to three points. A revolution is extracted only if it was placed while
locked, ends with a valid ``N``, has all 128 points, had no ``tach`` alarm at
its mark frame, and saw no BIST hold and no ``tach`` alarm from the write of
its point 0 to its extraction request (section 5).

4.3 Interpolation
-----------------

The resampler holds the last two committed frames, ``x0`` (older) and ``x1``.
At each point it computes, for every channel,

``y = x0 + (((x1 - x0) * phi) >>> 7)``

and writes 4 channels to a 64-bit word ``{y[4g+3], y[4g+2], y[4g+1], y[4g]}``
of the angle buffer, group *g* 0 to 7. The word address within a revolution
buffer is ``8 m + g``; addresses 0 to 511 are in the first macro of the
buffer and 512 to 1023 in the second. Buffer 0 is ``u_ab0`` and ``u_ab1``,
buffer 1 is ``u_ab2`` and ``u_ab3``. The buffers swap at every mark frame.

5 Order extraction
==================

At each mark frame whose previous revolution was valid, complete and not
lost (below), the extractor correlates that revolution, while the resampler
fills the other buffer. The harmonic of order *k* is ``h[k] = HARM[k]``
(0 to 127). For every channel *c*:

``A = sum over m of y[c][m] C[(h m) mod 128]``,
``B = sum over m of y[c][m] S[(h m) mod 128]``

``c_re = sat24(A >>> 14)``, ``c_im = sat24(-B >>> 14)``

The result is averaged into ``u_err`` at address ``32 k + c``:

``e_new = e + ((c - e) >>> AVG)`` for each component.

The extractor takes 4 channels a cycle (eight 16 x 16 multipliers), 8,192
cycles a revolution plus the write-back. This is sized for the shortest
revolution of 64 frames at the port's full frame rate, about 9,980 cycles.
If a mark arrives before the extraction ends, the rest of it is abandoned and
the ``extract_overrun`` alarm is set.

``HARM`` and ``AVG`` are sampled at the mark that starts the extraction. The
``extract_overrun`` alarm is raised by a mark, not by a BIST hold.

The extractor writes order *k* of ``u_err`` only after the solver's gradient
has read order *k* in the same revolution, or when no solve runs. Every solve
therefore uses the averages through the extraction of the revolution before
last.

Each angle buffer has a lost flag. A register takes the ``tach`` alarm at
each mark frame's commit and holds it until the new revolution's point 0 is
written. The flag is then written with the BIST hold state or that held
alarm, and both flags are set in every cycle in which a BIST hold is
requested or the ``tach`` alarm is set. An extraction request is dropped,
without an extraction, when the flag of its buffer is set, and the flag is
checked before the buffer's full flag. A revolution is therefore not
extracted when its mark frame was muted, or when a BIST hold or the ``tach``
alarm was present at any time between the write of its point 0 and its
extraction request. Under the tach mute this drops every revolution that ends
at the alarm's mark, runs while the alarm is set, or starts under the mute
and ends after the clear, also when the clear reaches the alarm register
before its point 0 is written. ``u_err`` keeps its averages through the mute.

6 Solver
========

6.1 Start and scope
-------------------

A solve starts at a mark frame when the tracker is locked, ``CTRL.adapt`` is
set, the ``tach`` alarm is clear, the memory clear has finished and no BIST
is requested. All five are sampled at the mark, so no solve starts under the
tach mute, also after the tracker has locked again, and the first solve after
a clear starts at the next mark frame at which the other four hold. The
solve covers the orders whose ``ready`` flag is set at the mark. ``MU`` and
``LEAK`` are sampled at the mark. Only a BIST hold stops a running solve.
Losing lock, clearing ``adapt`` or a ``tach`` alarm does not, so a solve that
is running when the alarm is raised runs on and makes its bank swap during
the mute (section 6.4). A solve that covers no order ends at once. The
working vectors ``W[k][i]`` (8 orders x 16 elements) are registers. The
solve's length, from the mark frame's commit to the last amplitude write, is
reported in the status packet.

6.2 Gradient
------------

For each covered order, with ``e[c]`` from ``u_err`` and ``H`` from ``u_tm``:

``g[s] = sat24((sum over c of conj(H[c][s]) e[c]) >>> 15)``

``W[k][s] = g[s]``. The sum is exact before the shift.

6.3 Substitution
----------------

Forward substitution, for ``i = 0`` to 15:

``t = sat24(W[i] - ((sum over j < i of L[i][j] W[j]) >>> 12))``

``W[i] = sat24((t * r[i]) >>> 12)``

Back substitution in column form, for ``i = 15`` down to 0:

``W[i] = sat24((W[i] * r[i]) >>> 12)`` (this is ``d[i]``)

then for every ``j < i``: ``W[j] = sat24(W[j] - ((conj(L[i][j]) W[i]) >>> 12))``

Products are complex: ``L W`` is ``(Lr Wr - Li Wi, Lr Wi + Li Wr)`` and
``conj(L) W`` is ``(Lr Wr + Li Wi, Lr Wi - Li Wr)``.

The eight orders are interleaved row by row, so row *i* of an order starts
eight row slots after row *i* - 1 of the same order. A finished element
reaches the next row's accumulation of its order within 8 cycles, which is
the fixed loop of the solver.

6.4 Amplitude update and bank swap
----------------------------------

``u_amp`` holds two banks. Order *k* plays from bank ``bank[k]``. When
``d[s]`` of order *k* is final, the solver reads ``a`` from bank ``bank[k]``
and writes the new value to the other bank at the same address
``{bank, k, s}``:

``a_new = sat24(a - (LEAK ? (a >>> LEAK) : 0) - ((d * MU) >>> 16))``

At the frame ``SWAP`` frames after the mark frame, or at the first frame after
the solve ends if that is later (``solve_late`` alarm), ``bank[k]`` toggles
for each order that was covered by the solve and received no MATRIX or FACTOR
write since the mark. An order rewritten between the mark and the swap keeps
its present amplitudes. The swap takes effect for the output samples of the
swap frame itself. If the next mark comes before a pending swap, the swap is
made at that mark, before the new solve starts.

In detail, the swap is made at the first frame that is not a mark frame and
lies at least ``max(SWAP, 1)`` frames after the mark, once the solve is done.
``SWAP`` is not sampled at the mark, as ``MU`` and ``LEAK`` are, but read at
every frame commit. ``solve_late`` is raised once, at the first such frame
where the solve is not done. A MATRIX or FACTOR write counts as a rewrite if
it comes between the mark frame's commit and the swap. A commit that is held
during the memory clear is undone for ``ready[k]`` (not for ``active[k]``) by
a later write to order *k*.

After reset and after every BIST run, ``u_err`` and ``u_amp`` are written
with zeros (256 writes each), ``bank[k]`` is cleared, and no commit takes
effect until both are done.

6.5 Cycle budget
----------------

The budget at ``SOLVER_LANES = 2`` is derived below.

===================================  ============================  =========
Phase                                Work                          Cycles
===================================  ============================  =========
gradient                             8 x 512 complex MACs          2,048
forward substitution                 8 x 80 factor words           640
back substitution with update        8 x 80 factor words           640
pipeline fill, turnaround, tail      estimate                      180
nominal                                                            3,508
configuration writes (one in 18.4)   stalls                        190
one synthesizer pass on ``u_amp``    stalls                        128
worst case                                                         3,826
===================================  ============================  =========

The limit is 4,000 cycles. With one lane the gradient alone takes 4,096
cycles. With three lanes the gradient reads two ``u_tm`` macros a cycle.

The update takes ``d`` back from the working vectors, where back
substitution leaves it, so back substitution never waits for ``u_amp``.
Measured at two lanes, the solve takes 3,362 cycles with no stalls. Each
synthesizer pass holds ``u_amp`` for 128 cycles, so the update's tail grows
with the frame rate:

===============================  ======  ======  ======  ======  ======  =======
Frame spacing (core cycles)      156     165     176     200     276     1,000+
Longest solve (cycles)           4,270   3,974   3,796   3,645   3,517   3,491
===============================  ======  ======  ======  ======  ======  =======

The 4,000-cycle limit therefore holds when frames are at least 176 cycles
apart during a solve, which leaves the 190 cycles of configuration stalls.
At the nominal 8 kHz (14,375 cycles a frame) at most one pass overlaps a
solve. At the port's full frame rate (one frame in 34 ``smp_clk`` cycles,
156.4 core cycles) the solve misses the requirement's 4,000 cycles, which has
no condition on the frame rate, because each synthesizer pass holds the
``u_amp`` port for 128 of the 156 cycles of a frame and leaves too few for
the update's 256 accesses. The solve can then reach 4,270 cycles, and the
swap waits for it (``solve_late``).

7 Synthesis and drive port
==========================

7.1 Output samples
------------------

At every frame commit, after the angle points of that frame, the synthesizer
computes one sample for each speaker *s* from the latest emitted point
``p`` (0 if none yet in this revolution):

``acc = sum over active orders k of (a_re C[(h[k] p) mod 128] - a_im S[(h[k] p) mod 128])``

``out[s] = sat16((sat16(acc >>> 23) * GAIN[s]) >>> 14)``

The amplitude ``a`` is read from bank ``bank[k]``. All samples are zero while
the tracker is not locked, ``CTRL.output`` is clear or the ``tach`` alarm is
set. ``HARM``, ``GAIN``, ``CTRL.output``, the ``tach`` alarm and ``active``
are sampled at each frame commit. ``p`` and the lock state are sampled when
the frame's point placement ends, and the banks after that commit's swap. A
frame committed in the first cycles of a BIST hold gets zero samples, which
the drive port does not send. A reset of the core pipeline cuts the
synthesis of the frame in progress, and frames committed while it lasts are
not synthesized. The synthesizer's ``u_amp`` reads take priority over the
solver's.

The samples at the pins are the same as if the ``tach`` alarm were sampled
with the lock state, because the alarm cannot change between a frame commit
and the end of that frame's point placement. It is raised only at a frame
commit at which lock is also cleared, and that frame's samples are zero by the
lock state alone. A clear comes from a REGISTER packet, which follows the
frame's SAMPLES packet by at least one idle port cycle. By the facts of
section 3.1, it reaches the alarm register 10 cycles after the commit at the
earliest, while the point placement of any frame ends by 5 cycles after its
commit (a mark frame with two old points being the longest).

7.2 Drive frames
----------------

For every output sample set, ``drv_tx`` sends a sample frame (a header and 16
words) and then a status packet (a header and 8 words), each followed by at
least one idle cycle. The formats are in the interface description. No frame
starts while the memory BIST runs or while the drive domain is in reset, and
a frame that the drive reset cuts is not resumed. A frame begun before a BIST
run starts is sent whole. The sample set handed to ``drv_tx``
is kept through a reset of the core pipeline, so a frame in flight is sent
whole.

8 Memory BIST
=============

A rising edge on ``bist_start`` (synchronized) starts a run. The controller
asserts a hold request; every unit stops issuing memory accesses and reports
idle, a solve in progress is abandoned without a bank swap, and the
extraction in progress is abandoned. Once all units are idle, the functional
enables stay low for one cycle, ``A_BIST_EN`` rises, and each macro runs
March C- (``up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0``) with
solid backgrounds of all zeros and all ones through its BIST port. ``A_MEN``
is low for one cycle before and after each change of ``A_BIST_EN``. A run
takes about 5,200 cycles. ``bist_fail`` is set by any mismatch on any macro,
``bist_done`` rises when the run ends, and both hold until the next run or
``rst_n``. After the run the core clears ``u_err`` and ``u_amp`` and unloads
every order, and the drive port resumes.

A rising edge during a run is ignored. The controller and its synchronizer
are reset by ``rst_n`` alone. An edge during a reset of the core pipeline
starts a run once the units are idle after that reset, and ``bist_done`` and
``bist_fail`` hold through every soft reset. A ``CTRL.rst_core`` sent during
a run is dropped with every other configuration packet (section 3.2).

9 Clocks, modes and test
========================

9.1 Clocks
----------

=================  ======================================  ============  ============
Clock              Source                                  func, bist    shift, capture
=================  ======================================  ============  ============
``clk``            pad ``clk``                             8.695 ns      10 ns
``smp_clk``        pad ``smp_clk``, asynchronous           40 ns         not used
``drv_clk_div``    ``clk`` / 4, on the gate after the      34.78 ns      40 ns
                   divider register
``drv_clk``        ``clk`` / 4 from the register           34.78 ns      40 ns
                   ``drv_clk_q``, forwarded on the pad
``clk_grp0..3``    group clock gates in ``test_clock``     not defined   40 ns
=================  ======================================  ============  ============

The drive clock is synchronous to the core clock, so transfers from the core
to the drive domain are timed, not synchronized. ``drv_clk_div`` is the core
clock gated to one pulse in four, so the drive registers share the core
clock's edges. The forwarded ``drv_clk`` is not the gated clock but the
output of a register on ``clk`` in ``test_clock``. It rises on the core clock
edge that ``drv_clk_div`` passes and falls two core cycles later, so the pad
carries a symmetric ``clk`` / 4, high for 17.39 ns in each 34.78 ns. The
register is cleared by the synchronized port reset, which holds ``drv_clk``
low in reset, and its first rising edge comes with the first pulse of
``drv_clk_div``. The sample domain is asynchronous; it reaches the core only
through the FIFO's Gray pointers and the overflow flag's synchronizer.

9.2 Modes
---------

The mode is set by the test pins:

=========  =============  ===========  ==============================================
Mode       ``test_mode``  ``scan_en``  Clocking
=========  =============  ===========  ==============================================
func       0              0            all group gates open, registers on ``clk``
bist       0              0            as func, macros on their BIST ports
shift      1              1            group *g* pulses at ``10 g`` ns in each 40 ns
capture    1              0            all groups pulse together with group 0
=========  =============  ===========  ==============================================

In test modes the sample domain runs on ``clk_grp0`` and the drive domain on
``clk_grp3`` through ``clock_mux``, every reset follows ``rst_n`` directly,
and ``drv_clk`` rises with ``clk_grp0`` and is high for 20 ns. ``scan_en`` is
registered in ``test_clock`` and changes only after group 3's pulse, and no
group pulses in the 40 ns cycle after each change, so a shift round is never
split.

9.3 Stagger groups
------------------

Registers are assigned to groups as below, so that each group holds a
quarter of the scan flops within 5 %. A working vector word is word
``16k + j`` for element *j* of order *k*, and the word ranges split the
vectors where whole units cannot balance the groups. The sample domain
stays in group 0 and the drive domain in group 3.

=====  ====================================================================  ==========
Group  Registers                                                             Scan flops
=====  ====================================================================  ==========
0      sample domain, FIFO read side, ``pkt_parse``, ``cfg_regs``,           4,247
       vector words 0 to 68
1      ``angle_track``, ``resampler``, ``angle_buf``, ``order_synth``,       4,245
       vector words 69 to 80
2      ``order_extract``, ``mbist``, solver lane 0, vector words 81 to 109   4,243
3      solver control and sequencer, amplitude update, lanes 1 and up,       4,316
       drive domain, vector words 110 to 127
=====  ====================================================================  ==========

The counts are those of the synthesized netlist at two lanes, 17,051 scan
flops in all, and the floorplan check holds every group within 5 % of a
quarter. The table is ``lane_group`` and ``vector_group`` in
``solver_pkg`` and the clock of each unit in ``narmada_core``.

The registers of ``test_clock`` run on ``clk`` and are not scanned.

9.4 Scan
--------

Eight chains enter on ``smp_data[7:0]`` and leave on ``drv_data[7:0]``.
Chains ``2g`` and ``2g+1`` belong to group *g*, and their lengths differ by at
most one flop. Every chain begins with a short segment of group 3 flops, on
whose clock the scan inputs are timed, and holds its own group's flops after
it (2,121 to 2,124 of its 2,131 or 2,132 flops in groups 0 to 2). A chain runs on
into another group only from a later-shifting group into an earlier one,
which gives that link at least 10 ns of hold margin. No chain ends on a
synchronizer's first stage. The tester drives scan input ``smp_data[c]`` 20 ns
after the rising edge of group 3, whose flop heads every chain, and strobes
``drv_data[c]`` 20 ns after the rising edge of group ``c/2``. The edge of
group *g* is ``10 g`` ns after the rising edge of ``drv_clk``.

10 Resets
=========

``rst_n`` asserts every reset asynchronously, and each domain leaves reset on
its own clock through ``reset_sync``. The minimum low time of ``rst_n`` is
200 ns, five cycles of the slowest clock. Each domain can also be reset alone
through ``CTRL``.

===================  ================================================  =====================
Reset                Clears                                            Length
===================  ================================================  =====================
``rst_n``            everything; memories are then cleared (6.4)       200 ns minimum
sample domain        ``smp_rx``, the FIFO on both sides, the           32 core cycles
(``CTRL.rst_smp``)   parser's burst state; a cut burst is dropped
core pipeline        ``angle_track`` to ``order_synth``, flags,        32 core cycles
(``CTRL.rst_core``)  banks; ``u_err`` and ``u_amp`` cleared again;
                     status words 2, 3, 4 and 7 return to 0;
                     ``mbist`` is not reset
drive domain         ``drv_tx`` framing; a cut frame is not resumed    32 core cycles (8
(``CTRL.rst_drv``)                                                     drive cycles)
===================  ================================================  =====================

``cfg_regs``, the parser and ``mbist`` lie outside the core pipeline reset.
A COMMIT that the parser takes while that reset lasts, or during the memory
clear after it, is held and takes effect when the clear of ``u_err`` and
``u_amp`` ends (section 3.4), and a BIST run and its result are kept
(section 8). The sample set handed to ``drv_tx`` is kept as well, and a
frame in flight is sent whole (section 7.2). The alarms are reset by
``rst_n`` alone, so ``CTRL.rst_core``, ``CTRL.rst_smp`` and ``CTRL.rst_drv``
leave a ``tach`` alarm, and with it the tach mute, set. After a reset of the
core pipeline the tracker starts again without lock and can raise a start-up
``tach`` alarm (section 11.3). No port accepts a transfer while the logic
behind it is in reset: the sample port drops every word, and the drive port
holds ``drv_valid`` low.

11 Errors and alarms
====================

11.1 Alarms
-----------

Alarms are sticky, are reported in the status packet, and drive
``sts_alarm``. ``CTRL.clear`` clears every alarm and both error counters. An
alarm raised in the cycle in which a clear reaches the alarm register stays
set. The causes and responses are listed below.

===================  ==========================================================
Alarm                Cause and response
===================  ==========================================================
``fifo_overflow``    FIFO full; the rest of the burst is dropped
``bad_header``       unknown packet type; the burst is dropped and counted
``length_error``     packet of the wrong length, or a word past its region
``tach``             tach stopped, out of range or unsteady; lock is cleared,
                     and the chip is muted until a clear (section 11.2)
``short_rev``        mark before point 127; that revolution is not extracted
``extract_overrun``  mark before the extraction ends; the rest is abandoned
``solve_late``       solve not finished at the swap frame; the swap waits
===================  ==========================================================

11.2 Tach mute
--------------

While the ``tach`` alarm is set, every output sample is zero, no solve
starts and no revolution is extracted. This tach mute holds also after the
tracker has locked again, and it ends only when ``CTRL.clear`` removes the
alarm. Output samples, extraction and solves then follow their usual rules
again, from the amplitudes and averages that were held through the mute.
Output samples return at the first frame committed after the clear reaches
the alarm register, and solves at the next mark frame that meets the rule of
section 6.1.

The alarm is sampled with the other conditions of each rule, as below.

===============  =========================================================  =======
Rule             Alarm sampled                                              Section
===============  =========================================================  =======
output samples   at each frame commit, with ``CTRL.output``                 7.1
solve start      at the mark frame, with lock and ``CTRL.adapt``            6.1
extraction       at the mark frame, and in every cycle from the write of    5
                 point 0 to its extraction request
===============  =========================================================  =======

A solve that is running when the alarm is raised runs on, because only a
BIST hold stops a running solve. Its bank swap is made during the mute, and
the output plays the swapped bank after the clear. The mute does not change
the status packet, ``sts_alarm``, ``sts_lock`` or the causes of the alarm.
The host sees it as bit 3 of status word 5. A BIST run during the mute has
its usual effect, and the mute holds through it and through every soft reset
(section 10).

The cycle figures given for the mute in sections 7.1 and 11.3 are those of
the review of ECO 1 (*Narmada-ANC design review*, section 4), from its
reading of the RTL and a short simulation of the tracker, resampler and
angle buffers.

11.3 Clearing the tach alarm
----------------------------

The host clears a ``tach`` alarm once the status packets have shown it and
the tracker reports lock again at a settled speed. The cases below need
care.

**After a reset.** A ``tach`` alarm can follow any reset of the core
pipeline. When ``tach`` is high as the reset ends, or a tach edge comes
before the first frame commit, the first counted revolution is short. Its
mark raises the alarm if the length is out of range, and the next mark
raises it because the length is unsteady. Lock is first set two marks after
that, so every start-up alarm comes before lock is first reported. After
``rst_n`` and after every ``CTRL.rst_core``, the host therefore clears the
alarms once lock is first reported (status word 0 bit 0, or ``sts_lock``).
Until then the drive can stay at zero. A clear written in the same ``CTRL``
word as ``rst_core`` has no lasting effect, because it acts at once and the
core pipeline leaves reset 34 cycles after the write, before any start-up
alarm.

**Spin-up.** While the shaft speed changes by more than ``N_prev/8`` from
one revolution to the next, the ``tach`` alarm is raised at every mark where
it does, so it can be raised several times before the speed settles. The
alarm stays set, lock falls at each such mark and returns after two valid
revolutions, and the drive stays at zero with no solve and no extraction.
The host clears the alarm once the speed has settled and lock is reported.
An earlier clear ends the mute only until the next unsteady mark.

**A clear before the alarm is reported.** The status words of a
frame are sampled when its samples are handed to ``drv_tx``, about 140
cycles after the frame's commit. A ``tach`` alarm is therefore set but not
yet in any status packet from 2 to about 140 cycles after the commit of the
frame that raised it, and a clear that reaches the alarm register in that
window removes it unseen. So does any clear that the host decided on before
it received that frame's status packet. The host then sees lock fall (status
word 0 bit 0, and ``sts_lock``) and a pulse of ``sts_alarm`` that can be as
short as two drive cycles. When the tracker locks again two valid
revolutions later, the drive plays and solves start, as in releases 1.0 and
1.1. Lock falls only at a ``tach`` alarm or a reset of the core pipeline, so
the host must treat a fall of lock with no ``tach`` alarm reported, outside
its own resets, as a ``tach`` alarm. Note that clearing ``CTRL.output`` from
the host does not stand in for the mute, because revolutions are still
extracted.

11.4 Releases 1.0 and 1.1
-------------------------

Releases up to 1.1 have no tach mute. A ``tach`` alarm cleared lock as it
does now, but output samples, extraction and solves followed lock alone.
The drive therefore played again, revolutions were extracted and solves
started as soon as the tracker had locked again, while the alarm was still
set. The table compares the rules.

=====================  ========================================  ====================================
Rule                   Releases 1.0 and 1.1                      Release 1.2 and later
=====================  ========================================  ====================================
output samples zero    while not locked or ``CTRL.output``       also while the ``tach`` alarm is set
                       is clear
solve start            locked, ``CTRL.adapt``, memory clear      also the ``tach`` alarm clear
                       done, no BIST request
revolution extracted   placed while locked, valid, complete,     also no ``tach`` alarm in that span
                       no BIST hold from point 0 to request
after a ``tach``       drive plays once lock returns             drive stays at zero until
alarm                                                            ``CTRL.clear``
=====================  ========================================  ====================================

The clears of section 11.3 do no harm on the earlier releases.

12 Derived sizes and budgets
============================

12.1 Die and core
-----------------

The south edge holds 42 pads of 80 um, which sets the die width. The kit's
IOVDD pad breaks contact spacing across its east edge against every pad of
the kit here but the output pad, so an IOVDD pad with such a pad east of it
is parted from it by the kit's 1 um I/O filler. The pin order gives two such
pairs, each an IOVDD pad and the IOVSS pad after it, and the other pads abut. The width is 42 x 80 + 2 x 1 (fillers) + 2 x 180
(corners) + 2 x (70 + 70) (bond pad and seal ring) = 4,002 um. The core is
3,200 um wide, leaving about 400 um on each side for the pad ring and its
spacing. The twelve macros cover 1.643 mm2 (ten of 0.1501 and two
of 0.0708).

The first estimate of the logic was about 32,000 cells (1.27 mm2 with 20 % for
the clock tree and repair). The first synthesis at the planned two lanes
measured 98,576 cells and 1.61 mm2 (run r01), and the planned size is
corrected to about 98,000 cells. The sign-off check reads its cell figure as
this planned size, 98,000 cells, and allows the synthesized netlist 1.5
times that, 147,000 logic cells, because synthesis settings alone move the
count by about half. The table below gives the split of r01 by unit, each unit
synthesized alone.

=====================================  ==============  ===========
Unit                                   First estimate  r01
=====================================  ==============  ===========
solver (working vectors, read ports,   0.76 mm2        0.89 mm2,
lanes, sequencer, update)                              49,073 cells
resampler                              in other units  0.17 mm2
order_extract                          in other units  0.19 mm2
order_synth                            in other units  0.14 mm2
ports, parser, registers, BIST,        in other units  0.07 mm2
test clocks, macro wrappers
all other units                        0.30 mm2        0.57 mm2
chip at two lanes                      1.27 mm2        1.61 mm2,
                                                       98,576 cells
=====================================  ==============  ===========

Most of the difference lies in the lanes and the update path, whose 24 x 16
multipliers are split into two stages for the substitution loop, and in the
resampler's 1,536 sample flops and the extractor's eight multipliers, which
the first estimate left out.

With about 10 % more area from scan flops, ties and repair, a core of
3,199.7 x 2,173.5 um holds the design at 53 % (run r06). The outline was then
fixed at RTL freeze from the routed design, which holds 2.028 mm2 of standard
cells (fill cells left out) and 1.643 mm2 of macros, 52.78 % of the core
(run r10). The floorplan script places exactly the boxes below, and the
floorplan check holds the layout to them.

===============  ==========================================
Item             Outline
===============  ==========================================
die              0, 0 to 4,002.00, 2,977.28 um
core             400.32, 400.68 to 3,600.00, 2,574.18 um
core size        3,199.68 x 2,173.50 um, 6.9545 mm2
die size         11.9151 mm2
utilization      53 % target, 52.78 % measured (r10)
===============  ==========================================

The core's corners lie on the placement grid (0.48 um sites, 3.78 um rows),
and its height is 575 rows. The ring and its spacing take 400.32 um on the
west, 402.00 um on the east, 400.68 um on the south and 403.10 um on the
north.

12.2 Timing budgets
-------------------

The budgets below are derived from the targets.

========================  ==================================================  ============
Path                      Budget                                              Margin
========================  ==================================================  ============
macro read                8.695 - 0.26 = 8.435 ns for a 6.4 ns access and     about 1.8 ns
                          the capture register's setup at the pin edge
sample port input         40 - 18 = 22 ns, less uncertainty, for pad and      about 19 ns
                          input register
drive port output         34.78 - 14 = 20.78 ns, less uncertainty, for the    about 16 ns
                          output register and pad
scan input and output     40 - 20 = 20 ns for pad and first or last flop      about 16 ns
tracker loop              one cycle: 19-bit add, compare, select              about 5 ns
substitution loop         8 cycles from a finished element to its next use    by pipeline
========================  ==================================================  ============

12.3 Static IR drop
-------------------

The target is 24 mV (2% of 1.2 V) at 1.25 times the worse of the sustained
workload's peak and shift with random fill. Static drop scales with current,
so the limit at each load itself is 19.2 mV (1.6%).

12.4 Spare cells
----------------

Spare cells let a later logic change be made in the metal layers alone. They
are placed in groups, each of the ten cells below, so that a small change
finds an inverter, a gate, a multiplexer and a flop near its logic.

==============  ===================  =====
Kind            Cell                 Count
==============  ===================  =====
inverter        ``sg13g2_inv_1``     2
NAND2           ``sg13g2_nand2_1``   2
NOR2            ``sg13g2_nor2_1``    1
AOI21           ``sg13g2_a21oi_1``   1
OAI21           ``sg13g2_o21ai_1``   1
multiplexer     ``sg13g2_mux2_1``    1
buffer          ``sg13g2_buf_1``     1
flop            ``sg13g2_dfrbpq_1``  1
==============  ===================  =====

A group stands in one row. Groups are made on every 48th row (181 um),
starting 24 rows up, and along that row every 240 um or so of each row
segment between macros, a narrower segment getting one group at its middle.
The south band and both flank channels therefore hold groups. The 2,173.5 um
core gives 118 groups, 1,180 cells, about 1 % of the standard cells, and no
point of the rows lies more than 250 um (along x plus y) from a group.

Every input of a group is tied low through its own ``sg13g2_tielo`` cells (at
most eight pins each), so the flop is held in reset, and every output is
left open. The cells are named ``spare_<group>_<kind><copy>`` and the ties
``spare_<group>_tie<n>``. All but the flop are dont_touch, since a
dont_touch flop stops the clock tree builder. They are made after global
placement, legalized with the other cells and locked after detailed
placement. They take 0.25 % of the core, which the frozen utilization
includes.
