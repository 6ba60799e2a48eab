.. ============================================================================
.. r17-release-drc.rst : extra-rule DRC and routing check on release 1.1
.. ============================================================================

==============================================================
r17 Release 1.1: the extra-rule DRC alone, and routing again
==============================================================

1 Run
=====

The release 1.1 build of run r16 (commit 349f59f, final GDS unchanged since
r16) was judged twice more, with no layout stage run again. ``make
drc-extra`` ran the drc check with the kit's extra rules on the release GDS,
alone on the machine this time, on 10 jobs::

    make drc-extra THREADS=10

The command ran at most five deck parts at once, so the 10 jobs were not all
used. Beside it, once four parts had ended, the routing check ran once more
in a folder of its own::

    signoff run signoff/narmada.toml --only routing --out build/routing-retry -j 2

2 DRC with the extra rules
==========================

The GDS was merged and sealed by the command in about 15 minutes, and the
deck's parts then ran as below, the extra parts in one thread each and the
main deck's front, wells and back parts in two, over the flat layout.
Every part that ended found no marker.

=========  ==============================================  =========  ========
Part       Rules                                           Time, s    Markers
=========  ==============================================  =========  ========
extra1     latch-up LU.a                                   1,549      0
extra2     latch-up LU.d                                   3,013      0
extra3     latch-up LU.d1                                  2,507      0
extra4     latch-up LU.c, LU.c1                            5,843      0
extra5     88 metal, via, fill and slot rules              1,745      0
density    density table                                   2,883      0
front      active to thick-oxide tables, latch-up          1,460      0
wells      nwell and buried-layer tables                   1,158      0
back       main table                                      1,906      0
extra0     181 rules, nwell to seal ring, MIM and LBE      not ended  --      
=========  ==============================================  =========  ========

Part extra0 started at 02:16 and had not ended when this record was
written at 07:10, after 4 h 54 min, using one core fully and 6.8 GB (8.0 GB
at its peak). It writes no progress while it runs, so the rule that it was
on is not known. In run r12 the whole check with the extra rules ended in
9,585 s on the layout before the test-mode reset ECO, so this part now takes
at least twice as long on the release GDS, for a cause that was not found.
The check has therefore given no verdict on the release GDS, and the extra
rules have not judged all of it.

3 Routing check
===============

The routing check counts the same 46 nets above Metal5 as in runs r13 and
r16, each at its bond pad, so the ``tool:`` row of the pending list stays::

    OPEN  routing      5 of 6 items passed, 1434 s
            fail top_layer: 46 nets above Metal5: bist_done on TopMetal2 at 3903.000 1888.000 um, ...

The other five items passed, and the router's checker found no violation
in the tiles that the check gave it.

4 Not run or open
=================

Part extra0 of the extra rules has not given a verdict on the release GDS,
in r16 (beside other runs, about 4 h) or here (alone, over 4 h 54 min). The
kit's main decks judged the whole release GDS in r16 and found no marker,
and every other part of the extra rules found none here. Its next run needs
a machine left to it for a day. The routing check's top layer stays the
``tool:`` row, with the own check ``signal-layers`` standing in.
