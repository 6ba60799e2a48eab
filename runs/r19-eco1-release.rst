.. ============================================================================
.. r19-eco1-release.rst : ECO 1 rebuilt, extra-rule DRC and release bars
.. ============================================================================

=====================================================================
r19 Release 1.2: clean rebuild, extra-rule DRC and the release bars
=====================================================================

1 Run
=====

Commit c3f2936 was built on a new machine into an empty build folder, and
every stage of ``make signoff`` up to the sign-off command ran from the
committed files on 6 layout threads::

    make eco THREADS=6
    make eco1-src eco1-synth THREADS=6
    make eco1 THREADS=6

The ECO 1 steps started as soon as the release 1.1 final database was
written, beside that layout's GDS merge and density check. The own checks
of ``make signoff`` then ran on both final layouts, the ECO's checks after
them, and ``make views-check`` on the hand-off views of release 1.2. The
drc check with the kit's extra rules ran on the ECO GDS, and once it was
down to its last part, the sign-off command ran with its release bars on
the ECO configuration::

    make drc-extra-eco1 THREADS=10
    signoff run signoff/narmada_eco1.toml --release --out build/signoff/eco1-release -j 6

The sign-off command then ran on release 1.1 (section 6). CI
(``.ci/run``) ran once on a fresh clone of the same commit, with an empty
HOME, beside the drc check.

2 Rebuild from the committed files
==================================

The release 1.1 layout took 8 minutes from synthesis to its final GDS
(synthesis 13:53, routing ended 13:56, the ECO 13:57, GDS 14:01), and the
density check another 18 minutes beside the drc run. The ECO 1 layout was
written at 13:58 and its GDS at 14:02.

=====================================  ===============  ===========================
File                                   SHA-256          Against earlier runs
=====================================  ===============  ===========================
release 1.1 ``eco/6_final.def``        ``a4ac507d...``  not recorded before
release 1.1 ``eco/6_final.v``          ``fc8011c3...``  not recorded before
ECO 1 ``eco1/6_final.def``             ``b218556c...``  equal to r18's
ECO 1 ``eco1/6_final.v``               ``93ddf673...``  not recorded before
=====================================  ===============  ===========================

The ECO's final DEF is byte for byte the one that r18 judged. The ECO starts
from the release 1.1 final database and changes only the 19 nets of its
change list and the fill beside them, so every other part of the release
1.1 layout is also the one that r16 judged.
The GDS files carry the date they were written in their header, so their
hashes differ from those of earlier runs (section 8).

3 Own checks
============

Every own check of ``make signoff`` passed on both final layouts, and every
negative run failed as it must. With the ECO's spare and mask checks and the
view checks, they took 61 minutes (14:20 to 15:21). Every figure equals
r16's on the release 1.1 layout and r18's on the ECO layout.

==============================  ==========================================
Check                           r19, both layouts
==============================  ==========================================
scan flops per group            4,247 / 4,245 / 4,243 / 4,316
chains                          2,131 to 2,132 flops
skew, ``clk`` / worst group     0.229 / 0.175 ns (``clk_grp2``)
insertion, worst                2.557 ns
hold buffers                    0.70 % of cell area (1,398 cells)
shift setup / hold              +0.534 / +0.065 ns
capture setup / hold            +0.534 / +0.089 ns
utilization                     53.13 % (52.88 % without spare cells)
shift IR drop, VDD / VSS        3.03 / 2.35 mV (3.79 / 2.94 at 1.25x)
pin list                        46 signal and 20 supply pads in order
scan, BIST, reset simulations   pass; negative runs failed
timed simulations               pass at both corners; negative runs failed
spare cells (ECO)               pass; negative run failed
masks (ECO)                     5 masks; negative run failed
hand-off views                  pass (``views-check``)
==============================  ==========================================

The correction of the tool notes on timing views (write each corner's view
in a session of its own) was checked against the project. ``make views``
already writes each corner's timing model in a session of its own, and every
own check that times the layout reads one corner's Liberty in each session,
so nothing changed.

4 DRC with the extra rules on the ECO GDS
=========================================

The check passed. All 863 rules of the kit's deck and the density table
ran on the ECO GDS and found no marker, in 14,786 s::

    PASS  drc          3 of 3 items passed, 14786 s
    deck pass: ran 863 KLayout rules, density; markers in .../eco1/drc-extra/out/drc
    figures: drc_violations=0

The command merged the GDS from 14:02 to 14:15 and then ran the deck's parts
as below, several at once in the first 93 minutes, beside the own checks
and CI, and part extra0 alone after that, beside the release bars. Every
part took less time than on the release 1.1 GDS in r17. The machine was a
new one, so the times were not compared further.

=========  ==============================================  ===========  ===========  ========
Part       Rules                                           r17, s       r19, s       Markers
=========  ==============================================  ===========  ===========  ========
extra1     latch-up LU.a                                   1,549        1,123        0
extra2     latch-up LU.d                                   3,013        2,065        0
extra3     latch-up LU.d1                                  2,507        1,930        0
extra4     latch-up LU.c, LU.c1                            5,843        4,214        0
extra5     88 metal, via, fill and slot rules              1,745        1,543        0
density    density table                                   2,883        1,933        0
front      active to thick-oxide tables, latch-up          1,460        1,131        0
wells      nwell and buried-layer tables                   1,158        900          0
back       main table                                      1,906        1,611        0
extra0     181 rules, nwell to seal ring, MIM and LBE      17,602       13,990       0
=========  ==============================================  ===========  ===========  ========

Part extra0 ran from 14:15 to 18:08 on one core, at 8.4 GB at its end. The
black boxes of the check are the kit's macros, bond pads, I/O cells and I/O
fillers, as in every run of it. With this run every rule of the kit's deck
has judged the GDS of release 1.2 as well as that of release 1.1.

5 Release bars
==============

The release bars ran from 15:49 to 17:54 (125 minutes on 6 jobs) beside the
last part of the drc check, and ended in SIGNOFF FAIL, since the release
bars fail every open item. The record check held the ECO layout's 18
figures to the ``narmada_eco1`` record of r18 and passed::

    PASS  equiv        6 of 6 items passed, 775 s
    PASS  electrical   37 of 37 items passed, 996 s
    PASS  slack        84 of 84 items passed, 1070 s
    PASS  frozen       14 of 14 items passed, 1450 s
    FAIL  routing      5 of 6 items passed, 4122 s
    PASS  rtl          7 of 7 items passed, 5156 s
    PASS  ir           2 of 2 items passed, 5755 s
    PASS  drc          3 of 3 items passed, 6431 s
    FAIL  gatesim      22 of 24 items passed, 6927 s
    PASS  lvs          25 of 25 items passed, 7502 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL narmada_eco1 (not signed off): 26 passed; failed: bench,
    coverage, mutants, gatesim, routing; not applicable: rebuilt, levels, faults

The failures are the rows of ``signoff/pending`` for ``narmada_eco1`` and
nothing else. The bench and both gate-level runs fail at the same word of
case ``tach_clear_mark`` as in r18 (word 30525, 0x0065 for 0x0000),
coverage and mutants do not run while it fails, and the routing check's top
layer, tried again with the same command version after the notice that
``tool:`` rows be tried again, counts the same 46 bond-pad nets
(``bist_done`` on TopMetal2 at 3,903, 1,888 um and 45 more), so its
``tool:`` row stays. The sign-off figures equal r18's.

======================================  ===================  ===================
Figure                                  r18                  r19
======================================  ===================  ===================
setup slack, worst (func, slow)         +0.234 ns            +0.234 ns
hold slack, worst (fast)                +0.061 ns            +0.061 ns
power of the workload                   96.57 mW             96.57 mW
solve length                            3,949 cycles         3,949 cycles
cells after synthesis (patched RTL)     98,499               98,499
checks passed                           25 (record run)      26 (release bars)
======================================  ===================  ===================

The memory of the machine peaked at 44.9 GB of 47 GB with this run and the
drc check's last part side by side, the command's own process holding
20 GB of it.

6 Sign-off command on release 1.1
=================================

Once the ECO's release bars had ended, the sign-off command ran on release
1.1 as ``make signoff`` runs it, beside the drc check's last part, from
17:55, in 6,432 s on 6 jobs::

    signoff run signoff/narmada.toml -j 6 --out build/signoff/narmada

    PASS  bench        16 of 16 items passed, 44 s
    PASS  coverage     12 of 12 items passed, 166 s
    PASS  slack        84 of 84 items passed, 773 s
    PASS  equiv        6 of 6 items passed, 787 s
    OPEN  routing      5 of 6 items passed, 3105 s
    PASS  ir           2 of 2 items passed, 3690 s
    PASS  drc          3 of 3 items passed, 4389 s
    PASS  gatesim      24 of 24 items passed, 5194 s
    PASS  mutants      2 of 2 items passed, 5428 s
    PASS  lvs          25 of 25 items passed, 6405 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN narmada (not signed off): 29 passed; open: routing;
    not applicable: frozen, rebuilt, levels, faults

The run matches r16's: every check but routing passed, and the record check
held the layout's 18 figures to release 1.1's record. The routing check
counts the same 46 bond-pad nets, so the ``tool:`` row stays for ``narmada``
too. With this run every step of ``make signoff`` has run on the build of
one clean checkout, the sign-off command on the ECO with its release bars in
place of the plain run, though not as one ``make signoff`` command.

7 CI
====

CI ran on a fresh clone with an empty HOME and a new build folder and
passed in 14 minutes, 7 steps of 7::

    ==== ci-function passed in 305 s
    ==== ci-flow passed in 104 s
    ==== equiv passed in 111 s
    ==== ci-early passed in 236 s
    ==== ci-eco1 passed in 48 s
    7 passed, 0 failed

The ECO configuration's bench step shows the open case of ``signoff/pending``
as OPEN, as in r18.

8 Failed or not run
===================

* ``make signoff`` did not run as one command. Its steps ran one by one on
  the build of one clean checkout (sections 1, 3, 5 and 6), since its two
  sign-off runs of about two hours each, one after the other, and the
  extra-rule DRC do not fit together in one session.
* The bench case ``tach_clear_mark`` fails, with its two gate-level runs, and
  stops coverage and mutants, as in r18. These stay the listed misses of
  ``signoff/pending``.
* The routing check's top layer fails for the 46 bond pads, the ``tool:``
  row of the pending list.
* The GDS files were not compared layer by layer with those of r17 and
  r18, which this machine no longer holds. The release 1.1 GDS hashes to
  ``5fb1fb42...`` against r17's ``bac249c7...``, since each file carries the
  date it was written in its header.
