.. ============================================================================
.. r03_static_ir.rst          Static IR drop of the placed design
.. ============================================================================

===================================
R03 Static IR drop after placement
===================================

1 Run
=====

The design of commit 9c517f2 was placed with ``make place THREADS=4``, and the
static drop of both rails was analyzed on the placed database with ``make
ir``. The grid is fed at the bump sites of the committed bump map, one 50 um
lattice of 7 x 5 sites with VDD and VSS alternating (17 pads of each). Each
SRAM draws 6 mW, and the logic power is shared by area over the placed
cells. The supply is 0.63 V (SS).

The first run loads the logic with the specification's 50 mW estimate. A
second run, ``make ir IR_LOGIC_MW=190``, loads it with 190 mW, which is what
a power report of the same placed database gives at SS with the default
switching activity of every input and ideal clocks (58.6 mW in flip-flops,
130 mW in other logic). The activity of the workload is not known before the
sign-off power check, so the second run bounds the drop from above.

2 Result
========

The figures below are read from ``build/scca/ir/3_place.rpt`` of each run.

===============  ========  =========================  =========================
Logic load       Total     VDD drop                   VSS drop
===============  ========  =========================  =========================
50 mW            194 mW    8.53 mV, 1.35%             7.56 mV, 1.20%
190 mW           334 mW    13.32 mV, 2.11%            13.37 mV, 2.12%
===============  ========  =========================  =========================

With the specification's load the worst VDD node is the supply pin of SRAM A7
at (167.6, 44.1) um and the worst VSS node that of SRAM B0 at (10.5,
203.5) um. With the larger logic load the worst nodes move to the east strip
at (335.0, 72.1) um and (342.1, 124.2) um, the part of the die farthest from
a full ring of bumps.

3 Assessment
============

Both runs are within the limit of 2.4% at the workload's power. At 1.25 times
the specification's load the drop is 1.69% (VDD) and 1.50% (VSS), against 3%.
The grid stays as sized (Pademelon-SCCA specification, Section 10.2). The
figure that signs the grid off comes from the sign-off IR check, at the
power of the simulated workload; it has not been run yet.
