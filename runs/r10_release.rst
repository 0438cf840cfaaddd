.. ============================================================================
.. r10_release.rst          Release 1.0 run
.. ============================================================================

=====================
R10 Release 1.0 run
=====================

1 Run
=====

``make signoff`` ran in an empty clone of commit 78da4aa. It built the
layout to the GDS and the hand-off views, ran
``signoff run signoff/scca.toml --release -j 4``, then ``make own-checks``
and the checks of the hand-off views (``make handoff-sdc``,
``make handoff-model`` and ``make ir-handoff``). The whole target took
125 minutes, of which the sign-off command took 80.

The layout is that of the closure run R09: the synthesized netlist and the
final DEF are byte for byte the same as R09's, and the GDS differs only in
its date stamp. The clone stood apart from the locked limits that the lock
check compares with, so that check was not applicable here. It passed in
R09, and ``signoff run signoff/scca.toml --only lock`` in the working
checkout of the same commit passed too (2 of 2 items). The command refuses
``--only`` together with ``--release``.

2 Verdict
=========

The report lines of the verdict are::

    PASS  coverage     3 of 3 items passed, 482 s
    PASS  lvs          7 of 7 items passed, 561 s
    PASS  bench        15 of 15 items passed, 1254 s
    PASS  electrical   13 of 13 items passed, 2047 s
    PASS  slack        36 of 36 items passed, 2054 s
    PASS  ir           2 of 2 items passed, 2270 s
    PASS  clocks       16 of 16 items passed, 2935 s
    PASS  drc          3 of 3 items passed, 4662 s
    PASS  mutants      2 of 2 items passed, 4761 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scca: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

3 Against the closure run
=========================

The figures of the release run against those of the closure run R09 are
listed below.

==========================  ==========  ==========
Figure                             R09         R10
==========================  ==========  ==========
Setup slack, SS (ps)              27.6        27.6
Hold slack, FF (ps)               10.6        10.6
Workload power (mW)              291.8       291.8
Cell area (um2)                 19,016      19,016
Wire length (um)             1,367,150   1,367,148
Timed endpoints                121,123     121,123
Synthesized cells              104,091     104,091
Die area (um2)                  85,433      85,433
Tone rate (M/s)                  705.2       705.2
U-SIG latency (cycles)               5           5
==========================  ==========  ==========

Every recorded figure is the same to the precision of the record, and the
sign-off command's record check found all 17 within 2% of runs/signoff.csv.

4 Own checks and hand-off views
===============================

The own checks, the checks of the hand-off views and the static drop at
1.25 times the workload power all pass::

    xcheck: PASS (3 runs, 36246 clk and 18099 axi_aclk cycles without an unknown control output)
    scan-shift: PASS (22930 of 22930 scan flops on 16 good chains, 3028 shifts after the fill)
    check_slvt: PASS (SLVT 18.98% of 120441 cells, limit 28%)
    utilization: PASS (63.80% placed with the allowance, target 63% +/- 1.5; final 63.76%)
    clock-tree: PASS (insertion 334.8 ps, skew 41.6 ps over 22254 sinks of clk at SS)
    handoff-sdc: PASS func at SS, within +2 and -2 ps
    handoff-sdc: PASS func at FF, within +2 and -2 ps
    handoff-sdc: PASS shift at SS, within +2 and -2 ps
    handoff-sdc: PASS shift at FF, within +2 and -2 ps
    handoff-model: PASS func at SS, within +2 and -20 ps
    handoff-model: PASS func at FF, within +2 and -20 ps
    handoff-model: PASS shift at SS, within +2 and -20 ps
    handoff-model: PASS shift at FF, within +2 and -20 ps
    scale       1.25, 364.7 mW analyzed
    VDD         17.37 mV, 2.76%, worst at (167.6, 44.1) um, g_copy\[0\].g_bank\[7\].u_sram.u_macro/VDD
    VSS         15.64 mV, 2.48%, worst at (10.5, 203.5) um, g_copy\[1\].g_bank\[0\].u_sram.u_macro/VSS
    result      met

The clock figures for balancing at the chip's top are::

    Balance clk      SS: insertion 334.8 ps, earliest 293.3 ps, skew 41.6 ps, mean register arrival 319.8 ps over 22230 registers
    Balance clk      FF: insertion 211.6 ps, earliest 181.5 ps, skew 30.2 ps, mean register arrival 201.8 ps over 22230 registers
    Balance axi_aclk SS: insertion 323.6 ps, earliest 320.6 ps, skew 2.9 ps, mean register arrival 322.3 ps over 700 registers
    Balance axi_aclk FF: insertion 206.7 ps, earliest 203.7 ps, skew 3.0 ps, mean register arrival 205.5 ps over 700 registers

5 Not run
=========

The damaged twins of the own checks and of the hand-off checks are not part
of ``make signoff``. They ran in CI (own checks) and on the build of R09
(hand-off checks). No view was read into a chip top.
