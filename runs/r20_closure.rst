.. ============================================================================
.. r20_closure.rst          Closure run of release 2.0
.. ============================================================================

===============================
R20 Closure run of release 2.0
===============================

1 Run
=====

The build folder started empty. ``make final gds`` synthesized the RTL of
commit 97edfac, with each SRAM's clock gated (specification, Section 4.6),
and built the new base layout from it in 5.8 minutes at eight threads. Then
``signoff run signoff/scca.toml -j 4 --record`` ran at 97edfac, and
``make own-checks``, ``make handoff`` and the checks of the hand-off views
ran on the same build beside it. The layout DEF
(``6_final.def``, SHA-256 8fbda0e4...) equals that of the last tree trial
below, which ran the same stages in another folder, so the layout repeats
at a fixed thread count.

The report lines of the verdict are::

    PASS  equiv        6 of 6 items passed, 330 s
    PASS  lvs          7 of 7 items passed, 1306 s
    PASS  bench        15 of 15 items passed, 1478 s
    PASS  power        4 of 4 items passed, 2085 s
    PASS  slack        36 of 36 items passed, 2128 s
    PASS  ir           2 of 2 items passed, 2798 s
    PASS  rtl          7 of 7 items passed, 2909 s
    PASS  gatesim      22 of 22 items passed, 4256 s
    PASS  mutants      2 of 2 items passed, 6038 s
    PASS  drc          3 of 3 items passed, 6247 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scca: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The command took 104 minutes. Its power goal read
``power_mw: 201.7 (at most 215)`` on the workload run at SS, and its IR
check ``drop/VDD: 0.68476 %`` and ``drop/VSS: 0.79524 % (at most 2.4)``.
Mutants were 30 of 30 and 20 of 20 in control with the further benches, and
coverage 99.6% of lines and 99.3% of branches by the design's own bench.
Gate simulation ran the locked bench on the synthesized and the final
netlist from four starts each. The lock check passed in the working
checkout.

2 Clock tree attempts
=====================

The tree stage was judged on routed, extracted layouts, each built in about
six minutes, by the own clock check at SS. The trials are listed below. The
first 2.0 tree (T1) kept the tree settings of release 1.2 and put each SRAM
gate where release 1.2 put the SRAM's buffer.

======  ==================================================  =========  ======  ============  ==========  ========  ========
Trial   Change against the trial before                     Insertion  Skew    Slew clk,     Slew        Setup SS  Hold FF
                                                            (ps)       (ps)    pins > 60     axi_aclk    (ps)      (ps)
======  ==================================================  =========  ======  ============  ==========  ========  ========
T1      release 1.2's tree, SRAM gates at the pins          345.2      48.7    94.5, 167     88.2        +26.0     +9.8
T2      every tree buffer over 45 ps one size larger        379.9 est  58.1    -             -           -         -
T3      builder aim 45 ps, trunk repeater over 100 um,      352.2      46.2    65.9, 15      55.2        +20.4     +8.1
        tap nets resized after the gates
T4      resizing before and after the gates, taps chosen    360.5      40.2    65.0, 19      80.8        +38.7     +14.4
        again, BUFx12f root, route and ECO margins
T5      T4 with repeaters on the axi_aclk trunk, gate       363.4      57.4    64.8, 23      55.8        -         -
        output slew in the gate choice, goal 47 ps
R19     T4 with repeaters on the axi_aclk trunk             360.5      40.1    62.8, 22      59.9        +35.6     +13.0
T6      R19 with the signal pins of release 1.2 fixed       351.2      43.5    69.3, 24      67.5        +46.3     +11.9
T7      T6 with a BUFx12f behind each lane and detector     355.0      46.4    80.7, 113     53.0        +38.4     +11.3
        gate
R20     T6 with clock drivers resized in the ECO stage      351.3      43.5    63.3, 18      67.4        +46.3     +14.0
======  ==================================================  =========  ======  ============  ==========  ========  ========

T2 was stopped at the tree stage, whose estimate it gives. T5 and T7 were
not taken further, because they put the skew over its target. R18 (the
layout of T4) and R19 were closure runs: R18's sign-off run was stopped
after its first checks passed to take the repeaters of R19, and R19's when
a make target rebuilt the layout in its build folder under it, after the
pins were fixed; that rebuilt layout is T6. R19's figures in the table are
those of its own layout, from before.

The worst pins of T1 at SS, and their causes, were these:

* The clock inputs of SRAM gates (up to 94.5 ps), fed up to 40 um from the
  pin by a tree net whose driver was as small as a BUFx6f: wire length and
  drive.
* ``clkbuf_1_0__f_clk/A`` (89.3 ps at SS, 85.4 ps at FF), at the far end of
  the 167 um trunk net from the root at the west end of the band to the
  middle of the band, behind a BUFx16f: wire length.
* ``clkbuf_leaf_0_axi_aclk/A`` (88.2 ps), on a level-4 net of ``axi_aclk``
  that spans 127 um of the east strip behind a BUFx16f: wire length.
* ``clkbuf_0_clk/A`` (61.1 ps), the root's input at the end of the 80 um
  port net, which runs up the west edge past the SRAM row from the ``clk``
  pin at the southwest corner: the pin's place and the port's driver.

The fixes of R20 are the builder's aim at 45 ps, repeaters on long
single-load trunk nets of both clocks, tree buffers over 50 ps on
placement estimates made larger before and after the SRAM gates go in, the
SRAM gates chosen among the cells that keep their pin at 48 ps on
estimates, and clock drivers over 58 ps on extracted wire made larger in
the ECO stage. The pins left over 60 ps at SS are listed in Section 4.

Insertion delay had a step of its own. The latest register of ``clk`` in
R20 is reached through ten stages: the root, two trunk buffers with a
repeater after each, and five balanced levels. The trunk alone takes about
95 ps to its branching point in the middle of the band. The repeaters cost
about 17 ps each, and without them (T1) the trunk's far end was at 89 ps
of slew. The builder's lower slew aim adds levels where the leaves are
spread wide. Fixing the pins (T6) changed the placement and took 9 ps off
the insertion delay against R19. No trial reached the 340 ps target with
the slew near its own.

3 Against release 1.2
=====================

The figures of R20 against those of release 1.2 (R16) are listed below.
Power by part comes from ``make power-report`` on the power table of each
run's sign-off command.

=======================================  ============  ============
Figure                                   R16           R20
=======================================  ============  ============
Setup slack, SS (ps)                     +26.5         +53.9
Hold slack, FF (ps)                      +13.1         +13.7
Workload power (mW)                      292.6         201.7
SRAMs' own Liberty power (mW)            94.5          4.3
SRAM allowance (mW)                      144.0         144.0
Clock network (mW)                       9.8           10.1
Registers (mW)                           26.1          25.9
Logic (mW)                               18.2          17.4
Shift power, estimate (mW)               41.8          28.6
IR at workload, VDD and VSS (%)          0.73, 0.83    0.68, 0.80
IR at 1.25 times, VDD and VSS (%)        2.23, 2.46    1.39, 1.53
Insertion delay, SS (ps)                 342.8         351.3
Skew, SS (ps)                            48.7          43.5
Clock-path slew, SS, ``clk`` (ps)        104.6         63.3
Clock-path slew, SS, ``axi_aclk`` (ps)   67.8          67.4
SRAM lead at SS (ps)                     -             -2.5 to 21.9
Synthesized cells (sign-off)             104,528       106,884
Final cells                              120,970       125,080
Spare cells free                         1,489         1,496
Utilization, placed and final (%)        63.99         64.24, 64.31
SLVT share of cells (%)                  21.08         18.94
Wire length (um)                         1,356,666     1,340,804
=======================================  ============  ============

The shift estimate of ``make power-report`` took scan_en as a constant up to
release 1.2. On this layout the timer's power analysis crashed with that
constant (signal 11 in its activity search), so scan_en is now given no
activity instead. The timer then reports 41.6 mW for shift, with the SRAMs'
clock pins at the shift clock's activity. Their gates are closed in shift,
so their internal power (12.97 mW) is taken off, which leaves 28.6 mW.

The SRAMs' own power follows the access duty of run R17: each bank of copy
A is clocked in 1.69% of the workload's cycles and of copy B in 0.85%, and
both copies together in 12 cycles. The 4.3 mW lie under R17's bound of
4.83 mW, which also counts the gates' own power. ``make sram-clocks`` found
every SRAM clock pin pulsing in each cycle of its access and in no other on
the gate-level workload run of both netlists and on the windows and core
reset runs of the final netlist, 24 of 24 SRAMs in each. ``make
sram-clocks-bad`` failed on a gate held open (``SRAM g_copy[1].g_bank[0]
.u_sram.u_macro clocked outside its access in cycle 17``) and on a gate
held shut (``not clocked in an access in cycle 12543``).

4 Clock tree, gates and worst endpoints
=======================================

The own clock check read, at SS::

    Insertion 351.3 ps at u_bank_ctrl.g_bank\[10\].read_data\[69\]$_DFF_P_/CLK (limit 380, target 340)
    Skew 43.5 ps, earliest 307.8 ps at g_copy\[0\].g_bank\[11\].u_sram.u_macro/clk (limit 60, target 45)
    SRAM lead SS: 24 SRAM clock pins -2.5 to 21.9 ps ahead of the register mean 329.7 ps
    Clock-path slew of clk in SS: 23808 pins, worst 63.3 ps at clkbuf_0_clk/A, limit 120, 0 over
    Clock-path slew of axi_aclk in SS: 754 pins, worst 67.4 ps at clkbuf_4_0__f_axi_aclk/A, limit 120, 0 over

The pins over 60 ps at SS, with their causes, are these. At FF the worst
pin of ``clk`` is at 56.7 ps and that of ``axi_aclk`` at 60.0 ps.

=========================================  =========  ==================================================
Pin                                        Slew (ps)  Cause
=========================================  =========  ==================================================
``clkbuf_4_0__f_axi_aclk/A``               67.4       221 um net behind a BUFx24
``clkbuf_0_clk/A``                         63.3       root input, 100 um port net from the ``clk`` pin
Seven SRAM gate outputs (GCLK)             60.6-62.5  driver pin of an ICGx5 or ICGx6p67DC whose SRAM
                                                      pin stays under 48 ps
Clock inputs of SRAM gates A0, A1, B10,    60.7-62.0  74 to 91 um nets behind a BUFx24
B11, and of ``clkbuf_6_14__f_clk``
Leaf buffers below lane gates 15 to 17     60.3-62.1  80 to 99 um nets behind an ICGx8DC, the largest
                                                      gate
=========================================  =========  ==================================================

``make worst-endpoints`` timed the layout on the parasitics of this run. The
worst endpoint of each class, in ps, is listed below.

=============  ===========  ==========
Class          Setup SS     Hold FF
=============  ===========  ==========
lane products         53.9        14.5
detector              54.3        15.1
bank store            60.6        15.3
port paths            62.0        14.0
control               66.8        13.7
SRAM read            223.2       161.5
=============  ===========  ==========

The enables of the 24 SRAM gates are timed by the gate cell's clock-gating
check against the gate's own early clock. Their worst slack is listed below,
in ps, with the chip enable register of the slice as the start of each.

======  ===================  ===================
Check   SS                   FF
======  ===================  ===================
Setup   +256.7 (gate A9)     +472.5 (gate A9)
Hold    +219.5 (gate A6)     +104.7 (gate B5)
======  ===================  ===================

5 Own checks and hand-off views
===============================

Every own check passed::

    xcheck: PASS (3 runs, 36246 clk and 18099 axi_aclk cycles without an unknown control output)
    scan-shift: PASS (22930 of 22930 scan flops on 16 good chains, 3028 shifts after the fill)
    sram-clocks: PASS (24 SRAMs watched of 24, 0 never accessed, 0 faulty cycles, +test=workload +seed=1, 43 s)
    check_slvt: PASS (SLVT 18.94% of 125080 cells, limit 28%)
    utilization: PASS (64.24% placed with the allowance, target 63% +/- 1.5; final 64.31%)
    clock-tree: PASS (insertion 351.3 ps, skew 43.5 ps over 22254 sinks of clk, clock-path slew 67.4 ps of 120, at SS)
    PASS  spread       every kind within 30 um of the standard-cell area, worst tielo 25.95 um at (2.16, 123.80)
    PASS  pins         426 signal pins on the layer, center and size of the table

``make own-checks-bad`` failed on every damaged input as intended, the new
pin check on a pin moved by one track, a cut DEF and a missing table.
``make handoff-sdc`` and ``make handoff-model`` passed at both corners and
modes, and ``make ir-handoff`` gave 1.39% (VDD) and 1.53% (VSS) at 1.25
times the workload power, against 2.23% and 2.46% for release 1.2, whose
SRAMs were clocked in every cycle. Of the views, the LEF and the bump table
are byte for byte those of R16, the spare table differs in its source line
and in the seven spares that 1.2 used, now free, and the netlist, SPEF,
models, plain SDC and GDS changed.

6 What was not run
==================

The damaged twins of the hand-off checks and of ``make ir-handoff`` did not
run on this build. No shift workload was simulated, so shift power is an
estimate. Of the make targets that ran on this build after the sign-off
command, ``make ir-handoff`` rebuilt the floorplan stage's database in the
build folder, because it was called at another thread count than the
layout; the final database and DEF that the checks read were held as built.

