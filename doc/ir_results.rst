.. ============================================================================
.. ir_results.rst : static IR drop of both core rails
.. ============================================================================

==================================
Narmada-ANC static IR drop results
==================================

The core grid of Narmada-ANC carries VDD and VSS from six pads of each rail
on the north, east and west edges to the cells and macros of the core. Its
static drop is judged at the typical corner (1.2 V, 25 C) with two loads. The
first is the peak of the sustained functional workload, one solve that
overlaps the extraction of the previous revolution and the synthesis of
every frame, and the second is scan shift with random fill. The target of
the specification (*Narmada-ANC order-cancellation controller*, section
12.3) is 24 mV, 2 % of 1.2 V, at 1.25 times the worse load. Static drop
scales with current, so each load itself must stay within 19.2 mV.

1 Loads
=======

Each load is analysed separately, as listed below.

===================  ===========================================  ==========  ============================================  =====
Load                 Activity                                     Power       Analysis                                      Run
===================  ===========================================  ==========  ============================================  =====
functional workload  bench run ``workload``, without cell         132.5 mW    sign-off command's IR check, supply at the    r26
                     delays, from the mark of one solve at the                8 pin shapes of each rail on TopMetal2 at
                     port's full frame rate to its last                       the pads, the I/O cells' own current left
                     amplitude write (1,069,973 to 1,106,533 ns)              out
shift, random fill   scan shift simulation of the final netlist,  79.2 mW     project's shift check (``make ir-shift``),    r26
                     random fill bits in every chain                          supply where the straps meet the pad ring's
                                                                              rails (18 VDD and 21 VSS sources), 9.32 mW
                                                                              of I/O cells included
===================  ===========================================  ==========  ============================================  =====

2 Results
=========

The worst drop of each rail is given below, on the pins of the cells and
macros inside the core.

====  ===================  ==========  ========  ==========  ================  ==========================================  ===
Rail  Load                 Worst (mV)  Of 1.2 V  1.25x (mV)  Worst pin (um)    Instance                                    Run
====  ===================  ==========  ========  ==========  ================  ==========================================  ===
VDD   functional workload  5.60        0.47 %    7.00        (2013.2, 1477.7)  ``clock_drive_test_delay_0``                r26
VDD   shift, random fill   2.99        0.25 %    3.73        (1993.4, 1478.4)  ``clkbuf_0__000775_``                       r26
VSS   functional workload  4.71        0.39 %    5.89        (1992.5, 1482.1)  ``clkbuf_0__000774_``                       r26
VSS   shift, random fill   2.47        0.21 %    3.08        (1985.7, 1481.4)  ``u_core.u_test_clock.u_grp_gate0.u_cell``  r26
====  ===================  ==========  ========  ==========  ================  ==========================================  ===

The functional workload is the worse load in run r26. Its drop exceeds that
of shift by 2.61 mV on VDD and by 2.24 mV on VSS, although the shift figure
also counts the I/O cells. At 1.25 times the functional workload the worst
drop is 7.00 mV, 29 % of the 24 mV target. The sign-off command also reports
an average drop of 3.95 mV on VDD and 3.30 mV on VSS for the functional
workload (run r26).

On both rails the worst functional pin lies near the centre of the core,
where the clock trunk from the ``clk`` pad ends and every supply pad is far
away. In shift both worst pins lie near the centre too, at the root buffer
of a clock tree on VDD and at the clock gate of stagger group 0 on VSS. The
two analyses place their supplies differently, at the pads and at the strap
ends, so the comparison between the loads is approximate. The shift check judges only pins inside the core, and the pins
of the I/O cells are left out of its figures and of the maps.

3 Maps
======

The four maps below were drawn by ``scripts/ir_map.py`` from the pin voltages
of the two analyses, with ``make ir-maps``. Each 10 um bin shows the worst
pin inside it, on one colour scale of 0 to 5 mV for all four, which a map
raises to its own worst drop where that is higher. Grey bins hold no pin
(the macros), and the red ring marks the worst pin. The maps are of run r26.

.. image:: img/ir_func_vdd.png
   :width: 560

.. image:: img/ir_func_vss.png
   :width: 560

.. image:: img/ir_shift_vdd.png
   :width: 560

.. image:: img/ir_shift_vss.png
   :width: 560
