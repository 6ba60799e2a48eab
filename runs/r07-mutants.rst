.. ============================================================================
.. r07-mutants.rst : mutant check of the chip bench and the tests it called for
.. ============================================================================

=========================================
r07 Mutants and the tests they called for
=========================================

1 Runs
======

The sign-off command's mutant check was run on the RTL with the twelve bench
runs (``--only design,bench,mutants``, about six minutes). The first run
caught 22 of 30 mutants in the draw over all modules and 16 of 20 in the
control draw, against bars of 26 and 14.

======================  ========  ========  ======
Draw                    Before    After     Bar
======================  ========  ========  ======
all modules             22 of 30  25 of 30  26
control logic           16 of 20  18 of 20  14
======================  ========  ========  ======

2 Survivors and tests
=====================

Each survivor was traced to the behaviour at the pins that it breaks, and a
test was added where legal pin activity can show it.

=======  ==============================================  =======================================
Mutant   Change                                          Outcome
=======  ==============================================  =======================================
18       FIFO full handling in ``smp_rx``                caught: register bursts at a 6 ns port
                                                         clock overflow the FIFO (smoke)
22       drive reset synchronizer stage 2 not reset      caught: ``drv_valid`` must be low 1 ns
                                                         after every fall of ``rst_n``
25       ``units_idle`` inverted                         caught: BIST started with every unit
                                                         idle must end (smoke)
101      register address in back-to-back bursts         caught: 16 gains in one burst at a
                                                         5 ns port clock (smoke)
106      commit not held during the memory clear         caught: commit right after ``rst_n``
                                                         (reset_pin)
5        u_amp clear-done flag stuck                     survives: both clears end in the same
                                                         cycle, so ``init_done`` never changes
14       shift-mode group enables                        survives: not visible in functional mode
23       BIST read enable during writes                  survives: the compare never sees the
                                                         write-through
24       ``bist_start`` synchronizer stage 2 not reset   survives: stage 1 clears it at the first
                                                         edge inside the minimum reset
26       sample clock inverted at its mux                survives: the same word sequence for
                                                         every legal input delay
92, 93   control draw; last point at a stop mark,        survive, control bar met
         resampler idle flag
=======  ==============================================  =======================================

The all-modules draw stays one short of its bar and is listed in
``signoff/pending``. Mutant 14 is for the scan simulation on the netlist,
which is not built yet.
