.. ============================================================================
.. r08-committed-rtl.rst : the committed RTL through global route
.. ============================================================================

=============================================
r08 Committed RTL through global route
=============================================

1 Run
=====

The RTL with the solver's read-back update (3,949-cycle workload solve) was
taken through synthesis, floorplan, scan swap, placement with stitching,
clock tree and global route with ``make groute`` at 6 threads. Timing is at
the slow corner in functional mode, hold at the fast corner, with 5 % derates
and 0.26 ns setup uncertainty.

==================================  ==========  ==============
Figure                              Placement   Global route
==================================  ==========  ==============
setup WNS                           +0.20 ns    +0.37 ns
setup TNS                           0           0
hold WNS (fast)                     -0.60 ns    +0.10 ns
overflow                            --          14 tracks
utilization                         53.1 %      53.0 %
standard cells                      --          about 118,500
==================================  ==========  ==============

The worst setup paths after global route run into the extractor's product
registers and from ``u_tm2`` into its capture register::

    u_core.u_order_extract.product_re[2][30]$_DFF_P_/D   10.41   10.03   0.37 (MET)
    u_core.u_tm2.read_q[19]$_DFF_P_/D                    10.21    9.75   0.46 (MET)

2 Overflow
==========

The global router ends with 14 tracks over on 14 Metal5 gcell edges, one
row of gcells at y = 1,742 um across ``u_tm3``::

    Metal5   2362274   346137   14.65%   1 / 0 / 14
    Tightest area (3052.8, 1742.4) (3081.6, 1771.2) um: 98% of what detailed routing can fill

Over the turned macros, Metal5 is the only signal layer, and the via stacks
that join the macros' lying Metal4 supply pins to the TopMetal1 straps leave
7 of the 17 tracks of a gcell. The nets there are ``u_tm1`` and ``u_tm2``
read data on their way to the solver lanes. Raising the Metal5 capacity in
the global router from 0.85 to 0.95 of its tracks changed neither the
capacity over the macro nor the overflow (15 tracks), which confirms that the
blockage, not the adjustment, binds; it was taken back. The earlier RTL of
r05 routed with no overflow. The fix belongs to the power grid over the
turned macros, and stays open.

3 Scan
======

17,051 flops were swapped for scan flops; the 38 flops of ``test_clock`` stay
plain. The chains follow the stagger groups, so their lengths follow the
groups' sizes and miss the 2 % balance.

=====  =====  ==========
Chain  Group  Flops
=====  =====  ==========
0, 1   0      1,236, 1,235
2, 3   1      1,973, 1,972
4, 5   2      1,514, 1,514
6, 7   3      3,804, 3,803
=====  =====  ==========

Balance needs chains that run on from a later-shifting group into an earlier
one, and a group table that moves registers out of group 3; both are open.
