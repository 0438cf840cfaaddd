.. ============================================================================
.. r12_closure.rst          Closure of release 1.1 with spare cells
.. ============================================================================

===========================================
R12 Closure of release 1.1 with spare cells
===========================================

1 Run
=====

The layout was built with ``make final gds`` from an empty build folder at
commit b5fc048, and the whole sign-off command ran on it as
``signoff run signoff/scca.toml --record -j 4`` at the same commit. The
own checks (``make own-checks``), the damaged twin of the spare check
(``make spares-bad``), ``make ir-handoff``, ``make worst-endpoints`` and
``make power-report`` ran on the same build. The layout took 10 minutes 16
seconds on four threads, synthesis included, and the sign-off run
105, alongside the own checks and a CI run of the same commit minutes.

The RTL is that of release 1.0 (frozen at d93e0ff), and the synthesized
netlist is byte for byte the same. Three things changed in the layout
since R09:

* 88 groups of spare cells (1,496 spares and 88 tie cells) stand on a
  lattice over the band and the east strip, fixed before the final global
  placement (specification, Section 9.8).
* The clock paths of both modes have a transition limit of 120 ps in the
  constraints (specification, Section 11.4).
* The bump map carries a pad on all 35 sites of the lattice. The grid's
  wires are unchanged, and the final DEF gains the six M9 pin shapes of the
  new VDD pad.

Two trial layouts came first. In the first, at commit 1823ca4 on the
closure run's netlist, the spare flip-flops kept CLK on no net, because the
flow tied only pins of signal use. The sign-off structure check failed on
the 176 pins as undriven, and the spare check found them untied. Every input
that is not a supply pin is now tied, and the structure check passes.

The second trial, at commit 37ad776, showed what the clock-path limit does
to the tree. With the limit in the constraints the tree builder made 632
clock buffers for ``clk`` where it had made 783, nine levels deep where it
had made eight, and the insertion delay at SS on the final layout rose from
327.8 to 352.9 ps. Limits of 90 and 100 ps gave 629 and 613 buffers and
353.3 and 350.6 ps at the tree stage, against 361.3 ps at 120 and 343.9 ps
with no limit, so it is the presence of a limit that moves the tree, more
than its value. Leaf clusters capped at 28 sinks made it later still
(1,009 buffers, 362 to 378 ps at the tree stage). The limit stays at the
120 ps that the specification derives, and the tree of R12 misses the
insertion and skew targets (340 and 45 ps) by 2.8 and 3.7 ps while meeting
both limits (380 and 60 ps).

2 Verdict
=========

The report lines of the verdict are::

    PASS  lvs          7 of 7 items passed, 1264 s
    PASS  bench        15 of 15 items passed, 2079 s
    PASS  electrical   13 of 13 items passed, 2391 s
    PASS  slack        36 of 36 items passed, 2403 s
    PASS  coverage     3 of 3 items passed, 2406 s
    PASS  ir           2 of 2 items passed, 3333 s
    PASS  clocks       16 of 16 items passed, 3677 s
    PASS  drc          3 of 3 items passed, 6256 s
    PASS  mutants      2 of 2 items passed, 6297 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scca: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The items of the IR check read::

    drop/VDD 0.73111 % (at most 2.4), 4.61 mV at clkbuf_leaf_3_clk (65.07, 117.45)
    drop/VSS 0.83048 % (at most 2.4), 5.23 mV at clkbuf_leaf_15_clk (4.482, 118.8)

The mutant check caught 30 of 30 mutants overall and 20 of 20 in control
logic with the clock gate bench, and 19 of 20 in control logic by the bench
of the design description alone, which is what binds at a release. The
clocks check read 43.5 ps of slew at the register clock pins at TT, against
its 60 ps.

3 Against release 1.0
=====================

The figures of R12 against those of the release run of release 1.0 (R10)
are listed below. R10 rebuilt the layout of R09 byte for byte. The
clock-path slew of R10 was read on that layout by the own clock check of
this release, which R10 did not have.

=========================  ==========  ==========
Figure                            R10         R12
=========================  ==========  ==========
Setup slack, SS (ps)             27.6        26.5
Hold slack, FF (ps)              10.6        13.1
Workload power (mW)             291.8       292.6
IR at workload, VDD (%)          1.44        0.73
IR at workload, VSS (%)          0.79        0.83
IR at 1.25 times, VDD (%)        2.76        2.23
IR at 1.25 times, VSS (%)        2.48        2.46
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
=========================  ==========  ==========

4 Worst endpoints
=================

``make worst-endpoints`` timed the final layout on the parasitics of this
run, one corner a session. The worst endpoint of each path class is listed
below against R09, in ps. The hold figures are the worse of the two modes,
which gave the same endpoints.

=============  ===========  ===========  ==========  ==========
Class          Setup SS     Setup SS     Hold FF     Hold FF
               R09          R12          R09         R12
=============  ===========  ===========  ==========  ==========
lane products         35.6         33.2        13.3        14.2
bank store            61.7         68.9        13.6        13.6
SRAM read            236.4        247.6       178.0       171.7
detector              45.0         26.5        12.2        13.2
port paths            27.6         62.7        13.7        13.1
control               79.9         81.4        10.6        13.8
=============  ===========  ===========  ==========  ==========

The worst setup endpoint moved from the flag port paths to the detector's
``value`` registers, fed from its ``group_carry`` and ``group_sum``
registers, and the port paths came out 35 ps better in the new placement.
The causes were not traced further, since every class keeps at least
26.5 ps. The worst hold endpoint is the AXI write data path from
``s_axi_wdata[11]`` into ``u_axi_regs.staged``, at 13.1 ps, under the 15 ps
margin of the hold repair.

5 Own checks
============

The own checks passed on the routed design::

    xcheck: PASS (3 runs, 36246 clk and 18099 axi_aclk cycles without an unknown control output)
    scan-shift: PASS (22930 of 22930 scan flops on 16 good chains, 3028 shifts after the fill)
    check_slvt: PASS (SLVT 21.08% of 120970 cells, limit 28%)
    utilization: PASS (64.04% placed with the allowance, target 63% +/- 1.5; final 63.99%)
    clock-tree: PASS (insertion 342.8 ps, skew 48.7 ps over 22254 sinks of clk, clock-path slew 104.6 ps of 120, at SS)

The clock figures for balancing at the chip's top are::

    Balance clk      SS: insertion 342.8 ps, earliest 294.1 ps, skew 48.7 ps, mean register arrival 318.4 ps over 22230 registers
    Balance clk      FF: insertion 218.2 ps, earliest 182.3 ps, skew 35.9 ps, mean register arrival 202.7 ps over 22230 registers
    Balance axi_aclk SS: insertion 321.7 ps, earliest 318.2 ps, skew 3.5 ps, mean register arrival 320.3 ps over 700 registers
    Balance axi_aclk FF: insertion 204.8 ps, earliest 201.3 ps, skew 3.5 ps, mean register arrival 203.3 ps over 700 registers

``make spares`` reported the spares by kind::

    kind    cell                    count  stated  worst um  at (x, y) um
    inv     INVx2_ASAP7_75t_L         176     176     25.54  (342.90, 123.80)
    nand2   NAND2x1_ASAP7_75t_L       176     176     24.95  (342.90, 123.80)
    nor2    NOR2x1_ASAP7_75t_L        176     176     24.30  (342.90, 123.80)
    aoi21   AOI21x1_ASAP7_75t_L        88      88     23.92  (342.90, 123.80)
    oai21   OAI21x1_ASAP7_75t_L        88      88     23.49  (342.90, 123.80)
    aoi22   AOI22x1_ASAP7_75t_L        88      88     23.00  (342.90, 123.80)
    oai22   OAI22x1_ASAP7_75t_L        88      88     22.46  (342.90, 123.80)
    xor2    XOR2x1_ASAP7_75t_L         88      88     21.87  (342.90, 123.80)
    xnor2   XNOR2x1_ASAP7_75t_L        88      88     22.03  (2.16, 123.80)
    buf     BUFx8_ASAP7_75t_L          88      88     22.68  (2.16, 123.80)
    sdff    SDFHx1_ASAP7_75t_L        176     176     23.68  (2.16, 123.80)
    tiehi   TIEHIx1_ASAP7_75t_L        88      88     25.79  (2.16, 123.80)
    tielo   TIELOx1_ASAP7_75t_L        88      88     25.95  (2.16, 123.80)
    tie     TIELOx1_ASAP7_75t_L        88      88
    area of 156487 points on a grid of 0.5 um over rows less 36 SRAMs and blockages; distances to cell centres
    PASS  counts       1496 spares (stated 1496) and 88 tie sources, each kind in its cell
    PASS  groups       g00 to g87 each hold every kind and a tie source
    PASS  spread       every kind within 30 um of the standard-cell area, worst tielo 25.95 um at (2.16, 123.80)
    PASS  inputs       3256 spare inputs on nets driven by tie cells alone, 3256 on their group's tie net
    PASS  outputs      1496 spare outputs open

``make spare-map`` drew the spares of the final DEF into
``r12_spares.png`` beside this record: the rows of the standard-cell area
in dark grey, the SRAMs in grey, logic spares in green, flip-flops in
orange, the BUFx8 in magenta and tie cells in blue. Where a tap stands at a
group's site, the group continues past it.

``make spares-bad`` damaged copies of the final DEF, and the check failed
on each as intended::

    spares-bad: group-removed: MISS  groups       g35 lacks 17 spares and its tie
    spares-bad: input-untied: MISS  inputs       spare_g00_nand2_0/A on spare_untied, driven by nothing
    spares-bad: garbled-def: MISS  cannot check: cannot read the place of spare_g00_aoi21_0
    spares-bad: truncated-def: MISS  cannot check: truncated.def: ends before END DESIGN
    spares-bad: missing-def: MISS  cannot check: [Errno 2] No such file or directory: 'missing.def'

6 IR drop
=========

``make ir-handoff`` analysed the final layout at 1.25 times the workload
power of this run's power check, fed at the 35 pads::

    load        292.6 mW (24 SRAMs at 3.94 mW from the table plus 6.0 mW each, logic 54.2 mW from instances.tsv)
    scale       1.25, 365.8 mW analyzed
    sources     432 VDD and 408 VSS feed points in build/scca
    VDD         14.06 mV, 2.23%, worst at (10.5, 44.1) um, g_copy\[0\].g_bank\[0\].u_sram.u_macro/VDD
    VSS         15.48 mV, 2.46%, worst at (10.5, 203.5) um, g_copy\[1\].g_bank\[0\].u_sram.u_macro/VSS
    result      met

The figures equal those of R11b on the layout of R09 with the same map, to
the precision shown. The drop maps of both rails are ``r12_ir_vdd.png`` and
``r12_ir_vss.png`` beside this record. The sign-off command's own IR check
at the workload power is given in Section 2. The two analyses differ at the
SRAM pins, for the reasons of R11 (runs/r11_ir_margin.rst), and the own
figure, the higher one, is the project's.

7 Not run
=========

``make own-checks-bad`` ran on this build after the release run R13, and
each own check failed on every damaged input as intended: a flag output
left unknown after reset, a missing RTL list and a time-out (four-state
run), an open chain, a truncated and a missing netlist and a time-out (scan
shift), RVT cells taken as SLVT, a truncated and a missing DEF (SLVT share,
utilization), lost SRAMs (utilization), a late SRAM clock, a 60 ps slew
limit, a shift SDC without a limit and a missing database (clock tree), and
the five damages of the spare check. The damaged twins of the hand-off
checks ran on the build of R09 and ``make ir-handoff-bad`` in R11, not on
this one. No ECO was needed, so the scripted ECO stage left the routed
design as it was.
