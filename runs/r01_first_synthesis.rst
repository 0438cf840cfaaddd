.. ============================================================================
.. r01_first_synthesis.rst          Size at first synthesis and lane count
.. ============================================================================

=============================================
R01 First synthesis and the choice of LANES
=============================================

1 Run
=====

The whole RTL of commit 81877e4 was synthesized at the slow corner against the
functional constraints at 0.709 ns, with ``make synth``. The lane count was
then changed through the top parameter, with ``make synth
PARAMETERS=LANES=12`` and ``PARAMETERS=LANES=9``, each in a build folder of its
own. Nothing else differed between the three runs.

2 Result
========

The counts below are read from ``summary.rpt`` of each run. The cell count
includes the 24 SRAMs.

======  ========  ======  ========  ===========  ==========  ===========
LANES   Cells     Flops   Buffers   SLVT share   ICGs        WNS (est.)
======  ========  ======  ========  ===========  ==========  ===========
18      102,712   21,995  22,138    12.8%        25          -339 ps
12      97,898    21,291  20,893    9.4%         19          -230 ps
9       96,806    20,874  20,313    11.6%        16          -254 ps
======  ========  ======  ========  ===========  ==========  ===========

The slack figure is the synthesis estimate with wire loads by fan-out and
ideal clocks, before any placement repair. Placement timing is in R02.

The larger units were also synthesized alone, each as the top with ``make
synth TOP=NAME`` in a folder of its own, to see where the cells go. These runs
end with an error, because the block's constraints name ports that a unit
lacks, but the counts in their ``summary.rpt`` were written before that.

=================  =======  ==========
Unit               Planned  Synthesis
=================  =======  ==========
scca_detector      28,000   43,508
scca_bank_ctrl     17,000   26,756
scca_axi_regs      4,500    4,995
scca_decision      3,000    2,775
scca_tone_in       2,000    1,237
scca_color         600      377
=================  =======  ==========

3 Decision
==========

The planned size was about 85,000 cells. No lane count in the allowed range
of 9 to 18 comes near it: going from 18 to 9 lanes saves 5,906 cells (5.7%),
because the lanes are a small part of the block and the detector, the bank
controller and the SRAM write path do not scale with the lane count.

Fewer lanes also cut function. A tone takes 36/LANES cycles, so only 18 lanes
keep one tone per two cycles, which the workload needs to reach the goal of
705 Mtones/s for both radios. At 9 lanes the 5 GHz radio is served on
alternate windows only.

LANES therefore stays at 18, and the planned size in the specification
(Section 13) is corrected to about 103,000 cells. That is within the 110,000
cells that one sign-off run fits on this machine. Nothing was padded or cut.
