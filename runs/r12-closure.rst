.. ============================================================================
.. r12-closure.rst : closure build with the 50 % drive clock and pad ring rules
.. ============================================================================

=====================================================================
r12 Closure build: 50 % drive clock, pad ring rules, test-mode reset
=====================================================================

1 Run
=====

The layout was built with ``make eco gds`` at 10 to 12 threads from the
commits that added the frozen outline, the ECO margins of r11, the register-made
drive clock (review finding R2-6) and the pad ring changes, and rebuilt once
more after the test-mode reset repair (commit b325784). Synthesis ran again
for the RTL change; every layout stage ran from the floorplan. The build
folder was kept from earlier runs, so this is not a build from an empty
folder.

.. image:: r12-gds-corner.png
   :width: 400

2 Layout figures
================

The figures below come from the flow's reports and the own checks.

===============================  ===================  ===================
Figure                           Global route         Final (after ECO)
===============================  ===================  ===================
setup WNS, func, slow            +0.36 ns             +0.12 ns
hold WNS, fast                   +0.10 ns             +0.11 ns
overflow                         3 tracks             --
router DRC markers               --                   0
antenna faults                   --                   0
utilization                      --                   52.88 %
hold buffers                     --                   1,662, 0.79 %
===============================  ===================  ===================

The ECO read the extracted layout at +0.347 ns setup and +0.058 ns hold,
repaired hold to 0.1 ns, found nothing under 0.11 ns on the scan paths, and
then repaired the test-mode reset path (section 3), after which setup stood at
+0.288 ns before fill.

The clock report gives the trees below (slow corner, extracted).

=============  =======  ================  ==========
Clock          Sinks    Insertion (ns)    Skew (ns)
=============  =======  ================  ==========
clk            16,615   2.296 to 2.494    0.198
drv_clk_div    171      2.404 to 2.453    0.048
smp_clk        316      0.989 to 0.999    0.010
clk_grp0       2,471    2.367 to 2.521    0.154
clk_grp1       3,949    2.296 to 2.451    0.154
clk_grp2       3,029    2.303 to 2.476    0.173
clk_grp3       7,614    2.314 to 2.623    0.310
=============  =======  ================  ==========

Every own check of ``make signoff`` passed on the final layout:
``ci-floorplan``, ``clock-report``, ``test-timing`` (shift setup +0.130,
hold +0.073 ns; capture setup +0.130, hold +0.098 ns; every link between
groups +10.20 ns hold or more), ``utilization`` (52.88 %), ``pin-list``,
``signal-layers`` and its two negative runs, ``netsim-scan`` (all eight
chains), ``ir-shift`` (VDD 2.90 mV, VSS 2.38 mV at 78.2 mW),
``netsim-bist``, ``netsim-reset`` and ``netsim-negative``.

3 Test-mode reset path
======================

The first sign-off run of this build failed one class::

    FAIL  slack        82 of 84 items passed
        fail recovery/shift/slow_1p08V_125C: -1.1092 ns (at least 0), rst_n to
        u_core.u_mbist.narrow_data_q[1]$_DFF_PN0_/RESET_B; 39 of 2159 endpoints miss
        fail recovery/capture/slow_1p08V_125C: -1.1092 ns (at least 0), ...

In the test modes ``rst_n`` reaches every reset pin through the reset
synchronizers' bypass, and the test-mode constraints hold that path within
one core period. The functional constraints cut the bypass, so the flow never
repaired it: 3.1 ns from the pad to the bypass and 6.7 ns through the core
reset tree that repair had built for the synchronized reset. The ECO now opens
the bypass in its own session and repairs setup with the same bound. It read
-0.893 ns and left +0.288 ns, with 14 more cells changed. The own test-mode
check on the final layout then gave +0.130 ns in shift and capture.

4 Sign-off runs
===============

The first whole run on this build passed every check it reached (lock, design,
bench, size, coverage, placement, structure, antenna, grid, crossings, equiv,
mutants, parasitics, electrical, corners) and failed slack as above; it was
stopped for the ECO. The second whole run, on the repaired layout, passed
lock, design, bench, size, coverage, placement, structure, antenna and grid,
and was then cut off when the build machine's session broke; it gave no
verdict. Checks of the final layout run since are in section 6.

5 DRC with the extra rules
==========================

The drc check ran alone, with the extra rules, on the layout before the
test-mode reset ECO (which changed only standard cells and their routing in
the core). All 863 rules of the kit's deck ran and ended, in 9,585 s::

    deck pass: ran 863 KLayout rules, density
    fail pending/back: nothing fails under the pending row narmada:drc:back
    fail pending/extra5: nothing fails under the pending row narmada:drc:extra5

So the deck found no marker: the two Slt.c.TM2 markers of r10 are gone with
the north joins drawn as strips, and the 844 Pad.fR markers are gone with the
bond pads moved 8 um off the I/O cells on full-width joins. The two pending
rows are removed. The extra rules had also ended on the r10 layout (7,673 s,
only the two Slt.c.TM2 markers), so routine runs now leave them out.

=========  ===================  ===================
Rule       r10                  r12 (before reset ECO)
=========  ===================  ===================
Pad.fR_*   844 (noted)          0
Slt.c.TM2  2                    0
others     0                    0
=========  ===================  ===================

6 Not run or open
=================

A whole sign-off run on the final layout has not ended in this session. The
checks rerun alone on it are listed in the README with their results; gatesim,
lvs, macros, routing, clocks and the main DRC decks of the final layout were
not rerun after the reset ECO. Global routing left 3 tracks of overflow
against the adjusted capacity (see r11). The build folder was not emptied
before the build.
