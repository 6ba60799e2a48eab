.. ============================================================================
.. r01-first-synthesis.rst : first full-chip synthesis and the lane count
.. ============================================================================

=================================================
r01 First full-chip synthesis and the lane count
=================================================

1 Run
=====

The whole chip was synthesized at the slow corner (1.08 V, 125 C) with the
project's synthesis script, at 8.695 ns, once for each legal value of
``SOLVER_LANES``. The counts below exclude the 12 macros and 66 pads.

========  ========  =========  ==========  ======================  =============
Lanes     Cells     Registers  Cell area   Worst slack (estimate)  Solve cycles
========  ========  =========  ==========  ======================  =============
1         87,619    16,425     1.49 mm2    -1.21 ns                6,306
2         98,576    17,089     1.61 mm2    -1.24 ns                3,362
3         115,083   19,239     1.85 mm2    -1.31 ns                2,850
========  ========  =========  ==========  ======================  =============

The slack is the synthesis tool's estimate with ideal clocks and wires by
fan-out, before any repair. The solve cycles are from the solver's unit
bench with all eight orders covered and no stalls.

2 Area against the plan
=======================

The plan estimated 1.27 mm2 and about 38,000 cells, including 20 % for the
clock tree and repair. The units were also synthesized alone, which gives the
split below (two lanes, before layout).

=====================================  ===========  ===========
Part                                   Plan         Measured
=====================================  ===========  ===========
solver (working vectors, read ports,   0.76 mm2     0.89 mm2
lanes, sequencer, update)                           49,073 cells
resampler                              --           0.17 mm2
order_extract                          --           0.19 mm2
order_synth                            --           0.14 mm2
ports, parser, registers, BIST,        --           about 0.07 mm2
test clocks, macro wrappers
other units together                   0.30 mm2     0.57 mm2
=====================================  ===========  ===========

The working vectors match the plan (0.31 mm2 for 6,144 flops and 128 clock
gates). The lanes and the update path are larger than estimated, because every
24 x 16 multiplier is split into two stages to close the 8-cycle substitution
loop. The resampler's 1,536 sample flops and the extractor's eight multipliers
with their 39-bit accumulators were not in the plan's figure at all.

3 Decision
==========

The count nearest the planned 32,000 cells is at one lane, but one lane
takes 6,306 cycles a solve against the limit of 4,000, so the design stays
at the planned two lanes. No lane count brings the chip near 32,000 cells;
the excess is spread over all units. The sign-off size bar is 1.5 times the
64,000-cell ceiling of the limits, buffers and ties aside, and the two-lane
chip stays under it. The core outline is set from the measured area (r06).
