.. ============================================================================
.. r15-mutant-tests.rst : tests for the mutant survivors 14, 92 and 93
.. ============================================================================

=========================================
r15 Tests for mutant survivors 14, 92, 93
=========================================

1 Runs
======

The sign-off command's bench and mutant checks were run on the RTL before and
after the bench change (``--only bench,mutants``, four jobs), and the lock,
design and bench checks once more after it (``--only lock,design,bench``).
The mutant check draws the same 30 mutants over all modules and 20 in control
logic as in r13. Before the change it left the six survivors of r07 and r13.
The mutated design is built into one bench binary, which selects a mutant by
its number, so single mutants were also run on their own from a copy of that
build with the new testbench and cases. The test-mode section was also run
alone on the r13 final netlist and in the four-state simulator on the RTL.

The table below gives the survivors and what became of each.

=======  ==============================================  ======================================
Mutant   Change named by the check                       Outcome
=======  ==============================================  ======================================
5        ``clear_addr == 8'd255`` stuck at 1 in the      kept, reason of r07
         ``u_amp`` clear-done logic
14       ``phase_next[1]`` stuck at 0 in                 caught by ``reset_pin``
         ``4'b0001 << phase_next`` (shift-mode group
         enables of ``test_clock``)
23       ``~bist_wen`` stuck at 1 in the ``u_tm3``       kept, reason of r07
         read data
24       ``bist_start`` synchronizer stage 2 not reset   kept, reason of r07
92       ``mark_frame`` stuck at 0 as the condition      not visible at any pin, section 4
         that sets ``last_point`` in ``angle_track``
93       ``resamp_idle`` stuck at 1 in ``angle_buf``     not visible at any pin, section 5
=======  ==============================================  ======================================

2 Mutant figures
================

The figures of the mutant check before and after the change are given below.

======================  ========  ========  ======
Draw                    Before    After     Bar
======================  ========  ========  ======
all modules             26 of 30  27 of 30  26
control logic           18 of 20  18 of 20  14
======================  ========  ========  ======

The check's own lines, before::

    PASS  mutants      2 of 2 items passed, 627 s
        note: survivor 14 (all): rtl/test_clock.sv:73: u_core.u_test_clock.phase_next[1] stuck at 0
        in '4'b0001 << phase_next', in the logic of u_core.u_test_clock.grp_en_next
        note: survivor 92 (control): rtl/angle_track.sv:168: u_core.u_angle_track.mark_frame stuck
        at 0 as the condition of 'if (mark_frame) begin', in the logic of u_core.u_angle_track.last_point
        note: survivor 93 (control): rtl/angle_buf.sv:134: u_core.u_angle_buf.resamp_idle stuck at 1

and after::

    PASS  mutants      2 of 2 items passed, 648 s
        note: survivor 92 (control): rtl/angle_track.sv:168: u_core.u_angle_track.mark_frame stuck
        at 0 as the condition of 'if (mark_frame) begin', in the logic of u_core.u_angle_track.last_point
        note: survivor 93 (control): rtl/angle_buf.sv:134: u_core.u_angle_buf.resamp_idle stuck at 1
    14,all,caught,test=reset_pin,"rtl/test_clock.sv:73: u_core.u_test_clock.phase_next[1] stuck at 0 ..."

Survivors 5, 23 and 24 are listed after as before. The lock, design and
bench checks pass after the change::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 36 s
        note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow

The coverage check, run on its own after the change, passes as well
(``PASS  coverage     12 of 12 items passed``).

3 Shift-mode group enables (14)
===============================

With bit 1 of the next phase stuck at 0, the shift enables select groups 0
and 1 alone. In shift, group 0 pulses at 0 and 20 ns of each round, group 1
at 10 and 30 ns, and groups 2 and 3 never. Capture is not changed. The bench
held ``test_mode`` and ``scan_en`` low in every run, so no run saw it.

The testbench now enters the test modes as a tester does (*Narmada-ANC
integration notes*, sections 4 and 6): ``rst_n`` low with the clocks
running, both clocks stopped, ``test_mode`` raised with the core clock at
10 ns, ``rst_n`` released and the clock started again. Words and ``scan_en``
are driven 10 ns after each rising edge of ``drv_clk``, and
``smp_data[15:8]`` are held at 0x10, so that every word of a SAMPLES frame
has the sample type. The checker follows each 40 ns round from ``scan_en``,
taken at group 2's edge. It requires every change of the drive port at the
edge of group 3 (30 ns into a shift round, at the ``drv_clk`` rise in a
capture round) and none in the round without pulses that follows a change.
In capture, words are compared and framed on ``drv_valid`` and
``drv_data[15:8]``, since ``drv_data[7:0]`` carry the scan outputs.

The first version also compared the drive words in shift, and sent frames in
shift and in capture after it. The RTL passed, but a directed simulation of
the r13 final netlist with the same section failed as soon as shift began::

    ERROR at 13288 ns: frame 0:  sample frame cut after 5 of 16 words
    ERROR at 13808 ns: status header 0x2300 without a sample frame before it

In shift the layout netlist moves every register along its scan chain, while
the RTL, which has no chains, runs on. What the drive port shows in shift is
therefore not defined at the pins, and the sign-off gate simulation of the
final netlist would have failed. In the version committed, no word is
compared or counted from the first shift round to the next reset, and the
model refuses a frame after a move of ``scan_en``. The stimulus raises
``scan_en`` 156 rounds after the last word of a capture frame, while its
drive frame is sent (it starts about 146 rounds after the word and lasts 27).
The drive domain's registers then hold a mid-frame state, which they leave
on the first pulses of group 3 in either view, so the checker requires that
the drive port moves at least once in the shift rounds.

The bench allows twelve runs, and all twelve are in use, so the test modes
are a section at the end of ``reset_pin``. It adds 850 rounds (34 us). The
good design passes in both simulators, and the section alone passes on the
r13 final netlist from three starts (two random, all ones)::

    RTL:     test modes: 850 rounds, 638 of them in shift, 4 drive port moves in shift
             run reset_pin: 19486 drive words of 19486 expected, 749 frames, 1255161 ns simulated, 0 errors
    netlist: test modes: 850 rounds, 638 of them in shift, 17 drive port moves in shift
             run test_modes2: 12 drive words of 12 expected, 0 frames, 39008 ns simulated, 0 errors

With mutant 14 the drive frame stops in the middle when shift begins, and
the run fails::

    test modes: 850 rounds, 638 of them in shift, 0 drive port moves in shift
    ERROR at 1255161 ns: drive port still through 638 shift rounds
    BENCH FAIL

Only group 3 is seen in shift, and only while the registers it clocks have a
new state to take. Groups 0 to 2 in shift are left to the scan simulation of
the netlist (section 7).

4 Last point at a stop mark (92)
================================

The mutant takes the stop branch for ``last_point`` at a mark frame, so
``last_point`` is cleared when a mark comes exactly at the 1024th frame after
the previous one (``reach_stop``). Every other register takes the mark
branch as before. No legal pin activity shows this, for the reasons below.

* ``last_point`` is read only by ``order_synth``, which copies it to
  ``pass_point`` in the cycle in which ``frame_done`` is high, that is, while
  the tracker's state is DONE.
* ``last_point`` is nonzero only while ``placing`` is set. It is written with
  a point index only in state OLD, which is entered only with ``placing``
  set, and it is cleared in each branch that clears ``placing`` (the end of
  a revolution's points, the stop, reset). Without ``placing`` the mutant
  clears a register that is already zero.
* With ``placing`` set, the mark frame moves the state to OLD. In OLD the
  tracker writes ``last_point`` before it leaves for DONE: each point it
  emits writes the index, and since the mark branch has set ``ended_mark``,
  the step that ends the points writes zero. While no point can be emitted,
  the state stays OLD. The differing value is therefore overwritten before
  ``frame_done`` next rises.
* A commit always finds the state IDLE, so no commit can meet OLD or DONE in
  the same cycle. A frame is at least 34 FIFO entries (header, 32 samples,
  end mark), which the parser reads at one entry a cycle at most, while a
  frame's placement emits at most three points and ends within a few
  cycles, because the resampler's queue of four points always has room (the
  coverage exclusion of ``slot_free`` gives the reason). The assertion
  ``a_placement_done`` checks this in every run. In the test modes each
  group pulses once a round, which keeps the same order.

The case that reaches the changed branch (a mark at the 1024th frame while
points are placed) is in no bench run, so the argument rests on the RTL's
structure and not on a simulation.

5 Resampler idle flag (93)
==========================

``resamp_idle`` is ``bist_hold`` registered once, and it is read only in
``units_idle``, the AND of the five idle flags that the BIST controller
waits for. The parser's flag is ``bist_q && !cfg_wr``, where ``bist_q`` is
``bist_active`` registered once, and ``bist_active`` and ``bist_hold`` are
the same register (``active_q``). Both flags are therefore copies of the same
bit taken at the same edge, and whenever the parser's flag is high,
``resamp_idle`` is high as well, so forcing it to 1 leaves ``units_idle``
unchanged. They differ only during a core reset, which clears
``resamp_idle`` but not the parser. The BIST controller is on the same core
reset, so it stays idle with ``idle_q`` cleared and does not read
``units_idle``, and ``bist_q`` has followed ``active_q`` to 0 long before
the reset of at least 32 cycles ends. In shift each flag copies ``active_q``
once a round, and the BIST controller reads both after the same update of
``active_q`` whatever the groups of the parser and the resampler. No legal
pin activity shows the mutant.

6 Checks of the new checks
==========================

Each new check was run once on an input that it must reject. The table
gives the break and the result.

=============================================  ============================================
Break                                          Result
=============================================  ============================================
group 3 edge in shift expected at 20 ns        "drive port changed at 1229871.100 ns, not
instead of 30 ns (checker copy)                at the group 3 edge 20.000 ns after drv_clk
                                               rose at 1229841.100 ns", BENCH FAIL
every round after the change taken as a        "drive port changed at 1229871.100 ns in a
round without pulses (checker copy)            round without group pulses", BENCH FAIL
port word with ``smp_data[15:8]`` moved to     "port word 0x11dd moves smp_data[15:8] from
0x11 in the test modes (stimulus copy)         0x10 in a test mode", BENCH FAIL, and the
                                               model refuses the same stimulus
SAMPLES frame after the move to shift          "frame after shift, which scan chains would
(generator)                                    have moved" from the model
drive port still in shift (mutant 14)          "drive port still through 638 shift
                                               rounds", BENCH FAIL
=============================================  ============================================

7 Not run or open
=================

* The all-modules draw keeps survivors 5, 23 and 24 with their reasons from
  r07.
* Mutants 92 and 93 stay survivors of the check, each with the argument
  above. The check's proof did not settle either within its time.
* In shift the bench sees group 3 alone, and only while the drive domain has
  a new state to take. A fault of groups 0 to 2 in shift is not shown by the
  RTL bench. It is left to the scan simulation of the netlist, which checks
  every flop at its own group's edge.
* The sign-off gate simulation was not run, as the branch has no netlist of
  its own. On the r13 final netlist the test-mode section alone passed from
  three starts, and the whole ``reset_pin`` run from one random start
  (``run reset_pin: 19486 drive words of 19486 expected, 749 frames``, 0
  errors, 17 drive port moves in shift). The synthesis netlist was not
  simulated.
* After ``rst_n`` is released in a test mode, the first core clock edge
  pulses every group once, because the group enables leave reset open. This
  comes before the first rise of ``drv_clk`` and is not judged by the bench.
* The bench runs took 49 to 57 s together before and after the change, over
  the 40 s that the sign-off command asks for. The new section adds 34 us of
  simulated time to ``reset_pin``.
