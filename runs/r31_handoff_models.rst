.. ============================================================================
.. r31_handoff_models.rst      Hand-off timing models of release 3.1
.. ============================================================================

===================================
R31 Hand-off timing models, again
===================================

1 Cause
=======

In the release run R30 the timing models at SS read the hold arc of
``s_axi_wdata[30]`` 33.7 ps worse than the flat timing, over the 20 ps that
``make handoff-model`` allowed. This run read the port's hold paths in the
router's timer, which writes the models, and in OpenROAD, which gives the
flat timing, both with the hand-off netlist, the SS SPEF and the
functional SDC without its drivers, on the build of R30 (commit cb6b810).

Both timers give the same path into ``u_axi_regs.held_data[30]``. The port
buffer and the hold buffer agree within 0.1 ps, and the two AO32 gates do
not:

============================================  ==========  ==========
Stage (falling edge at the port)              Router ps   OpenROAD ps
============================================  ==========  ==========
``port_s_axi_wdata_30_14766`` (BUFx4)         24.50       24.50
``hold17663`` (BUFx2)                         26.90       26.90
``_145242_`` (AO32x1, A2 to Y, 8 loads)       47.23       64.97
``_145898_`` (AO32x1, A2 to Y, 1 load)        32.41       50.64
Hold slack                                    74.03       110.26
============================================  ==========  ==========

The second AO32 has an input slew of 80 ps and a load under 1 fF, where the
fastest of its Liberty arcs from A2 gives about 53 ps, so the router's
32.4 ps lies below every table. Both gates take the signal on A2 and A3 from one
net, and the router's timer reads inputs that carry one signal as
switching together, by default. Sign-off and a chip's timer read each
input by its own arc. At FF the same paths read 18.3 ps worse in the model,
which is how the 20 ps bound was met there.

2 Fix
=====

Two ways were tried on the same build. OpenROAD's own model writer, given
the same netlist, SPEF and SDC, gave models that read 20 to 50 ps better
than the flat timing at most port groups and up to 200 ps better at the
minimum output delays (681 to 745 misses in the four checks), so it was
not taken. The router with its timer set to read every gate input alone
(a hook of the model script, ``tools/hooks/model.tcl``) gave the models
below, and the check's bound on pessimism went from 20 to 5 ps (commits
4c13699 and 10544cd).

The layout stages do not hash the model hook, so in R30's build with the
changed Makefile, model script and hook, ``make handoff THREADS=8`` rewrote
the four models and ran no layout stage.

3 Result
========

All four models passed, each port within 1.4 ps of the flat timing::

    handoff-sdc: PASS func at SS, within +2 and -2 ps      (and at FF, and shift at SS and FF)
    handoff-model: PASS func at SS, within +2 and -5 ps
    handoff-model: PASS func at FF, within +2 and -5 ps
    handoff-model: PASS shift at SS, within +2 and -5 ps
    handoff-model: PASS shift at FF, within +2 and -5 ps
    frozen-views: PASS (2 files in build/scca/handoff as in tests/handoff/release_2_1.sha256)

===================================  ==========  ==========  ==========
``s_axi_wdata[30]`` hold             Flat ps     R30 model   R31 model
===================================  ==========  ==========  ==========
SS                                   107.90      74.24       107.98
FF                                   39.84       21.57       39.81
===================================  ==========  ==========  ==========

The largest difference at any port was 1.36 ps (the clock-to-output of
``s_axi_wready`` at SS, pessimistic). ``make ir-handoff`` gave 1.39% and
1.53%, as in R30. ``make handoff-model-bad`` failed on each damage::

    handoff-model-bad: fast-tone_valid: MISS  model: tone/usig inputs setup: tone_valid 72.06 ps flat, 91.90 ps here
    handoff-model-bad: slow-s_axi_wdata30: MISS  model: AXI inputs hold: s_axi_wdata[30] 107.90 ps flat, 97.98 ps here
    handoff-model-bad: missing-model: handoff-model: FAIL func at SS (cannot check: no file .../missing.lib)

4 Not run
=========

The sign-off command did not run in this build; the release run R32 runs
it from an empty clone. ``make handoff-sdc-bad`` did not run. No model was
read into a chip top.
