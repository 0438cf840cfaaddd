.. ============================================================================
.. r11_ir_margin.rst          Bump on every site and the two IR figures
.. ============================================================================

==============================================
R11 Bump on every site and the two IR figures
==============================================

1 Run
=====

Both runs analyse the final layout of the closure run R09, copied with its
build folder, at the workload power of R09's sign-off power check (291.8 mW).
R11a is the bump map of release 1.0, 17 pads a rail with the VDD site at
(172.530, 73.795) left empty. R11b is the map of commit 581c866, with a pad
on all 35 sites (VDD 18, VSS 17). Each ran ``make ir-handoff`` (1.25 times
the power, limit 3%) and
``signoff run signoff/scca.toml -j 4 --only ir --out FOLDER`` (the workload
power, limit 2.4%). The sign-off command has no group named ``drop``; its
IR check is ``ir``, and with ``--only ir`` it reran its power check too,
which gave 291.8 mW again.

``make bumps`` on the outline of R09 gave::

    Bumps: 7 x 5 lattice, first site at (22.530, 23.795) um, VDD 18, VSS 17

The grid was rebuilt from R09's floorplan with the new map into a scratch
folder. Its supply wires in the DEF are byte for byte those of R09's
``2_pdn.def``, and only the six M9 pin shapes of the new pad are added, so
the layout of R09 serves for R11b. Its DEF lacks that pin, which the next
layout run adds.

2 Result
========

The figures below are the worst drop of each rail and its place.

==========  ======  ==========================================  ===========================================
Run         Load    VDD                                         VSS
==========  ======  ==========================================  ===========================================
R11a own    1.25    17.37 mV, 2.76%, SRAM A7 (167.6, 44.1)      15.64 mV, 2.48%, SRAM B0 (10.5, 203.5)
R11b own    1.25    14.06 mV, 2.23%, SRAM A0 (10.5, 44.1)       15.48 mV, 2.46%, SRAM B0 (10.5, 203.5)
R11a sign   1.00    9.08 mV, 1.44%, SRAM A7 (167.6, 44.1)       4.96 mV, 0.79%, clock buffer (6.5, 120.4)
R11b sign   1.00    4.29 mV, 0.68%, clock buffer (75.0, 115.8)  4.96 mV, 0.79%, clock buffer (6.5, 120.4)
==========  ======  ==========================================  ===========================================

The sign-off command's items of R11b read::

    drop/VDD 0.68127 % (at most 2.4), 4.29 mV at clkbuf_5_3__f_clk (74.952, 115.83)
    drop/VSS 0.78698 % (at most 2.4), 4.96 mV at clkbuf_leaf_61_clk (6.507, 120.42)

The own report of R11b reads::

    scale       1.25, 364.7 mW analyzed
    sources     432 VDD and 408 VSS feed points in build/scca
    VDD         14.06 mV, 2.23%, worst at (10.5, 44.1) um, g_copy\[0\].g_bank\[0\].u_sram.u_macro/VDD
    VSS         15.48 mV, 2.46%, worst at (10.5, 203.5) um, g_copy\[1\].g_bank\[0\].u_sram.u_macro/VSS

The new pad takes the own VDD drop at SRAM A7 from 2.76% to 1.57%, and the
worst VDD place moves to SRAM A0 in the southwest corner. Of the 0.53
points that the worst VDD figure gains, 0.51 come from the pad and 0.02
from the wider feed squares (Section 3), and VSS gains 0.02 points from the
feed squares alone. In the sign-off command's analysis VDD falls from 1.44%
to 0.68%, and its worst place moves from SRAM A7 to a clock buffer in the
band. VSS is unchanged there, as are its feed points. The drop maps of
R11b are ``r11_ir_vdd.png`` and ``r11_ir_vss.png`` beside this record, red
at the limit.

3 The two figures
=================

At the workload power before the fill, the own analysis read 2.21% on VDD
and 1.99% on VSS, the sign-off command 1.44% and 0.79%. The own analysis
was rerun with one factor changed at a time, with the scripts, command line
and report of the sign-off run as the reference. The results are listed
below in mV, before the fill.

==========================================  ========  ========
Own analysis, workload power                VDD       VSS
==========================================  ========  ========
As in R09 (feed squares of 1 um)            13.89     12.51
Sign-off's layer and via resistances        13.91     12.53
Feed squares of 1.8 um                      13.80     12.38
Pad pins as wires, 1.8 um source pins       13.80     12.38
Fed over all 16 um pad pins                 13.58     12.11
SRAMs drawing no current                    4.50      4.73
Sign-off command (R11a)                     9.08      4.96
==========================================  ========  ========

Resistances and feed points move the figures by 0.4 mV at most. The
database of the sign-off command holds the same supply shapes and vias as
the router's (the same count on each layer and of each via, for example 40
VDD straps on M8, 108 M9 fingers and 798 V8 arrays), and the power of each
instance is taken from the same table, so neither straps nor loads differ.
The cells agree: the worst VSS cell is ``clkbuf_leaf_61_clk`` in both, at
4.80 against 4.96 mV, and the mean cell drop is 1.89 against 1.97 mV on VSS
and 2.37 against 2.15 mV on VDD.

The SRAM pins differ. In both solvers the 15.8 mA of SRAM B0 enters the
grid through its 990 vias from M4 to M5. The own solver's node for each SRAM
supply pin reads well above the worst cell within 10 um of the SRAM's long
edge, while the sign-off command's, on twice the resistors (1.70 million
against 0.78 million a rail), does not. The step over that cell before the
fill is listed below in mV, over the 24 SRAMs.

=========  =================  =================
Rail       Own (min to max)   Sign-off
=========  =================  =================
VDD        1.6 to 9.0         -3.0 to 1.2
VSS        1.8 to 10.6        -1.5 to 1.6
=========  =================  =================

SRAM B0 reads 12.51 mV on VSS in the own analysis and 3.41 mV in the
sign-off command's, with the worst cell beside it at 1.98 and 2.62 mV. So
the own VSS figure is the step at a west-edge SRAM on a low grid, and the
figures differ 2.5 times. On VDD the worst place of both was SRAM A7 beside
the empty site, where the grid itself is worst (cells at 10.99 and 7.95 mV),
and the step adds less, so they differed 1.5 times. After the fill the
sign-off command's worst VDD place is a clock buffer, and the VDD figures at
the workload power (1.79% and 0.68%) differ 2.6 times as well.

Neither solver is wrong about the layout there: the SRAM has only a LEF
abstract and a typical Liberty view, with no supply network inside, so the
drop behind its pins is unknown. The own figure, the higher, stays the
hand-off figure. The own analysis was corrected only where it differed
from the layout: a feed square is now as wide as the 1.8 um finger.

4 Damaged input
===============

``make ir-handoff-bad`` ran on the build of R09 with the R11b map, in 16
seconds, and passed (exit 0)::

    ir-handoff-bad: two-vdd-bumps-lost: Error: ir.tcl, 199 static IR drop 10.32% is over the limit of 3.0%
    ir-handoff-bad: half-power-table: Error: ir.tcl, 131 .../half.tsv has no instance _116243_
    ir-handoff-bad: missing-power-table: Error: ir.tcl, 131 cannot read the power table .../missing.tsv

It needs a routed build and a power table, so it does not run in CI.
Raising the scale is no damage for this check, because the limit scales
with it (3% is 2.4% times 1.25).

5 Not run
=========

No layout stage ran, so the DEF, LEF abstract and GDS of R09 still carry 17
VDD pad pins, and the hand-off views were not rebuilt. The whole sign-off
command, the other hand-off checks and CI did not run. To separate the two
solvers, the own analysis was also run in OpenROAD on the sign-off command's
database. It read 325 mV on VDD, far from both, was stopped before VSS, and
is not used here.
