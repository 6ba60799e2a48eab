.. ============================================================================
.. runs.rst : table of the implementation runs
.. ============================================================================

===================
Narmada-ANC run log
===================

Each run that decided something has a record beside this table. Slacks are
at the slow corner in functional mode (setup) and at the fast corner (hold),
in ns. Area is standard-cell area in mm2, without macros and pads. A dash
means the figure was not produced at that stage.

.. list-table::
   :header-rows: 1
   :widths: 6 18 12 8 8 8 8 8 10

   * - Run
     - What changed
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - r01
     - first full-chip synthesis, lanes 1, 2, 3
     - synthesis
     - -1.21 / -1.24 / -1.31 (estimate)
     - --
     - --
     - --
     - --
     - 1.49 / 1.61 / 1.85
   * - r02
     - first placement on the planned floorplan
     - global route
     - +0.18
     - 0
     - --
     - 19
     - --
     - --
   * - r03
     - flank columns on a 250 um south band
     - global route
     - +0.46
     - 0
     - --
     - 1
     - --
     - --
   * - r04
     - macro halo 10 to 20 um
     - global route
     - +0.34
     - 0
     - --
     - 1
     - --
     - --
   * - r05
     - Metal2 global-route adjustment 0.65 to 0.60
     - global route
     - +0.39
     - 0
     - --
     - 0
     - --
     - --
   * - r06
     - RTL before the solver read-back update; scan swapped and stitched
     - global route
     - +0.27 (placement -0.19)
     - 0 (placement -0.19)
     - +0.10
     - 0
     - --
     - 1.97
   * - r07
     - tests for surviving mutants
     - bench
     - --
     - --
     - --
     - --
     - --
     - --
   * - r08
     - committed RTL (solver read-back update)
     - global route
     - +0.37 (placement +0.20)
     - 0
     - +0.10
     - 14
     - --
     - 1.61 (synthesis)
   * - r09
     - first detailed route, fill, seal ring, GDS and ECO, scratch build of the r06 netlist
     - GDS; partial sign-off
     - func met at every corner; shift -10.84 (sign-off)
     - --
     - +0.027 (sign-off)
     - --
     - --
     - --
   * - r10
     - frozen RTL; balanced chains, own clock trees, 10 um grid straps, ECO; first whole sign-off
     - GDS; whole sign-off
     - +0.10 (flow); func met at every corner (sign-off)
     - 0
     - +0.11 (flow); met in every mode (sign-off)
     - 1
     - 0 router; 846 deck markers
     - 2.03
   * - r11
     - frozen outline; ECO setup margin 0.3; three global-route overflow probes
     - global route; ECO on the r10 netlist
     - +0.21 (flow, after fill)
     - 0
     - --
     - 1, 2, 12, 2
     - --
     - --
   * - r12
     - 50 % drive clock, bond pads 8 um off the I/O cells, test-mode reset ECO
     - GDS; sign-off checks alone
     - +0.12 (flow); +0.109 (sign-off slack)
     - 0
     - +0.11 (flow); +0.085 (sign-off slack)
     - 3
     - 0 router; 0 deck markers with the extra rules
     - 2.03 (from utilization)
   * - r13
     - none; ``make signoff`` from an emptied build folder
     - GDS; whole sign-off, SIGNOFF OPEN
     - +0.12 (flow); +0.109 (sign-off)
     - 0
     - +0.11 (flow); +0.085 (sign-off)
     - 3
     - 0 router; 0 deck markers; LVS clean
     - 2.03
   * - r14
     - none; release 1.0, ``make signoff`` from an emptied build folder
     - GDS; whole sign-off with the release bars, SIGNOFF FAIL
     - +0.12 (flow); +0.109 (sign-off)
     - 0
     - +0.11 (flow); +0.085 (sign-off)
     - 3
     - 0 router; 0 deck markers; LVS clean
     - 2.03
   * - r15
     - stagger groups balanced (RTL), spare cells; inner east column
       turned (tried beside it); ECO buffers on far macro outputs (tried in
       a second build)
     - GDS; own checks pass; whole sign-off, SIGNOFF FAIL (electrical, 7
       macro pins), passing alone with the ECO buffers
     - +0.31 (flow); +0.234 (sign-off)
     - 0
     - +0.11 (flow); +0.061 (sign-off)
     - 0 (turned column: 0, tightest area 111 %)
     - 0 router
     - 2.05
   * - r16
     - release 1.1: make signoff from a clean checkout of 8ce4f31, then
       the release bars and the extra-rule DRC on the same build
     - GDS; own checks pass; SIGNOFF OPEN (routing top layer, tool row);
       release bars SIGNOFF FAIL (the same row); extra-rule DRC not ended
     - +0.234 (sign-off)
     - 0
     - +0.061 (sign-off)
     - 0
     - 0 router; 0 deck markers; LVS clean
     - 2.05
   * - r17
     - none; the extra-rule DRC alone and the routing check again, on the
       release 1.1 build
     - DRC with the extra rules PASS (863 rules, 18,757 s); routing
       check OPEN (the same tool row)
     - --
     - --
     - --
     - --
     - 0 deck markers with the extra rules
     - 2.05
   * - r18
     - ECO 1 (release 1.2): the tach mute on seven spare cells of the
       release 1.1 layout, 19 nets routed again on Metal2 and Metal3
     - ECO GDS; own checks pass; SIGNOFF OPEN (routing top layer, tool
       row; bench case ``tach_clear_mark``)
     - +0.234 (sign-off)
     - 0
     - +0.061 (sign-off)
     - --
     - 0 router; 0 deck markers; LVS clean
     - 2.05
   * - r19
     - none; both releases rebuilt from a clean checkout, the extra-rule
       DRC on the ECO GDS, and the release bars of ECO 1
     - ECO DEF equal to r18's; own checks pass; DRC with the extra rules
       PASS (863 rules); release bars SIGNOFF FAIL on the open items alone;
       release 1.1 SIGNOFF OPEN (routing tool row)
     - +0.234 (sign-off)
     - 0
     - +0.061 (sign-off)
     - --
     - 0 deck markers with the extra rules; LVS clean
     - 2.05
   * - r20
     - release 1.3: the repaired RTL laid out anew, ECO stage as release
       1.1
     - GDS; sign-off slack check FAIL (7 endpoints at ``u_ch0``)
     - -0.165 (sign-off)
     - -0.545 (sign-off)
     - +0.109 (sign-off)
     - 2 (edges over the adjusted capacity, free tracks left)
     - 0 router
     - 2.05
   * - r21
     - ECO repair with area priced at a twentieth
     - GDS; the ECO repaired as in r20
     - +0.013 (flow)
     - --
     - --
     - 2
     - 0 router
     - 2.05
   * - r22
     - ECO: weak repeaters on late paths sized up (4 cells)
     - GDS; ``u_ch0`` read path -0.093 in the flow
     - -0.093 (flow)
     - --
     - --
     - 2
     - 0 router
     - 2.05
   * - r23
     - ECO: a net without wires measured by its pins (8 cells sized up);
       own checks; whole sign-off run stopped after its timing checks
       when the review found case R4-1
     - GDS; sign-off timing checks pass
     - +0.009 (sign-off)
     - 0
     - +0.109 (sign-off)
     - 2
     - 0 router
     - 2.05
   * - r24
     - release 1.3: R4-1 repaired (held commit cleared by a core reset
       request), laid out anew; whole sign-off run stopped after its drc
       check
     - GDS; sign-off drc FAIL (Metal4 and Metal5 fill density in one
       window, 24.7 and 23.9 %); every other check run passed
     - passed (sign-off)
     - 0
     - passed (sign-off)
     - 3 (edges over the adjusted capacity, free tracks left)
     - 0 router; 2 density markers
     - 2.06
   * - r25
     - Metal4 and Metal5 fill 0.45 um from wires and fill; own checks and
       a whole sign-off run with a new record
     - GDS; own checks pass; SIGNOFF OPEN (routing tool row, solve-length goal)
     - +0.413 (sign-off)
     - 0
     - +0.078 (sign-off)
     - 3
     - 0 router; 0 deck markers; LVS clean
     - 2.06
   * - r26
     - release 1.4: 1 um I/O filler after each IOVDD pad with a non-output
       pad east of it, die 4,002 um wide, TopMetal2 rings 5 um apart and
       5 um from the core; own checks, pad ring decks and a whole sign-off
       run with a new record
     - GDS; own checks pass; SIGNOFF OPEN (routing tool row, solve-length goal)
     - +0.310 (sign-off)
     - 0
     - +0.090 (sign-off)
     - 1
     - 0 router; 0 deck markers; pad ring 0 markers; LVS clean
     - 2.05
