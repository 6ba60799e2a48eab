.. ============================================================================
.. r09-first-route.rst : first detailed route to a sealed GDS, partial sign-off
.. ============================================================================

=====================================================
r09 First detailed route to a sealed GDS
=====================================================

1 Run
=====

The globally routed chip of r06 was taken in a scratch build through
``make route``, ``gds`` and ``eco``: detailed routing with antenna repair,
plain fill cells, metal fill, the seal ring and the GDS merge, then the ECO
stage on the routed database. The sign-off command then ran its antenna,
electrical, slack and routing checks on the layout before and after the ECO.

=================  =================================  =================================
Check              Before the ECO                     After the ECO
=================  =================================  =================================
antenna            pass                               pass
electrical         8 items fail: ``drv_clk`` pad      pass
                   input slew 2.74 ns, drive gate
                   load 320 fF
slack, func        pass at every corner               pass at every corner
slack, shift       -10.84 ns                          -10.84 ns
slack, capture     -1.33 ns                           -1.33 ns
routing            46 nets above Metal5               not rerun
=================  =================================  =================================

2 Findings
==========

In shift mode the worst path runs from ``smp_data[7]`` into the functional D
input of ``u_core.u_smp_rx.data_q[7]``. The scan flops take their enable from
the registered ``scan_enable_q``, and case analysis on the ``scan_en`` pin
does not pass a register, so the functional inputs of every scan flop are
still timed in shift. The shift constraints must hold the registered enable
as well. The capture miss runs from ``rst_n`` into the drive domain's status
register. The 46 nets above Metal5 are the pads' joins to their bond pads on
TopMetal2, against the routing limit's top layer of Metal5. All three are
open and belong to the first full pass.
