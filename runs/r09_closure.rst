.. ============================================================================
.. r09_closure.rst          Closure at the frozen outline
.. ============================================================================

=================================
R09 Closure at the frozen outline
=================================

1 Run
=====

The layout was built with ``make final gds`` from an empty build folder at
commit ac9fb5b, and the whole sign-off command ran as
``signoff run signoff/scca.toml --record -j 4`` at commit f81db6b, whose
later changes touch only make targets that no layout stage reads. The own
checks (``make own-checks``), the hand-off views and their checks
(``make handoff handoff-model handoff-sdc ir-handoff``) and the reports
(``make worst-endpoints power-report``) ran on the same build. The layout
took 8 minutes 46 seconds on four threads, the sign-off run 86
minutes.

Since R07 the frozen outline has joined the limits as a goal on the die
area, and the floorplan takes it as fixed. ``scan_en`` is timed in shift
mode. The bench checks clock-gate closing in a second bench of the same top,
draws its stimulus alike in both simulators, and follows the settled rule
for a dropped beat. An output port whose net also feeds logic inside now
gets a port buffer of its own, which took the port buffers from 203 to 273.

A first attempt at commit 6f182f2, without that last change, was stopped
after 30 minutes, when the timing model check of the hand-off views failed
on ``s_axi_wready``. It was buffered from the ``s_axi_awready`` port net, so
its delay followed the load that the chip puts on ``s_axi_awready``, and
the model had to take the worst load: 828 ps and more, against 575 ps in
the flat timing. A run with both ``--record`` and ``--release`` was refused
by the command, which records only in a run of its own.

2 Verdict
=========

The report lines of the verdict are::

    PASS  lvs          7 of 7 items passed, 1118 s
    PASS  coverage     3 of 3 items passed, 1752 s
    PASS  bench        15 of 15 items passed, 1940 s
    PASS  electrical   13 of 13 items passed, 1985 s
    PASS  slack        36 of 36 items passed, 1993 s
    PASS  ir           2 of 2 items passed, 2647 s
    PASS  clocks       16 of 16 items passed, 3017 s
    PASS  mutants      2 of 2 items passed, 5141 s
    PASS  drc          3 of 3 items passed, 5165 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scca: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

3 Against R07
=============

The recorded figures against those of R07 (runs/signoff.csv) are listed
below.

==========================  ==========  ==========
Figure                             R07         R09
==========================  ==========  ==========
Setup slack, SS (ps)              31.6        27.6
Hold slack, FF (ps)               11.4        10.6
Workload power (mW)              292.5       291.8
Cell area (um2)                 19,009      19,016
Wire length (um)             1,347,520   1,367,150
Timed endpoints                 98,144     121,123
Exceptions                           9           8
Excepted endpoints                 910         910
Synthesized cells              104,091     104,091
Die area (um2)                  85,433      85,433
Core area (um2)                 82,892      82,892
Tone rate (M/s)                  705.2       705.2
U-SIG latency (cycles)               5           5
==========================  ==========  ==========

Setup slack fell by 4 ps and the SLVT share from 22.0% to 19.0%. At global
route R09 started from -3.4 ps, against -11.5 ps in R04, so the repair there
swapped fewer cells to SLVT and stopped at +22.5 ps. The 22,979 more timed
endpoints are the scan inputs and enables that the shift mode now times
with ``scan_en`` free, and the exception that went is the case analysis on
``scan_en`` in that mode. The mutant check caught 30 of 30 mutants overall
and 20 of 20 in control logic, and 19 of 20 in control logic by the bench of
the design description alone, which is what binds at a release.

4 Worst endpoints
=================

``make worst-endpoints`` timed the final layout on the parasitics of this
run, one corner a session, in OpenROAD. The ten worst setup endpoints at SS
in the functional mode are listed below, in ps.

=============  =====  =======================================  ==========================================
Class          Slack  Endpoint                                 Startpoint
=============  =====  =======================================  ==========================================
port paths      27.6  u_decision.record_seq[7]$_SDFFE_PP0P_/D  flag_ready
lane products   35.6  g_lane[16].u_lane.sum_re[15]$_DFF_P_/D   g_lane[16].u_lane.prod_qi_qj[0]$_DFF_P_/QN
port paths      40.1  u_decision.record_seq[2]$_SDFFE_PP0P_/D  flag_ready
detector        45.0  u_detector.t3_im[34]$_DFF_P_/D           u_detector.value[84]$_DFF_P_/QN
detector        47.3  u_detector.t3_re[34]$_DFF_P_/D           u_detector.value[8]$_DFF_P_/QN
port paths      47.5  u_decision.record_seq[6]$_SDFFE_PP0P_/D  flag_ready
lane products   48.5  g_lane[15].u_lane.sum_re[15]$_DFF_P_/D   g_lane[15].u_lane.prod_qi_qj[0]$_DFF_P_/QN
detector        48.9  u_detector.t3_im[35]$_DFF_P_/D           u_detector.value[84]$_DFF_P_/QN
detector        49.8  u_detector.value[111]$_DFF_P_/D          u_detector.group_carry[83]$_DFF_P_/QN
port paths      51.0  u_decision.flag_data[32]$_DFFE_PP_/D     flag_ready
=============  =====  =======================================  ==========================================

The ten worst hold endpoints at FF are the same in both modes, since
every one of them is a scan path, which both modes time. They are listed
below, in ps.

=============  =====  ========================================================  =============================================
Class          Slack  Endpoint                                                  Startpoint
=============  =====  ========================================================  =============================================
control         10.6  u_tone_in.bc_data[43]$_DFF_P_/SI                          u_tone_in.slot_data[47]$_DFFE_PP_/QN
control         11.5  u_tone_in.slot_data[39]$_DFFE_PP_/SI                      u_tone_in.port_data[50]$_DFFE_PP_/QN
detector        12.2  u_detector.g_y[0].rows_im[12]$_DFF_P_/SI                  u_detector.g_x[0].vec_im[76]$_DFF_P_/QN
detector        12.8  u_detector.g_slot[1].beats[912]$_DFF_P_/SI                u_detector.g_slot[0].beats[912]$_DFF_P_/QN
detector        12.9  u_detector.g_slot[1].beats[525]$_DFF_P_/SI                u_detector.g_slot[0].beats[109]$_SDFF_PP0_/QN
detector        13.0  u_detector.g_y[0].rows_im[14]$_DFF_P_/SI                  u_detector.g_x[0].vec_im[14]$_DFF_P_/QN
detector        13.0  u_detector.chain_sum[48]$_DFFE_PP_/SI                     u_detector.chain_sum[49]$_DFFE_PP_/QN
control         13.1  u_tone_in.bc_data[52]$_DFF_P_/SI                          u_tone_in.port_data[92]$_DFFE_PP_/QN
detector        13.3  u_detector.g_test[1].u_test.multiplicand[1]$_DFFE_PP_/SI  u_detector.test_load$_SDFF_PP0_/QN
lane products   13.3  g_lane[13].u_lane.sum_im[16]$_DFF_P_/SI                   g_lane[17].u_lane.sum_im[10]$_DFF_P_/QN
=============  =====  ========================================================  =============================================

The worst endpoint of each path class is listed below, in ps.

=============  ========  =======
Class          Setup SS  Hold FF
=============  ========  =======
lane products      35.6  13.3
bank store         61.7  13.6
SRAM read         236.4  178.0
detector           45.0  12.2
port paths         27.6  13.7
control            79.9  10.6
=============  ========  =======

Every worst hold endpoint is a scan path from one flip-flop's output to
the scan input of its neighbour on the chain, which both modes time. The
flow repairs hold with a 15 ps margin at FF, and the extracted wires leave
10.6 to 13.7 ps. SRAM reads keep 236 ps of setup and 178 ps of hold even
with the 10% derate of the SRAM's typical-only view. The setup of the other
classes is limited as follows.

* Port paths: ``flag_ready`` reaches the record sequence and flag data
  registers through the flag port's load logic, after its 355 ps outside
  budget.
* Lane products: the accumulate loop, in which a product register feeds a
  22-bit accumulator in one cycle with no pipelining (specification,
  Section 1 risks).
* Detector: the multiply-add from the iteration value to the ``t3`` terms.
* Bank store: the carry across the fields of a store word in the
  read-modify-write adder.
* Control: the decision unit's running energy sum.

5 Own checks
============

The own checks passed on the routed design::

    xcheck: PASS (3 runs, 36246 clk and 18099 axi_aclk cycles without an unknown control output)
    scan-shift: PASS (22930 of 22930 scan flops on 16 good chains, 3028 shifts after the fill)
    check_slvt: PASS (SLVT 18.98% of 120441 cells, limit 28%)
    utilization: PASS (63.80% placed with the allowance, target 63% +/- 1.5; final 63.76%)
    clock-tree: PASS (insertion 334.8 ps, skew 41.6 ps over 22254 sinks of clk at SS)

The hand-off checks passed in both modes at both corners::

    handoff-model: PASS func at SS, within +2 and -20 ps
    handoff-model: PASS func at FF, within +2 and -20 ps
    handoff-model: PASS shift at SS, within +2 and -20 ps
    handoff-model: PASS shift at FF, within +2 and -20 ps
    handoff-sdc: PASS func at SS, within +2 and -2 ps
    handoff-sdc: PASS func at FF, within +2 and -2 ps
    handoff-sdc: PASS shift at SS, within +2 and -2 ps
    handoff-sdc: PASS shift at FF, within +2 and -2 ps

The static drop at 1.25 times the workload power (``make ir-handoff``) is
within the 3% limit::

    scale       1.25, 364.7 mW analyzed
    VDD         17.37 mV, 2.76%, worst at (167.6, 44.1) um, g_copy\[0\].g_bank\[7\].u_sram.u_macro/VDD
    VSS         15.64 mV, 2.48%, worst at (10.5, 203.5) um, g_copy\[1\].g_bank\[0\].u_sram.u_macro/VSS

The drop maps of both rails are ``r09_ir_vdd.png`` and ``r09_ir_vss.png``
beside this record. The highest drop of the band lies beside the VDD site
that the lattice leaves empty over copy A.

6 Not run
=========

The damaged twins of the own checks ran in CI and in earlier sessions, not
in this run. No ECO was needed, so the scripted ECO stage left the routed
design as it was.
