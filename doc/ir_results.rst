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
functional workload  bench run ``workload``, from its workload    92.7 mW     sign-off command's IR check, supply at the    r13
                     start to its end mark, without cell delays               8 pin shapes of each rail on TopMetal2 at
                                                                              the pads, the I/O cells' own current left
                                                                              out
shift, random fill   scan shift simulation of the final netlist,  78.2 mW     project's shift check (``make ir-shift``),    r13
                     random fill bits in every chain                          supply where the straps meet the pad ring's
                                                                              rails (18 VDD and 21 VSS sources), 9.11 mW
                                                                              of I/O cells included
===================  ===========================================  ==========  ============================================  =====

2 Results
=========

The worst drop of each rail is given below, on the pins of the cells and
macros inside the core.

====  ===================  ==========  ========  ==========  ================  ==========================================  ===
Rail  Load                 Worst (mV)  Of 1.2 V  1.25x (mV)  Worst pin (um)    Instance                                    Run
====  ===================  ==========  ========  ==========  ================  ==========================================  ===
VDD   functional workload  4.04        0.34 %    5.05        (1990.6, 1478.0)  ``FILLER_285_3312``                         r13
VDD   shift, random fill   2.90        0.24 %    3.63        (1996.1, 1478.3)  ``u_core.u_test_clock.u_grp_gate1.u_cell``  r13
VSS   functional workload  3.58        0.30 %    4.48        (1982.2, 1474.2)  ``FILLER_283_3295``                         r13
VSS   shift, random fill   2.38        0.20 %    2.97        (2191.4, 862.2)   ``clkbuf_7_1__f_clock_trunk_3_net``         r13
====  ===================  ==========  ========  ==========  ================  ==========================================  ===

The functional workload is the worse load in run r13. Its drop exceeds that
of shift by 1.14 mV on VDD (39 %) and by 1.20 mV on VSS (50 %), and it draws
92.7 mW against 78.2 mW, although the shift figure also counts the I/O cells.
At 1.25 times the functional workload the worst drop is 5.05 mV, 21 % of the
24 mV target. The sign-off command also reports an average drop of 2.83 mV on
VDD and 2.38 mV on VSS for the functional workload (run r13).

On both rails and with both loads the worst pin lies near the centre of the
core, where the clock trunk from the ``clk`` pad ends and every supply pad is
far away. In shift the worst VSS pin is a buffer of the clock trunk about
600 um below the centre. The two analyses place their supplies differently, at the pads and
at the strap ends, so the comparison between the loads is approximate. The
shift check judges only pins inside the core, and the pins of the I/O cells
are left out of its figures and of the maps.

3 Maps
======

The four maps below were drawn by ``scripts/ir_map.py`` from the pin voltages
of the two analyses, with ``make ir-maps``. Each 10 um bin shows the worst
pin inside it, on one colour scale of 0 to 5 mV for all four. Grey bins hold
no pin (the macros), and the red ring marks the worst pin. The maps are of
run r13.

.. image:: img/ir_func_vdd.png
   :width: 560

.. image:: img/ir_func_vss.png
   :width: 560

.. image:: img/ir_shift_vdd.png
   :width: 560

.. image:: img/ir_shift_vss.png
   :width: 560
