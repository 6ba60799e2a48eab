.. ============================================================================
.. r13-signoff.rst : whole sign-off of the final layout from an emptied build
.. ============================================================================

============================================================
r13 Whole sign-off of the final layout from an emptied build
============================================================

1 Run
=====

``make signoff`` ran at commit f8f1c29 in a new build folder, on 12 threads
(``THREADS=12``, and ``-j 12 --record`` for the sign-off command). It rebuilt
synthesis, every layout stage, the ECO, fill, seal ring and GDS, ran the own
checks, and then the whole sign-off command. It took 178 minutes, of which
the sign-off command took 113. The layout inputs are those of commit b325784,
so this run repeats r12 from scratch: the ECO log, the clock report, the
utilization and the picture of the GDS corner are the same as in r12
(``r12-gds-corner.png`` is byte for byte the picture of this run).

2 Verdict
=========

The command ended as below::

    OPEN  routing      5 of 6 items passed, 2948 s
        fail top_layer: 46 nets above Metal5: bist_done on TopMetal2 at 3903.000 1888.000 um,
        bist_fail on TopMetal2 at 3903.000 1620.000 um, ... and 41 more [open: tool: ...]
    PASS  drc          3 of 3 items passed, 5147 s
    PASS  lvs          25 of 25 items passed, 6758 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN narmada (not signed off): 28 passed; open: routing; not applicable:
        frozen, rebuilt, levels, faults, record

Every other check passed: lock, design, size, bench, coverage, placement,
structure, grid, antenna, crossings, equiv, parasitics, electrical, slack,
corners, mutants, exceptions, constrained, clocks, sdc, power, gatesim,
macros, ir and rtl. The routing check's top layer is the ``tool:`` row of the
pending list. Each of the 46 places it names is a bond pad's centre on
TopMetal2 (for example 3,903, 1,888 um, the ``bist_done`` pad's bond pad on
the east edge). Every own check of ``make signoff`` passed.

3 Figures
=========

The figures below are the ones the command recorded in ``signoff.csv`` and
the ones its checks printed.

===============================  =========================================
Figure                           r13
===============================  =========================================
setup slack, worst               +0.109 ns
hold slack, worst                +0.085 ns
cells after synthesis            98,270 (93,409 without buffers and ties)
cell area                        2.035 mm2
wire length                      8.59 m
power, functional workload       96.05 mW
IR drop, functional, VDD / VSS   4.04 mV / 3.58 mV
solve length                     3,949 cycles
coverage, lines / branches       99.3 % / 98.4 %
mutants, all / control           26 of 30 / 18 of 20
DRC markers, main decks          0 (591 rules)
LVS                              clean
===============================  =========================================

The own checks gave the same figures as in r12: shift setup +0.130 ns and
hold +0.073 ns, capture setup +0.130 ns and hold +0.098 ns, skew 0.198 ns on
``clk`` and 0.310 ns on ``clk_grp3``, insertion 2.623 ns at most, 1,662 hold
buffers (0.79 % of cell area), utilization 52.88 %, shift IR drop 2.90 mV on
VDD and 2.38 mV on VSS at 78.2 mW. The netlist simulations have their own
record.

4 Survivors of the mutant draw
==============================

Six mutants survived, each of them also a survivor in r07, whose record
traces each to the pins: the ``u_amp`` clear-done flag (5), the shift-mode group enables
(14), the BIST read enable during writes (23), the ``bist_start``
synchronizer's second stage without reset (24), the last point at a stop mark
(92) and the resampler idle flag (93). Both draws meet their bars.

5 Not run or open
=================

The kit's extra DRC rules were left out (``extra_rules = false``); their last
complete run is r12's, on the layout before the test-mode reset ECO. Global
routing left 3 tracks of overflow against the adjusted capacity, at the west
side of the east flank channel (pending list). The base variant's GDS, which
sign-off does not judge, was also built; ``make signoff`` now builds only the
final layout's.
