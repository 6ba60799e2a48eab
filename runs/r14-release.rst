.. ============================================================================
.. r14-release.rst : release 1.0, make signoff and the release bars
.. ============================================================================

==================================================
r14 Release 1.0: make signoff and the release bars
==================================================

1 Run
=====

Release 1.0 is commit 483b476. ``make signoff`` ran on it in a new, empty
build folder on 12 threads, with the sign-off command asked for its release
bars and a new record (``--release --record``). Synthesis, every layout
stage, the ECO, fill, seal ring and GDS were rebuilt in 35 minutes, and every
own check passed in the next 6. The sign-off command then refused the two
options together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record of run r13 is committed (``runs/signoff.csv``), so the command
ran once more on the same build, at the same commit, with ``--release``
alone. Its verdict is in section 2.

The final DEF of this build is byte for byte that of run r13, and the final
GDS differs from r13's only in the date stamps of its library and cell
headers. The ECO log, the clock report, the test-mode timing, the
utilization, the shift IR drop and the netlist simulations gave the same
figures as in r13. The plain verdict on this layout (without the release
bars) is therefore r13's, SIGNOFF OPEN with the routing check's top layer as
the one open item.

2 Release verdict
=================

The command passed 29 checks, including the record check, which compared
18 figures with r13's record, and failed one::

    FAIL  routing      5 of 6 items passed, 3050 s
        fail top_layer: 46 nets above Metal5: bist_done on TopMetal2 at 3903.000 1888.000 um,
        bist_fail on TopMetal2 at 3903.000 1620.000 um, ... and 41 more [open: tool: ...]
    PASS  drc          3 of 3 items passed, 4810 s
    PASS  lvs          25 of 25 items passed, 6092 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL narmada (not signed off): 29 passed; failed: routing; not applicable:
        frozen, rebuilt, levels, faults

Under the release bars an open item fails, so the routing check's ``tool:``
row, open in r13, fails here. Nothing else failed. The run took 102 minutes.

3 Hand-off views
================

``make views views-check`` ran on the r13 build, whose final DEF is this
build's. Every view was built and read back: the GDS check, the LEF check,
both netlist checks, and the timing models at the slow, typical and fast
corners, each with its 16 port arcs within 0.05 ns of flat timing.

4 Open
======

The two rows of the pending list stay open in release 1.0: the routing
check's top layer (a ``tool:`` row, with the own check ``signal-layers``
standing in) and the global-route overflow of 3 tracks against the adjusted
capacity, with free tracks and a clean detailed route. The kit's extra DRC
rules were last run complete in r12, on the layout before the test-mode
reset ECO.
