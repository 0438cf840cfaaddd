.. ============================================================================
.. r27_closure.rst          Closure run of release 3.0
.. ============================================================================

================================
R27 Closure run of release 3.0
================================

1 Run
=====

Run R27 built the layout of commit ba5f87d at eight threads from the
placement of R26, in the trial folder of Section 2, and ``make final gds``
at ba5f87d then found every stage up to date and wrote the GDS alone. Then
``signoff run signoff/scca.toml -j 8 --record`` ran at ba5f87d, and ``make
own-checks``, ``make handoff``, the checks of the hand-off views, ``make
worst-endpoints``, ``make power-report`` and ``make picture`` ran on the
same build. Its synthesized netlist has the SHA-256 f9021fa7... and its
final DEF 5c1c1006....

The sign-off command took about 78 minutes (4,539 s to its last check,
routing)
and ended in SIGNOFF PASS. The report lines of the verdict are::

    PASS  bench        15 of 15 items passed, 586 s
    PASS  lvs          7 of 7 items passed, 1013 s
    PASS  coverage     3 of 3 items passed, 1431 s
    PASS  power        4 of 4 items passed, 1822 s
    PASS  gatesim      22 of 22 items passed, 2176 s
    PASS  slack        36 of 36 items passed, 2546 s
    PASS  ir           2 of 2 items passed, 2591 s
    PASS  drc          3 of 3 items passed, 3201 s
    PASS  mutants      2 of 2 items passed, 3347 s
    PASS  clocks       16 of 16 items passed, 3780 s
    PASS  routing      6 of 6 items passed, 4539 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scca: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures read ``setup_slack_ns=0.02097``, ``hold_slack_ns=0.011992``,
``bench_mtones_per_s=750.8`` and ``power_mw=202.46`` (at most 215). The IR
check read ``drop/VDD: 0.85714 %`` and ``drop/VSS: 0.85778 % (at most
2.4)``. Coverage was 1,531 of 1,537 lines and 536 of 540 branches, the same
lines and branches as release 2.1, and the mutants 30 of 30 and 20 of 20 in
control with the further benches. A second run of the recorded checks
alone (bench, placement, exceptions, slack, power, size, routing, with
``--record``) gave the same figures. The lock check passed in the working
checkout.

2 Layout trials
===============

Each trial below was routed, extracted and judged by the flow's own
reports at SS (setup, insertion, skew) and FF (hold), in about eight
minutes at eight threads, or three when only the ECO stage changed. Trial
A is the flow of release 2.1 at the new period. Sign-off timed and powered
trial A (``--only slack,electrical,clocks,power``, all four passing).

======  ==================================================  =========  ======  ========  ========  ==============  ======
Trial   Change against the trial before                     Insertion  Skew    Setup SS  Hold FF   Final util.,    SLVT
                                                            (ps)       (ps)    (ps)      (ps)      room (um2)
======  ==================================================  =========  ======  ========  ========  ==============  ======
A       release 2.1's flow at 666 ps                        362.3      58.9    +26.6     +12.2     64.49%, 5.6     24.6%
B       A with clock branch nets on M5 to M7                360.0      56.8    -         -         -               -
C       B with late leaf buffers upsized at the tree stage  355.8      51.2    +34.2     +12.1     -               -
        and in the ECO (ECO figures; not taken further)
D       B with late branches sped up at the tree stage      357.9      54.2    +31.3     +12.9     64.32%, 146.8   -
        and late leaves upsized in the ECO
E       D with the SRAM gates trimmed in the ECO            359.4      52.2    +28.2     +12.8     -               -
F       E with the router's own power recovery in the ECO   -          -       -         -         -               -
R27     E with threshold recovery in the ECO                359.4      52.3    +26.1     +10.7     64.32%, 146.3   3.6%
======  ==================================================  =========  ======  ========  ========  ==============  ======

The flow's extraction reads setup about 11 ps worse than sign-off's: trial
A's +26.6 ps was +37.9 ps in sign-off, and its hold +12.2 ps was +13.1 ps.
A dash marks a figure that was not read before the next trial replaced
the build.

Trial A closed timing, and its skew, utilization and cell power were the
items to fix. Its skew rose from 44.7 ps at the tree stage to 58.2 ps at
global routing. The latest registers (bank slices 1 to 9, 38 leaf buffers
whose latest register came over 20 ps after the mean) hang below
``clkbuf_4_1__f_clk``, a BUFx8 that drives ``clkbuf_leaf_3_clk`` and the
branch nets ``clknet_6_9__f_clk`` and ``clknet_6_7__f_clk`` beside SRAM row
A. Those branch nets also carry the gates of SRAMs A4 to A7, three of them
ICGx8DC on ``clknet_6_9__f_clk``, which the tree stage hangs on the tree after
the builder has balanced it. On A's extracted wires the inputs of those
leaves arrived at 309 ps, against 287 to 297 ps for the other leaves, and
their own stage took 45 ps against 37 ps. On placement estimates the gates
already moved the latest register from 346.8 to 361.5 ps.

* B routed the nets that feed only clock buffers and gates on M5 to M7, the
  layers that the tree stage prices: 2.1 ps less skew.
* C made the late leaf buffers larger at the tree stage. Their larger
  inputs loaded the same branch nets further (tree-stage skew 47.3 ps
  against 44.7 ps), so C was not routed to its final stage. Its ECO, which
  made one leaf over 22 ps late larger on extracted wires, took 7.5 ps off.
* D sped the branch up instead: on the latest register's path, the topmost
  buffer below the largest size whose registers all arrive later than 8 ps
  before the mean is made one size larger, four times (``clkbuf_4_1__f_clk``
  to BUFx12f, ``clkbuf_4_0__f_clk`` to BUFx24 in two steps,
  ``clkbuf_6_0__f_clk`` to BUFx24). The ECO kept the leaf upsizing of C.
* E gave each SRAM gate more than 3 ps off its lead in the ECO the gate cell
  that comes nearest on extracted wires. Seven gates changed.
* F called the router's own power recovery in the ECO, with cell sizes held
  so that the wires could stay. It changed no cell, as it did again in a
  session of its own with the footprints held instead.
* R27 raised the threshold voltage of each SLVT or LVT cell with slack in
  the ECO, one step at a time, and took it back where a path through the
  cell fell under +28 ps on the flow's extraction. 44,214 steps were kept.
  The flavours of a cell share their LEF geometry, so no wire changed, and
  the stage checks that no cell moved.

The skew target of 45 ps was missed by these three attempts (B, C and D,
E). Its cause remains. The SRAM clock pins are set 20 ps before the
register mean, so the registers have 25 ps above the mean, and the
registers behind the SRAM gates of row A stay up to 28 ps after it.
Insertion delay was not attacked on its own. It moved between 357.9 and
362.3 ps in the trials, over the 340 ps target for the reason of R20: the
trunk takes about 95 ps to the middle of the band, and five levels follow.
3 Against release 2.1
=====================

The figures of R27 against those of release 2.1 (R20, at 709 ps) are
listed below. Power by part comes from ``make power-report`` on the power
table of each run's sign-off command.

=======================================  ============  ============
Figure                                   R20 (2.1)     R27 (3.0)
=======================================  ============  ============
Period of ``clk`` (ps)                   709           666
Setup slack, SS (ps)                     +53.9         +21.0
Hold slack, FF (ps)                      +13.7         +12.0
Workload power (mW)                      201.7         202.5
SRAMs' own Liberty power (mW)            4.3           4.4
SRAM allowance (mW)                      144.0         144.0
Clock network (mW)                       10.1          11.2
Registers (mW)                           25.9          27.8
Logic (mW)                               17.4          15.1
Shift power, estimate (mW)               28.6          26.8
IR at workload, VDD and VSS (%)          0.68, 0.80    0.86, 0.86
IR at 1.25 times, VDD and VSS (%)        1.39, 1.53    1.39, 1.53
Insertion delay, SS (ps)                 351.3         359.4
Skew, SS (ps)                            43.5          52.3
Clock-path slew, SS, ``clk`` (ps)        63.3          75.4
Clock-path slew, SS, ``axi_aclk`` (ps)   67.4          53.4
SRAM lead at SS (ps)                     -2.5 to 21.9  -22.9 to 24.1
Synthesized cells (sign-off)             106,884       105,935
Final cells                              125,080       125,188
Spare cells free                         1,496         1,496
Utilization, placed and final (%)        64.24, 64.31  64.28, 64.32
SLVT share of cells (%)                  18.94         3.60
Wire length (um)                         1,340,804     1,373,960
=======================================  ============  ============

Trial A, the flow of release 2.1 at the new period, drew 58.9 mW in clock,
registers and logic (11.1, 28.1 and 19.7 mW) against the 57.6 mW target,
with 24.6% of its cells in SLVT. The threshold recovery of R27 took the
logic to 15.1 mW and the SLVT share to 3.6%, for +21.0 ps of setup slack
at SS against A's +37.9 ps.

4 Clock tree and worst endpoints
================================

The own clock check read, at SS::

    Insertion 359.4 ps at u_bank_ctrl.g_bank\[0\].read_data\[34\]$_DFF_P_/CLK (limit 380, target 340)
    Skew 52.3 ps, earliest 307.1 ps at g_copy\[0\].g_bank\[10\].u_sram.u_macro/clk (limit 60, target 45)
    SRAM lead SS: 24 SRAM clock pins -22.9 to 24.1 ps ahead of the register mean 331.1 ps
    Clock-path slew of clk in SS: 24232 pins, worst 75.4 ps at g_copy\[1\].g_bank\[1\].u_sram.u_gate.u_icg/CLK, limit 120, 0 over
    Clock-path slew of axi_aclk in SS: 784 pins, worst 53.4 ps at axi_aclk_delay_015820/A, limit 120, 0 over

At FF the insertion is 235.2 ps and the skew 41.5 ps. 93 pins of ``clk``
lie over the 60 ps slew target at SS and 10 at FF. The worst three, the
clock inputs of the gates of SRAM B1, of detector gate 0 and of lane 6,
sit 34 to 48 um from their drivers on branch nets of about 140 um with 7 to
9 loads behind a BUFx24. Seven SRAM pins arrive after the mean (up to
22.9 ps), because the nearest taps of their gates arrive late and a faster
gate would break the slew goal at the pin.

``make worst-endpoints`` timed the layout on the parasitics of the
sign-off run. The worst endpoint of each class and capture group, in ps,
is listed below. No endpoint lies under +20 ps of setup at SS or +8 ps of
hold at FF.

==============  ============  ==========  ==========  ==========
Class           Capture       Setup SS    Setup FF    Hold FF
==============  ============  ==========  ==========  ==========
port paths      clk           +21.0       +135.9      +18.6
detector        clk           +26.4       +285.3      +12.0
bank store      clk           +29.7       +306.8      +15.0
lane products   clk           +30.8       +297.0      +13.5
control         clk           +31.9       +301.4      +15.1
port paths      axi_aclk      +33.3       +309.5      +14.9
SRAM read       clk           +175.0      +241.0      +170.2
SRAM gate       clk           +218.5      +443.9      +104.6
control         crossings     +270.5      +478.5      +23.2 (shift)
port paths      reset inputs  +288.3      +477.6      -
control         axi_aclk      +600.7      +962.2      +15.9
==============  ============  ==========  ==========  ==========

The hold figures are those of the functional mode, except the crossings,
which the functional constraints leave without hold checks and the shift
mode times. The worst hold endpoints are scan inputs (SI) behind the
flip-flop before them on the chain, at +12.0 ps in both modes.

5 Own and hand-off checks
=========================

``make own-checks`` passed on the R27 build: the four-state run (3 runs),
the check of release 1.1's color rule (10 of 10 U-SIG runs failing first
on the five-cycle check), the scan shift (22,930 flip-flops on 16 chains),
the SRAM clock watch (24 of 24 SRAMs on the workload run of both netlists
and the windows and core reset runs of the final one), the clock gate
watchers (49 cells on both netlists), the SLVT share (3.60% of 125,188
cells), the utilization (64.28% placed with the allowance, room 179.7 um2;
64.32% final, room 146.3 um2), the clock tree, the spares (1,496, every
kind within 25.95 um) and the pins (426). Every functional simulation among
them ran at the clocks of the design description, and its clock line read
``clk 0.666 ns axi_aclk 1.332 ns``.

The hand-off checks passed: ``make handoff-sdc`` and ``make
handoff-model`` in both modes at SS and FF, ``make ir-handoff`` at 1.25
times the workload power::

    VDD         8.79 mV, 1.39%, worst at (10.5, 44.1) um, g_copy\[0\].g_bank\[0\].u_sram.u_macro/VDD
    VSS         9.61 mV, 1.53%, worst at (10.5, 203.5) um, g_copy\[1\].g_bank\[0\].u_sram.u_macro/VSS

and ``make frozen-views``, whose LEF abstract and bump table have the
SHA-256 that ``make handoff`` gave in a clone of release 2.1 (bf94d6f). That
clone's final DEF equalled R20's (8fbda0e4...). The drop equals R20's,
because it is set at the SRAM pins, whose power did not change.

``make frozen-views-bad`` failed on the outline moved by 10 nm, on a VDD
bump moved by 1 um, on a missing LEF and on a missing list. ``make
clock-line-bad`` failed on a run at 0.709 ns, on logs without or with a cut
clock line, on ``axi_aclk`` outside the bench's spread, and on a design
description whose ``axi_aclk`` is not twice ``clk``. ``make
utilization-bad`` failed on a final DEF over the band (commit bd9e2f8). ``make
sram-clocks-bad`` (a gate held open, a gate held shut, a truncated and a
missing netlist, a time-out) and ``make clock-gates-netlist-bad`` (lane
10's gate held open and left unwatched, a missing netlist, a time-out)
failed on each damage on this build, each simulation at the clocks of the
design description. The RTL twins of the guard (``make xcheck-bad``,
``old-color-bad``, ``reset-order-bad``, ``access-duty-bad``,
``sram-use-bad`` and ``clock-gates-bad``) failed as intended on the RTL at
commit 45d9648. The other damaged twins were not run on this build.

6 Not run or not checked
========================

No view was read into a chip top. The shift power is an estimate. The
power recovery of the router (trial F) was not understood. It reported no
move with the options tried, and was replaced by the project's own loop.
