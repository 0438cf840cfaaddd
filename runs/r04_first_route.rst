.. ============================================================================
.. r04_first_route.rst          First routed full-size design and GDS
.. ============================================================================

====================================
R04 First routed full-size design
====================================

1 Run
=====

Commit bc147c7, ``make gds THREADS=4``: the design of R03 taken on through
the clock tree, routing, the ECO stage, the final stage and the GDS merge.
The RTL is that of commit d93e0ff. The figures are read from the stage logs
in ``build/scca/logs``; timing is on extracted parasitics after detailed
routing, in both modes, with SS for setup and FF for hold.

2 Result
========

The table below follows the design through the stages.

==================  ==========  ========  =========  ===========  ==============
Stage               Setup (SS)  Hold      Cells      Buffers      Clock (SS)
==================  ==========  ========  =========  ===========  ==============
Placement           +22.1 ps    -         104,115    -            ideal
Clock tree          +17.1 ps    +15.0 ps  118,810    8,568        354 / 43 ps
Global route        +20.4 ps    +12.5 ps  119,946    9,702        360 / 46 ps
Detailed route      +27.4 ps    +11.8 ps  119,946    9,702        334 / 41 ps
ECO and final       +27.4 ps    +11.8 ps  119,946    9,702        334 / 41 ps
==================  ==========  ========  =========  ===========  ==============

The clock column gives the insertion delay and skew of ``clk`` over its
22,230 registers and 24 SRAM clock pins. The SRAM pins arrive 9.3 to 25.9 ps
ahead of the register mean, as planned for their hold. ``axi_aclk`` reaches
its 700 registers at 323 ps with 3 ps of skew. Global routing left an
overflow of 10 tracks on 10 gcell edges, all within the 25% that routing
keeps in reserve, and detailed routing ended with no violation::

    [INFO GRT-9038] Overflow: 10 tracks on 10 gcell edges, 0 edges short of tracks.
    [INFO DRT-0199]   Number of violations = 0.
    Router violations: 0

Utilization grew from 62.8% after placement to 63.8% in the final design,
with 4,809 hold buffers (3,661 at the tree and 1,148 at routing). The ECO
stage found nothing to repair and left the routed design unchanged.

3 Assessment
============

The routed design meets the clock at SS with 27 ps to spare and hold at FF
with 12 ps, and its tree meets both the limits (380 and 60 ps) and the
targets (340 and 45 ps) of insertion and skew. The picture in the README is
this layout. The sign-off run on it is R05.
