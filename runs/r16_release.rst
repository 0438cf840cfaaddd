.. ============================================================================
.. r16_release.rst          Release 1.2 run
.. ============================================================================

=====================
R16 Release 1.2 run
=====================

1 Run
=====

``make signoff`` ran in an empty clone of commit d91d29e. It synthesized the
base RTL and the 1.2 RTL, built the base layout to its final stage, made the
change in metal, wrote the GDS and the hand-off views, ran
``signoff run signoff/scca.toml --release -j 4``, then ``make own-checks``
and the checks of the hand-off views (``make handoff-sdc``,
``make handoff-model`` and ``make ir-handoff``). The whole target took 144
minutes, of which the sign-off command took about 90, its last check (DRC)
ending after 5,391 s.

A first release run, in an empty clone of commit 2716758, was stopped six
minutes into the sign-off command: ``size`` and ``equiv`` could not run,
because ``make signoff`` had built the base netlist but not the netlist of
the 1.2 RTL that sign-off compares the layout with. Commit d91d29e makes the
sign-off run depend on it, and the run was made again from an empty clone.

The layout is that of the closure run R15, and its base that of release 1.1.

=====================================  ================================================================
File                                   SHA-256, equal in R15 and R16
=====================================  ================================================================
Base netlist (also R13)                dc859b056b1e676cb141b6f1cfd3a6dcfacb33e26f91d4997863e2e12bcd1264
Base final DEF (also R13)              d984608edc460133d05a9634ecabb916c381475468dde3e6a6f4dddfe19aaeaf
Netlist of the 1.2 RTL                 1ae10f42a66467f349d6f33e19baed80a3aa4ce51b72f5966b082b1b9de0f062
Changed final DEF                      5d67008b96ba96540aeffb21ce19b965f7096910d251c07b8e5da0b1ebaf7e28
=====================================  ================================================================

The clone stood apart from the locked limits that the lock check compares
with, so that check was not applicable here.
``signoff run signoff/scca.toml --only lock`` in the working checkout passed
(2 of 2 items), as it did in R15.

2 Verdict
=========

The report lines of the verdict are::

    PASS  equiv        6 of 6 items passed, 640 s
    PASS  bench        15 of 15 items passed, 642 s
    PASS  frozen       18 of 18 items passed, 650 s
    PASS  coverage     3 of 3 items passed, 661 s
    PASS  lvs          7 of 7 items passed, 960 s
    PASS  slack        36 of 36 items passed, 2065 s
    PASS  rtl          7 of 7 items passed, 2118 s
    PASS  ir           2 of 2 items passed, 2914 s
    PASS  gatesim      22 of 22 items passed, 4025 s
    PASS  mutants      2 of 2 items passed, 5351 s
    PASS  drc          3 of 3 items passed, 5391 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scca: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The items of the IR, mutant and frozen checks read::

    drop/VDD 0.73095 % (at most 2.4), 4.6 mV at clkbuf_leaf_3_clk (65.07, 117.45)
    drop/VSS 0.83063 % (at most 2.4), 5.23 mV at clkbuf_leaf_15_clk (4.482, 118.8)
    all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    base_layers, ports, pins, pin_order, outline, clock_tree: 0 changes
    layer/V3 to layer/M9: 0 changes each
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=15

At a release the mutants run with the bench of the design description
alone, and control mutant 108 (``bc_close`` of lane 10 stuck at 1) survives,
as in R10 and R13. The record check found every recorded figure of R15 in
runs/signoff.csv equal to this run's.

3 Against release 1.1
=====================

The figures of R16 equal those of R15 (runs/r15_closure.rst), which lists
them against R13 with the changed paths, the worst endpoints by class, the
spares used and left, and the layers changed. In short: setup +26.5 ps at SS
and hold +13.1 ps at FF as in release 1.1, 292.6 mW, IR 0.73% and 0.83% at
the workload and 2.23% and 2.46% at 1.25 times, 120,970 final cells as in
release 1.1, 104,528 cells in the resynthesized 1.2 netlist, seven spares
used and 1,489 left, fifteen nets rerouted, M1 to M3 changed (five masks)
and 41.4 um of wire added.

4 Own checks and hand-off views
===============================

The own checks, the checks of the hand-off views and the static drop at
1.25 times the workload power all pass::

    xcheck: PASS (3 runs, 36246 clk and 18099 axi_aclk cycles without an unknown control output)
    scan-shift: PASS (22930 of 22930 scan flops on 16 good chains, 3028 shifts after the fill)
    check_slvt: PASS (SLVT 21.08% of 120970 cells, limit 28%)
    utilization: PASS (64.04% placed with the allowance, target 63% +/- 1.5; final 63.99%)
    clock-tree: PASS (insertion 342.8 ps, skew 48.7 ps over 22254 sinks of clk, clock-path slew 104.6 ps of 120, at SS)
    PASS  counts       1496 spares (stated 1496), 7 used and 1489 left of the stated 1496, and 88 tie sources, each kind in its cell
    PASS  spread       every kind's spares left within 30 um of the standard-cell area, worst tielo 25.95 um at (2.16, 123.80); before the change tielo 25.95 um
    PASS  used         7 spares used as listed, each in its kind's cell and driving its net; 2 of their 15 inputs still on a tie net
    PASS  unlisted     every connected spare is on the used list
    handoff-sdc: PASS func at SS, within +2 and -2 ps
    handoff-sdc: PASS func at FF, within +2 and -2 ps
    handoff-sdc: PASS shift at SS, within +2 and -2 ps
    handoff-sdc: PASS shift at FF, within +2 and -2 ps
    handoff-model: PASS func at SS, within +2 and -20 ps
    handoff-model: PASS func at FF, within +2 and -20 ps
    handoff-model: PASS shift at SS, within +2 and -20 ps
    handoff-model: PASS shift at FF, within +2 and -20 ps
    VDD         14.06 mV, 2.23%, worst at (10.5, 44.1) um, g_copy\[0\].g_bank\[0\].u_sram.u_macro/VDD
    VSS         15.48 mV, 2.46%, worst at (10.5, 203.5) um, g_copy\[1\].g_bank\[0\].u_sram.u_macro/VSS
    result      met
