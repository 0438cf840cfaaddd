.. ============================================================================
.. r06_rtl_freeze.rst          RTL freeze and the outline
.. ============================================================================

==========================
R06 RTL freeze and outline
==========================

1 Freeze
========

The RTL is frozen at commit d93e0ff, the last commit that changes ``rtl/``.
The first whole sign-off run on it (R05) asked for no RTL change, the bench
passes with both figures at their goals, and the mutant and coverage checks
pass. From here an RTL change needs a reason from a report, a review or a
failing test, and is recorded in this folder.

2 Outline
=========

The outline follows the specification's rule (Section 9.1): a rectangle of
1.4:1 whose standard cells, taps and SRAMs fill 63% of the core, sized from
the frozen synthesis. The standard cells include the growth of every
flip-flop into its scan twin and the allowance of 8,000 buffers for the
clock tree and hold repair. The figures below are read from the floorplan
log of ``make floorplan THREADS=4`` on the frozen RTL.

============================  =====================  ============
Figure                        Size (um)              Area (um2)
============================  =====================  ============
Die                           345.060 x 247.590      85,433
Core                          340.740 x 243.270      82,892
Core margin on every side     2.16                   -
Placed area at 63%            -                      52,252
============================  =====================  ============

The placed area is the sum of 15,824 um2 of standard cells from synthesis,
1,672 um2 of scan growth, 816 um2 of buffer allowance, 232 um2 of taps and
33,708 um2 of SRAMs, which fills 63.04% of the core. The core's sides are
in the ratio 1.4007. The frozen synthesis has 104,115 cells.

3 What was measured on it
=========================

On this outline the design placed at 62.8% (R03), and the final design,
with 4,809 hold buffers and the clock tree, fills 63.8% (R04). The outline
can now join the specification's limits.
