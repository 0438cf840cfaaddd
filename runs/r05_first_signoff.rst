.. ============================================================================
.. r05_first_signoff.rst          First whole sign-off run
.. ============================================================================

==============================
R05 First whole sign-off run
==============================

1 Run
=====

``signoff run signoff/scca.toml -j 4`` on the routed design of R04 (commit
bc147c7 for the layout, RTL of d93e0ff). The run took 106 minutes with other
jobs on the machine. It judged the bench and its mutants with the ten runs of
the bench at that time, before the detector run was added.

2 Result
========

The verdict was SIGNOFF FAIL, with 26 checks passed and three failed::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
            s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for scca: run once with --record, and commit it

Every layout and timing check passed. The main figures of the run are listed
below.

==============================  ==============  ==============
Figure                          Limit or goal   Measured
==============================  ==============  ==============
Setup slack, worst (func SS)    >= 0            +31.6 ps
Hold slack, worst (func FF)     >= 0            +11.4 ps
Tone rate                       >= 705 M/s      705.2 M/s
U-SIG latency                   <= 5 cycles     5 cycles
Static IR drop (VDD)            <= 2.4%         1.44% (9.1 mV)
Workload power                  -               292.5 mW
DRC violations                  0               0
Router violations               0               0
Line coverage                   >= 90%          99.6%
Branch coverage                 >= 90%          99.3%
Synthesized cells               <= 170,000      104,091
Final utilization               -               63.8%
==============================  ==============  ==============

The SRAMs draw 238.5 mW of the workload power in this estimate, more than the
144 mW that the grid was sized for, and the drop is still within its limit.
Sign-off notes that the SRAM's power and every path through it are
estimates, since its views are typical only. LVS traced the GDS's metal to the
cells' pins with the SRAM as a black box, because the kit has no LVS deck and
no SRAM layout.

3 Causes and fixes
==================

The AXI address bits 1:0 drive nothing, because the registers are words and
the specification ignores those bits. They are now listed as allowed unread
inputs with that reason.

The five surviving mutants alter the datapath (a bank's read data, an adder
bit of the store, the detector's zero-word count), which the bench runs with
NDOM at 0 cannot see. The detector run, added after this sign-off run began,
sets TAU at and one above single words' dominance limits; with it the mutant
check catches 29 of 30 overall and 17 of 20 in control logic (CI, commit
5831767).

The record check needs the run's figures in ``runs/signoff.csv``, which a
run with ``--record`` writes. The next whole run (R07) is made with it.
