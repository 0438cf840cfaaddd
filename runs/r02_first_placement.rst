.. ============================================================================
.. r02_first_placement.rst          Full-size placement with timing repair
.. ============================================================================

=================================
R02 First full-size placement
=================================

1 Run
=====

Commit 2cdb999, ``make place THREADS=4`` from an empty build folder:
synthesis, floorplan with the scan swap, bump map, power grid and placement
of the full-size design (LANES = 18, 24 SRAMs). Timing was read on the placed
database at SS in functional mode, with 5% OCV, 21 ps setup uncertainty,
ideal clocks and parasitics estimated from placement.

Synthesis times the design with a 10% late derate, 5% beyond the layout's, so
that it leaves room for placed wires. Placement repairs setup with a 10 ps
margin, up to 63.5% utilization, which keeps room for the 8,000 clock tree
and hold buffers that the floorplan allows.

2 Result
========

The floorplan gave a core of 82,328 um2 inside a die of 343.87 x 246.78 um.
The scan swap replaced 21,995 flip-flops, and placement stitched them into 16
chains (15 of 1,415 to 1,420 flip-flops on clk, one of 700 on axi_aclk).

==========================  ===========
Figure                      Value
==========================  ===========
Utilization                 62.7%
Worst setup slack (clk)     +22.4 ps
Total negative slack        0
Worst hold slack (ideal)    -6.9 ps
==========================  ===========

The worst endpoints are the store registers of the bank controller and the
products of the MAC lanes::

    Endpoint                                           Required  Actual  Slack
    u_bank_ctrl.g_bank[5].store_data[55]$_DFFE_PP_/D     655.15  632.70  22.44
    g_lane[17].u_lane.g_full.prod_qi_ij[15]$_DFF_P_/D    646.19  623.64  22.56
    g_lane[17].u_lane.prod_qi_qj[10]$_DFF_P_/D           630.32  607.64  22.68

3 Assessment
============

The placed timing meets the period at SS with 22 ps to spare, inside the
placement bound of -35 ps (5% of the period). An earlier run of the same RTL
without the synthesis derate and without the setup repair gave -64.9 ps, with
the lane sums and products built as ripple chains of full adders. Hold was
not judged here, since the clocks are ideal before the tree.
