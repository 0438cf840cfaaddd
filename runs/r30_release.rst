.. ============================================================================
.. r30_release.rst          Release 3.1 run
.. ============================================================================

=====================
R30 Release 3.1 run
=====================

1 Run
=====

``make -j 3 signoff THREADS=8 SEEDS_JOBS=6`` ran in an empty clone of
commit cb6b810, with an empty home folder and no variable of the shell's
environment but the path. It ran the whole seed sweep first, synthesized the
RTL, built the layout to its final stage, wrote the GDS and the hand-off
views, ran ``signoff run signoff/scca.toml -j 4 --release --out
build/scca/signoff/full``, and beside it ``make own-checks`` and the checks
of the hand-off views. CI ran from another empty clone of cb6b810 beside
this run and passed in 3,370 s (56 minutes).

Three attempts came before it, each in an empty clone, and each was stopped
once a check had failed:

* at 03158b7, ``make old-color`` failed, since it expected eleven runs of
  the design description and the two new tests made thirteen;
* at 600b786, ``make clock-tree`` failed on 65.7 ps of skew (limit 60 ps),
  the layout of trial G of R29;
* at f2ef884, the closure run R29 found the electrical failure first
  (runs/r29_closure.rst), and this attempt was stopped before its sign-off
  command ended.

A first sign-off run of R29, on the design description of 97e5209, failed
its design check on thirteen bench runs where sign-off takes twelve, and
the design description has run both port tests in one run since f2ef884.

The seed sweep passed before the sign-off command started, every run at
the clocks of the design description::

    seeds: PASS (812 runs, 12 run kinds, 799 s)

The netlist is R29's and the final DEF that of R29's trial J, byte for byte:

=====================================  ================================================================
File                                   SHA-256
=====================================  ================================================================
Synthesized netlist (R29, R30)         d6569237eb10f0a6b5f7144756ab57c11d98e0bf3e00bf0fb4fecf3df6c80f84
Final DEF ``6_final.def`` (J, R30)     ee224580fcaa316340ef56df077e35f62a066b4012bb4f048fbc3f904b1b2970
=====================================  ================================================================

While the sign-off command ran, a ``make`` in this build at four threads
(for the shift power estimate) started the layout again from the
floorplan, since the stages' stamps hold the thread count. It was stopped
in the tree stage within two minutes. The floorplan, grid, placement and
bump files that it had written equalled those of the eight-thread build
byte for byte, the tree stage's database and the five stamps were put back
from the trial build of R29, whose later stamps equal this build's, and
the final database, DEF and GDS that sign-off reads were not written.

2 Verdict
=========

The sign-off command took 6,144 s to its last check (mutants) and ended
in SIGNOFF PASS with the release bars. The report lines of the verdict
are::

    PASS  design       14 of 14 items passed, 76 s
    PASS  size         2 of 2 items passed, 80 s
    PASS  equiv        6 of 6 items passed, 433 s
    PASS  lvs          7 of 7 items passed, 1544 s
    PASS  bench        16 of 16 items passed, 1558 s
            note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 1568 s
    PASS  power        4 of 4 items passed, 2495 s
    PASS  electrical   13 of 13 items passed, 2731 s
    PASS  slack        36 of 36 items passed, 2739 s
    PASS  ir           2 of 2 items passed, 3442 s
    PASS  clocks       16 of 16 items passed, 3987 s
    PASS  gatesim      24 of 24 items passed, 4340 s
    PASS  routing      6 of 6 items passed, 4896 s
    PASS  drc          3 of 3 items passed, 6085 s
    PASS  mutants      2 of 2 items passed, 6144 s
            note: survivor 109 (control): rtl/scca_mac_lane.sv:89: u_tone_in.bc_close stuck at 1 in 'bc_valid | bc_close', in the logic of g_lane[10].u_lane.opnd_act
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scca: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The other checks (structure, crossings, placement, grid, macros, rtl,
parasitics, corners, exceptions, constrained, sdc) passed as well. The
lock check has nothing to compare in a clone outside the working
checkout, so it was run in the working checkout, where it passed (``LOCK
PASS``, 0 of 8 locked files changed, no pending row). The record check
compared the figures with runs/signoff.csv of cb6b810, release 3.0's
record; R29's record, committed after, lies within 2% of them too::

    figures: bench_mtones_per_s=750.8 bench_usig_latency_cycles=5 synth_cells=1.0586e+05 die_area_um2=85433 core_area_um2=82892 cell_area_um2=19418 wire_length_um=1.3526e+06 power_mw=201.73 period_ns=0.666 setup_slack_ns=0.021027 hold_slack_ns=0.010083 timed_endpoints=1.2141e+05 exceptions=8 excepted_endpoints=910 max_delays_ns=0.666

Setup slack is +21.0 ps at SS, on ``flag_ready`` into
``u_decision.record_seq[6]``, and hold +10.1 ps at FF in both modes. The
power goal read 201.73 mW (at most 215), and the IR check ``drop/VDD:
0.71 %`` and ``drop/VSS: 0.81063 % (at most 2.4)``. Coverage was 1,544 of
1,550 lines and 546 of 550 branches, with the four unreached branches of
release 3.0. With the release bars the mutants are judged by the design's
own bench alone: 30 of 30 caught, and 19 of 20 in control, where mutant
109 survived; it keeps lane 10's operand stage running while idle, as
mutant 108 did in release 3.0.

3 Own and hand-off checks
=========================

The own checks passed beside the sign-off command::

    xcheck: PASS (3 runs, 36244 clk and 18098 axi_aclk cycles without an unknown control output)
    old-color: PASS (11 of 11 U-SIG runs failed first on the five-cycle check, detector run passed)
    scan-shift: PASS (22978 of 22978 scan flops on 16 good chains, 3028 shifts after the fill)
    sram-clocks: PASS (24 SRAMs watched of 24, 0 never accessed, 0 faulty cycles, +test=workload +seed=1, 1126 s)
    clock-gates: PASS (49 cells watched, lanes checked in 23359 samples, detector in 2253, SRAMs in 13, +test=windows +seed=3 on build/scca/synth/scca.v, ...)
    check_slvt: PASS (SLVT 4.32% of 125069 cells, limit 28%)
    utilization: PASS (64.25% placed with the allowance, room 204.8 um2; 64.25% final, room 207.8 um2; target 63% +/- 1.5)
    clock-tree: PASS (insertion 361.1 ps, skew 55.8 ps over 22254 sinks of clk, clock-path slew 70.6 ps of 120, at SS)
    PASS  spread       every kind within 30 um of the standard-cell area, worst tielo 25.95 um at (2.16, 123.80)
    PASS  pins         426 signal pins on the layer, center and size of the table

The SRAM clock watch passed on the workload run of both netlists and on the
windows and core reset runs of the final netlist, and the clock gate
watchers on the windows run of both netlists and the core reset run of the
final one. Of the checks of the hand-off views, the SDC files passed in both
modes at both corners, and the timing models passed at FF and failed at
SS::

    handoff-sdc: PASS func at SS, within +2 and -2 ps      (and at FF, and shift at SS and FF)
    handoff-model: PASS func at FF, within +2 and -20 ps   (and shift at FF)
    MISS  model: AXI inputs hold: s_axi_wdata[30] 107.90 ps flat, 74.24 ps here
    handoff-model: FAIL func at SS, 1 misses               (and shift at SS)

The model's hold arc of ``s_axi_wdata[30]`` reads 33.7 ps worse than the
flat timing at SS and 18.3 ps worse at FF (21.6 against 39.8 ps); the other
ports of the group agree within 2 ps at SS. In the flat timing at SS the
port's fastest hold path runs through its port buffer, the hold buffer
``hold17663``, an AO32 gate with eight loads and another AO32 into
``u_axi_regs.staged[184]``, at 109.4 ps, and reaches the held write data
``held_data[30]`` at 111.8 ps. The model is pessimistic there, so a chip
timed on it misses no path, but the check's bound is 20 ps, and the miss
stands as an open item. The failure stopped the rest of ``make signoff``
from starting, so ``make ir-handoff``, ``make frozen-views`` and ``make
power-report`` ran after it on the same build, at eight threads::

    frozen-views: PASS (2 files in build/scca/handoff as in tests/handoff/release_2_1.sha256)
    VDD         8.78 mV, 1.39%, worst at (10.5, 44.1) um, g_copy\[0\].g_bank\[0\].u_sram.u_macro/VDD
    VSS         9.61 mV, 1.53%, worst at (10.5, 203.5) um, g_copy\[1\].g_bank\[0\].u_sram.u_macro/VSS

The power split of ``make power-report`` read::

    Part              Instances   Power mW   Share
    SRAM arrays              24       4.41    2.2%
    SRAM allowance           24     144.00   71.4%
    Clock network           796      10.69    5.3%
    Registers             23154      27.83   13.8%
    Logic                776568      14.80    7.3%
    Total                800542     201.73

The shift power estimate read 26.61 mW, with the 12.97 mW of SRAM
internal power taken off that the timer gives the closed SRAM clocks.

4 Port tests on the RTL of release 3.0
======================================

In the working checkout at 6a4afa9, ``scripts/bench_run.sh`` ran each port
test with the RTL files of release 3.0 (commit 1ec27d6) in place of the
current ones, with ``BENCH_DEFINES=SCCA_TB_LANES``. Every run failed on its
own check, at both lane counts, with the address first and with the data
first, and the design description's ``port_cases`` run failed on its first
split write::

    split_writes lanes 18: BENCH FAIL [44039] split_writes: split write to 008, lead 1: awready 1 wready 1 while the address is held
    split_writes lanes 9:  BENCH FAIL [44039] split_writes: split write to 008, lead 1: awready 1 wready 1 while the address is held
    split_writes lanes 18, +data_first: BENCH FAIL [44039] split_writes: split write to 008, lead -1: awready 1 wready 1 while the data is held
    disable_hold lanes 18: BENCH FAIL [11921833] disable_hold: ports disagree with every decision state: ... record 408000000000ffff (loaded 1)
    disable_hold lanes 9:  BENCH FAIL [12093661] disable_hold: ports disagree with every decision state: ... record 408000000000ffff (loaded 1)
    port_cases lanes 18: BENCH FAIL [44039] port_cases: split write to 008, lead 1: awready 1 wready 1 while the address is held

Record ``408000000000ffff`` is window C of radio 0 with busy set on all 16
subchannels, the fault of release 3.0. On the current RTL window C's record
has busy on subchannels 2 and 5 alone (``...0024``), and all of these runs
pass (``make port-cases`` in CI and in R29's build).

5 Not run
=========

``make worst-endpoints`` was not run on this build. The damaged twins of
the own and hand-off checks did not run in this target; those in CI's list
ran and failed as intended in CI at cb6b810. No view was read into a chip
top, and the shift power is an estimate.
