.. ============================================================================
.. r16-release.rst : release 1.1, make signoff, record and release bars
.. ============================================================================

=================================================================
r16 Release 1.1: make signoff, the record and the release bars
=================================================================

1 Run
=====

Commit 8ce4f31 was checked out into a new folder with a new, empty build
folder, and ``make signoff`` ran on it with 6 layout threads and the sign-off
command on 12 jobs with a new record::

    make signoff THREADS=6 SIGNOFF="signoff run signoff/narmada.toml -j 12 --record"

It took 213 minutes: synthesis and every layout stage, the ECO, fill, seal
ring, GDS and the density check 40 minutes, the own checks 45 minutes, and
the sign-off command 129 minutes. Every own check passed, and the sign-off
command ended in SIGNOFF OPEN (section 3). Its record was committed as
``runs/signoff.csv`` (commit 349f59f), which is release 1.1. That commit
changes the record alone, so the build is the release commit's build.

The final DEF and netlist of this build are byte for byte those of the
second r15 build, the one with the macro output buffers, which ran on the same
threads.

2 Own checks
============

Every own check of ``make signoff`` passed, and every negative run failed as
it must. The figures below are from the log of this run.

==============================  ==========================================
Check                           r16
==============================  ==========================================
scan flops per group            4,247 / 4,245 / 4,243 / 4,316 (-0.46 to
                                +1.25 % of a quarter)
chains                          2,131 to 2,132 flops; 2,121 to 2,131 in
                                their own group
flop toggles per group edge     25.66 / 24.87 / 24.40 / 25.07 %
spare cells                     118 groups, 1,180 cells, 0.94 %, reach
                                215 um
skew, ``clk`` / worst group     0.229 / 0.175 ns (``clk_grp2``)
insertion, worst                2.557 ns (``clk_grp0``)
hold buffers                    0.70 % of cell area (1,398 cells)
shift setup / hold              +0.534 / +0.065 ns
capture setup / hold            +0.534 / +0.089 ns
links between groups, hold      +10.19 ns or more
utilization                     53.13 % (52.88 % without spare cells)
shift IR drop, VDD / VSS        3.03 / 2.35 mV (3.79 / 2.94 at 1.25x)
pin list                        46 signal and 20 supply pads in order
signal layers                   46 pin shapes and 92 joins above Metal5,
                                all at pads; both negative runs failed
scan, BIST, reset simulations   pass; negative runs failed
timed simulations               pass at both corners, 0 timing-check
                                violations; negative runs failed
==============================  ==========================================

The timed runs took the wall times below, with the sign-off command not yet
started and the extra-rule DRC of section 5 beside them. Each SDF annotated
116,432 of the 116,444 instances fully and 12 in part (the SRAM macros).

=====================  ==================  ==================
Run                    slow                fast
=====================  ==================  ==================
shift                  pass, 138 s         pass, 121 s
capture                pass, 452 s         pass, 357 s
BIST, clean and fault  pass, 71 s          pass, 73 s
=====================  ==================  ==================

3 Sign-off command, record run
==============================

The command passed 28 checks, with the routing check's top layer open as the
``tool:`` row of the pending list::

    PASS  electrical   37 of 37 items passed, 1319 s
    PASS  slack        84 of 84 items passed, 1364 s
    OPEN  routing      5 of 6 items passed, 3556 s
    PASS  drc          3 of 3 items passed, 5810 s
    PASS  lvs          25 of 25 items passed, 7715 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN narmada (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The routing check was tried again on this layout and counts the same 46 bond
pads as in r13, so the row stays. The worst slack of each kind is below,
with parasitics that the command extracted itself and 5 % OCV.

=============================  =========  ==============================================
Item                           Slack      Path
=============================  =========  ==============================================
setup, func and bist, slow     +0.234 ns  ``u_solver.op_s2[18]`` to lane 0 ``ii_high[30]``
setup, capture, slow           +1.789 ns  ``rst_n`` to ``u_pkt_parse.smp_word[15]``
setup, shift, slow             +3.273 ns  ``u_mbist.active_q`` to ``u_amp`` ``A_DIN[41]``
hold, shift, fast              +0.061 ns  FIFO synchronizer stage 1 to the next
                                          chain flop's scan input
hold, capture, fast            +0.085 ns  ``rd_gray_q[0]`` to its synchronizer
hold, func and bist, fast      +0.096 ns  ``u_resampler.wr_data[3]`` to ``u_ab2``
                                          ``A_DIN[3]``
=============================  =========  ==============================================

The electrical check's worst macro output is now ``u_tm2`` ``A_DOUT[10]`` at
13.3 fF against 64 fF (r15 without the buffers: 177.4 fF). Static IR drop at
the workload's 96.56 mW is 4.01 mV on VDD and 3.52 mV on VSS (0.33 % and
0.29 % against 1.6 %). Coverage is 99.9 % of lines (1,612 of 1,614) and
99.8 % of branches, and 27 of 30 mutants (18 of 20 control) are caught.

4 Release run
=============

The release bars ran on the same build at commit 349f59f, whose record is
the one that section 3 wrote. The first attempt (``-j 8``) ran beside the
extra-rule DRC of section 5, and memory ran out when both reached their
layout checks. The release run had been given the higher out-of-memory
score, since the DRC run had run for two hours and the release run could
start again, so the kernel stopped the release run after 2,840 s. The 19 checks that had ended by then had all passed, lock, bench,
coverage, equiv, electrical and slack among them.

The second attempt (``-j 6``) started at 22:56 with the DRC run still going
and took 136 minutes. It passed 29 checks, among them the record check,
which compared 18 figures with the record of section 3, and failed one::

    FAIL  routing      5 of 6 items passed, 7843 s
        fail top_layer: 46 nets above Metal5: bist_done on TopMetal2 at 3903.000 1888.000 um, ...
    PASS  lvs          25 of 25 items passed, 6720 s
    PASS  drc          3 of 3 items passed, 6820 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL narmada (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

Under the release bars an open item fails, so the routing check's ``tool:``
row fails here, as in release 1.0 (run r14). Nothing else failed.

5 DRC with the extra rules
==========================

``make drc-extra`` ran the drc check alone with the kit's extra rules on
the release GDS, with ``THREADS=3``. A first attempt at ``THREADS=4``,
started when the GDS was written, ran beside the own checks and the record
run, and memory ran out after 100 minutes. The kernel stopped it, since it
had been given the higher out-of-memory score, and the record run went on.
The second attempt started at 20:43. The deck's parts that had ended at the
commit of this record found no marker::

    extra1: Number of DRC errors for maximum rule set: 0  (1,584 s)
    extra2: Number of DRC errors for maximum rule set: 0  (3,529 s)
    extra3: Number of DRC errors for maximum rule set: 0  (2,752 s)
    extra4: Number of DRC errors for maximum rule set: 0  (6,837 s)
    extra5: Number of DRC errors for maximum rule set: 0  (2,148 s)

The density part (2,984 s) and the main deck's front, wells and back parts
(1,333, 1,444 and 1,761 s) ended too. Part extra0, 181 rules from the nwell
rules on, had run for three and a half hours without an end when this record
was written, so the run is not complete and gives no verdict yet. The kit's
extra rules have therefore not judged the whole release GDS. Every part
that ended found no marker. Run r17 ran the check again on this GDS with
the machine left to it, and it passed with no marker
(``runs/r17-release-drc.rst``).

6 Hand-off views
================

``make views views-check`` ran on this build. The GDS, LEF and timing model
checks passed, the models with their 16 port arcs within 0.05 ns of flat
timing at each corner. The netlist check failed at commit 349f59f::

    FAULT narmada_chip_slow.spef leaves 1180 drivers unannotated and 0 partially
    FAULT narmada_chip_fast.spef leaves 1180 drivers unannotated and 0 partially

The 1,180 drivers are the outputs of the spare cells, which are left open and
so have no wire for the extraction to write. The check now counts an
unannotated driver apart only when it is a spare cell's output with no other
pin on its net, and faults on any other (commit f4fa5f3). On the same views
it passed::

    narmada_chip_slow.spef: 0 drivers unannotated, 0 partially, 1180 open spare cell outputs apart

With one logic net cut out of the slow SPEF it failed, as it must::

    FAULT cut.spef leaves u_core.u_cfg_regs.harm\[23\]$_DFFE_PN1P_/Q unannotated

The README's whole-chip picture and the density picture
(``doc/img/chip.png``, ``density.png``) were drawn again from this build's
final layout with ``make doc-pictures``.

7 Before and after
==================

The table gives the figures of release 1.0 (run r13) against release 1.1.

================================  ===========================  ===========================
Figure                            Release 1.0 (r13)            Release 1.1 (r16)
================================  ===========================  ===========================
scan flops per group              2,471 to 7,607               4,243 to 4,316
flop toggles per group edge       14.8 to 44.6 %               24.4 to 25.7 %
spare cells                       none                         1,180 (0.94 %)
utilization, with / without       52.88 %                      53.13 % / 52.88 %
spare cells
global-route overflow             3 tracks on 3 edges          0 (tightest area 98 %)
setup / hold slack (sign-off)     +0.109 / +0.085 ns           +0.234 / +0.061 ns
shift setup / hold (own check)    +0.130 / +0.073 ns           +0.534 / +0.065 ns
skew, ``clk`` / worst group       0.198 / 0.310 ns             0.229 / 0.175 ns
insertion, worst                  2.623 ns                     2.557 ns
hold buffers                      0.79 %                       0.70 %
shift IR drop, VDD / VSS          2.90 / 2.38 mV               3.03 / 2.35 mV
workload IR drop, VDD / VSS       4.04 / 3.58 mV               4.01 / 3.52 mV
power, workload                   96.05 mW                     96.56 mW
cells after synthesis             98,270                       98,530
router DRC, antennas              0, 0                         0, 0
================================  ===========================  ===========================

The worst hold slack fell from +0.085 to +0.061 ns. It is now a scan link in
shift mode at the fast corner, from the FIFO's first synchronizer stage into
the next chain flop's scan input, and holds 61 ps beyond the 50 ps hold
uncertainty. The worst setup path of release 1.0, the test-mode reset into
the BIST controller (+0.109 ns), has +1.789 ns in capture now, so the worst
setup slack is the functional solver path at +0.234 ns.

8 Not run or open
=================

The routing check's top layer stays open as the ``tool:`` row of the pending
list, with the own check ``signal-layers`` standing in, and fails under the
release bars. The extra-rule DRC of section 5 has not ended: part extra0 of
the deck is still to give its verdict on the release GDS, and its run needs
a machine without another sign-off run beside it.
