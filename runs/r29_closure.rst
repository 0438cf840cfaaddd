.. ============================================================================
.. r29_closure.rst          Closure run of release 3.1
.. ============================================================================

================================
R29 Closure run of release 3.1
================================

1 Run
=====

Release 3.1 mends two faults of release 3.0 at the ports in the RTL
(commit 61d46b0): the AXI4-Lite slave takes a write whose address and data
are transferred in different cycles, and a disable keeps the stores of a
window that has already ended. Synthesis of the new RTL gave 105,888 cells
and 22,978 flip-flops (release 3.0: 105,935 and 22,930). Run R29 laid it out
at eight threads on the floorplan of release 3.0, in the trials of Section
2, and took trial I. The build was made in a trial folder at commit 97e5209
and copied to the working build, where ``make final gds handoff`` at
f2ef884 ran synthesis again on the new design description, which gave the
same netlist, and found the layout up to date. Its synthesized netlist has
the SHA-256 d6569237... and its final DEF b84ba50e....

``signoff run signoff/scca.toml -j 4 --record`` then ran on that build at
f2ef884, beside the release attempts of run R30 and CI, and took 8,259 s
to its last check. Its verdict lines were::

    PASS  design       14 of 14 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 606 s
    PASS  lvs          7 of 7 items passed, 752 s
    PASS  bench        16 of 16 items passed, 2329 s
    PASS  coverage     3 of 3 items passed, 2409 s
    PASS  power        4 of 4 items passed, 2778 s
    FAIL  electrical   11 of 13 items passed, 3263 s
            fail slew/func/SS: 3 pins over; worst hold16917/Y 0.3355 ns (at most 0.32), hold16986/Y 0.3351 ns (at most 0.32)
            fail slew/shift/SS: 3 pins over; worst hold16917/Y 0.3355 ns (at most 0.32), hold16986/Y 0.3351 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 3278 s
    PASS  ir           2 of 2 items passed, 3979 s
    PASS  clocks       16 of 16 items passed, 5393 s
    PASS  gatesim      24 of 24 items passed, 5728 s
    PASS  routing      6 of 6 items passed, 6874 s
    PASS  drc          3 of 3 items passed, 8143 s
    PASS  mutants      2 of 2 items passed, 8259 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL scca (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other checks (lock, size, structure, crossings, placement, grid,
macros, rtl, parasitics, corners, exceptions, constrained, sdc) passed.
Setup slack read +21.7 ps at SS, on ``flag_ready`` into
``u_decision.record_seq[6]``, and hold +10.1 ps at FF in both modes, on a
scan input of the detector. The workload drew 201.7 mW (at most 215), and
the static drop was 0.71% on VDD and 0.81% on VSS (at most 2.4%). Coverage
was 1,544 of 1,550 lines and 546 of 550 branches: the four branches that
no test reaches are those of release 3.0 (one coverage run of its commit
1ec27d6 listed the same four), among them the drop of a store of the
window in progress after a disable, which the design description's runs
do not reach. The mutants were 30 of 30 and 20 of 20 in control with the
further benches, and 19 of 20 in control by the design's own bench alone,
as in release 3.0. The record check wrote the 15 figures that runs/signoff.csv
holds; each lies within 2% of release 3.0's record.

The electrical failure is mended in the final stage (commit cb6b810,
Section 2, trial J); its layout differs from R29's in five hold buffers and
34 rerouted nets, and the release run R30 signs it off.

2 Layout trials
===============

Each trial below ran the stages from the routing stage (B to D), from the
tree stage of A (E to H), from the ECO (I) or the final stage alone (J) at
eight threads, and was judged by the flow's
own reports at SS (setup, insertion, skew) and FF (hold) and by the
utilization check. Sign-off timed trials E and G alone (``--only slack``).
The utilization band is 63% +/- 1.5 of the core (specification, Section
9.1), so the final layout may hold 64.5% at most.

======  ===================================================  ===========  ===========  ==========  ========  ======
Trial   Change against the trial before                      Setup SS,    Final        Insertion,  Hold FF   SLVT
                                                             flow (ps)    util.        skew (ps)   (ps)
======  ===================================================  ===========  ===========  ==========  ========  ======
A       release 3.0's flow on the new RTL                    -            64.54%       -           -         -
B       A with the repair on global routes capped at         -            64.54%       -           -         -
        ``-max_utilization 64.6``
C       A with that repair for setup alone, capped at        -            -            -           -         -
        64.45%, then hold (not taken further)
D       A with both repairs capped at 64.2%                  -            -            -           -         -
E       A with that repair limited to the cells of           +13.0        64.26%       -           -         -
        failing paths
F       E with the constraints read again before the         +13.0        -            -           -         -
        threshold recovery
G       E with the constraints read again after the ECO's    +17.8        64.26%       371.0,      +10.6     4.34%
        clock changes and before the recovery                                          65.7
H       G with the ECO's setup repair decided on the         -            -            -           -         -
        constraints read again (not finished)
I       G with a late leaf made larger only where its        +20.0        64.25%       361.0,      +10.6     4.32%
        branch's latest register comes earlier                                         55.8
J       I with buffers and inverters over 95% of the slew    +20.0        64.25%       361.1,      +10.6     4.32%
        limit made larger in the final stage                                           55.8
======  ===================================================  ===========  ===========  ==========  ========  ======

A dash marks a figure that was not read before the next trial replaced the
build, or a stage that the trial did not reach.

* A, the flow of release 3.0, ended at 64.54% of the core, over the band.
  The tree stage's repair resized 331 cells, against 39,036 on the RTL of
  release 3.0 (R27), and setup on the repaired global routes missed by
  16.3 ps, on the bank slice of ``g_bank[4]`` into the detector's beats,
  whose launch clock comes through the branch that the SRAM gates make
  late. The repair on global routes then sized cells on every path,
  passing or not: 8,104 cells up and 375 um2, against 108 um2 in R27. The
  check measured 63.99% after the tree, 64.44% after routing and 64.54%
  after the ECO (R27: 64.10%, 64.23% and 64.32%).
* B capped that repair at 64.6%. The router measures utilization without
  the allowance of the check (64.3%), so the cap never bound.
* C ran the setup repair alone with a cap of 64.45%, then the hold repair.
  The router took the setup repair back at the cap, and setup at the
  routing stage missed by 9.1 ps, though the ECO met +22.7 ps. It was not
  taken further.
* D capped both repairs at 64.2%. The hold repair stopped with RSZ-0025.
* E limited the repair on global routes to the cells of failing paths
  (the router hook, ``tools/hooks/route.tcl``). It met +23.3 ps on the
  repaired global routes with 292 cells up, +26.2 ps on the routed
  design, and 64.26% final. Sign-off's slack check read +19.2 ps of setup,
  at ``tone_radio`` into ``u_tone_in.port_enabled``, and +10.1 ps of hold.
* F read the constraints again before the threshold recovery, whose slack
  bound then follows the register mean that the ECO's clock changes moved.
  The ECO reached +16.0 ps and the final stage +13.0 ps, no gain.
* G read them again also right after the ECO's clock changes, so that the
  hold and setup repairs time the port paths against the moved mean. The
  ECO reached +20.8 ps and the final stage +17.8 ps, and sign-off's slack
  check read +19.9 ps, at ``flag_ready`` into ``u_decision.record_seq[6]``.
  Its clock skew at SS, 65.7 ps, broke the 60 ps limit, which the first
  release attempt's clock tree check showed (run R30, Section 1).
* H was started and did not end: the session that ran it stopped. It was
  not taken.
* I mended G's skew. The ECO made each leaf buffer whose latest register
  came over 22 ps after the mean one size larger. In G, 22 leaves changed,
  and the latest register moved from 360.4 to 371.0 ps: the BUFx6f of
  ``clkbuf_leaf_106_clk`` became a BUFx8, which loaded its branch
  ``clknet_6_8__f_clk`` with 11 fF more (its input slew rose from 50.9 to
  58.8 ps) and, behind that slower edge, took 44.2 ps to its registers
  against 36.1 ps before. Each late leaf now tries the sizes above its own
  and keeps the one that brings the latest register below its branch net
  earliest, by 0.5 ps or more, with no clock pin over the slew goal. One
  of 23 late leaves changed. R29 is this layout.
* J mended the three slew failures of R29's sign-off run (Section 1). The
  hold repair of the ECO had put BUFx2 hold buffers in the band that drive
  the write data of both SRAMs of a bank, 160 um up and down, at under
  272 ps of slew on global-route estimates and 318 to 342 ps on extracted
  wires, against the Liberty limit of 320 ps. A bound of 85% of the limit
  inside the ECO's repair changed no buffer, since the estimates lay under
  it. The final stage now reads the extracted routed design first and
  makes each buffer or inverter whose output lies over 95% of the limit
  larger, one size at a time: five hold buffers became BUFx3 (216 to
  234 ps), and the 34 nets of the cells that changed or moved were routed
  again with no router violation. Only the final stage ran again, in two
  minutes.

3 Against release 3.0
=====================

The figures of R29's sign-off run against those of release 3.0 (R27) are
listed below; the power split comes from ``make power-report`` on R29's
power table. Release 3.1's own checks ran in the release run R30 on the
layout of trial J.

=======================================  ============  ============
Figure                                   R27 (3.0)     R29 (3.1)
=======================================  ============  ============
Setup slack, SS (ps)                     +21.0         +21.7
Hold slack, FF (ps)                      +12.0         +10.1
Workload power (mW)                      202.5         201.7
SRAMs' own Liberty power (mW)            4.4           4.4
Clock network (mW)                       11.2          10.7
Registers (mW)                           27.8          27.8
Logic (mW)                               15.1          14.8
IR at workload, VDD and VSS (%)          0.86, 0.86    0.71, 0.81
Insertion delay, SS (ps)                 359.4         361.0
Skew, SS (ps)                            52.3          55.8
Synthesized cells (sign-off)             105,935       105,864
Final cells                              125,188       125,069
Utilization, placed and final (%)        64.28, 64.32  64.25, 64.25
SLVT share of cells (%)                  3.60          4.32
Wire length (um)                         1,373,960     1,352,580
Timed endpoints                          121,171       121,411
=======================================  ============  ============

4 Not run or not checked
========================

Trial H did not end. ``make worst-endpoints`` was not run on R29's build,
and ``make power-report`` ran its power split alone there; that target ran
the sign-off command's power check again into the folder of the whole run,
which emptied it, so the folder no longer holds R29's other reports. The
figures above were read before that. The own checks did not run on R29's
build as a whole: the utilization, SLVT share and clock tree checks ran
on trial I, the scan shift, SRAM clock watch, clock gate watchers, spare
and pin checks on trial G, and all of them in R30 on trial J.
