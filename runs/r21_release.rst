.. ============================================================================
.. r21_release.rst          Release 2.0 run
.. ============================================================================

=====================
R21 Release 2.0 run
=====================

1 Run
=====

``make -j 3 signoff THREADS=8`` ran in an empty clone of commit 1a09538. It
synthesized the RTL, built the layout to its final stage, wrote the GDS and
the hand-off views, ran ``signoff run signoff/scca.toml --release -j 4``,
and beside it ``make own-checks``, then the checks of the hand-off views
(``make handoff-sdc``, ``make handoff-model`` and ``make ir-handoff``). The
whole target took 132 minutes, of which the sign-off command took 99, its
last check (DRC) ending after 5,943 s.

A first release run, in an empty clone of commit adad8e9, was stopped 17
minutes in: under ``make -j`` the power table of ``make ir-handoff`` started
a power-only sign-off run in the folder of the whole run, which then refused
to start in it. Commit 1a09538 makes that table wait for the whole run under
``make signoff``, and the run was made again from an empty clone.

The layout is that of the closure run R20.

=====================================  ================================================================
File                                   SHA-256, equal in R20 and R21
=====================================  ================================================================
Synthesized netlist                    76f3c654d3e01d02c4ed3d8b2ff45f4d3ce4ac9b3b015e3b4cda4169131c7a50
Final DEF ``6_final.def``              8fbda0e4955384e3df7f26f45c917d0783fcaf805047bd4feb09fe764cedec37
=====================================  ================================================================

2 Verdict
=========

The report lines of the verdict are::

    PASS  equiv        6 of 6 items passed, 514 s
    PASS  lvs          7 of 7 items passed, 752 s
    PASS  bench        15 of 15 items passed, 1309 s
    PASS  coverage     3 of 3 items passed, 1605 s
    PASS  slack        36 of 36 items passed, 2078 s
    PASS  ir           2 of 2 items passed, 3473 s
    PASS  gatesim      22 of 22 items passed, 4214 s
    PASS  mutants      2 of 2 items passed, 5923 s
            note: survivor 108 (control): rtl/scca_mac_lane.sv:89: u_tone_in.bc_close stuck at 1 in 'bc_valid | bc_close', in the logic of g_lane[10].u_lane.opnd_act
    PASS  drc          3 of 3 items passed, 5943 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_mtones_per_s=705.2 bench_usig_latency_cycles=5 synth_cells=1.0688e+05 die_area_um2=85433 core_area_um2=82892 cell_area_um2=19466 wire_length_um=1.3408e+06 power_mw=201.7 period_ns=0.709 setup_slack_ns=0.053949 hold_slack_ns=0.013685 timed_endpoints=1.2117e+05 exceptions=8 excepted_endpoints=910 max_delays_ns=0.709
    SIGNOFF PASS scca: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock and frozen checks were not applicable: the clone stood apart from
the locked files that the lock check compares with, and nothing is frozen.
The lock check passed in the working checkout in R20. The record check
compared the 17 figures with runs/signoff.csv, which R20 wrote, and every
one agreed. At a release sign-off judges the mutants by the bench of the
design description alone, so control mutant 108 survives, as in R10, R13
and R16, and the mutants were 30 of 30 and 19 of 20 in control.

After the sign-off command passed, ``make`` started the power check alone
in the same output folder for ``make ir-handoff``: it had looked for the
power table before the whole run wrote it. That run emptied the folder, so
the whole run's report and logs were lost there, and the verdict and
figures above are taken from the console log of ``make signoff``. The
power check alone wrote the power table that ``make ir-handoff`` read, from
the same layout and workload. Commit 40321b2 makes the rule look for the
table again before it runs the check.

3 Figures
=========

The figures equal those of R20, since the netlist and layout are the same
files: setup +53.9 ps at SS, hold +13.7 ps at FF, workload power 201.7 mW
against the goal of 215 mW, DRC 0, coverage 99.6% of lines and 99.3% of
branches, 106,884 synthesized cells. Every own check passed as in R20::

    xcheck: PASS (3 runs, 36246 clk and 18099 axi_aclk cycles without an unknown control output)
    check_slvt: PASS (SLVT 18.94% of 125080 cells, limit 28%)
    utilization: PASS (64.24% placed with the allowance, target 63% +/- 1.5; final 64.31%)
    check_pins: PASS
    PASS  spread       every kind within 30 um of the standard-cell area, worst tielo 25.95 um at (2.16, 123.80)
    clock-tree: PASS (insertion 351.3 ps, skew 43.5 ps over 22254 sinks of clk, clock-path slew 67.4 ps of 120, at SS)
    scan-shift: PASS (22930 of 22930 scan flops on 16 good chains, 3028 shifts after the fill)
    sram-clocks: PASS (24 SRAMs watched of 24, 0 never accessed, 0 faulty cycles, +test=workload +seed=1, 53 s)

``make handoff-sdc`` and ``make handoff-model`` passed at both corners and
modes, and ``make ir-handoff`` gave 1.39% (VDD) and 1.53% (VSS) at 1.25 times the workload
power.
