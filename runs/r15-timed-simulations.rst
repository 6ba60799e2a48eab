.. ============================================================================
.. r15-timed-simulations.rst : timed scan, capture and BIST runs of release 1.0
.. ============================================================================

=======================================================
r15 Timed netlist simulations of the release 1.0 layout
=======================================================

1 Run
=====

The shift, capture and memory BIST benches ran on the final netlist of the
release 1.0 layout, taken from run r13's build, with the layout's delays at
the slow and the fast corner and the cell and SRAM models' timing checks on.
The SDF of each corner was written from the final extraction and the
hand-off constraints, in a layout session of its own. Every run used four
simulator threads, and at most two ran at a time. The make targets and the timing
of the tester are described in *Netlist simulations* (section 7).

2 Results
=========

Every timed run passed, with every cell of the SDF annotated and no timing
check violated. The table below gives each run's wall time in ``make
netsim-timed``, which ran them one after the other on a machine busy with
layout runs.

=====================  ======  =========  ==============================================
Run                    Corner  Wall time  Result
=====================  ======  =========  ==============================================
shift                  slow    222 s      pass, 17,051 flops in order and at their edge
shift                  fast    207 s      pass
capture, zero-delay    none    42 s       reference, 3,266 flops changed at the capture
capture                slow    520 s      pass, response equal to the reference
capture                fast    443 s      pass, response equal to the reference
BIST, clean and u_tm2  slow    38 s       pass, clean run 0, stuck bit found
BIST, clean and u_tm2  fast    25 s       pass
=====================  ======  =========  ==============================================

The target took 1,511 s, and each SDF takes 6 s more. The lines below are
taken from the logs of the slow corner::

    run: drv_clk rises 6.230 ns after the edge of clk
    flops: 17051 peeked, 17051 in order, 17051 at their group's edge, 17051 seen to shift
    outputs: drv_data[3] last changed 3.889 ns after the edge of group 1, strobed at 20.0 ns
    capture: 3266 flops changed at the capture edge, 0 elsewhere in the three rounds around it
    response: 0 bits differ from build/netsim/timed/capture-reference/response.txt, 14824 unknown
    run without fault: bist_done after 5149 core cycles, bist_fail 0
    run with a stuck bit in u_tm2: bist_done after 5148 core cycles, bist_fail 1

The scan outputs settle at most 3.9 ns (slow) and 1.6 ns (fast) after their
group's edge, measured from the ``drv_clk`` pad as the tester counts, which
leaves 16 ns to the strobe. Of the 17,134 unloaded bits of the capture run,
561 are unknown in the reference and in both timed runs alike.

3 Findings
==========

The first timed shift run kept the zero-delay bench's reset, with ``clk``
running from 5 ns and ``rst_n`` released at 200 ns, and its timing checks
only reported. At the slow corner it reported 117 violations: 109 setup
violations in the first clock pulses (6.9 to 7.3 ns), while the reset was
still reaching the flops from their unknown start, and 8 recovery violations
at 207 ns, where ``rst_n`` rose 0.3 ns after the clock edge at the flops of
``u_mbist`` and ``u_angle_track``. *Narmada-ANC integration notes*
(section 4) require the tester to move ``rst_n`` only with the clocks
stopped in the test modes. The timed
benches now start ``clk`` 50 ns into the reset and stop it while ``rst_n``
rises, and the violations are gone at both corners. The BIST bench showed
801 setup violations of the same start-up kind (3 to 6 ns) and none at the
release of ``rst_n``, which the synchronizers take.

Two gaps of the delay data were found while the SDF was set up. Written
with the functional constraints alone (``write_sdf`` without
``-compute_unused_arcs``), the slow corner's SDF holds zero delays on
17,108 cell paths that those constraints switch off, among them the test
inputs of the clock multiplexers. The SDF is written with these delays.
The SRAM Liberty has no arc from ``A_BIST_CLK`` to ``A_DOUT``, which would
leave the model's own 1 ns on the BIST reads. A second SDF gives that path
the delays of the ``A_CLK`` arc (6.44 ns at the slow corner for the
512 x 64 macros). Both BIST runs passed with and without it.

The table below compares the netlist checks before and after this run.

================================  ==========================  =============================
Check                             r13                         r15
================================  ==========================  =============================
shift with the layout's delays    not run                     pass at slow and fast
capture on the netlist            not run                     one capture, equal to
                                                              zero-delay at both corners
BIST at 115 MHz with delays       not run                     pass at slow and fast
timing checks of the cell models  off                         304,484 applied, none violated
================================  ==========================  =============================

4 Negative runs
===============

Each timed run was seen to fail on a bad input at both corners, in ``make
netsim-timed-negative`` (746 s for the slow corner, 531 s for the fast).
Strobing the scan outputs 20 ns early, at their group's edge, catches the
bit before the shift, which only the delays make visible. Every chain then
fits one flop more than listed, and the capture response differs from the
reference in 6,868 bits. A BIST run with a clock too fast for the corner
stops on violated timing checks.

=========================  ======  =========  ==============================================
Run                        Corner  Wall time  Finding
=========================  ======  =========  ==============================================
shift, strobe at 0 ns      slow    204 s      chain 0: 2132 flops listed, fits 2133
shift, strobe at 0 ns      fast    183 s      chain 0: 2132 flops listed, fits 2133
capture, strobe at 0 ns    slow    527 s      6,868 bits of the response differ
capture, strobe at 0 ns    fast    345 s      6,868 bits of the response differ
BIST, 4 ns clock           slow    14 s       20 violations (12 recovery, 8 setup)
BIST, 2 ns clock           fast    3 s        20 violations (17 width, 3 setup)
=========================  ======  =========  ==============================================

The slow corner's BIST run was first made with the fast corner's 2 ns clock.
It ran for 631 s without a violation until it was stopped. A short run
showed why: the clock pad falls 1.30 ns after its input and rises 0.16 ns
after it, so with a 1 ns low phase its output never falls and no clock
reaches the core. That corner's negative run now uses 4 ns.

5 Not checked
=============

The SDF of each corner was read with one value set (maximum at the slow
corner, minimum at the fast), so on-chip variation within a corner is not
simulated. The capture run uses one pattern (seed 1), and 561 of its
unloaded bits are unknown and compare nothing. Only the macro ``u_tm2``
gets a stuck bit in the timed BIST runs, and the sample port stays idle.
At the slow corner the simulator found 12 negative limit pairs that it
could not realise exactly, and which checks they are was not examined. The
four-state reset bench was not run with delays.
