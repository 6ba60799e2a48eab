=========================
Narmada-ANC design review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each working concrete cases through it. A second
set of cases was later found by reading the plan, a third in the release 1.0
layout, a fourth in the review of ECO 1 before the specification was edited,
a fifth in the review of the reset repairs of release 1.3, and a sixth in the
review of the pad ring of release 1.4. Every case that held is listed below with its fix and the test or
run that covers it. Severity is critical (the chip cannot work), major (a
function or target fails) or minor.

1 First review
==============

The table gives each case of the first review.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Two rows of macros left about 250 vertical tracks in three gaps for
       about 300 nets crossing north-south, since the macros block Metal1 to
       Metal4 and Metal5 runs east-west.
     - critical
     - Macros stand in rotated columns on the flanks, crossed on Metal5; one
       short row on the north edge; the centre is open down to the south band.
     - Global route of the first placement with zero overflow, congestion map
       and layout picture in runs/; floorplan check script (orientation, pin
       sides).
   * - DR-2
     - 6,144 working-vector flops, two wide read ports and a hold multiplexer
       per bit made the solver about 0.9 mm2 and the core too small for 53%.
     - major
     - One writer lane per element and a clock gate per word, so no hold
       multiplexer; bottom-up area estimate; core height set from the
       measured area at RTL freeze.
     - First synthesis record: cells and area by unit against the estimate;
       placement density map.
   * - DR-3
     - ``u_err`` has one bank; the extractor's write-back of revolution n could
       overtake the gradient's reads, mixing two averages in one solve.
     - major
     - The extractor writes order k only after the gradient has read order k.
     - Assertion in ``order_extract``; bench run ``extract_ahead`` with the
       gradient stalled by configuration writes, against the model.
   * - DR-4
     - The solve budget counted the 256 ``u_amp`` accesses as 64 and left out
       stalls; the real margin was small.
     - major
     - Updates are issued as each element becomes final, overlapping the back
       substitution; the budget is recomputed in the specification, section
       6.5.
     - Bench run ``workload``, ``FIGURE solve_cycles``, held to 4,000 by the
       limits.
   * - DR-5
     - The sample port has no ready pin; a configuration write held off by the
       solver would lose port words, and one that wins could change a factor
       between the two substitution passes.
     - major
     - The write goes first and the solver stalls a cycle; words are gathered
       into 64-bit writes; a rewritten order is not updated that revolution.
     - Bench run ``config_in_solve``.
   * - DR-6
     - An asynchronous ``bist_start`` in mid-operation corrupted function and
       left test patterns in the memories.
     - major
     - BIST waits until every unit is idle, keeps ``A_MEN`` low around each
       ``A_BIST_EN`` change, sends no drive samples, and unloads every order
       afterwards.
     - Bench run ``bist_mid_solve``; memory BIST simulation of the final
       netlist, zero-delay (runs r13, r15) and with the release 1.0 layout's
       delays at both corners (run r15, timed simulations).
   * - DR-7
     - A reset released in mid-burst turned payload words into headers.
     - major
     - After its reset the sample port waits for an idle cycle; unknown headers
       are dropped and counted.
     - Bench runs ``reset_domains`` and ``reset_pin``.
   * - DR-8
     - One lane misses the solve limit, and three lanes fed by one ``u_tm`` word
       a cycle are no faster.
     - minor
     - The limit is judged at two lanes; three lanes read two ``u_tm`` macros a
       cycle.
     - Synthesis record of cells at 1, 2 and 3 lanes, with solve cycles.

2 Second review
===============

The cases below were found by reading the plan; none was run at the time.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - One bank bit for all orders brought back amplitudes two solves old for
       an order that a solve skipped, or a mixture after a rewrite in the back
       substitution.
     - major
     - One bank bit per order, toggled at the swap only for orders that the
       solve covered and that were not rewritten since the mark.
     - Bench run ``bank_per_order``.
   * - R2-2
     - A solve between a matrix packet and its factor packet used the new
       matrix with the old factor.
     - major
     - COMMIT packets; any matrix or factor write stops the order's updates
       until its commit, while it keeps playing.
     - Bench run ``config_in_solve``.
   * - R2-3
     - A change of ``scan_en`` shortly after a capture let groups 1 to 3 shift
       before group 0, losing the captured bit on a link from group 3 to 0.
     - major
     - ``scan_en`` is registered in ``test_clock``, changes only after group 3's
       pulse, and no group pulses in the 40 ns cycle after a change.
     - Scan shift simulation through every chain of the final netlist
       (runs r13, r15), and with the release 1.0 layout's delays at both
       corners, capture included (run r15, timed simulations).
   * - R2-4
     - BIST left its last pattern in ``u_err`` and ``u_amp``, which a reloaded
       order then played without a reset.
     - major
     - The clear of both memories runs after every BIST run, and no commit
       takes effect before it ends.
     - Bench run ``bist_mid_solve``.
   * - R2-5
     - The scan pins had no stated reference edge although the chains shift at
       four different times.
     - major
     - In test modes ``drv_clk`` rises with group 0; each scan pin is driven
       and strobed 20 ns after its own group's edge (specification, section
       9.4), in the constraints and the scan simulation alike.
     - Shift-mode constraints; scan shift simulation of the final netlist,
       zero-delay (runs r13, r15) and timed at both corners on the release
       1.0 layout (run r15, timed simulations), with the pins driven and
       strobed at the tester's times.
   * - R2-6
     - The forwarded ``drv_clk`` was the gated core clock, high for 4.35 ns of
       each 34.78 ns. Into the board's 2 pF load at the slow corner that high
       phase depends on the pad's slew, and the board receiver expects a
       symmetric ``clk`` / 4.
     - major
     - ``drv_clk`` is made by a register on ``clk`` in ``test_clock``, high for
       two core cycles and low for two; its rising edge stays on the edge that
       ``drv_clk_div`` passes (group 0's edge in test modes).
     - Bench drive-clock duty and phase check; sign-off slack on the drive
       port.

3 Review of the release 1.0 layout
==================================

The cases below were found in the release 1.0 layout and its records. Each
led to a change after RTL freeze, which the README's freeze section lists.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - The stagger groups were not balanced. Group 3 held 7,607 of the 17,051
       scan flops (44.6 %) and group 0 2,471 (14.5 %), so the stagger spread
       the shift current over four edges far less than four groups promise,
       and every chain began with a long segment of group 3.
     - major
     - The order synthesizer moves to group 1, solver lane 0 to group 2, and
       the working vectors are split by word over all four groups, so that
       each group holds 4,243 to 4,316 flops (specification, section 9.3).
     - Floorplan check (every group within 5 % of a quarter, seen to fail on
       the release 1.0 table); shift toggles per group edge from the scan
       simulation; clock report, test-mode timing and shift IR drop of the
       new layout (run r15).
   * - R3-2
     - The extra DRC rules last ran complete on the layout before the
       test-mode reset ECO, so the released GDS had the main decks' verdict
       alone.
     - major
     - The drc check runs alone with the extra rules on the release GDS
       (``make drc-extra``).
     - ``make drc-extra`` on the release 1.1 GDS (run r17): the drc check
       passed, all 863 rules of the kit's deck with no marker, in
       18,757 s. A first attempt in r16 did not end within its session.
       ``make drc-extra-eco1`` on the release 1.2 GDS (run r19): passed,
       no marker, in 14,786 s.
   * - R3-3
     - The chain, BIST and reset simulations of the final netlist were
       zero-delay, while the stagger offsets are the chip's main test hazard.
     - major
     - SDF of the final layout at the slow and fast corners, annotated into
       timed shift, capture and memory BIST runs with the cells' timing
       checks on.
     - Timed netlist simulations (``make netsim-timed``), passing on the
       release 1.0 layout (run r15, timed simulations); ``make signoff``
       runs them.

4 Review of ECO 1
=================

ECO 1 makes release 1.2 from the release 1.1 layout in the metal layers
alone. It adds the tach mute (specification, section 11.2). An independent
review read its plan and RTL patch against the requirements and release 1.1
as documented, its RTL and its final database, before the specification was
edited. The cycle figures in the specification's mute rules are the
review's, from that reading and a short simulation of the tracker,
resampler and angle buffers. Items E1-1, E1-2 and E1-4 held as planned, and
their rows give the case that each guards against.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1-1
     - A revolution measured under the mute and averaged into ``u_err``
       after the clear would bias the next solve. The review worked the
       alarm's own mark, an extraction running at the mark, a pending
       request and a revolution that starts under the mute and ends after
       the clear.
     - major
     - The alarm sets both lost flags of the angle buffers while it is
       present, as a BIST hold does, so each of these revolutions is dropped
       at its extraction request (specification, section 5). E1-7 gives the
       case of a muted mark frame.
     - Bench case ``tach_mute`` (a mute over three locked revolutions with
       ``AVG`` at 2, a clear, and the amplitudes against the model).
   * - E1-2
     - With ``tach`` high as a reset ends, or a tach edge before the first
       frame commit, the first counted revolution is short and raises the
       ``tach`` alarm, so the drive stays at zero after start-up until a
       clear. A clear in the same ``CTRL`` word as ``rst_core`` acts before
       the core leaves reset.
     - major
     - No change. Every start-up alarm comes before lock is first reported,
       so the host clears the alarms once lock is reported after each reset,
       ``CTRL.rst_core`` included (specification, section 11.3).
     - Bench case ``tach_restart`` (both triggers, the host's clear, and
       ``CTRL.rst_core`` during the mute).
   * - E1-3
     - A ``CTRL.clear`` sent directly after the SAMPLES packet of the frame
       that raised a ``tach`` alarm removes the alarm before any status
       packet shows it. The tracker locks again two revolutions later and
       the drive plays, as in release 1.1.
     - major
     - No change, because the requirement has ``CTRL.clear`` clear every
       alarm. The review's proposal, to let a clear remove the ``tach``
       alarm only while the tracker is locked, was not taken. The
       specification gives the window and the host rule: a fall of lock
       with no ``tach`` alarm reported is handled as a ``tach`` alarm
       (section 11.3).
     - Bench case ``tach_clear`` (clears from 2 to 202 cycles after an
       alarm, and one just ahead of a mark frame).
   * - E1-4
     - The specification and the interface description stated the release
       1.1 rules in every section that the mute touches, and did not say
       that the mute survives ``CTRL.rst_core``.
     - minor
     - The review came before the specification was edited. Both documents
       now state the rules of the mute.
     - This table.
   * - E1-5
     - The plan put the solve-start multiplexer in spare group 56, about
       320 um from the AND gate that forms the start condition, which added
       about 650 um of wire and a multiplexer to a path with 2.14 ns of
       slack. Timing still closed, but the plan's timing statement was
       wrong.
     - minor
     - The ECO script uses the multiplexer of spare group 57, beside that
       gate.
     - Run r18 (ECO 1 layout and sign-off), electrical and timing checks.
   * - E1-6
     - The ``tach`` alarm bit (``alarms[3]`` in ``cfg_regs``) has four
       loads, and the plan added five. A fanout of 9
       fails the limit of 8 that the constraints of every mode set, so the
       sign-off electrical check would fail.
     - major
     - The ECO script drives the three lost-flag pins in spare group 54
       through that group's buffer, so the alarm bit drives 7 pins.
     - Run r18 (ECO 1 layout and sign-off), electrical and timing checks.
   * - E1-7
     - A clear that reaches the alarm register after a muted mark frame's
       commit, but before point 0 of the new revolution is written, lets
       that revolution be extracted, although the plan dropped every
       revolution that saw the alarm.
     - minor
     - A register holds the mute at the mark until point 0 is written
       (specification, section 5). It needs a clock net, so it came with
       the new layout of release 1.3.
     - Bench case ``tach_clear_mark`` (a clear one idle port cycle behind a
       muted mark frame), which passes from release 1.3.
   * - E1-8
     - The plan's argument that taking the alarm at the frame commit gives
       the same samples as taking it with the lock state overstated the
       time from a frame to the earliest clear.
     - minor
     - The figure is corrected, and the two facts the argument rests on
       (the parser is never stalled, and the sample port runs at 25 MHz at
       most) are stated (specification, sections 3.1 and 7.1).
     - Specification wording; no bench case.

The review also found sound that a running solve runs on, that BIST and the
soft resets during the mute change nothing else, and that the status packet
and the status pins are unchanged. Bench cases ``tach_mute`` and
``tach_restart`` cover the mute with a relock, a BIST run and a core
reset.

5 Review of release 1.3
=======================

Release 1.3 moves the held commit flags, the sample set handed to the drive
port and the memory BIST controller from the core pipeline reset to the port
reset, and holds the tach mute at each mark. One reviewer worked cases
through the change, its documents and the RTL, with short simulations. The
table gives each case that held.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - A COMMIT taken during the memory clear after one ``CTRL.rst_core``
       survived a second ``CTRL.rst_core`` sent while that clear still ran,
       since the held flags took the port reset alone. The same packets with
       the COMMIT after the clear left both masks 0, so the outcome followed
       cycle timing rather than packet order.
     - major
     - A ``CTRL.rst_core`` request clears the held flags, as the reset
       clears ``active`` and ``ready``. A COMMIT taken after the request is
       still held through the reset.
     - Bench case ``core_reset_held``, both orders.
   * - R4-2
     - The documents said that a ``CTRL.rst_core`` during a BIST run does
       not stop the run, but the parser drops every configuration packet
       while the BIST runs, so the write is lost.
     - minor
     - The specification (section 8) and the integration notes say that
       the write is dropped and must be sent again after ``bist_done``.
     - Document wording; no bench case.
   * - R4-3
     - A ``bist_start`` edge a few cycles after a drive frame began let
       that frame go out whole with ``bist_active`` high, while the
       specification said that no frame is sent during a run. Release 1.2
       did the same.
     - minor
     - The specification (section 7.2) states the design's rule: no frame
       starts during a run, and one already begun is sent whole.
     - Document wording; the reference model refuses this timing, so no
       bench case.
   * - R4-4
     - A ``rst_n`` that falls during a BIST run drops ``A_BIST_EN`` at once,
       while the memory clear's reset state raises ``A_MEN`` of ``u_err``
       and ``u_amp`` in the same cycle, against the macro's rule of one
       cycle with ``A_MEN`` low around each change of ``A_BIST_EN``.
       Releases up to 1.2 did the same.
     - minor
     - None in release 1.3. The chip reset abandons the run, and the memory
       clear after ``rst_n`` writes every word of both macros again.
     - Listed; no bench case.

The review found sound a ``bist_start`` edge during a core reset in every
state of the controller, the sample set kept for a frame in flight with the
drive port's toggle kept in step, the mute held at each mark across core
resets, BIST holds and lost lock, and both resets in the test modes, where
they follow ``rst_n``.

6 Review of release 1.4
=======================

Release 1.4 parts the kit's IOVDD pads from the IOVSS pads east of them by a
1 um I/O filler, which widens the die to 4,002 um, and sets the TopMetal2
supply rings 5 um apart and 5 um from the core. One reviewer worked cases
through the layout, the kit's I/O cells and the documents. The table gives
each case that held.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5-1
     - The kit's IOVDD pad holds contacts 0.085 um from its east edge, and
       the input, IOVSS and core supply pads hold contacts 0.09 um or less
       inside their west edges at the same heights, so any of them abutted
       east of an IOVDD pad leaves 0.175 um or less where Cnt.b asks
       0.18 um. The floorplan split only an IOVDD pad followed by an IOVSS
       pad, and its check allowed an IOVDD pad abutted on an input pad.
       The pin order of release 1.4 has no such pair.
     - minor
     - The floorplan parts an IOVDD pad from any pad east of it but the
       output pad, the only one whose contacts clear it, and the floorplan
       check asks 81 um for every such pair.
     - ``ci-floorplan``; ``pad-ring-drc``, and ``pad-ring-drc-negative``,
       which abuts an IOVSS pad on its IOVDD pad and sees Cnt.b.
   * - R5-2
     - The run record said that the outer ring edge moved 3 um out. It
       moved 2.5 um (4.5 + 20 + 3 + 20 = 47.5 um from the core before,
       5 + 20 + 5 + 20 = 50 um now).
     - minor
     - The record gives 2.5 um.
     - Document wording.
   * - R5-3
     - The README gave the release 1.3 die, 4,000.00 x 2,977.28 um and
       11.9091 mm2, in its targets table and as the LEF outline, against
       the 4,002 um of the layout.
     - minor
     - The README gives the release 1.4 figures from run r26.
     - ``views-check`` prints the LEF outline.

The review found sound the south pad order and every bond pad centre
against the pin list, the die derivation and the 11.9151 mm2 against the
outline goal, the seal ring and corners on the wider die, every one of the
252 abutting cell pairs of the ring (no contact, diffusion, poly, metal or
well space below the kit's rules), the filler's rails across each gap, the
rings' joins to every strap, rail and supply pad, and TM2.bR on the whole
GDS.
