.. ============================================================================
.. r26_placement_666.rst      Synthesis and placement at 666 ps
.. ============================================================================

====================================================
R26: synthesis and placement of release 3.0's period
====================================================

1 Run
=====

Run R26 synthesized the RTL of release 2.1 at commit ad33498, whose
constraints set ``clk`` to 666 ps and ``axi_aclk`` to 1332 ps, and placed it
on release 2.1's floorplan with ``make place THREADS=8``. It then read the
placed DEF with ``scripts/worst_endpoints.tcl`` (commit cfa8b11) at SS, with
ideal clocks and placement estimates of the wires, and printed the worst
full path of every class and capture group. The timing holds the scan
flip-flops that the floorplan swaps in, the clock gates, the setup
uncertainty of 21 ps and the derates of 0.95 and 1.05 (0.90 and 1.10 on the
SRAM). Run R27 routes
this placement.

2 Synthesis and placement
=========================

The table below compares the figures with release 2.1's build (R20).

==============================  ===============  ===============
Figure                          Release 2.1      R26
==============================  ===============  ===============
Period of ``clk``               709 ps           666 ps
Synthesized cells               106,884          105,959
Utilization placed, allowance   64.24%           64.28%
Worst setup slack, placed       -                +21.0 ps
==============================  ===============  ===============

The utilization counts the placed cells with the allowance for the buffers
that the clock tree and the repairs add (``make utilization``). The timing
repair after placement aims at +10 ps, and the placed design came out at
+21.0 ps.

3 Worst path of each class
==========================

The worst setup slack of each class at placement is listed below with the
cause that its worst path shows.

==============  ============  ==========  ===================================================
Class           Capture       Worst (ps)  Cause on the worst path
==============  ============  ==========  ===================================================
lane products   clk           +21.2       logic depth: a carry chain of six full adders and
                                          two majority gates in the 17-bit product, most of
                                          it LVT, after an OA222 select
bank store      clk           +21.4       logic depth and wire: a carry chain of six full
                                          adders behind an inverter that drives 32.6 fF
detector        clk           +23.0       threshold voltage: two full adders and three
                                          complex gates of the test sum, all RVT
control         clk           +27.0       fanout: ``fin_radio`` reaches 27 loads through
                                          two buffers, then ten levels of select logic
port paths      clk           +29.0       a port's inside share: ``flag_ready`` has 311 ps
                                          of the period inside the block
SRAM read       clk           +158.0      none binding
port paths      axi_aclk      +203.6      none binding
port paths      reset inputs  +232.2      none binding
control         crossings     +267.7      none binding
SRAM gate       clk           +381.6      none binding
control         axi_aclk      +636.3      none binding
==============  ============  ==========  ===================================================

No endpoint of the 49,555 lies under +20 ps at placement, so the RTL was
left as it is. The five ``clk`` classes lie within 8 ps of each other, so
no class stands out for a placement region or a change of structure.

4 Outcome
=========

Every class reaches the +20 ps target at placement, and the layout went on
to the clock tree and routing (R27).

The lane product path of lane 6 at placement, from the report::

     9    5.8   33.8   50.5  115.5 v _126459_/Y (OR2x2_ASAP7_75t_L)
     3    1.8   23.0   61.2  176.7 v _152949_/Y (OA222x2_ASAP7_75t_R)
     2    2.0   26.5   42.9  219.6 v _167861_/Y (OR3x1_ASAP7_75t_L)
     1    1.9   70.0   40.5  260.1 ^ _168030_/CON (FAx1_ASAP7_75t_L)
     1    1.8   52.6   36.1  296.1 v _184053_/CON (FAx1_ASAP7_75t_L)
     1    1.8   73.5   45.2  341.3 ^ _184055_/CON (FAx1_ASAP7_75t_L)
     2    1.9   57.6   37.0  378.3 v _184056_/CON (FAx1_ASAP7_75t_L)
     1    2.1   20.2   44.3  422.7 v _184058_/Y (MAJx2_ASAP7_75t_L)
     2    1.6   72.8   37.1  459.8 ^ _193725_/CON (FAx1_ASAP7_75t_L)
                             ...
                              21.2   slack (MET)
