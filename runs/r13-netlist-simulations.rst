.. ============================================================================
.. r13-netlist-simulations.rst : scan, BIST and reset runs on the final netlist
.. ============================================================================

=================================================
r13 Netlist simulations of the final layout
=================================================

1 Run
=====

The runs below are the own checks of ``make signoff`` in run r13, built from
an emptied build folder at commit f8f1c29 (the layout inputs of commit
b325784). The netlist is the ECO variant's ``6_final.v``, written from the
routed database that sign-off judged, with fill and tap cells. The four-state
simulator read the kit's cell, I/O and SRAM models with ``-nospecify``, so
every cell is a zero-delay gate and every register starts unknown. No delays
of the layout were annotated (no SDF was written or tried); the timing of the
same paths is judged by static timing with the layout's parasitics (sign-off
slack, and the own ``test-timing`` check of the shift and capture modes).

2 Runs and results
==================

Each run drives only the chip's pins, and reads inside the chip only the Q
pin of each scan flop and the pins of the twelve macros. The table gives
what each run drove and checked, and its result in r13.

=====================  ==============================================  ======================================  ========
Run                    Driven                                          Checked                                 Result
=====================  ==============================================  ======================================  ========
``netsim-scan``        ``test_mode`` 1, ``scan_en`` 1, pad clock at    each chain's length at its scan         pass
                       100 MHz, random fill on ``smp_data[7:0]`` for   output ``drv_data[0..7]``; every flop
                       2,174 rounds of 40 ns                           peeked at every group edge in rounds
                                                                       2,140 to 2,171: in chain order, at
                                                                       its own group's edge, and seen to
                                                                       shift
``netsim-bist``        ``rst_n``, then ``bist_start`` in functional    ``bist_done`` and ``bist_fail``; the    pass
                       mode at 115 MHz, 14 BIST runs: clean, a stuck   writes and reads of each macro's BIST
                       read bit in each of the 12 macros in turn,      port; no unknown on its controls
                       clean again
``netsim-reset``       ``rst_n`` low for 200 ns from an unknown        every output known at each of 4,617     pass
                       start, then 40,000 ns of running, netlist and   samples; ``drv_clk`` still while
                       RTL                                             ``rst_n`` is low and running after it
=====================  ==============================================  ======================================  ========

The lines below are taken from the logs::

    chain 0: 2132 flops listed, 2132 measured at drv_data[0]
    chain 7: 2131 flops listed, 2131 measured at drv_data[7]
    flops: 17051 peeked, 17051 in order, 17051 at their group's edge, 17051 seen to shift
    scan shift: 0 errors, 99485 ns simulated
    run without fault: bist_done after 5148 core cycles, bist_fail 0
      u_tm0: 2560 writes, 2560 reads on the BIST port
      u_amp: 1280 writes, 1280 reads on the BIST port
    run with a stuck bit in u_tm2: bist_done after 5148 core cycles, bist_fail 1
    run without fault after the faults: bist_done after 5148 core cycles, bist_fail 0
    memory BIST: 0 errors, 644321 ns simulated
    reset: rst_n low for 200 ns from time zero, 40000 ns run after it, 4617 samples,
      1149 drv_clk edges, the first 56.5 ns after rst_n rose

Each of the twelve fault runs reported ``bist_fail`` 1, and both clean runs
reported 0. The scan run also wrote the net activity of random-fill shifting
from 89,480 to 99,485 ns, which the shift IR drop check (``ir-shift``) read.

3 Negative runs
===============

``netsim-negative`` breaks a copy of the netlist or the bench, and each run
must fail with its own finding. All five failed as expected in r13.

==============================  =============================================  ===========
Break                           Expected finding                               Result
==============================  =============================================  ===========
chain 3 link skips a flop       chain 3 length differs from the list           failed
chain 6 flops 200, 201 swapped  chain 6 position holds another position        failed
stuck bit in the clean run      run without fault: ``bist_fail`` 1             failed
``u_tm2`` collar never reports  stuck bit in ``u_tm2``: ``bist_fail`` 0        failed
``bist_done`` reset pin tied    ``bist_done`` unknown                          failed
==============================  =============================================  ===========

4 Not run
=========

No run annotates the layout's delays, so none shows a hold or setup fault in
simulation. Capture cycles are not simulated on the netlist; the capture
mode is covered by static timing only. The shift run uses one seed (1).
