.. ============================================================================
.. r24_release.rst          Release 2.1 run
.. ============================================================================

=====================
R24 Release 2.1 run
=====================

1 Run
=====

``make -j 3 signoff THREADS=8`` ran in an empty clone of commit bf94d6f. It
ran the whole seed sweep (``make seeds``) first, synthesized the RTL, built
the layout to its final stage, wrote the GDS and the hand-off views, ran
``signoff run signoff/scca.toml -j 4 --release --out
build/scca/signoff/full``, and beside it ``make own-checks``, then the
checks of the hand-off views (``make handoff-sdc``, ``make handoff-model``
and ``make ir-handoff``). The whole target took 7,905 s (132 minutes), and
the sign-off command's last check (mutants) ended after 6,616 s. CI ran
from another empty clone of the same commit beside the first 25 minutes of
this run.

The seed sweep passed before the sign-off command started::

    seeds: PASS (747 runs, 11 run kinds, 459 s)

The netlist and layout are those of the closure run R20, and so of release
2.0 (R21).

=====================================  ================================================================
File                                   SHA-256, equal in R20, R21 and R24
=====================================  ================================================================
Synthesized netlist                    76f3c654d3e01d02c4ed3d8b2ff45f4d3ce4ac9b3b015e3b4cda4169131c7a50
Final DEF ``6_final.def``              8fbda0e4955384e3df7f26f45c917d0783fcaf805047bd4feb09fe764cedec37
=====================================  ================================================================

2 Verdict
=========

The report lines of the verdict are::

    PASS  equiv        6 of 6 items passed, 801 s
    PASS  bench        15 of 15 items passed, 1573 s
            note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
    PASS  lvs          7 of 7 items passed, 1796 s
    PASS  coverage     3 of 3 items passed, 1911 s
    PASS  slack        36 of 36 items passed, 2838 s
    PASS  ir           2 of 2 items passed, 3755 s
    PASS  gatesim      22 of 22 items passed, 4466 s
    PASS  drc          3 of 3 items passed, 6524 s
    PASS  mutants      2 of 2 items passed, 6616 s
            note: survivor 108 (control): rtl/scca_mac_lane.sv:89: u_tone_in.bc_close stuck at 1 in 'bc_valid | bc_close', in the logic of g_lane[10].u_lane.opnd_act
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_mtones_per_s=705.2 bench_usig_latency_cycles=5 synth_cells=1.0688e+05 die_area_um2=85433 core_area_um2=82892 cell_area_um2=19466 wire_length_um=1.3408e+06 power_mw=201.7 period_ns=0.709 setup_slack_ns=0.053949 hold_slack_ns=0.013685 timed_endpoints=1.2117e+05 exceptions=8 excepted_endpoints=910 max_delays_ns=0.709
    SIGNOFF PASS scca: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check was not applicable in the clone, which stood apart from the
locked files. ``signoff lock`` in the working checkout gave ``LOCK PASS``.
Nothing is frozen. The record check compared the 17 figures with
runs/signoff.csv, which R20 wrote, and every one agreed. At a release
sign-off judges the mutants by the bench of the design description alone:
30 of 30 and 19 of 20 in control, with control mutant 108 surviving as in
R10, R13, R16 and R21. It keeps lane 10's operand stage running while idle
and adds zero, so no port shows it. With the further benches, which hold
the gate watchers, every mutant was caught (R23). Coverage was 99.61% of
lines (1,531 of 1,537) and 99.26% of branches (536 of 540). The eleven
bench runs took 41 s together, over the 40 s that the design description
allows, which sign-off reports as a note.

After the sign-off command, ``make ir-handoff`` took the power table of the
whole run, as the console log shows, and the report folder was still whole
at the end, with ``report.json`` and the folders of every check::

    power table of the last whole sign-off run: build/scca/signoff/full/power/instances.tsv

3 Own checks and hand-off checks
================================

Every own check passed::

    old-color: PASS (10 of 10 U-SIG runs failed first on the five-cycle check, detector run passed)
    xcheck: PASS (3 runs, 36246 clk and 18099 axi_aclk cycles without an unknown control output)
    check_slvt: PASS (SLVT 18.94% of 125080 cells, limit 28%)
    utilization: PASS (64.24% placed with the allowance, target 63% +/- 1.5; final 64.31%)
    check_pins: PASS
    PASS  spread       every kind within 30 um of the standard-cell area, worst tielo 25.95 um at (2.16, 123.80)
    clock-tree: PASS (insertion 351.3 ps, skew 43.5 ps over 22254 sinks of clk, clock-path slew 67.4 ps of 120, at SS)
    scan-shift: PASS (22930 of 22930 scan flops on 16 good chains, 3028 shifts after the fill)
    sram-clocks: PASS (24 SRAMs watched of 24, 0 never accessed, 0 faulty cycles, +test=windows +seed=3, 28 s)
    clock-gates: PASS (49 cells watched, lanes checked in 23359 samples, detector in 2253, SRAMs in 13, +test=windows +seed=3 on build/scca/6_final.v, 41 s)
    clock-gates: PASS (49 cells watched, lanes checked in 11130 samples, detector in 10323, SRAMs in 971, +test=core_reset +seed=7 on build/scca/6_final.v, 28 s)
    clock-gates: PASS (49 cells watched, lanes checked in 23359 samples, detector in 2253, SRAMs in 13, +test=windows +seed=3 on build/scca/synth/scca.v, 1281 s)

The SRAM clock watch also passed on the final netlist's workload and core
reset runs and on the synthesized netlist's workload run. The gate watchers
listed each gate's cell: 25 ICGx2 and 24 ICGx6p67DC (LVT) in the
synthesized netlist, and in the final netlist the resized cells of the
layout (ICGx8DC, ICGx6p67DC, ICGx5, ICGx5p33DC and one ICGx2, in all three
flavours). ``make handoff-sdc`` and ``make handoff-model`` passed at both
corners and modes, and ``make ir-handoff`` gave 1.39% (VDD) and 1.53% (VSS)
at 1.25 times the workload power.

4 Not run here
==============

The damaged twins were not part of ``make signoff``. The twins of the hand-off
checks and of ``make ir-handoff`` ran on the build of R20 during the work on
this release, and failed on each damage as intended::

    handoff-sdc-bad: late-flag_ready: MISS  slack: flag_ready setup: flag_ready 61.02 ps flat, 51.02 ps here
    handoff-sdc-bad: port-typo: MISS  constraints: reading typo.sdc: [WARNING STA-0366] port 'tone_vaild' not found.
    handoff-model-bad: fast-tone_valid: MISS  model: tone/usig inputs setup: tone_valid 105.78 ps flat, 125.73 ps here
    ir-handoff-bad: two-vdd-bumps-lost: Error: ir.tcl, 199 static IR drop 6.51% is over the limit of 3.0%
    ir-handoff-bad: half-power-table: Error: ir.tcl, 131 build/scca/checks/bad.Maqj3C/half.tsv has no instance _118860_

Their missing-file cases failed as well. After the run, ``make
clock-gates-netlist-bad`` ran on this run's build and failed on each damage
as intended::

    clock-gates-netlist-bad: gate-open:     BENCH FAIL [45831] windows: g_lane[10].u_lane.u_gate enable 1 after 8 quiet cycles of the tone port
    clock-gates-netlist-bad: gate-unwatched:     BENCH FAIL [43677] windows: clock gate g_lane[10].u_lane.u_gate has 0 watchers
    clock-gates-netlist-bad: missing-netlist: clock-gates: FAIL (cannot check: no netlist build/scca/checks/bad.Sl95Qc/missing.v)
    clock-gates-netlist-bad: time-out: clock-gates: FAIL (the simulation ran past 1 s, log build/scca/checks/bad.Sl95Qc/slow/clock_gates.log)

Lane 10's gate is an ICGx8DC_ASAP7_75t_SL in this layout. The rest of
``make own-checks-bad`` did not run on this build.
