.. ============================================================================
.. r11-closure-probes.rst : extraction gap and global-route overflow probes
.. ============================================================================

===================================================
r11 Extraction gap and global-route overflow probes
===================================================

1 Runs
======

These runs start from the r10 netlist with the frozen outline of the
specification's die and core section, which places exactly the r10 boxes, so
the floorplan, placement and global route reproduce r10 to the cell. Each
probe changed one setting and ran to global route at 6 threads. Timing was
compared in STA on sign-off's database of r10 (the rerun of the timing
checks after the shift fix).

2 Setup: the flow against sign-off
==================================

Sign-off gave +0.023 ns setup in functional mode at the slow corner where the
flow's final report gave +0.10 ns. The worst path (``lane_s2[20]`` to
``g_lane[1].u_lane.ir_high[30]``, 43 stages) was timed twice with the same
SDC and libraries, once with sign-off's SPEF and once with the flow's.

==========================  ================  ================
Figure                      sign-off's SPEF   flow's SPEF
==========================  ================  ================
worst setup slack           +0.023 ns         +0.100 ns
this path                   +0.023 ns         +0.117 ns
data arrival of the path    10.602 ns         10.522 ns
==========================  ================  ================

Both extractions use the same rules file and via resistances, yet sign-off's
reads every stage 0.004 to 0.010 ns slower, 0.08 ns over the path, about 1 %
of its logic delay. Clock latency and reconvergence pessimism agree to the
picosecond.

The ECO stage was then run on the reproduced r10 layout, which showed a second
loss of the same size: the ECO judges setup before metal fill, and the fill's
coupling takes another 0.08 ns from the worst path.

=====================================  ==============  ==============
Worst setup, func, slow (flow)         ECO margin 0    ECO margin 0.3
=====================================  ==============  ==============
extracted, before the ECO              +0.179 ns       +0.179 ns
after the ECO's reroute                +0.18 ns        +0.30 ns
after metal fill (final report)        +0.10 ns        +0.21 ns
=====================================  ==============  ==============

The ECO therefore repairs setup to 0.3 ns, which leaves about 0.13 ns at
sign-off on the r10 netlist. It took 8 cells more than the hold repair
alone. Setup is also judged again after hold repair, which took nothing here
(+0.302 ns before and after).

Hold in the test modes is not seen by the flow, whose constraints are the
functional ones with the scan enable held low. Repairing hold with the scan
enable free found nothing below 0.111 ns, so the scan paths are safe on the
functional clocks, and what the test modes add is the skew between the sample
and drive domains' own trees and the group branches that the clock
multiplexers take in test mode.

3 Global-route overflow
=======================

r10 left 1 track of overflow after the congestion iterations. The r10 record
put it on Metal5 over the inner east column, from the turned macros' supply
via stacks. That was checked first and does not hold: since the turned
macros' stacks were cut to one row of cuts, 1,604 of the 1,868 Metal5 tracks
over ``u_tm2`` run free across the whole macro (86 %). The congestion report
of the reproduced r10 puts the overflow elsewhere, one track each on three
gcell edges:

============================  ==========  ========  =====  ====================
Gcell (um)                    Direction   Capacity  Usage  Place
============================  ==========  ========  =====  ====================
2786 to 2794, 1858 to 1865    horizontal  19        20     centre, beside a
                                                           TopMetal1 strap
3298 to 3305, 1692 to 1699    vertical    18        19     east flank channel
3276 to 3283, 1742 to 1750    vertical    18        19     east flank channel
============================  ==========  ========  =====  ====================

The nets on them are the ``u_tm*`` read buses leaving their capture
registers, scan links and a few solver nets. The channel is not crowded with
cells (28 to 40 % density at those heights). The router reports free tracks
on every such edge (GRT-9010): the overflow is against the capacity as cut by
the layer adjustments, and detailed routing left no marker there in r10.

Three changes were tried, each at its supposed cause.

===============================================  ==========  ===================
Change                                           Overflow    Result
===============================================  ==========  ===================
none (r10 settings, frozen outline)              1           reproduces r10
two cut columns fewer in each stack under the    2           the edges stay; the
TopMetal1 straps (three instead of five)                     straps are not the
                                                             cause
Metal2 cut 0.45 in the four flank channels       12          the region cut adds
(region adjustment)                                          to the layer cut,
                                                             so capacity fell
Metal2 cut 0.55 in place of 0.6 everywhere       2           the overflow moves
                                                             to the inner east
                                                             column's pin edge
===============================================  ==========  ===================

None removed the overflow, so the r10 settings stay, and the item stays in
the pending list with its figure and cause: a single track against the
adjusted capacity where the read buses of four macros leave the east flank,
with free tracks and a clean detailed route.
