.. ============================================================================
.. r15-balance-spares.rst : balanced stagger groups, spare cells, macro outputs
.. ============================================================================

=====================================================
r15 Balanced stagger groups, spare cells, ECO buffers
=====================================================

1 Run
=====

The layout was rebuilt at commit 0e704c7 on 6 threads (``THREADS=6``), from
synthesis of the new group table (commit ca3e510) with the spare cell hooks
(commit 0e704c7), by ``make groute`` and ``make eco``. The own checks of
``make signoff`` then ran on it one by one, and the whole sign-off command ran
on the same build (``signoff run signoff/narmada.toml -j 8 --record``). The
layout took 41 minutes, most of it in fill, seal ring, GDS merge and the
density check. The ECO buffers of section 6 came from this run's electrical
failure and were tried in a second build of the same layout (section 6).

2 Stagger groups
================

Release 1.0 put whole units into groups, and group 3 held 44.6 % of the scan
flops. The order synthesizer moved to group 1, solver lane 0 to group 2, and
the working vectors were split by word over the four groups, so that groups 0
to 2 hold just under a quarter and group 3 takes the rest, as the chains'
rule (a link only from a later-shifting group into an earlier one) needs.
The counts below are those of the stitched chains.

=====  ==========================  ==========================
Group  Release 1.0 (r13)           r15
=====  ==========================  ==========================
0      2,471 (14.5 %, -42.0 %)     4,247 (24.9 %, -0.37 %)
1      3,945 (23.1 %, -7.5 %)      4,245 (24.9 %, -0.42 %)
2      3,028 (17.8 %, -29.0 %)     4,243 (24.9 %, -0.46 %)
3      7,607 (44.6 %, +78.5 %)     4,316 (25.3 %, +1.25 %)
=====  ==========================  ==========================

Each chain now holds its own group's flops behind a head of 7 to 10 group 3
flops (2,121 to 2,124 of 2,131 or 2,132 in chains 0 to 5, all of chains 6
and 7). The floorplan check holds each group within 5 % of a quarter. Run on
the placed database of r13 it failed as it must::

    FAULT scan group 0 holds 2471 flops, -42.0 % off a quarter of the 17051 scan flops
    FAULT scan group 3 holds 7607 flops, +78.5 % off a quarter of the 17051 scan flops

The share of the scan flops' Q toggles at each group's edge, from the
random-fill shift window of the scan simulation (``make shift-toggles``), is
given below. The same check fails on r13's activity.

=====  ==================  ==================
Group  r13 toggles         r15 toggles
=====  ==================  ==================
0      313,553 (14.76 %)   545,180 (25.66 %)
1      491,518 (23.15 %)   528,359 (24.87 %)
2      370,996 (17.47 %)   518,338 (24.40 %)
3      947,574 (44.62 %)   532,662 (25.07 %)
=====  ==================  ==================

3 Spare cells
=============

The spare hook made 118 groups of ten cells after global placement (1,180
cells and 354 ties, 0.94 % of the 125,423 standard cells at placement), and
the lock hook fixed them after detailed placement. They stand in the south
band, in both flank channels and over the centre, and no point of the rows
is more than 215 um (along x plus y) from a group. The floorplan check holds
their kinds, ties, open outputs, dont_touch, share and reach. Run on r13's
placed database it failed with ``spare cells are 0.00 % of the standard
cells`` and ``no spare groups are placed``.

They take 17,342 um2, 0.25 % of the core: utilization is 53.13 % with them
and 52.88 % without, as in r13. The clock report counts the spare flops apart,
since their clock pins are tied low. The placement density of the final
layout is ``doc/img/density.png``.

4 Global route
==============

Global routing ended with no overflow, with the layer adjustments of r13
(``flow/fastroute.tcl``), where r13 left 3 tracks on 3 vertical edges at the
west side of the east flank channel. Its tightest area is now 98 % of what
detailed routing can fill, at 3,197 to 3,226 um, 1,728 to 1,757 um::

    [INFO GRT-9011] Tightest area (3196.8, 1728.0) (3225.6, 1756.8) um: 98% of what detailed routing can fill; 0.0% of the die is above 100%.

A change at the pending row's cause was tried beside it, on the same
netlist, adjustments and threads: the inner east column (``u_tm2``,
``u_tm3``) turned to R270, pins facing the solver, so that only the outer
column's read buses use the channel. It also routed without overflow, but
its tightest area was 111 % (0.1 % of the die above 100 %), so the floorplan
keeps both columns facing the channel.

=====================  ==================  ==================  ==================
Figure                 r13                 r15                 r15, inner column
                                                               turned
=====================  ==================  ==================  ==================
overflow after repair  3 tracks, 3 edges   0                   0
tightest area          100 %               98 %                111 %
first-route overflow   --                  15,771 tracks       9,659 tracks
=====================  ==================  ==================  ==================

The overflow of r13 went with the new placement, not with a change at the
row's cause, so the row is taken off the pending list as long as the
release build repeats this figure.

5 Own checks
============

Every own check of ``make signoff`` passed on this layout, except the clock
report's first run, which reported the 118 spare flops as registers without
a clock. The report now counts them apart, and its second run passed.

==============================  =========================  =========================
Check                           r13                        r15
==============================  =========================  =========================
skew, ``clk`` / worst group     0.198 / 0.310 ns (grp3)    0.229 / 0.176 ns (grp2)
insertion, worst                2.623 ns                   2.557 ns (``clk_grp0``)
hold buffers                    0.79 %                     0.70 % (1,398)
shift setup / hold              +0.130 / +0.073 ns         +0.535 / +0.065 ns
capture setup / hold            +0.130 / +0.098 ns         +0.535 / +0.089 ns
links between groups, hold      +10.20 ns or more          +10.19 ns or more
shift IR drop, VDD / VSS        2.90 / 2.38 mV, 78.2 mW    3.03 / 2.35 mV, 79.9 mW
utilization                     52.88 %                    53.13 % (52.88 % without
                                                           spares)
scan, BIST, reset simulations   pass                       pass
==============================  =========================  =========================

The group trees now carry 4,244 to 4,323 sinks each, against 2,471 to
7,613 before, and the worst group skew fell from 0.310 to 0.176 ns.

6 Sign-off and the macro outputs
================================

The whole sign-off command ran on this build for 130 minutes on 8 jobs and
ended as below. Every other check passed, among them drc (main decks, 0
markers), lvs (25 of 25), ir, power, gatesim, slack and mutants::

    FAIL  electrical   25 of 37 items passed, 2446 s
    OPEN  routing      5 of 6 items passed, 6594 s
    PASS  lvs          25 of 25 items passed, 7820 s
    SIGNOFF FAIL narmada (not signed off): 27 passed; failed: electrical; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The routing check's top layer is the ``tool:`` row of the pending list, as in
r13. The run was started with ``--record``, but its record was not kept,
because the run failed and the layout is not a release: ``runs/signoff.csv``
stays release 1.0's. The figures it printed are below.

=========================  ====================  ====================
Figure                     r13                   r15
=========================  ====================  ====================
cells after synthesis      98,270                98,530
cell area                  2.035 mm2             2.052 mm2
wire length                8.59 m                8.79 m
power, workload            96.05 mW              96.56 mW
setup / hold slack         +0.109 / +0.085 ns    +0.234 / +0.061 ns
solve length               3,949 cycles          3,949 cycles
mutants, all / control     26 of 30 / 18 of 20   26 of 30 / 18 of 20
=========================  ====================  ====================

The electrical check failed on seven read data pins::

    fail capacitance/func/slow_1p08V_125C: 7 pins over; worst u_core.u_ch0.u_macro/A_DOUT[8] 177.4 fF (at most 64), u_core.u_ch0.u_macro/A_DOUT[12] 173.4 fF (at most 64)

The capture registers of those bits had been placed up to 1,458 um from the
macro, toward the solver, and the first repair buffer of each net stood
beside the register, so the macro pin drove the whole wire. Resizing cannot
mend a macro pin. The ECO now gives each macro output whose farthest load
lies over 300 um from the pin a buffer beside the pin (commit 400d422). A
second build of the same layout on the same threads buffered exactly the
seven pins (``u_ch0`` bits 8 and 12, ``u_tm2`` bits 8 to 11 and 25), with
the ECO's slack unchanged (setup 0.408 ns extracted, hold 0.112 ns with the
scan paths).

The sign-off command's electrical and slack checks then ran alone on that
second build's final DEF (``--only electrical,slack``) and passed::

    PASS  electrical   37 of 37 items passed, 1544 s
    PASS  slack        84 of 84 items passed, 1550 s
    figures: period_ns=8.695 setup_slack_ns=0.23417 hold_slack_ns=0.061129

=========================  ====================  ====================  ====================
Figure                     r13                   r15                   r15 with the
                                                                       macro buffers
=========================  ====================  ====================  ====================
pins over 64 fF            0                     7 (up to 177.4 fF)    0
setup slack (sign-off)     +0.109 ns             +0.234 ns             +0.234 ns
hold slack (sign-off)      +0.085 ns             +0.061 ns             +0.061 ns
=========================  ====================  ====================  ====================

7 Timed netlist simulations
===========================

The timed runs (``make netsim-timed netsim-timed-negative``, four threads)
ran on this build's final netlist and SDF after the sign-off command had
ended its timing checks. Every run passed with no timing-check violation,
and every negative run failed as it must. They took 49 minutes in all on a
loaded machine.

=====================  ==================  ==================
Run                    slow                fast
=====================  ==================  ==================
shift                  pass, 172 s         pass, 195 s
capture                pass, 481 s         pass, 467 s
BIST, clean and fault  pass, 72 s          pass, 51 s
early strobe, shift    failed, 186 s       failed, 159 s
early strobe, capture  failed, 514 s       failed, 499 s
BIST, clock too fast   failed, 23 s        failed, 4 s
=====================  ==================  ==================

8 Not run or open
=================

The whole sign-off command has not judged the layout with the macro buffers,
whose electrical and slack checks alone passed, and release 1.1 (``make signoff`` from a clean checkout, then its record and
release runs) has not been built. A drc run with the extra rules
(``make drc-extra``) on this layout was stopped after an hour, when memory ran
short beside the whole sign-off run, so the extra rules have not judged a
layout since r12. The own checks in ``make signoff`` run the timed
simulations from now on. The bench's new test-mode section (mutant 14) came
after this run, so its mutant figures are the old bench's.
