.. ============================================================================
.. r07_signoff_pass.rst          Second whole sign-off run
.. ============================================================================

===============================
R07 Second whole sign-off run
===============================

1 Run
=====

``signoff run signoff/scca.toml --record -j 4`` at commit 1b84abf, on the
routed design of R04 (layout unchanged, RTL of d93e0ff), with the fixes of
R05 in place: the four AXI address bits allowed as unread inputs and the
bench's detector run. The run took 106 minutes with a CI run beside it, and
wrote the main figures to ``runs/signoff.csv``.

2 Result
========

The verdict is SIGNOFF PASS::

    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scca: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are those of R05, since the layout is the same: +31.6 ps
setup at SS, +11.4 ps hold at FF, 1.44% static IR drop at 292.5 mW, no DRC
or router violation, 99.6% line and 99.3% branch coverage, 705.2 M tones/s
and a U-SIG latency of 5 cycles. The mutant check caught 29 of 30 mutants
overall and 17 of 20 in control logic, with these survivors::

    survivor 26 (all): rtl/scca_bank_ctrl.sv:769: u_bank_ctrl.g_bank[7].read_data[44] inverted
    survivor 95 (control): rtl/scca_detector.sv:306: 'zero_count != 2'd0' stuck at 0, in u_detector.fire
    survivor 96 (control): rtl/scca_bank_ctrl.sv:268: u_bank_ctrl.window_begin[0] stuck at 1, in snapshot_ndom
    survivor 108 (control): rtl/scca_mac_lane.sv:89: u_tone_in.bc_close stuck at 1, in g_lane[10].u_lane.opnd_act

3 After the run
===============

The detector run then gained two windows: every word of a radio-1 window
built from rank-one groups, which must all be dominant, and a radio-0
window with empty words behind dominant ones and an NDOM commit in
mid-window. With them the mutant check in CI catches 30 of 30 overall and
19 of 20 in control logic. Survivor 108 is left: it keeps lane 10's
operand stage active while idle, which adds zero to the accumulators and
changes only the lane's clock-gate activity, so no test at the ports can see
it. The sign-off verdict above was made with the bench before these
windows; a whole run with them has not been made.
