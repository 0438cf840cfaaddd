.. ============================================================================
.. r15_closure.rst          Closure run of the change in metal
.. ============================================================================

==========================================
R15 Closure run of the change of release 1.2
==========================================

1 Run
=====

The build folder started empty. ``make final`` built the base layout from
the RTL of release 1.1 (``base/rtl`` in place of its color unit), and
``make change`` changed it in metal with the change stage of commit 5bf384a.
The base stages ran from a working tree whose base inputs (the RTL of the
base, the constraints and every base stage script) equal those of 5bf384a.
Then ``make gds handoff`` wrote the GDS and the hand-off views, and
``signoff run signoff/scca.toml -j 4 --record`` ran at 5bf384a, in 90
minutes. The commits made while it ran (aedc1e6 to 381a3e1) added the cone
check, the change picture and documents, and touched no input of sign-off.
``make own-checks``, ``make own-checks-bad``, ``make worst-endpoints``,
``make power-report``, ``make ir-handoff``, ``make handoff-sdc``,
``make handoff-model`` and ``make change-map`` ran on the same build.

The base rebuilt to release 1.1's layout: the synthesized netlist of the
base and its final DEF are byte for byte those of R13.

=====================================  ================================================================
File                                   SHA-256
=====================================  ================================================================
Base netlist (R13 and R15)             dc859b056b1e676cb141b6f1cfd3a6dcfacb33e26f91d4997863e2e12bcd1264
Base final DEF ``6_final.def`` (R13)   d984608edc460133d05a9634ecabb916c381475468dde3e6a6f4dddfe19aaeaf
Base final DEF ``6_final.def`` (R15)   d984608edc460133d05a9634ecabb916c381475468dde3e6a6f4dddfe19aaeaf
Changed DEF ``7_change.def`` (R15)     5d67008b96ba96540aeffb21ce19b965f7096910d251c07b8e5da0b1ebaf7e28
=====================================  ================================================================

A second run of the change stage on the same base gave the same DEF.

2 Verdict
=========

The report lines of the verdict are::

    PASS  equiv        6 of 6 items passed, 286 s
    PASS  frozen       18 of 18 items passed, 470 s
    PASS  lvs          7 of 7 items passed, 1146 s
    PASS  bench        15 of 15 items passed, 1466 s
    PASS  rtl          7 of 7 items passed, 2549 s
    PASS  slack        36 of 36 items passed, 2896 s
    PASS  gatesim      22 of 22 items passed, 3035 s
    PASS  ir           2 of 2 items passed, 3159 s
    PASS  drc          3 of 3 items passed, 5259 s
    PASS  mutants      2 of 2 items passed, 5353 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scca: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``equiv`` compared the final netlist with the resynthesized netlist of the
1.2 RTL, and ``rtl`` with the 1.2 RTL. Gate simulation ran the bench of
release 1.2 on the changed netlist. The ``[frozen]`` check against the base
DEF read::

    pass base_layers: 0 changes
    pass ports, pins, pin_order, outline, clock_tree: 0 changes
    pass layer/V3, M4, V4, M5, V5, M6, V6, M7, V7, M8, V8, M9: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=15

Mutants were 30 of 30 and 20 of 20 in control with the bench that watches
the clock gates, and 19 of 20 in control by the design's own bench alone.
``make equiv`` proved the changed netlist equal to the 1.2 RTL in 44 s.

3 Against release 1.1
=====================

The figures of the change (R15) against those of release 1.1 (R13) are
listed below.

=============================  ==========  ==========
Figure                                R13         R15
=============================  ==========  ==========
Setup slack, SS (ps)                 26.5        26.5
Hold slack, FF (ps)                  13.1        13.1
Workload power (mW)                 292.6       292.6
IR at workload, VDD (%)              0.73        0.73
IR at workload, VSS (%)              0.83        0.83
IR at 1.25 times, VDD (%)            2.23        2.23
IR at 1.25 times, VSS (%)            2.46        2.46
Synthesized cells (sign-off)      104,091     104,528
Final cells                       120,970     120,970
Spare cells used                        0           7
Spare cells left                    1,496       1,489
Nets rerouted                           -          15
Layers changed                          -           5
Wire length (um)                1,356,624   1,356,666
Utilization, final (%)              63.99       63.99
Insertion delay, SS (ps)            342.8       342.8
Skew, SS (ps)                        48.7        48.7
Clock-path slew, SS (ps)            104.6       104.6
SLVT share of cells (%)             21.08       21.08
Cells added, removed,                   -       0, 0,
resized, moved                                  0, 0
=============================  ==========  ==========

The synthesized count is that of the resynthesized 1.2 RTL, against which
sign-off checks the final netlist. The layout's cells are those of the base.

The spares used, by kind, are two NAND2, two NOR2, one inverter, one AOI21
and one OAI21, all of group 81. The spares left are 174 NAND2, 174 NOR2,
175 inverters, 87 AOI21 and 87 OAI21, with the other kinds whole, and each
kind's reach over the standard-cell area is that of release 1.1 (worst
25.95 um, for the tie cells).

The change touched M1, V1, M2, V2 and M3, five masks: 28 vias to pins (V1,
with their M1 landings), 40 vias between M2 and M3, 35 M2 and 20 M3
segments added, and 21 V1 vias, 3 M2 segments and 1 V2 via taken off with
the wires that led to the pins that the tie net and the ~own net lost.

4 Changed paths and worst endpoints
===================================

The change stage timed the paths into the registers that the change feeds,
on its own extraction, before and after the change (ps).

=======================  ==========  ==========  ==========  ==========
Endpoint                 Setup SS    Setup SS    Hold FF     Hold FF
                         before      after       before      after
=======================  ==========  ==========  ==========  ==========
``cu_class[0]``          +115.4      +102.0      +45.4       +45.4
``cu_class[1]``          +129.8      +98.1       +49.3       +49.3
``stat_usig_obss``       +151.2      +93.6       +78.5       +78.5
=======================  ==========  ==========  ==========  ==========

``make worst-endpoints`` timed the changed layout on the parasitics of this
run. The worst endpoint of each class is that of R12 and R13, in ps.

=============  ===========  ==========
Class          Setup SS     Hold FF
=============  ===========  ==========
lane products         33.2        14.2
bank store            68.9        13.6
SRAM read            247.6       171.7
detector              26.5        13.2
port paths            62.7        13.1
control               81.4        13.8
=============  ===========  ==========

5 Own checks and hand-off views
===============================

Every own check passed, the spare check with the change's list::

    clock-tree: PASS (insertion 342.8 ps, skew 48.7 ps over 22254 sinks of clk, clock-path slew 104.6 ps of 120, at SS)
    PASS  counts       1496 spares (stated 1496), 7 used and 1489 left of the stated 1496, and 88 tie sources, each kind in its cell
    PASS  spread       every kind's spares left within 30 um of the standard-cell area, worst tielo 25.95 um at (2.16, 123.80); before the change tielo 25.95 um
    PASS  used         7 spares used as listed, each in its kind's cell and driving its net; 2 of their 15 inputs still on a tie net
    PASS  unlisted     every connected spare is on the used list

``make own-checks-bad`` failed on every damaged input, the spare check also
on a list that leaves out a used spare::

    spares-bad: used-omitted: MISS  unlisted     spare_g81_nand2_0 is connected but not on the used list

``make handoff-sdc`` and ``make handoff-model`` passed at both corners and
modes, and ``make ir-handoff`` gave 2.23% (VDD) and 2.46% (VSS) at 1.25 times
the workload power, as in R12. Of the views, the LEF and the bump table are
byte for byte those of R13, and the netlist, SPEF, models, plain SDC, GDS
and spare table changed (integration notes, Section 9.1).

``r15_change.png``, drawn by ``make change-map``, shows the changed wires
round group 81: the seven used spares in green, new M2 in red and M3 in
blue, and the wires kept from the base in grey.
