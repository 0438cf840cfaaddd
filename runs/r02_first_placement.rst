.. ============================================================================
.. r02_first_placement.rst          Full-size placement with timing repair
.. ============================================================================

=================================
R02 First full-size placement
=================================

1 Run
=====

Commit 3b58f2a, ``make place THREADS=4``: synthesis, floorplan with the scan
swap, bump map, power grid and placement of the full-size design (LANES = 18,
24 SRAMs). Timing was read on the placed database at SS in functional mode,
with 5% OCV, 21 ps setup uncertainty, ideal clocks and parasitics estimated
from placement.

2 Result
========

The floorplan gave a core of 339.66 x 242.73 um (82,446 um2) inside a die of
343.98 x 247.05 um. The scan swap replaced 22,206 flip-flops, and placement
stitched them into 16 chains (15 of 1,434 flip-flops on clk, one on
axi_aclk).

==========================  ===========
Figure                      Value
==========================  ===========
Utilization                 62.9%
Worst setup slack (clk)     -1.9 ps
Total negative slack        -4.3 ps
Failing endpoints           6
Worst hold slack (ideal)    -7.2 ps
==========================  ===========

The six failing endpoints are within 2 ps of the limit. The worst is the
carry of a 24-bit add in the bank controller::

    Startpoint: u_bank_ctrl.g_bank[7].read_data[112]$_DFF_P_
    Endpoint: u_bank_ctrl.field_carry[42]$_DFFE_PP_
      _134480_/CON (FAx1_ASAP7_75t_SL)  ...  nine full adders in a ripple
                             648.6   data arrival time
                             646.7   data required time
                              -1.9   slack (VIOLATED)

The others end on the product sums and accumulators of the MAC lanes
(``sum_im[15]``, ``acc_re[21]``, ``group_im[21]``).

3 Assessment
============

The placed timing is within the placement bound of -35 ps (5% of the period). The bank adder is
synthesized as a ripple of full adders, and the lane sums have under 5 ps of
margin, so both get a register stage or a split carry in the RTL before the
clock tree and routing take their share. Hold was not judged here, since the
clocks are ideal before the tree.
