.. ============================================================================
.. r32_release.rst          Release 3.1.1 run
.. ============================================================================

=======================
R32 Release 3.1.1 run
=======================

1 Run
=====

``make -j 3 signoff THREADS=8 SEEDS_JOBS=6`` ran in an empty clone of
commit ef0cb1e, with an empty home folder and no variable of the shell's
environment but the path. Against release 3.1 (cb6b810) the commit writes
the hand-off timing models with each gate input timed by its own arc
(run R31), extends the two port tests (specification, Section 14.3) and
changes documents. It ran the whole seed sweep first, synthesized the RTL,
built the layout to its final stage, wrote the GDS and the hand-off views,
ran ``signoff run signoff/scca.toml -j 4 --release --out
build/scca/signoff/full``, then ``make own-checks`` and the checks of the
hand-off views. The target ended with status 0 after 9,444 s. CI ran from
another empty clone of ef0cb1e beside this run and passed in 2,723 s.

The seed sweep passed, every run at the clocks of the design description::

    seeds: PASS (812 runs, 12 run kinds, 660 s)

The netlist, the final DEF and the four timing models are those of the
earlier runs byte for byte:

=====================================  ================================================================
File                                   SHA-256
=====================================  ================================================================
Synthesized netlist (R29, R30, R32)    d6569237eb10f0a6b5f7144756ab57c11d98e0bf3e00bf0fb4fecf3df6c80f84
Final DEF ``6_final.def`` (R30, R32)   ee224580fcaa316340ef56df077e35f62a066b4012bb4f048fbc3f904b1b2970
``scca_func_SS.lib`` (R31, R32)        b911b185f8126ecd... (first 16 digits)
``scca_func_FF.lib`` (R31, R32)        c88db7c34acd0031...
``scca_shift_SS.lib`` (R31, R32)       d9cc03097f9e5b94...
``scca_shift_FF.lib`` (R31, R32)       2541616f2c79a0e5...
=====================================  ================================================================

2 Verdict
=========

The sign-off command ended in SIGNOFF PASS with the release bars. The
report lines of the verdict are::

    PASS  design       14 of 14 items passed, 76 s
    PASS  equiv        6 of 6 items passed, 724 s
    PASS  lvs          7 of 7 items passed, 1370 s
    PASS  bench        16 of 16 items passed, 2260 s
            note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 2282 s
    PASS  power        4 of 4 items passed, 2416 s
    PASS  electrical   13 of 13 items passed, 3173 s
    PASS  slack        36 of 36 items passed, 3188 s
    PASS  ir           2 of 2 items passed, 3241 s
    PASS  gatesim      24 of 24 items passed, 4488 s
    PASS  clocks       16 of 16 items passed, 4547 s
    PASS  routing      6 of 6 items passed, 5640 s
    PASS  drc          3 of 3 items passed, 6847 s
    PASS  mutants      2 of 2 items passed, 6968 s
            note: survivor 109 (control): rtl/scca_mac_lane.sv:89: u_tone_in.bc_close stuck at 1 in 'bc_valid | bc_close', in the logic of g_lane[10].u_lane.opnd_act
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scca: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The other checks (size, structure, placement, crossings, grid, macros,
rtl, parasitics, corners, exceptions, constrained, sdc) passed as well. In
the working checkout ``signoff lock`` gave ``LOCK PASS`` (0 of 8 locked
files changed, no pending row). The figures equal R30's::

    figures: bench_mtones_per_s=750.8 bench_usig_latency_cycles=5 synth_cells=1.0586e+05 die_area_um2=85433 core_area_um2=82892 cell_area_um2=19418 wire_length_um=1.3526e+06 power_mw=201.73 period_ns=0.666 setup_slack_ns=0.021027 hold_slack_ns=0.010083 timed_endpoints=1.2141e+05 exceptions=8 excepted_endpoints=910 max_delays_ns=0.666

Setup slack is +21.0 ps at SS and hold +10.1 ps at FF in both modes, the
workload power 201.7 mW and the IR drop 0.71% (VDD) and 0.81% (VSS).
Coverage stays at 1,544 of 1,550 lines and 546 of 550 branches: the
extended port tests reach no line or branch that release 3.1's bench
missed. The four unreached branches are the carry into the upper half of
a statistic counter, the drop of a store of the window in progress when an
enable clears (``store_killed``), and one branch each of the fetch and
detector hand-shakes. The mutants are those of R30: 30 of 30, and 19 of
20 in control with mutant 109 alive. The bench's twelve runs took 49 s,
against 44 s in R30; the port_cases run simulates about 21 us where it
simulated 19 us, and the rest of the rise was not traced.

3 Own and hand-off checks
=========================

Every own check and every hand-off check passed::

    xcheck: PASS (3 runs, 36244 clk and 18098 axi_aclk cycles without an unknown control output)
    old-color: PASS (11 of 11 U-SIG runs failed first on the five-cycle check, detector run passed)
    scan-shift: PASS (22978 of 22978 scan flops on 16 good chains, 3028 shifts after the fill)
    sram-clocks: PASS (24 SRAMs watched of 24, 0 never accessed, 0 faulty cycles, +test=workload +seed=1, 1251 s)
    clock-gates: PASS (49 cells watched, lanes checked in 23359 samples, detector in 2253, SRAMs in 13, +test=windows +seed=3 on build/scca/synth/scca.v, 1310 s)
    check_slvt: PASS (SLVT 4.32% of 125069 cells, limit 28%)
    utilization: PASS (64.25% placed with the allowance, room 204.8 um2; 64.25% final, room 207.8 um2; target 63% +/- 1.5)
    clock-tree: PASS (insertion 361.1 ps, skew 55.8 ps over 22254 sinks of clk, clock-path slew 70.6 ps of 120, at SS)
    handoff-sdc: PASS func at SS, within +2 and -2 ps      (and at FF, and shift at SS and FF)
    handoff-model: PASS func at SS, within +2 and -5 ps    (and at FF, and shift at SS and FF)
    VDD         8.78 mV, 1.39%, worst at (10.5, 44.1) um, g_copy\[0\].g_bank\[0\].u_sram.u_macro/VDD
    VSS         9.61 mV, 1.53%, worst at (10.5, 203.5) um, g_copy\[1\].g_bank\[0\].u_sram.u_macro/VSS
    frozen-views: PASS (2 files in build/scca/handoff as in tests/handoff/release_2_1.sha256)

After the target, ``make handoff-model-bad handoff-sdc-bad`` ran on the
same build and failed on each damage::

    handoff-model-bad: slow-s_axi_wdata30: MISS  model: AXI inputs hold: s_axi_wdata[30] 107.90 ps flat, 97.98 ps here
    handoff-sdc-bad: late-flag_ready: MISS  slack: flag_ready setup: flag_ready 18.07 ps flat, 8.07 ps here

4 Port tests
============

``make port-cases`` and ``make port-cases-bad`` ran in CI at ef0cb1e and
passed. The damaged RTL copies of the new checks, each caught on its own
message at the lane count given:

==============================================  =====  ==============================================================
Damage                                          Lanes  First failure
==============================================  =====  ==============================================================
Write readies rise while a response waits       18     ``awready 1 wready 1 with bvalid high``
``s_axi_bvalid`` falls with bready low          9      ``bvalid fell after 1 edges with bready low``
``s_axi_bresp`` changes while it waits          18     ``bresp changed from 10 to 00 while the response waited``
Held address kept through an AXI reset          18     ``bvalid high with no write waiting for its response``
Held data kept through an AXI reset             9      ``bvalid high with no write waiting for its response``
Valid bits not cleared at a re-enable           18, 9  ``ports disagree ... record 4...0081`` (radio 0, radio 1 first)
==============================================  =====  ==============================================================

A bvalid kept through the AXI reset was seen to fail on the bench's AXI
monitor alone, so it is not among the damaged copies. The checks for no
stale response after the reset, for a second response and for the
re-enabled window's own record never fired first on a damaged copy,
because an earlier check ended each run.

5 Not run
=========

``make worst-endpoints`` and ``make power-report`` were not run on this
build; the layout and the sign-off figures are R30's. No view was read
into a chip top, and the shift power is an estimate.
