.. ============================================================================
.. r26-pad-ring.rst : release 1.4, pad ring and supply rings to the kit's rules
.. ============================================================================

==============================================================
r26 Release 1.4: pad ring and supply rings to the kit's rules
==============================================================

1 Run
=====

The GDS of release 1.3 (run r25) broke two rules of the kit that the
sign-off command's drc check does not see: contact spacing inside two pairs
of abutted I/O cells, and the recommended spacing beside wide TopMetal2
lines at the supply rings. Run r26 lays out the RTL of release 1.3 again
with both repaired. It built the committed files into one build folder on 8
threads with ``make eco THREADS=8``. Every own check of ``make signoff`` and a
whole run of the sign-off command with a new record then judged it::

    signoff run signoff/narmada.toml --record --out build/signoff/narmada -j 6

2 Contacts at the pad abutment
==============================

The kit's main deck, run on the pad ring cut from the release 1.3 GDS
(``make pad-ring-drc`` as first written, main deck only), reported 123
markers of one rule, all in the south pad row::

    FAULT Cnt.b at (2000.003, 227.600) um (main.lyrdb)
    ...
    FAULT Cnt.b at (2000.003, 241.200) um (main.lyrdb)
    123 markers in the pad ring; left out 1325 at the cut and 364 inside the core; 591 rules in 1 reports

They mark 41 pairs of contacts on the abutment at x = 2,000 um and the same
41 at x = 400 um, where each pair was reported twice (at x = 400.002 and
400.003 um) because two strips of the cut held the pads there, as shown
below. The contacts of each pair stand 0.175 um apart, where the rule asks
0.18 um, one in the IOVDD pad west of the line and one in the IOVSS pad east
of it. The
kit's IOVDD pad holds contacts 0.085 um from its east edge, and every pad of
the kit used here but the output pad holds contacts 0.09 um or less inside
its west edge at the same heights. The third pair of supply pads on the
edge, IOVSS then IOVDD at x = 3,600 um, has the corner east of the IOVDD
pad, and gave no marker. The sign-off command's drc check takes the I/O
cells as black boxes, so it passed this GDS.

The floorplan now puts the kit's 1 um I/O filler (``sg13g2_Filler200``)
between an IOVDD pad and any pad east of it but an output pad. The pin order
gives two such pairs, pads 1 and 2 and pads 21 and 22. The south edge grows
by 2 um and the die to 4,002.00 x 2,977.28 um (11.9151 mm2, within the
11.925 mm2 of the outline goal). The core box is unchanged, and the pads from
pad 2 on lie 1 or 2 um further east, in the same order.

The check now also runs the kit's maximal deck, and both decks on each I/O
cell alone. Alone, the kit's bond pad cell gives the recommended rule
Pad.kR (no TopVia2 under the pad opening) 144 times, from the TopVia2 array
under its opening, and no other cell gives a marker. The check counts these
apart as the cell's own at each place of the cell and fails on every other
marker. Its negative run (``make pad-ring-drc-negative``) moves the IOVSS
pad 2 and its bond pad 1 um west onto the IOVDD pad 1 in a copy of the r26
GDS, and the main deck finds the 41 contact pairs of r25 at x = 400 um
again::

    FAULT Cnt.b at (400.003, 227.600) um (ring_main.lyrdb)
    FAULT Cnt.b at (400.003, 227.940) um (ring_main.lyrdb)
    ...
    FAULT Cnt.b at (400.003, 241.200) um (ring_main.lyrdb)
    99 markers in the pad ring; 0 of the I/O cells alone; left out 1620 at the cut and 12 inside the core; 591 rules in 1 reports

The other 58 markers of that run (fill spacing M2Fil.c, TM1.b, TM2.b and
Pad.fR) come from the moved pad meeting wires and fill that were drawn for
its old place. With the strips of the first cut the same run gave each of
the 41 pairs twice, at x = 400.002 and 400.003 um.

The first whole run of the check with both decks (98 minutes, most of it
the maximal deck on one thread) gave one marker in the pad ring::

    CELL Pad.kR 5220 markers in bondpad_70x70, as the cell gives alone
    FAULT pSD.d at (3599.930, 416.070) um (ring_maximal.lyrdb)
    1 markers in the pad ring; 5220 of the I/O cells alone; left out 7517 at the cut and 21 inside the core; 863 rules in 2 reports

It was one of ten pSD.d markers between the kit's fill cells in the core's
south-east corner (x = 3,596 to 3,600 um, y = 408 to 424 um), where the south
and east strips of the cut overlap and each held the same cells. The maximal
deck on a window of that corner alone, and on a window of the area below and
east of it alone, gave no pSD.d, and on the two windows laid over each other
it gave 24. The markers came from the two copies, not from the layout. The
cut now keeps one copy of each cell and of each shape where its strips
overlap, and the check ran again::

    CELL Pad.kR 576 markers in bondpad_70x70, as the cell gives alone
    0 markers in the pad ring; 576 of the I/O cells alone; left out 7477 at the cut and 12 inside the core; 863 rules in 2 reports

The run took 46 minutes, and the main deck 14 minutes of it, half its time
on the first cut. The 576 Pad.kR markers are the 144 TopVia2 of the bond pad
cell in each of the cell's four orientations, since the decks report a
marker inside a repeated cell once for each orientation. Every bond pad of
the chip holds them.

3 Wide lines of the supply rings
================================

The two TopMetal2 sides of the core rings, each 20 um wide, stood 3 um
apart, and the inner one 4.5 um from the TopMetal2 strap along the core's
south edge. The kit's recommended rule TM2.bR asks 5 um beside a line wider
than 5 um over a parallel run of more than 50 um. The kit's deck writes the
rule as a separation between the layer and its own wide parts, which the
KLayout of this flow reports nothing for. It passed the release 1.3 GDS, and
a separation written the same way on TopMetal2 alone found nothing either.
The own check ``tm2-wide-space`` measures the rule as a space of the merged
layer whose pairs touch a wide part. On the release 1.3 GDS it gave::

    FAULT TM2.bR at (2000.160, 374.680) um, 3.000 um over 3256.7 um
    FAULT TM2.bR at (2000.160, 398.430) um, 4.500 um over 3209.0 um
    FAULT TM2.bR at (2000.160, 2600.180) um, 3.000 um over 3256.7 um
    3 TM2.bR pairs; 11 pairs closer than 5.0 um over 50.0 um, 291 wide shapes of 314

The rings now stand 5 um apart and 5 um from the core, so the outer ring
edge moves 2.5 um out on every side, to 50 um from the core. Its negative
run adds two lines 3 um apart between two straps of a copy of the GDS and
sees the check fail.

4 Results
=========

The figures of release 1.3 (run r25) and release 1.4 (run r26) are given
below.

=====================================  ========================  ========================
Figure                                 r25                       r26
=====================================  ========================  ========================
pad ring, kit's main deck              Cnt.b, 2 x 41 pairs       0 markers
pad ring, kit's maximal deck           not run                   0 markers, Pad.kR aside
TM2.bR pairs (own check)               3                         0
die                                    4,000.00 x 2,977.28 um    4,002.00 x 2,977.28 um
setup, sign-off                        +0.413 ns                 +0.310 ns
hold, sign-off                         +0.078 ns                 +0.090 ns
router markers, antenna faults         0, 0                      0, 0
global-route overflow                  3 tracks on 3 edges       1 track on 1 edge
utilization                            53.21 %                   53.15 %
clock skew, ``clk``; worst group       0.243; 0.226 ns           0.208; 0.255 ns
insertion delay, worst                 2.539 ns                  2.555 ns
hold buffers                           0.88 %                    0.73 %
shift setup, hold (own check)          +0.754, +0.075 ns         +0.628, +0.067 ns
capture setup, hold (own check)        +0.754, +0.088 ns         +0.628, +0.101 ns
chain links between groups, hold       +10.18 ns or more         +10.22 ns or more
functional power; IR drop VDD, VSS     132.7 mW; 5.32, 4.68 mV   132.5 mW; 5.60, 4.71 mV
shift power; IR drop VDD, VSS          79.6 mW; 2.93, 2.44 mV    79.2 mW; 2.99, 2.47 mV
sign-off verdict                       SIGNOFF OPEN, 27 passed   SIGNOFF OPEN, 27 passed
=====================================  ========================  ========================

The sign-off run ended as below, with the routing tool row and the
solve-length goal open as in r25::

    PASS  drc          3 of 3 items passed, 4798 s
    PASS  ir           2 of 2 items passed, 5303 s
    PASS  lvs          25 of 25 items passed, 5882 s
    OPEN  routing      5 of 6 items passed, 5927 s
    OPEN  goals        3 of 4 items passed, 0 s
    SIGNOFF OPEN narmada (not signed off): 27 passed; open: routing, goals; not applicable: frozen, rebuilt, levels, faults, record

Setup moved from +0.413 to +0.310 ns and hold from +0.078 to +0.090 ns. The
placement and routing of the new layout differ from those of r25 after the
pads and rings moved. The flow's own figures were +0.41 and +0.11 ns.

After the sign-off run the floorplan's split rule was written from the pad
masters (an IOVDD pad before any pad but an output pad), which gives the
same two fillers. The layout was built again from that script. Its
floorplan database, DEF, netlist and SPEF have the same bytes as those that
sign-off judged, and its GDS the same cells and shapes, with only the time
stamps of the GDS records changed. The own checks ``ci-floorplan``,
``pad-ring-drc``, ``pad-ring-drc-negative`` and ``views-check`` ran on the
rebuilt layout.

5 Not run
=========

The drc check with the kit's extra rules (``make drc-extra``) was not run on
the release 1.4 GDS, since it takes about four hours with the machine left
to it. The kit's maximal deck ran on the pad ring alone (section 2), not on
the whole GDS.
