.. ============================================================================
.. r13_release.rst          Release 1.1 run
.. ============================================================================

=====================
R13 Release 1.1 run
=====================

1 Run
=====

``make signoff`` ran in an empty clone of commit c1bbb6e. It built the
layout to the GDS and the hand-off views, ran
``signoff run signoff/scca.toml --release -j 4``, then ``make own-checks``
and the checks of the hand-off views (``make handoff-sdc``,
``make handoff-model`` and ``make ir-handoff``). The whole target took
137 minutes, of which the sign-off command took about 88, its last check
(DRC) ending after 5,258 s.

The layout is that of the closure run R12: the synthesized netlist and the
final DEF are byte for byte the same as R12's, and the GDS differs only in
its date stamp. The clone stood apart from the locked limits that the lock
check compares with, so that check was not applicable here. It passed in
R12, and ``signoff run signoff/scca.toml --only lock`` in the working
checkout passed too (2 of 2 items).

2 Verdict
=========

The report lines of the verdict are::

    PASS  coverage     3 of 3 items passed, 691 s
    PASS  lvs          7 of 7 items passed, 1108 s
    PASS  bench        15 of 15 items passed, 1210 s
    PASS  electrical   13 of 13 items passed, 1698 s
    PASS  slack        36 of 36 items passed, 1706 s
    PASS  ir           2 of 2 items passed, 2503 s
    PASS  clocks       16 of 16 items passed, 3028 s
    PASS  mutants      2 of 2 items passed, 5139 s
    PASS  drc          3 of 3 items passed, 5258 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scca: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The items of the IR and mutant checks read::

    drop/VDD 0.73111 % (at most 2.4), 4.61 mV at clkbuf_leaf_3_clk (65.07, 117.45)
    drop/VSS 0.83048 % (at most 2.4), 5.23 mV at clkbuf_leaf_15_clk (4.482, 118.8)
    all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

At a release the mutants run with the bench of the design description
alone, and control mutant 108 (``bc_close`` of lane 10 stuck at 1) survives,
as in R10. The record check found every recorded figure equal to that of
R12 in runs/signoff.csv.

3 Against release 1.0
=====================

The figures of release 1.1 (R13) against those of release 1.0 (R10) are
listed below. The worst endpoints by class and the spare cells by kind are
those of R12 (runs/r12_closure.rst), whose layout R13 rebuilt.

=========================  ==========  ==========
Figure                            R10         R13
=========================  ==========  ==========
Setup slack, SS (ps)             27.6        26.5
Hold slack, FF (ps)              10.6        13.1
Workload power (mW)             291.8       292.6
IR at workload, VDD (%)          1.44        0.73
IR at workload, VSS (%)          0.79        0.83
IR at 1.25 times, VDD (%)        2.76      2.23
IR at 1.25 times, VSS (%)        2.48      2.46
Utilization, placed (%)         63.80       64.04
Utilization, final (%)          63.76       63.99
Insertion delay, SS (ps)        334.8       342.8
Skew, SS (ps)                    41.6        48.7
Clock-path slew, SS (ps)         84.6       104.6
SLVT share of cells (%)         18.98       21.08
Synthesized cells             104,091     104,091
Final cells                   120,441     120,970
Spare cells                         0       1,496
Cell area (um2)                19,016      19,207
Wire length (um)            1,367,148   1,356,624
Timed endpoints               121,123     121,123
Control mutants caught       19 of 20    19 of 20
=========================  ==========  ==========

The clock-path slew of R10 was read on its layout by the own clock check of
this release. The drop maps at 1.25 times the workload power are those of
R12 (``r12_ir_vdd.png``, ``r12_ir_vss.png``), whose layout and power table
R13 reproduced.

4 Own checks and hand-off views
===============================

The own checks, the checks of the hand-off views and the static drop at
1.25 times the workload power all pass::

    xcheck: PASS (3 runs, 36246 clk and 18099 axi_aclk cycles without an unknown control output)
    scan-shift: PASS (22930 of 22930 scan flops on 16 good chains, 3028 shifts after the fill)
    check_slvt: PASS (SLVT 21.08% of 120970 cells, limit 28%)
    utilization: PASS (64.04% placed with the allowance, target 63% +/- 1.5; final 63.99%)
    clock-tree: PASS (insertion 342.8 ps, skew 48.7 ps over 22254 sinks of clk, clock-path slew 104.6 ps of 120, at SS)
    PASS  counts       1496 spares (stated 1496) and 88 tie sources, each kind in its cell
    PASS  groups       g00 to g87 each hold every kind and a tie source
    PASS  spread       every kind within 30 um of the standard-cell area, worst tielo 25.95 um at (2.16, 123.80)
    PASS  inputs       3256 spare inputs on nets driven by tie cells alone, 3256 on their group's tie net
    PASS  outputs      1496 spare outputs open
    handoff-sdc: PASS func at SS, within +2 and -2 ps
    handoff-sdc: PASS func at FF, within +2 and -2 ps
    handoff-sdc: PASS shift at SS, within +2 and -2 ps
    handoff-sdc: PASS shift at FF, within +2 and -2 ps
    handoff-model: PASS func at SS, within +2 and -20 ps
    handoff-model: PASS func at FF, within +2 and -20 ps
    handoff-model: PASS shift at SS, within +2 and -20 ps
    handoff-model: PASS shift at FF, within +2 and -20 ps
    scale       1.25, 365.8 mW analyzed
    supply      0.630 V
    sources     432 VDD and 408 VSS feed points in build/scca
    VDD         14.06 mV, 2.23%, worst at (10.5, 44.1) um, g_copy\[0\].g_bank\[0\].u_sram.u_macro/VDD
    VSS         15.48 mV, 2.46%, worst at (10.5, 203.5) um, g_copy\[1\].g_bank\[0\].u_sram.u_macro/VSS

5 Not run
=========

The damaged twins of the own checks and of the hand-off checks are not part
of ``make signoff``. Those of the own checks ran on the identical build of
R12 (``make own-checks-bad``), and the spare check's twin also runs in CI.
The hand-off checks' twins and ``make ir-handoff-bad`` ran on the builds of
R09 and R11. No view was read into a chip top, and no spare has been used
in a metal-only change.
