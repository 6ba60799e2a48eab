.. ============================================================================
.. r20-release13.rst : release 1.3, layout closure and sign-off
.. ============================================================================

===================================================================
r20 to r25 Release 1.3: a new layout from the repaired RTL
===================================================================

1 Runs
======

Release 1.3 is laid out from the RTL, since its repairs add a register on a
clock net and move registers between reset nets, which the spare cells of
release 1.1 cannot serve. The RTL is that of release 1.2 with the tach mute
folded in from its ECO patch and four repairs, each with a bench case that
failed before it (section 2). Every run below built the committed files into
one build folder on 8 threads with ``make eco THREADS=8``. Run r25 was then
judged by every own check of ``make signoff`` and by a whole run of the
sign-off command with a new record::

    signoff run signoff/narmada.toml --record --out build/signoff/narmada -j 6

Runs r20 to r23 differ only in the ECO stage on the routed design. Run r24
adds the repair of review case R4-1 (section 2), which changes one register
block of ``order_synth``, and so places and routes anew. Run r25 differs
from r24 only in the metal fill of Metal4 and Metal5 (section 4).

====  =================================================  ==============  ==============
Run   ECO stage                                          Setup, flow     Setup, sign-off
====  =================================================  ==============  ==============
r20   as release 1.1                                     +0.013 ns       -0.165 ns
r21   the layout tool's repair with area priced at a     +0.013 ns       not run
      twentieth (a setting in ``tools/``)
r22   repeaters of drive 1 or 2 on late paths that       -0.093 ns at    not run
      drive over 400 um get the drive-8 cell; 4 sized    the final
r23   as r22, a net that repair left unrouted measured   +0.210 ns       +0.009 ns
      by the box of its pins; 8 sized
r24   as r23, on the netlist with the R4-1 repair; none  +0.524 ns       passed (run
      sized, since no weak repeater was on a late path                   stopped)
r25   as r24, Metal4 and Metal5 fill 0.45 um from wires  +0.524 ns       +0.413 ns
      and other fill
====  =================================================  ==============  ==============

The flow's setup figure is the ECO's own after its repairs (r20, r21, r23,
r24), or the final layout's read path (r22), on the flow's extraction
without the sign-off command's derates and RC corners. The sign-off figures
of r20 and r23 are from its timing checks alone
(``--only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``).

2 Repairs and their cases
=========================

Each case was written from the specification and run on the RTL without its
repair, where it failed as below, and on the repaired RTL, where it passes.
The review of release 1.3 (design review, section 5) found the fault of the
last row in the RTL of runs r20 to r23.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Case (bench run)
     - Repair
     - Before the repair
   * - ``core_reset_commit`` (``reset_domains``)
     - held commit flags on the port reset
     - ``word 21624 frame 2 status 0 (flags): got 0x0020, expected 0x0b20``
   * - ``core_reset_bist`` (``bist_mid_solve``)
     - memory BIST controller on the port reset
     - ``status 0 (flags): got 0x0020, expected 0x0024`` (``bist_done``
       cleared), then ``no drive word for 200,000 core cycles``
   * - ``core_reset_frame`` (``config_in_solve``)
     - sample set handed to the drive port on the port reset
     - ``word 25619 frame 426 speaker 8: got 0x0000, expected 0xfdf7``, then
       speakers 9 to 15
   * - ``tach_clear_mark`` (``extract_ahead``)
     - tach mute held at each mark
     - first wrong word 30525, 0x0065 for 0x0000 (run r18)
   * - ``core_reset_held`` (``random_b``)
     - a ``CTRL.rst_core`` request clears the held commit flags (review
       case R4-1)
     - ``word 17048 frame 1 status 0 (flags): got 0x0b20, expected 0x0020``
       (RTL of r20 to r23)

The workload now runs its measured solves with SAMPLES frames at the port's
full rate, one idle cycle apart, and its power markers bound one such solve
from its mark to its last amplitude write. A solve over 4,000 cycles is a
note of the bench and no longer fails the run, since the sign-off goal
judges it. The checker also holds status words 3 and 4 to the solve rules,
which catches mutant 99 of the control draw (section 5).

3 Setup closure
===============

Run r20 met every check of the flow, with 0 router markers, but the sign-off
command read setup at -0.165 ns on seven endpoints, all around ``u_ch0``::

    fail setup/func/slow_1p08V_125C: -0.16453 ns (at least 0), u_core.u_ch0.u_macro/A_DOUT[10]
         to u_core.u_ch0.read_q[10]$_DFF_P_/D; 7 of 36016 endpoints miss, by 0.5448 ns in all

The worst path runs from the macro's read pin through ``rebuffer19156``, a
``sg13g2_buf_1`` beside the pin, over 1,522 um of wire (0.19 pF) to the
capture register ``read_q[10]``, which the placer had taken towards the
solver lanes (1.07 ns of buffer and wire). The next ones leave ``read_q[54]``
and ``read_q[17]`` through other buffers of drive 1 on wires of 1.0 to 1.2
mm. The ECO's setup repair read the same path at +0.013 ns and stopped,
reporting that further steps gained less than their area; it never resized
the buffer. The macro output step did not fire, because the read pin's only
load, the buffer, stands beside it.

Run r21 priced area at a twentieth in the tool's repair, and the repair
ended exactly as before, so the setting was taken out again. Run r22 gave
the ECO a step of its own, with OpenROAD's commands: on every path within
the setup margin, a buffer or inverter of drive 1 or 2 that drives more than
400 um of routed wire becomes the drive-8 cell of its kind. It sized four
but skipped ``rebuffer19156``, because repair had resized the capture
register and so left that net without wires. Run r23 measures such a net by
the box of its pins, sized eight, and read +0.210 ns in the ECO, where the
sign-off command read +0.009 ns. A whole sign-off run of r23 was stopped
after its timing checks when the review found case R4-1, and the repaired
netlist of r24 placed differently. Its ECO read +0.524 ns with no weak
repeater on a late path, and the sign-off command's slack check passed.

4 Metal fill
============

The sign-off run of r24 failed its drc check on two density rules, in the
window at the centre of the core::

    fail rule/M4Fil.h: 1 of '5.18. M4Fil.h: Min. Metal4 and Metal4:filler coverage ratio for
         any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (2400.00, 1200.00) in narmada_chip
    fail rule/M5Fil.h: 1 of '5.18. M5Fil.h: ... [%]: 25.00' at (2400.00, 1200.00) in narmada_chip

The window from (2000, 800) to (2800, 1600) um held 14.3 % of Metal4 wires
and 10.4 % of fill (24.7 %), and 13.6 % and 10.3 % on Metal5 (23.9 %).
Between dense wires the fill kept 0.6 um from them, and on Metal5 1.0 um
from other fill, where the kit's rules ask 0.42 um. Run r25 keeps 0.45 um on
both layers. The density step of the make had printed both rules for r24
and passed, since its recipe ended on the grep of the violated rules. It now
fails on them. The run was stopped after the drc result, so its mutant,
gate-level, goal and record checks did not run on r24.
On r25 the density step of the make and the sign-off drc check passed. The
window that failed holds 14.3 % of Metal4 wires and 13.6 % of fill (27.9 %),
and 13.6 % and 14.7 % on Metal5 (28.3 %).

5 Own checks on the r25 layout
==============================

Every own check of ``make signoff`` passed on the r25 layout, and every
negative run failed as it must, with the figures below.

==============================  ==========================================
Check                           r25
==============================  ==========================================
scan flops per group            4,247 / 4,246 / 4,243 / 4,316
chains                          2,131 to 2,132 flops
skew, ``clk`` / worst group     0.243 / 0.226 ns (``clk_grp1``)
insertion, worst                2.539 ns
hold buffers                    0.88 % of cell area (1,975 cells)
shift setup / hold              +0.754 / +0.075 ns
capture setup / hold            +0.754 / +0.088 ns
links between groups, hold      +10.18 ns or more
utilization                     53.21 %
shift IR drop, VDD / VSS        2.93 / 2.44 mV (3.66 / 3.04 at 1.25x)
shift power                     79.6 mW
flop toggles per group edge     24.40 to 25.66 %
pin list                        46 signal and 20 supply pads in order
scan, BIST, reset simulations   pass; negative runs failed
timed simulations               shift, capture and BIST pass at both
                                corners with no timing check violated
==============================  ==========================================

Two of the timed simulations failed on earlier layouts of this release. On
r23 the timed capture runs strobed 48 bits of chain 5 as 1 where the
zero-delay reference has x, at both corners, in ``u_err``'s capture
registers and the extractor's averages behind them, while every bit known in
the reference matched. A probe counted the rises of ``u_err``'s internal
clock select in the kit's SRAM model: 5,421 in the timed slow run against
4,341 rises of each of ``A_CLK`` and ``A_BIST_CLK``, and 4,341 in the
zero-delay run. The timed model takes ``A_BIST_EN`` undelayed into that
select while the clocks pass its timing-check delays, and the shift toggled
the BIST enable 2,047 times next to clock edges, which gave the timed run
accesses that the reference does not have. On r24 the timed BIST run at the
slow corner passed its counts but saw one setup check at the first stage of
the ``bist_start`` synchronizer, short by 93 ps::

    62510964  bist_tb.dut.u_core.u_mbist.u_start_sync.stage1$_DFF_PN0_  $setup  limit 480  short_by 93

The bench's 100 ns start pulse begins at a falling clock edge and ends 11.5
core periods later next to a rising edge, and ``bist_start`` is
asynchronous. Both causes lie in the model and the bench, not in the
design's timing. Both runs pass on r25, but another layout can meet either
again.

6 Sign-off
==========

The whole run on r25 took about 110 minutes on 6 jobs and ended in SIGNOFF
OPEN::

    OPEN  routing      5 of 6 items passed, 2840 s
          fail top_layer: 46 nets above Metal5: bist_done on TopMetal2 ... [open: tool: ...]
    OPEN  goals        3 of 4 items passed, 0 s
          fail bench_solve_cycles: 4205 (at most 4000) [open: 4,205 cycles against 4,000 ...]
    figures: ... synth_cells=98620 ... cell_area_um2=2.0577e+06 ... power_mw=132.68
             setup_slack_ns=0.41307 hold_slack_ns=0.0779 ...
    SIGNOFF OPEN narmada (not signed off): 27 passed; open: routing, goals; not applicable:
             frozen, rebuilt, levels, faults, record

Its figures are the new record in ``runs/signoff.csv``. They compare with
release 1.1's (run r16) as below.

======================================  =================  =================
Figure                                  Release 1.1 (r16)  Release 1.3 (r25)
======================================  =================  =================
setup / hold slack (sign-off)           +0.234 / +0.061    +0.413 / +0.078
solve length, workload (cycles)         3,949              4,205
power in the workload window (mW)       96.56              132.68
IR drop, VDD / VSS, functional (mV)     4.01 / 3.52        5.32 / 4.68
cells after synthesis                   98,530             98,620
coverage, lines / branches (%)          99.9 / 99.8        99.88 / 99.83
mutants caught, all / control           27 / 18            27 / 18
======================================  =================  =================

The solve length and the power rose because the workload now runs its
measured solves at the port's full frame rate and the power window is one
solve, the workload's peak, where it was two whole revolutions. The cell
count rose by the mute's gates, the held-commit clear and the register that
holds the mute at the mark. Coverage, the gate-level runs from three random
starts and from all ones on both netlists, equivalence, the RTL check, drc
with 591 rules and lvs passed.

7 Open and not run
==================

* The solve length at the port's full frame rate, 4,205 cycles against
  4,000, is the goal that fails. The single-port ``u_amp`` leaves the update
  28 of each frame's 156 cycles (specification, section 6.5). It is listed
  in ``signoff/pending``.
* The routing check's top layer stays a ``tool:`` row, with the same 46
  bond-pad nets as in every earlier release.
* The timed capture and BIST runs pass on r25, but failed on r23 and r24
  for causes in the kit's SRAM model and the BIST bench's start pulse
  (section 5), which another layout can meet again.
* The drc check with the kit's extra rules was not run on the release 1.3
  GDS, because it takes about four hours with the machine to itself.
* ``make signoff`` did not run as one command. The layout, every own check and
  the sign-off command ran one by one on one build of commit 9e17eb4.
* Review case R4-4, a ``rst_n`` during a BIST run, is listed without a fix
  (design review, section 5).
* The bench's runs take 44 to 50 s together, over the 40 s that the sign-off
  command's notes advise for the gate-level and mutant runs.
