.. ============================================================================
.. r08_placement_regions.rst          Placement with and without regions
.. ============================================================================

=======================================
R08 Placement with and without regions
=======================================

1 Run
=====

The specification placed the lanes beside their banks, each bank slice
between its two SRAMs and the port registers near their edges, while the
flow set no regions. Both placements were made from the same power-grid
database of R04 (RTL of d93e0ff), four threads each, with ``flow/place.tcl``
as committed: once as it stands and once with ``PLACE_REGIONS=1``, which
sources ``flow/regions.tcl``. That script gives each of the 18 lanes a region
over the x span of the banks that its sums reach, each bank slice one over
its bank, and the tone and flag port registers one each at their edges, all
10 um wider than the banks and as tall as the band. The registers of each
group are found by name, since flat synthesis leaves the combinational cells
without a module name.

2 Result
========

The placer and the legalizer both treat a region as a fence that no other
cell may enter. The 32 regions cover the band between them, so the cells that
they do not hold were left 13,961 um2 for 13,730 um2 of cells, which
timing-driven placement then grew to 16,690 um2::

    [INFO GPL-1003] Available Free Area         13960.8674
    [INFO GPL-1004] Minimum Feasible Density        0.9833 (cell_area / free_area)
    [ERROR DPL-0036] Detailed placement failed, 283872 sites short: fixed cells,
      blockages and regions leave too few where these cells may stand.

The comparison at the last global placement is given below.

=============================  ================  ==================
Figure                         Without regions   With regions
=============================  ================  ==================
Half-perimeter wire length     1.22 m            5.63 m
Routing estimate, top 1%       1.25 of target    22.8 of target
Estimated routed wire          1.33 m            3.70 m
Worst slack in placement       -0.15 ns          -2.90 ns
Final overflow                 0.099             0.096
Legalized                      yes               no (DPL-0036)
Worst slack after repair       +22.1 ps          -
=============================  ================  ==================

The placement without regions is the one of R04, bit for bit. Its groups lie
where the specification wanted them (``scripts/report_groups.py``): every bank
slice within 6.5 um of its bank, twelve of 18 lanes within 4 um of their
banks and the rest 14 to 38 um off, and the port registers at their edges.
The specification (Sections 9.4 and 9.5) now describes that placement and
gives the measured positions, and regions stay out of the flow.

3 Not tried
===========

Regions that also hold each group's combinational cells, found by their
connections, were not tried. The legalizer would still keep the detector, the
decision unit and the tone broadcast out of the band.

4 Outline guard
===============

The floorplan now takes the frozen outline and stops when the netlist would
fill it outside 63% +/- 1.5% (specification, Section 9.1). A netlist at
``PARAMETERS=LANES=9`` (98,612 cells) fills 61.9% and is accepted. The
target ``make floorplan-bad``, in CI, drops two SRAMs from a copy of the
netlist and sees the floorplan stop::

    floorplan-bad: two-srams-lost: Error: floorplan.tcl, 69 netlist fills 59.6%
      of the frozen core, outside 63.0% +/- 1.5%
