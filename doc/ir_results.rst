.. ============================================================================
.. ir_results.rst : static IR drop of both core rails
.. ============================================================================

==================================
Narmada-ANC static IR drop results
==================================

The core grid of Narmada-ANC carries VDD and VSS from six pads of each rail
on the north, east and west edges to the cells and macros of the core. Its
static drop is judged at the typical corner (1.2 V, 25 C) with two loads. The
first is the overlap window of the sustained functional workload, and the
second is scan shift with random fill. The target of the specification
(*Narmada-ANC order-cancellation controller*, section 12.3) is 24 mV, 2 % of
1.2 V, at 1.25 times the worse load. Static drop scales with current, so each
load itself must stay within 19.2 mV.

1 Loads
=======

Each load is analysed separately, as listed below.

===================  ===========================================  ==========  ============================================  =====
Load                 Activity                                     Power       Analysis                                      Run
===================  ===========================================  ==========  ============================================  =====
functional workload  bench run ``workload``, from its workload    92.8 mW     sign-off command's IR check, supply at the    r10
                     start to its end mark, without cell delays               8 pin shapes of each rail on TopMetal2 at
                                                                              the pads, the I/O cells' own current left
                                                                              out
shift, random fill   scan shift simulation of the final netlist,  78.8 mW     project's shift check (``make ir-shift``),    r10
                     random fill bits in every chain                          supply where the straps meet the pad ring's
                                                                              rails (16 VDD and 21 VSS sources), 9.68 mW
                                                                              of I/O cells included
===================  ===========================================  ==========  ============================================  =====

2 Results
=========

The worst drop of each rail is given below, on the pins of the cells and
macros inside the core.

====  ===================  ==========  ========  ==========  ================  ==========================================  ===
Rail  Load                 Worst (mV)  Of 1.2 V  1.25x (mV)  Worst pin (um)    Instance                                    Run
====  ===================  ==========  ========  ==========  ================  ==========================================  ===
VDD   functional workload  4.14        0.34 %    5.2         (1997.2, 1486.0)  ``clkbuf_4_0_0_clock_trunk_3_net``          r10
VDD   shift, random fill   3.02        0.25 %    3.8         (2003.5, 1486.0)  ``clock_trunk_3``                           r10
VSS   functional workload  3.53        0.29 %    4.4         (1978.6, 1481.8)  ``FILLER_285_3284``                         r10
VSS   shift, random fill   2.39        0.20 %    3.0         (1985.7, 1481.4)  ``u_core.u_test_clock.u_grp_gate0.u_cell``  r10
====  ===================  ==========  ========  ==========  ================  ==========================================  ===

The functional workload is the worse load in run r10. Its drop exceeds that of shift by
1.12 mV on VDD (37 %) and by 1.14 mV on VSS (48 %), and it draws 92.8 mW
against 78.8 mW, although the shift figure also counts the I/O cells. At
1.25 times the functional workload the worst drop is 5.2 mV, 22 % of the
24 mV target. The sign-off command also reports an average drop of 2.75 mV on
VDD and 2.38 mV on VSS for the functional workload (run r10).

On both rails and with both loads the worst pin lies at the centre of the
core, where the clock trunk from the ``clk`` pad ends and every supply pad is
far away. The two analyses place their supplies differently, at the pads and
at the strap ends, so the comparison between the loads is approximate. The
shift check judges only pins inside the core, and the pins of the I/O cells
are left out of its figures and of the maps.

3 Maps
======

The four maps below were drawn by ``scripts/ir_map.py`` from the pin voltages
of the two analyses, with ``make ir-maps``. Each 10 um bin shows the worst
pin inside it, on one colour scale of 0 to 5 mV for all four. Grey bins hold
no pin (the macros), and the red ring marks the worst pin. The maps are of
run r10.

.. image:: img/ir_func_vdd.png
   :width: 560

.. image:: img/ir_func_vss.png
   :width: 560

.. image:: img/ir_shift_vdd.png
   :width: 560

.. image:: img/ir_shift_vss.png
   :width: 560
