.. ============================================================================
.. r28_release.rst          Release 3.0 run
.. ============================================================================

=====================
R28 Release 3.0 run
=====================

1 Run
=====

``make -j 3 signoff THREADS=8`` ran in an empty clone of commit 58b7e37. It
ran the whole seed sweep (``make seeds``) first, synthesized the RTL, built
the layout to its final stage, wrote the GDS and the hand-off views, ran
``signoff run signoff/scca.toml -j 4 --release --out
build/scca/signoff/full``, and beside it ``make own-checks``, then the
checks of the hand-off views (``make handoff-sdc``, ``make handoff-model``,
``make ir-handoff`` and ``make frozen-views``). The whole target took
8,630 s (144 minutes), and the sign-off command's last check (mutants) ended
after 6,430 s. CI ran from another empty clone of the same commit beside this
run and passed in 2,442 s (41 minutes), with no variable of the shell's
environment but the path.

The seed sweep passed before the sign-off command started, every run at
the clocks of the design description::

    clock line: PASS (747 runs at clk 0.666 ns, axi_aclk 1.332 ns, 195 spread runs at 1.327 to 1.337 ns)
    seeds: PASS (747 runs, 11 run kinds, 431 s)

The netlist and layout are those of the closure run R27.

=====================================  ================================================================
File                                   SHA-256, equal in R27 and R28
=====================================  ================================================================
Synthesized netlist                    f9021fa72d0b7756489139822eea412335f2fddad924c64eea73ecbaa2b05439
Final DEF ``6_final.def``              5c1c10068b5162b1fc7b05b81269b0d61c861d1f0b845ff6679333786efacc8c
=====================================  ================================================================

2 Verdict
=========

The report lines of the verdict are::

    PASS  lvs          7 of 7 items passed, 691 s
    PASS  equiv        6 of 6 items passed, 1018 s
    PASS  bench        15 of 15 items passed, 1326 s
    PASS  coverage     3 of 3 items passed, 1743 s
    PASS  power        4 of 4 items passed, 2241 s
    PASS  slack        36 of 36 items passed, 2560 s
    PASS  ir           2 of 2 items passed, 2861 s
    PASS  clocks       16 of 16 items passed, 3922 s
    PASS  gatesim      22 of 22 items passed, 4015 s
    PASS  routing      6 of 6 items passed, 4881 s
    PASS  drc          3 of 3 items passed, 6365 s
    PASS  mutants      2 of 2 items passed, 6430 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scca: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The run was made with ``--release`` and nothing was open. The lock check
has nothing to compare in a clone outside the working checkout, so it was
run in the working checkout, where it passed (``LOCK PASS``, 0 of 11 locked
files changed, no pending row). Its figures equal R27's to the last digit,
and the record check found all 15 within their bounds::

    figures: bench_mtones_per_s=750.8 bench_usig_latency_cycles=5 synth_cells=1.0594e+05 die_area_um2=85433 core_area_um2=82892 cell_area_um2=19479 wire_length_um=1.374e+06 power_mw=202.46 period_ns=0.666 setup_slack_ns=0.02097 hold_slack_ns=0.011992 timed_endpoints=1.2117e+05 exceptions=8 excepted_endpoints=910 max_delays_ns=0.666

The power goal read ``power_mw: 202.46 (at most 215)``, and the IR check
``drop/VDD: 0.85714 %`` and ``drop/VSS: 0.85778 % (at most 2.4)``. Coverage
was 1,531 of 1,537 lines and 536 of 540 branches, the lines and branches
of release 2.1. With the release bars the mutants are judged by the
design's own bench alone: 30 of 30 caught, and 19 of 20 in control, where
mutant 108 survived as in release 2.1 (R24). No new line, branch or mutant
is missed.

3 Own and hand-off checks
=========================

The own checks passed beside the sign-off command::

    xcheck: PASS (3 runs, 36244 clk and 18098 axi_aclk cycles without an unknown control output)
    old-color: PASS (10 of 10 U-SIG runs failed first on the five-cycle check, detector run passed)
    scan-shift: PASS (22930 of 22930 scan flops on 16 good chains, 3028 shifts after the fill)
    sram-clocks: PASS (24 SRAMs watched of 24, 0 never accessed, 0 faulty cycles, +test=workload +seed=1, 926 s)
    clock-gates: PASS (49 cells watched, lanes checked in 23359 samples, detector in 2253, SRAMs in 13, +test=windows +seed=3 on build/scca/synth/scca.v, 968 s)
    check_slvt: PASS (SLVT 3.60% of 125188 cells, limit 28%)
    utilization: PASS (64.28% placed with the allowance, room 179.7 um2; 64.32% final, room 146.3 um2; target 63% +/- 1.5)
    clock-tree: PASS (insertion 359.4 ps, skew 52.3 ps over 22254 sinks of clk, clock-path slew 75.4 ps of 120, at SS)
    PASS  spread       every kind within 30 um of the standard-cell area, worst tielo 25.95 um at (2.16, 123.80)
    PASS  pins         426 signal pins on the layer, center and size of the table

The SRAM clock watch passed on the workload run of both netlists and on the
windows and core reset runs of the final netlist, and the clock gate
watchers on the windows run of both netlists and the core reset run of the
final one. The checks of the hand-off views passed after it::

    handoff-sdc: PASS func at SS, within +2 and -2 ps      (and at FF, and shift at SS and FF)
    handoff-model: PASS func at SS, within +2 and -20 ps   (and at FF, and shift at SS and FF)
    VDD         8.79 mV, 1.39%, worst at (10.5, 44.1) um, g_copy\[0\].g_bank\[0\].u_sram.u_macro/VDD
    VSS         9.61 mV, 1.53%, worst at (10.5, 203.5) um, g_copy\[1\].g_bank\[0\].u_sram.u_macro/VSS
    frozen-views: PASS (2 files in build/scca/handoff as in tests/handoff/release_2_1.sha256)

The hand-off timing models and plain SDC files are written from the
constraints of 1.50 GHz, and the LEF abstract and bump table are those of
release 2.1 byte for byte. The damaged twins did not run in this target.
They ran on the R27 build and in CI (runs/r27_closure.rst, Section 5).
