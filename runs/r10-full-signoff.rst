.. ============================================================================
.. r10-full-signoff.rst : full chip to GDS and the first whole sign-off run
.. ============================================================================

=====================================================
r10 Full chip to GDS and the first whole sign-off run
=====================================================

1 Run
=====

The committed RTL (frozen at b413f77) was taken with ``make eco gds`` at 8
threads through synthesis, floorplan and pad ring, scan swap, placement with
the balanced stitch and the scan-enable tree, the project's clock trees,
global and detailed routing, antenna repair, fill cells, the ECO stage, metal
fill, seal ring and the GDS merge. The sign-off command then ran whole on the
ECO variant in all four modes at the slow, typical and fast corners, and the
project's own checks ran on the same layout.

.. image:: r10-gds-corner.png
   :width: 400

2 Layout figures
================

The figures below come from the flow's reports and the own checks.

===============================  ===================  ===================
Figure                           Global route         Final (after ECO)
===============================  ===================  ===================
setup WNS, func, slow            +0.15 ns             +0.10 ns
hold WNS, fast                   +0.10 ns             +0.11 ns
overflow                         1 track              --
router DRC markers               --                   0
antenna faults                   --                   0
utilization                      --                   52.78 %
standard-cell area               --                   2.028 mm2
hold buffers                     --                   1,364, 0.66 %
===============================  ===================  ===================

The clock report gives the trees below (slow corner, extracted).

=============  =======  ================  ==========
Clock          Sinks    Insertion (ns)    Skew (ns)
=============  =======  ================  ==========
clk            16,614   2.325 to 2.535    0.210
drv_clk_div    171      2.521 to 2.545    0.024
smp_clk        316      0.927 to 0.953    0.027
clk_grp0       2,471    2.423 to 2.604    0.181
clk_grp1       3,949    2.326 to 2.435    0.109
clk_grp2       3,029    2.343 to 2.481    0.138
clk_grp3       7,614    2.325 to 2.525    0.200
=============  =======  ================  ==========

The eight chains hold 2,131 or 2,132 flops. The scan shift simulation of the
final netlist measured every length at ``drv_data[c]`` and found every flop
in order and on its group's edge. The shift run's activity (78.8 mW at the
typical corner) gave a static drop of 3.02 mV on VDD and 2.39 mV on VSS,
3.78 and 2.98 mV at 1.25 times. The BIST run passed clean and failed on a
stuck bit in each macro in turn; the four-state run found no output unknown
after reset.

3 Sign-off run
==============

The command's lines for the checks that failed are below::

    FAIL  crossings    12 of 13 items passed
        fail other/tach: tach, bist_start: matches no crossing that an earlier
        entry has not taken
        note: mode shift only shifts scan chains, and was not searched
    FAIL  slack        81 of 84 items passed
        fail output_setup/shift/slow_1p08V_125C: -14.078 ns (at least 0),
        u_core.u_drv_tx.bist_done$_DFF_PN0_/Q to bist_done; 13 of 21 endpoints miss
    FAIL  exceptions   2 of 3 items passed
        fail paths: 1 of 34 exceptions match no path in any mode:
        set_false_path at constraints/shift.sdc:89
    FAIL  sdc          42 of 43 items passed
        fail output_delay/shift: bist_done, bist_fail, drv_valid and 2 more: no
        [[timing.port]] gives output_ns
    FAIL  routing      5 of 6 items passed
        fail top_layer: 46 nets above Metal5: bist_done on TopMetal2 at
        3895.000 1888.000 um, ...

Every other check passed, among them equiv, rtl, structure, gatesim,
parasitics, electrical, corners, constrained, clocks, power, ir, grid,
antenna, macros, placement and lvs. The drc check is given in section 4.

The slack, exceptions and sdc failures have one cause. An earlier run of the
same day flagged the false path from the held inputs at ``shift.sdc:89`` as
matching nothing, and the false path to the masked outputs, two lines below,
was taken out by mistake. Without it the masked outputs were timed in shift
and missed by 14.08 ns, and the sdc check asked for their budget. The false
path to the masked outputs is restored and the one from the held inputs is
removed, since the scan flops' data inputs are disabled in shift. The
crossing entry for the pin synchronizers in shift is removed, since shift
mode is not searched. A rerun of the command's crossings, slack, sdc and
exceptions checks on the same layout then passed all four::

    PASS  crossings    12 of 12 items passed
    PASS  slack        84 of 84 items passed
    PASS  sdc          43 of 43 items passed
    PASS  exceptions   3 of 3 items passed
    figures: period_ns=8.695 setup_slack_ns=0.02286 hold_slack_ns=0.087389

The whole run has not been repeated since.

4 DRC
=====

The kit's deck found the markers below in the sealed, filled GDS. One part
of the deck (extra0) had not ended when the run was stopped, so the drc
check gave no verdict and that part's markers are not counted.

=================  =======  =================================================
Rule               Count    Cause
=================  =======  =================================================
Pad.fR_M2          484      router wires leave the I/O cells' pins and turn
Pad.fR_TM2         96       within the recommended 7 um exit length
Pad.fR_TM1, M3,    66 each
M4, M5
Slt.c.TM2          2        the two north VDD pad joins are 65 um wide on
                            TopMetal2, over the 30 um allowed without slits
=================  =======  =================================================

The joins are to be drawn as strips under 30 um, and the pad pins are to get
straight exits of 7 um before the router turns. Both are open.

5 Not run or open
=================

The routing check's top layer counts the pads' bond-pad joins as signal
wiring; the own check of the final DEF finds no signal wire above Metal5.
Global routing left one track of overflow, which detailed routing resolved.
The SRAM models are the kit's, with views at all three corners.
