.. ============================================================================
.. integration.rst : board and tester use of the packaged part
.. ============================================================================

=============================
Narmada-ANC integration notes
=============================

Narmada-ANC is a packaged part in IHP SG13G2 with 66 pads on a die of
4,002.00 x 2,977.28 um. The core runs from a 1.2 V supply at 115 MHz, and
every signal pin is a 3.3 V I/O cell. Samples enter on a source-synchronous
sample port clocked by the board (``smp_clk``), and speaker words leave on a
drive port with its own forwarded clock (``drv_clk``). The same port pins
carry the eight scan chains in test mode. Packet formats and registers are
given in the interface description (*Narmada-ANC interface*), and behaviour in
the specification (*Narmada-ANC order-cancellation controller*).

These notes describe release 1.4, the RTL of release 1.3 laid out again with
an I/O filler between each IOVDD pad and the IOVSS pad east of it. Pin order,
package pins and the timing required at the pins are those of releases 1.1
to 1.3, and the south pads from pad 2 on lie 1 or 2 um further east
(section 1.2). The part has the tach mute of section 2.2, which parts of
releases 1.0 and 1.1 lack (specification, section 11.4).

1 Pads and supplies
===================

1.1 Supplies
------------

The part has two supply pairs, listed below.

=========  =======  =====  ===========================================  ==============================
Supply     Voltage  Pads   Edges                                        Feeds
=========  =======  =====  ===========================================  ==============================
VDD        1.2 V    6      north 2, east 2, west 2                      core logic and SRAM macros
VSS        0 V      6      north 2, east 2, west 2                      core logic and SRAM macros
IOVDD      3.3 V    4      south 3, north 1                             I/O cells
IOVSS      0 V      4      south 3, north 1                             I/O cells
=========  =======  =====  ===========================================  ==============================

The core supply pads of the east and west edges sit in the southern half of
those edges, next to the south band of logic.

1.2 Pad order
-------------

The south edge keeps the pad order of the previous part, so that its board
can be reused. Its pads stand at 80 um, abutted but for a 1 um I/O filler
between pads 1 and 2 and between pads 21 and 22, each an IOVDD pad and the
IOVSS pad east of it. Pad *n* counted from the west has its centre at
x = 280 + 80 *n* um for *n* = 1, 281 + 80 *n* um for *n* = 2 to 21 and
282 + 80 *n* um for *n* = 22 to 42 (``drv_clk``, pad 31, at 2,762 um). The
table gives the south edge from west to east.

=========  ===================================  ==============================
Pads       Pin                                  Use in test mode
=========  ===================================  ==============================
1          IOVDD
2          IOVSS
3 to 10    ``smp_data[15]`` to ``smp_data[8]``  held
11         ``smp_clk``                          not used
12         ``smp_valid``                        held
13 to 20   ``smp_data[7]`` to ``smp_data[0]``   scan inputs of chains 7 to 0
21         IOVDD
22         IOVSS
23 to 30   ``drv_data[0]`` to ``drv_data[7]``   scan outputs of chains 0 to 7
31         ``drv_clk``                          reference clock of the tester
32         ``drv_valid``                        masked
33 to 40   ``drv_data[8]`` to ``drv_data[15]``  masked
41         IOVSS
42         IOVDD
=========  ===================================  ==============================

The other edges are listed below, the north edge from west to east and the
east and west edges from south to north.

=====  ==================================================================================
Edge   Pads in order
=====  ==================================================================================
north  VDD, VSS, IOVDD, ``clk``, IOVSS, VSS, VDD
east   VDD, VSS, VDD, VSS, ``bist_fail``, ``bist_done``, ``sts_alarm``, ``sts_lock``
west   VSS, VDD, VSS, VDD, ``bist_start``, ``scan_en``, ``test_mode``, ``tach``, ``rst_n``
=====  ==================================================================================

1.3 Board loading
-----------------

Outputs use the kit's 16 mA output cell. Timing is closed with the board
conditions below, and a board that loads a pin more heavily or drives it more
slowly must be checked against them.

=========================  ==========
Condition                  Value
=========================  ==========
load on every output pad   2 pF
input transition           1.0 ns
=========================  ==========

2 Power-up and reset
====================

2.1 Resets
----------

``rst_n`` is held low while the supplies come up and until ``clk`` and
``smp_clk`` run. It asserts every reset asynchronously, and each domain then
leaves reset on its own clock through a two-flop reset synchronizer. The
domains can also be reset one at a time through the ``CTRL`` register. The
minimum length of each reset is given below.

===========================  ==============================================  ======================
Reset                        Clears                                          Minimum length
===========================  ==============================================  ======================
``rst_n`` pin                everything                                      200 ns, with ``clk``
                                                                             and ``smp_clk`` running
sample domain                sample port, FIFO, the parser's burst state     32 core cycles
(``CTRL.rst_smp``)
core pipeline                angle tracking to synthesis, flags, banks       32 core cycles
(``CTRL.rst_core``)
drive domain                 drive port framing                              32 core cycles
(``CTRL.rst_drv``)                                                           (8 drive cycles)
===========================  ==============================================  ======================

The soft resets stretch themselves to their length, so a single register
write is enough. While ``rst_n`` is low, ``drv_clk`` is held low and
``drv_valid`` is low. The first rising edge of ``drv_clk`` comes within eight
core cycles after ``rst_n`` rises. After ``rst_n`` and after every reset of
the core pipeline the core clears its error and amplitude memories. A
COMMIT packet that arrives while the core pipeline is in reset
(``CTRL.rst_core``) or during that clear is held, and it takes effect when
the clear ends. A later ``CTRL.rst_core`` clears a held commit.

2.2 Clearing the alarms after a reset
-------------------------------------

While the ``tach`` alarm is set, the part sends zero samples on the drive
port, starts no solve and extracts no revolution, also after the tracker has
locked again. Only ``CTRL.clear`` ends this mute. A partial first revolution
after a reset can look out of range or unsteady to the tracker, so a
``tach`` alarm can be set before lock is first reported, for example when
``tach`` is high as the reset ends. The host therefore runs the steps below
after the ``rst_n`` pin reset and after every write of ``CTRL.rst_core``:

1. Load the orders as needed, commit them, and write ``CTRL`` with
   ``adapt`` and ``output`` set. After ``CTRL.rst_core`` these packets can
   follow the reset at once, because the commit is held (section 2.1).
2. Wait until lock is reported, by ``sts_lock`` or bit 0 of status word 0.
3. Write ``CTRL`` again with ``clear``, ``adapt`` and ``output`` set.

The drive plays from the first frame committed after the clear, and solves
start at the next revolution mark. A ``clear`` bit in the same ``CTRL`` word
as ``rst_core`` does not replace step 3, since it acts before the core
leaves reset. The clear of step 3 also removes the other alarms, so the host
reads them from the status packets first.

A clear can remove a ``tach`` alarm before any status packet has shown it
(specification, section 11.3). Lock falls only with a ``tach`` alarm or a
reset of the core, so the host treats a fall of lock with no ``tach`` alarm
reported, outside its own resets, as a ``tach`` alarm.

2.3 Spin-up and tach alarms
---------------------------

While the shaft speeds up or slows down by more than an eighth of a
revolution's length from one revolution to the next, the tracker raises the
``tach`` alarm at each such revolution mark, so the alarm can be raised
several times before the speed settles. The alarm stays set, and
``sts_alarm`` with it, while ``sts_lock`` falls and rises again, and the
drive port sends zero samples throughout. Once the speed has settled and
lock is reported, the host clears the alarms as in step 3 above, and the
drive plays again from the amplitudes that were held through the mute. A
clear made while the speed is still changing lets the drive play only until
the next alarm.

3 Clocks
========

3.1 Clock pins
--------------

The part has two input clocks and one forwarded clock. The table gives their
periods in each mode.

=============  =====  ==========================  ==========================
Clock          Dir    Functional and BIST         Shift and capture
=============  =====  ==========================  ==========================
``clk``        in     8.695 ns (115 MHz)          10 ns (100 MHz)
``smp_clk``    in     40 ns minimum (25 MHz)      not used
``drv_clk``    out    34.78 ns (``clk`` / 4)      40 ns (``clk`` / 4)
=============  =====  ==========================  ==========================

``smp_clk`` is asynchronous to ``clk``. Its words reach the core through an
asynchronous FIFO, so the board needs no phase relation between the two.
``smp_clk`` may stop or slow down at any time. A packet is taken only at the
second rising edge of ``smp_clk`` after its last word, so the board keeps the
clock running for two cycles after a packet that must be taken.

``drv_clk`` is divided from ``clk`` with a 50 % duty cycle, high for two
core periods and low for two (17.39 ns each at 115 MHz, 20 ns in the test modes). Its rising edge
comes from the same core clock edge as the clock of the drive domain's
registers, so the drive port is source-synchronous to it. In the test modes it
rises with stagger group 0. It is held low in reset.

3.2 Sample port timing
----------------------

The sample port is sampled on the rising edge of ``smp_clk`` at the pins. The
board must change ``smp_data`` and ``smp_valid`` only inside the window below.

=======================================  =========
Requirement at the pins                  Value
=======================================  =========
earliest change after ``smp_clk`` rises  2 ns
latest change after ``smp_clk`` rises    18 ns
=======================================  =========

At the 40 ns period this leaves 22 ns of setup and 2 ns of hold to the board.

3.3 Drive port timing
---------------------

``drv_data``, ``drv_valid``, ``sts_lock``, ``sts_alarm``, ``bist_done`` and
``bist_fail`` are launched on the rising edge of ``drv_clk`` and are timed
against its rising edge at the ``drv_clk`` pad. The receiver captures them on
the next rising edge. The figures below hold in the functional and BIST
modes.

==================================================  ==========
Parameter at the pins                               Value
==================================================  ==========
output valid before the next ``drv_clk`` rise       14 ns
output held after the ``drv_clk`` rise              0 ns
latest output change after the ``drv_clk`` rise     20.78 ns
==================================================  ==========

Because the hold margin at the pins is 0 ns, the ``drv_clk`` trace must not
arrive at the receiver later than the data traces. The receiver's setup and
the board's skew must fit within the 14 ns.

4 Mode entry
============

The mode is set by ``test_mode`` and ``scan_en`` as below.

=========  =============  ===========  ==============================================
Mode       ``test_mode``  ``scan_en``  Use
=========  =============  ===========  ==============================================
func       0              0            normal operation
bist       0              0            memory BIST, started by ``bist_start``
shift      1              1            scan shift, groups staggered by 10 ns
capture    1              0            scan capture, all groups on one edge
=========  =============  ===========  ==============================================

On the board both test pins are tied low. ``test_mode`` is static and is set
before ``rst_n`` is released. In the test modes every domain reset follows
``rst_n`` directly, so the tester moves ``rst_n`` only with the clocks
stopped.

``scan_en`` is registered on the core clock and is sampled on the edge of
stagger group 2, 20 ns after a rising edge of ``drv_clk``. A change that has
settled by then takes effect at the end of that 40 ns round. The next round
has no pulses, and the new mode starts at the second ``drv_clk`` rising edge
after the change. The tester therefore changes ``scan_en`` with the scan
inputs, 10 ns after a rising edge of ``drv_clk``. Held low for two ``drv_clk``
periods between shift rounds, it gives exactly one capture pulse.

``tach`` and ``bist_start`` pass a two-flop synchronizer on the core clock.
Each high and each low level must last at least two core periods (17.4 ns)
to be seen. The ``bist_start`` synchronizer and the memory BIST controller
are reset by ``rst_n`` alone, so an edge is seen also while a soft reset
lasts.

5 Memory BIST
=============

A rising edge on ``bist_start`` in the functional mode starts a run. The
controller first waits until every unit is idle, so a solve in progress is
abandoned without a bank swap. Each of the twelve SRAM macros then runs
March C- through its BIST port. A run takes about 5,200 core cycles (about
45 us at 115 MHz). An edge during a run is ignored. A run started during a
reset of the core pipeline begins once the units are idle after that reset.
A write of ``CTRL.rst_core`` during a run is dropped with every other
configuration packet, so the host sends it again after ``bist_done``.

========================  ==============================================================
Pin or behaviour          During and after a run
========================  ==============================================================
``bist_done``             rises when the run ends and holds through the soft resets
                          until the next run or ``rst_n``, though the pin is low while
                          the drive domain is in reset
``bist_fail``             high if any macro read back a wrong word, valid when
                          ``bist_done`` rises, and held as ``bist_done`` is
status packet, word 0     bit 4 shows the run in progress, bits 2 and 3 the pins above
sample port               every packet is dropped during the run
drive port                no frame is sent during the run
after the run             the memories are cleared and every order is unloaded, so the
                          host reloads matrices and factors and sends COMMIT again
========================  ==============================================================

6 Scan test
===========

6.1 Chains
----------

Eight chains enter on ``smp_data[7:0]`` and leave on ``drv_data[7:0]``. The
flops are split into four stagger groups, and chains ``2g`` and ``2g+1``
belong to group *g*. Group 3 holds more flops than two chains, so every chain
begins with a segment of group 3 flops and ends in its own group. A chain only
passes from a later-shifting group into an earlier one. The chain lengths are
given in the specification, section 9.4.

6.2 Shift timing
----------------

In shift every group clock pulses once in each 40 ns round, group *g* at
10 *g* ns after the rising edge of ``drv_clk``. In capture all four groups
pulse together with group 0. The tester drives and strobes each scan pin on
the edge of the group that owns the flop at that pin, as below. Times are
from the ``drv_clk`` rising edge that starts the round, so 40 ns and 50 ns
fall at and after the next rising edge.

=====  ===================  ===================  ============  ==============
Chain  Scan input           Scan output          Output group  Strobe time
=====  ===================  ===================  ============  ==============
0      ``smp_data[0]``      ``drv_data[0]``      0             20 ns
1      ``smp_data[1]``      ``drv_data[1]``      0             20 ns
2      ``smp_data[2]``      ``drv_data[2]``      1             30 ns
3      ``smp_data[3]``      ``drv_data[3]``      1             30 ns
4      ``smp_data[4]``      ``drv_data[4]``      2             40 ns
5      ``smp_data[5]``      ``drv_data[5]``      2             40 ns
6      ``smp_data[6]``      ``drv_data[6]``      3             50 ns
7      ``smp_data[7]``      ``drv_data[7]``      3             50 ns
=====  ===================  ===================  ============  ==============

Every chain begins in group 3, so all scan inputs change together, 20 ns
after the edge of group 3. That is 10 ns after each ``drv_clk`` rising edge.
The budgets behind these times are listed below.

===========================================  =========
Budget                                       Value
===========================================  =========
shift round (``drv_clk`` period)             40 ns
scan input, pad to first flop                20 ns
scan output, group edge to valid at the pad  20 ns
scan output, held after its next group edge  0 ns
===========================================  =========

The tester holds ``smp_data[15:8]`` and ``smp_valid`` steady in the test
modes, and masks every other output. ``smp_clk`` is not used.

7 Measured figures and open items
=================================

The targets, with the figures measured on the latest layout and the run that
produced each, are tabulated in the README (*Narmada-ANC*, section 1). The
items not yet signed off are listed there in section 6.
