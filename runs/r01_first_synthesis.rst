.. ============================================================================
.. r01_first_synthesis.rst          Size at first synthesis and lane count
.. ============================================================================

=============================================
R01 First synthesis and the choice of LANES
=============================================

1 Run
=====

The whole RTL at commit 2cdb999 was synthesized at the slow corner against
the functional constraints at 0.709 ns, with ``make synth``. The lane count
was then changed through the top parameter, with ``make synth
PARAMETERS=LANES=12`` and ``PARAMETERS=LANES=9``, each in a build folder of its
own. Nothing else differed between the three runs.

2 Result
========

The counts below are read from ``summary.rpt`` of each run. The cell count
includes the 24 SRAMs.

======  ========  ======  ========  ===========  ====  ===========
LANES   Cells     Flops   Buffers   SLVT share   ICGs  WNS (est.)
======  ========  ======  ========  ===========  ====  ===========
18      103,678   21,995  22,397    10.4%        25    -199 ps
12      99,905    21,291  21,856    9.9%         19    -214 ps
9       97,624    20,874  21,241    10.3%        16    -249 ps
======  ========  ======  ========  ===========  ====  ===========

The slack figure is the synthesis estimate with wire loads by fan-out and
ideal clocks, before any placement repair. Placement timing is in R02.

The larger units were also synthesized alone, each as the top with ``make
synth TOP=NAME`` in a folder of its own, to see where the cells go. These runs
end with an error, because the block's constraints name ports that a unit
lacks, but the counts in their ``summary.rpt`` were written before that.

=================  =======  ==========
Unit               Planned  Synthesis
=================  =======  ==========
scca_detector      28,000   41,536
scca_bank_ctrl     17,000   27,630
scca_axi_regs      4,500    4,995
scca_decision      3,000    2,775
scca_tone_in       2,000    1,235
scca_color         600      377
=================  =======  ==========

3 Decision
==========

The planned size was about 85,000 cells. No lane count in the allowed range
of 9 to 18 comes near it. Going from 18 to 9 lanes saves 6,054 cells (5.8%),
because the lanes are a small part of the block, and the detector, the bank
controller and the SRAM write path do not scale with the lane count.

Fewer lanes also cut function. A tone takes 36/LANES cycles, so only 18 lanes
keep one tone per two cycles, which the workload needs to reach the goal of
705 Mtones/s for both radios. At 9 lanes the 5 GHz radio is served on
alternate windows only.

LANES therefore stays at 18, and the planned size in the specification
(Section 13) is corrected to about 104,000 cells. That is within the 110,000
cells that one sign-off run fits on this machine. Nothing was padded or cut.
