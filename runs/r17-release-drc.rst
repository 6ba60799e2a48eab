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
drc-extra`` ran the drc check with the kit's extra rules on the release GDS
on 10 jobs, with no other run on the machine but the routing check below::

    make drc-extra THREADS=10

The command ran at most five deck parts at once, so the 10 jobs were not all
used. Beside it, once the first part had ended, the routing check ran once
more in a folder of its own::

    signoff run signoff/narmada.toml --only routing --out build/routing-retry -j 2

2 DRC with the extra rules
==========================

The check passed. All 863 rules of the kit's deck and the density table
ran on the release GDS and found no marker, in 18,757 s::

    PASS  drc          3 of 3 items passed, 18757 s
    deck pass: ran 863 KLayout rules, density; markers in .../drc-extra/out/drc
    figures: drc_violations=0

The GDS was merged by the command in about 15 minutes, and the deck's parts
then ran as below, the extra parts in one thread each and the main deck's
front, wells and back parts in two, over the flat layout. The GDS that the
check read is the release GDS (SHA-256 ``bac249c7...``), the same file that
r16 judged with the main decks.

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
extra0     181 rules, nwell to seal ring, MIM and LBE      17,602     0
=========  ==============================================  =========  ========

Part extra0 ran from 02:16 to 07:09, on one core and 8.8 GB at its peak.
In run r12 the whole check with the extra rules ended in 9,585 s on the
layout before the test-mode reset ECO, so this part alone now takes nearly
twice that, for a cause that was not looked for, since it found no marker.
Its first run in r16, beside other runs, was stopped with them after about
4 h. The black boxes of the check are the kit's macros, bond pads, I/O cells
and I/O fillers, as in every run of it.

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

Every rule of the kit's deck has now judged the release GDS. The routing
check's top layer stays the ``tool:`` row, with the own check
``signal-layers`` standing in. LVS was not run again here, since r16 passed
it on the same GDS.
