.. ============================================================================
.. r18-eco1.rst : ECO 1, tach alarm mute on the release 1.1 layout
.. ============================================================================

===================================================================
r18 ECO 1: the tach alarm mute on the spare cells of release 1.1
===================================================================

1 Run
=====

ECO 1 adds the tach mute of release 1.2 (specification, section 11.2) to the
final database of release 1.1 (run r16, the build of commit 8ce4f31 at 6
threads), in the metal layers alone. The RTL change is a patch that make
applies to a copy of the sources, with the bench, model and case changes
beside it, and the patched RTL's synthesis is the reference of the
equivalence check. The layout is changed by ``eco/eco1_layout.tcl``::

    make eco1-src eco1-synth
    make eco1 THREADS=6

The ECO layout was judged by every own check with ``FINAL=eco1``, by the
mask and spare checks, and by a whole run of the sign-off command with a new
record::

    signoff run signoff/narmada_eco1.toml --record --out build/signoff/narmada_eco1 -j 6

A first layout used four spare cells in group 54 and left the alarm bit
with nine loads. The sign-off command's electrical check failed it at every
mode and corner (``fanout ... alarms[3]$_DFF_PN0_/Q 9 (at most 8)``), as the
independent review of the change had found (design review E1-6). The script
now drives group 54's three pins through that group's buffer, and every
figure below is from that second layout. ``make signoff`` did not run as a
whole: release 1.1 was not rebuilt, since its layout inputs are those of
r16, and the steps above ran one by one on the r16 build.

After the last change of ``eco/eco1.mk``, ``make eco1 THREADS=6`` ran the ECO
again from the committed files. Its final DEF and netlist are byte for byte
those that r18 judged (DEF SHA-256 ``b218556c...``). The GDS differs only in
the date of its header, and the mask check's comparison of the two found no
layer and no cell that differs.

2 Logic and spare cells
=======================

The script finds the logic by query. The mute is the output of the sticky
tach alarm register ``u_cfg_regs.alarms[3]``. The solve start is the AND of
mark, lock, adapt and the idle conditions. Its first gate (``_082749_``,
which reads ``adapt`` and ``mark``) drives a net wired on Metal4 and Metal5,
so the script walks on to the next AND gate, whose output ``_001450_`` lies
on Metal1 to Metal3, and gates that net. ``CTRL.output`` enters the next
state of ``u_order_synth.output_on`` at pin B1 of ``_113979_``. The two lost
flags of ``u_angle_buf`` take the mute in front of their D pins. The nearest
free spare group with the needed kinds serves each gate.

The spare cells used are listed below.

===================================  ==================  ======================  ===============================
Function                             Spare cells         Place (um)              Connection
===================================  ==================  ======================  ===============================
solve start and not mute             ``spare_57_mux0``   1,872.5, 1,398.6        A0 ``_001450_``, S mute, A1
                                                                                 tied low; X to the five loads
CTRL.output and not mute             ``spare_55_mux0``   1,366.6, 1,398.6        A0 ``output_en``, S mute, A1
                                                                                 tied low; X to ``_113979_/B1``
mute into group 54                   ``spare_54_buf0``   1,114.1, 1,394.8        A mute; X to the three pins
                                                                                 below
lost flag 0 or mute                  ``spare_54_mux0``   1,109.3, 1,394.8        A0 old D, A1 and S mute; X to D
lost flag 1 or mute                  ``spare_54_inv0``,  1,100.2 to 1,101.6,     NAND of both inverted inputs;
                                     ``inv1``,           1,394.8 to 1,398.6      Y to D
                                     ``nand0``
===================================  ==================  ======================  ===============================

The alarm bit drives 7 pins, against the fanout limit of 8. The multiplexer
of the solve start is 73 um from the gate that forms the condition, which
the plan had put in group 56, 320 um away (design review E1-5).

The RTL patch gates ``CTRL.adapt`` and ``CTRL.output`` where they leave the
register block, and the netlist gates the start condition and the next
state of ``output_on``. The pins show no difference from the rule as
written, which samples the alarm where lock is sampled. The alarm rises only
at a frame commit at which lock falls, and a clear comes from a REGISTER
packet that follows the frame's SAMPLES packet by at least one idle port
cycle, so it reaches the alarm register 10 cycles after the commit at the
earliest, while the frame's point placement ends within 5 (specification,
section 7.1; design review E1-8). The sign-off command's equiv check proves
the ECO netlist equal to the patched synthesis, register by register, and
its rtl check compares it with the patched RTL.

3 Routing, fill and masks
=========================

Every net whose pins changed was routed again, 19 nets with the spare
groups' tie nets. Exactly these 19 entries differ between the NETS sections
of the release and ECO DEFs. The sign-off command's frozen check gives
``nets_rerouted`` as 20, for a reason that was not looked for. Every other signal net was made special for the run, with
its wiring taken off and kept, and near the rewired pins its shapes stood as
special wires that the router kept clear of. The router ran on Metal2 and
Metal3 only, within 150 um of the rewired pins. Its repair passes went from
133 markers to none in one pass, and the router's check of the filled layout
found no marker and no antenna fault. The held wiring was then put back unchanged. The
routes run through the centre of the core, between x = 986 and 1,928 um,
and none enters the east flank channel that was tightest in r15.

==============================  ========================================
Route                           Length
==============================  ========================================
mute (``alarms[3]``)            915 um, from the register to groups 55,
                                57 and 54
lost flags, each way            153 to 167 um
solve start, both nets          74 and 93 um
``CTRL.output``, both nets      55 and 26 um
tie nets and short nets         3 to 23 um
==============================  ========================================

Metal fill on Metal1 to Metal3 in the routing region was taken off for the
run and put back wherever no new wire or via came within 0.6 um, the fill
stage's spacing to other metal. 124 fill shapes on Metal2 and 251 on Metal3
were left out. The density check of the kit passed on the ECO GDS.

``make eco1-masks`` compares every layer of the ECO GDS with release 1.1's,
shape by shape and again as a merged mask in the window of the changes. Five
masks change, and every base layer, Metal4, Via3 and every layer above
stay::

    Metal1.drawing  8/0      28 shapes    0.155 um2, mask changed by 0.171 um2
    Metal2.drawing  10/0    241 shapes  122.949 um2, mask changed by 1306.389 um2
    Metal2.filler   10/22   124 shapes 1288.000 um2, mask changed by 1306.389 um2
    Via1.drawing    19/0     23 shapes    0.000 um2, mask changed by 0.566 um2
    Via2.drawing    29/0     85 shapes    0.000 um2, mask changed by 3.069 um2
    Metal3.drawing  30/0    170 shapes  285.274 um2, mask changed by 1862.300 um2
    Metal3.filler   30/22   251 shapes 1742.000 um2, mask changed by 1862.300 um2
    only allowed layers changed

Metal1 changes where the new vias' enclosures reach beyond the cells' pins.
A route on Metal2 alone was not tried, since the long mute route needs both
directions. ``doc/img/eco1_wiring.png`` draws the new wiring.

4 Bench, model and own checks
=============================

The patched model and generator rebuild all 16 cases of the copy equal to
the patched ones. The bench ran 16 cases in the 12 runs that the command
allows, new cases paired with released ones. 15 pass. ``tach_clear_mark``
fails, as section 6 says.

==============================  ========================================
Check on the ECO layout         r18
==============================  ========================================
spare cells                     7 in use, as the change list names them;
                                1,173 cells and 354 ties as released
scan flops per group            4,247 / 4,245 / 4,243 / 4,316
chains                          2,131 to 2,132 flops
skew, ``clk`` / worst group     0.229 / 0.175 ns (``clk_grp2``)
insertion, worst                2.557 ns
hold buffers                    0.70 % of cell area
shift setup / hold              +0.534 / +0.065 ns
capture setup / hold            +0.534 / +0.089 ns
links between groups, hold      +10.192 ns or more
utilization                     53.13 % (52.88 % without free spares)
shift toggles per group edge    25.66 / 24.87 / 24.40 / 25.07 %
shift IR drop, VDD / VSS        3.03 / 2.35 mV
pin list, signal layers         pass; both negative runs failed
scan, BIST, reset simulations   pass; negative runs failed
timed simulations               pass at both corners, 0 timing-check
                                violations; negative runs failed
mask check                      5 masks; negative run failed
==============================  ========================================

Every figure equals r16's, since the ECO touches no clock net, scan path or
cell.

5 Sign-off
==========

The whole run took 166 minutes on 6 jobs, most of it in LVS (9,956 s) and
in the gate-level runs, which are slow because the bench runs take 61 s
together. It ended in SIGNOFF OPEN, and the record check wrote 16 figures
for ``narmada_eco1`` into ``runs/signoff.csv``::

    PASS  equiv        6 of 6 items passed, 660 s
    PASS  frozen       14 of 14 items passed, 1518 s
    PASS  electrical   37 of 37 items passed, 1648 s
    PASS  slack        84 of 84 items passed, 1682 s
    PASS  drc          3 of 3 items passed, 5914 s
    PASS  rtl          7 of 7 items passed, 7024 s
    PASS  ir           2 of 2 items passed, 7082 s
    OPEN  routing      5 of 6 items passed, 7593 s
    OPEN  gatesim      22 of 24 items passed, 8840 s
    PASS  lvs          25 of 25 items passed, 9956 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF OPEN narmada_eco1 (not signed off): 25 passed; open: bench,
    coverage, mutants, gatesim, routing

The frozen check found 0 changes in each of its 14 items (ports, clock tree,
placement, base layers, pins, pin order, outline and the layers Metal4 to
TopMetal2), and the goals hold 0 cells added, removed, resized and moved.
The rtl check rests 976 of 54,573 compare points, all in the extractor's
multipliers, on 20,000 random cycles, as for release 1.1. The routing
check's top layer counts the same 46 bond-pad nets as in r16 and r17, so its
``tool:`` row stands for ``narmada_eco1`` too.

The table compares the sign-off figures of the two layouts.

======================================  ===================  ===================
Figure                                  release 1.1 (r16)    ECO 1 (r18)
======================================  ===================  ===================
setup slack, worst (func, slow)         +0.234 ns            +0.234 ns
hold slack, worst (shift, fast)         +0.061 ns            +0.061 ns
fanout, worst pin                       8 at most            8 at most; alarm
                                                             bit 7
power of the workload                   96.56 mW             96.57 mW
IR drop, VDD / VSS                      4.01 / 3.52 mV       4.01 / 3.52 mV
DRC, main decks                         0 markers            0 markers
LVS                                     25 of 25             25 of 25
solve length                            3,949 cycles         3,949 cycles
======================================  ===================  ===================

The worst setup and hold slacks equal release 1.1's, so no path through the
ECO's gates became the worst, and every changed path only gained delay
toward hold. First runs of
the slack, electrical and frozen checks on the first layout (with nine
loads on the alarm bit) gave the same slacks.

6 Failed or not run
===================

* Bench case ``tach_clear_mark`` fails in the bench and in both gate-level
  runs, at the same word (30525 of run ``extract_ahead+tach_clear_mark``,
  0x0065 for 0x0000). The case holds the change's rule that no revolution
  during which the tach alarm was set is extracted. A clear one idle port
  cycle behind a muted mark frame reaches the alarm register at commit + 10
  cycles, and point 0 of the new revolution is written at + 15 with its lost
  flag clear, so the revolution is extracted (design review E1-7). It stays
  in as a listed miss in ``signoff/pending``.
* Coverage and mutants of ``narmada_eco1`` did not run, since the command
  runs them only when every bench run passes. On a copy of the patched
  sources without that case, coverage reached lines 99.88 % (1,613 of 1,615)
  and branches 99.83 % (580 of 581), and the mutants 27 of 30 and 18 of 20,
  none of the survivors in the changed lines.
* The drc check with the kit's extra rules (``make drc-extra-eco1``) did not
  run on the ECO GDS. It takes over five hours, and needs a session left to
  it, as in r17. It ran in r19.
* The release bars (``signoff run signoff/narmada_eco1.toml --release``)
  did not run here. They ran in r19.
* ``make signoff`` did not run as a whole. Release 1.1 was not rebuilt, and
  the ECO's steps ran one by one on the r16 build (section 1).
* The E1-7 and E1-8 windows at other port clock phases, and a clear in the
  cycle of an alarm, have no bench case. The parser never writes a register
  in the cycle of a frame commit, so the latter cannot be made from the pins.
