.. ============================================================================
.. integration.rst       Integration notes of Pademelon-SCCA
.. ============================================================================

=================================
Pademelon-SCCA integration notes
=================================

1 Design
========

Pademelon-SCCA (``scca_top``) is the spatial CCA and OBSS detector of the
access point. It is one flat ASAP7 block with 24 SRAMs, and the chip holds
one instance. It takes tones and U-SIG fields from the PHY on its west edge
and sends its flag stream to the MAC from its east edge. Its registers are
reached over AXI4-Lite from the north. It runs on two clocks, ``clk`` at
1.41 GHz and ``axi_aclk`` at 705 MHz, and is supplied by VDD and VSS bumps
over its whole outline.

The second whole sign-off run (R07) gives SIGNOFF PASS, and the project's
own checks pass on the same layout. Measured figures name the run that made
them, and the open items are listed in Section 8.

2 Outline and pins
==================

The outline is a rectangle whose size follows from the synthesized netlist
(Pademelon-SCCA specification, Section 9.1). In the placement run R02 the
die is 343.872 x 246.780 um. The outline becomes final at RTL freeze, when it
joins the specification's locked limits.

The ports sit on the edges listed below. The spans along each edge are given
in the Pademelon-SCCA specification, Section 9.6.

======================  ========================================  =====  =====
Interface               Ports                                     Edge   Layer
======================  ========================================  =====  =====
Core clock              ``clk``                                   west   M4
AXI clock and resets    ``axi_aclk``, ``rst_n``, ``axi_aresetn``  south  M5
PHY                     ``tone_*``, ``usig_*``                    west   M4
MAC                     ``flag_*``                                east   M4
AXI4-Lite               ``s_axi_*``                               north  M5
Test                    ``scan_en``, ``scan_in``, ``scan_out``    south  M5
======================  ========================================  =====  =====

Both clock pins and both reset pins stand within about 14 um of the
southwest corner. The block routes signals on M2 to M7. M8 and M9 over the
whole outline carry the block's grid.

3 Supply
========

VDD and VSS land on 16 um pads on M9, on one 50 um lattice with the two rails
alternating (Pademelon-SCCA specification, Section 10.1). At the first full
synthesis there are 17 pads of each rail. The chip's bumps over the block
must follow the bump map that the flow writes from the outline, since the
grid is built to it.

The peak workload draws about 194 mW at 0.63 V (SS), of which 144 mW is in the
SRAMs. The specification's limit on the block is a static drop of 3% per rail
at 1.25 times that power, measured from the pads down. Drop in the bumps, the
package and the chip's supply network adds to the block's, so it belongs to
the chip's own share of its limit. The first whole sign-off run (R05)
measured 1.44% (9.1 mV) on VDD and 0.77% on VSS at its workload power of
292.5 mW, of which its estimate puts 238.5 mW in the SRAMs.

4 Clocks
========

The clocks are listed below.

============  ===========  ==========  ============================================
Clock         Functional   Shift       Source
============  ===========  ==========  ============================================
``clk``       709 ps       5000 ps     Core clock of the PHY and MAC interfaces
``axi_aclk``  1418 ps      5000 ps     Fabric's own source, asynchronous to ``clk``
============  ===========  ==========  ============================================

In the functional mode the two clocks have no fixed phase relation.
Every crossing between them goes through a two-flop synchronizer or a toggle
handshake with held data (Pademelon-SCCA specification, Section 8.1). In
shift mode both ports take one tester clock, in phase.

The insertion delay of ``clk`` is at most 380 ps to every sink and its skew at
most 60 ps, at SS, so the MAC and the PHY can balance against it. The first
routed design (run R04) has 334.3 ps and 40.6 ps, with a mean register
arrival of 319.5 ps at SS and 201.6 ps at FF. ``axi_aclk`` arrives at its
registers at 322.3 ps (SS) with 3.0 ps of skew. The port budgets count from the mean clock
arrival at the block's port registers, not from the clock pin, so they hold
as given when the PHY and MAC registers at the far end are clocked at that
arrival, the block's insertion delay after its clock pin. The same holds for
``axi_aclk`` and the AXI4-Lite master.

5 Resets
========

Both resets are active low and asynchronous at the pins, on assertion and on
release. Each enters through a two-flop synchronizer in its own domain, and
every register resets synchronously, so both clocks must run during a reset.
The minimum lengths are listed below (Pademelon-SCCA specification,
Section 8.2), with their value at the functional periods.

===============  ============================================  ==========
Reset            Minimum low time                              At speed
===============  ============================================  ==========
``rst_n``        16 ``clk`` cycles and 8 ``axi_aclk`` cycles   11.35 ns
``axi_aresetn``  16 ``axi_aclk`` cycles and 16 ``clk`` cycles  22.69 ns
===============  ============================================  ==========

Each reset may be asserted alone, at any time, and the other domain runs on.

* ``rst_n`` alone clears the core. ``tone_ready``, ``usig_ready`` and
  ``flag_valid`` are low from the third rising edge of ``clk`` after the pin
  falls at the latest. After the reset the register file sends the last
  committed settings to the core on its own, and the ready outputs stay low
  until the core has applied them. No software action is needed.
* ``axi_aresetn`` alone clears the AXI4-Lite slave, the staged and held
  settings and the statistics registers, and its ready and valid outputs are
  low. The core keeps the settings that it applied and runs on. Register
  reads then return the reset values while the core still uses the last
  committed settings, until software writes and commits them again.
* Two resets that overlap act as one reset of both domains, and the core
  takes the reset values of the register file after both have ended
  (Pademelon-SCCA interface, Section 4).

A transfer accepted in the cycles before a reset reaches its logic is taken
and then cleared with it. Both resets must be held high in shift mode.

6 Port timing
=============

The outside budgets below are the specification's locked limits for the
functional mode. Each is the share of the cycle taken outside the block,
counted as in Section 4, with 0 ps as the least outside delay for hold. The
share left inside is derived in the Pademelon-SCCA specification,
Section 11.6.

=====================================  ==========  ===============  ================
Ports                                  Clock       Input max (ps)   Output max (ps)
=====================================  ==========  ===============  ================
``tone_*``, ``usig_*``                 ``clk``     285              285
``flag_*``                             ``clk``     355              355
``s_axi_*``                            axi_aclk    710              710
=====================================  ==========  ===============  ================

The budgets assume every input driven by a BUFx4 (LVT) cell and every
output loaded with 5 fF. The reset inputs are not timed to a clock. Their
delay from the pin to the first synchronizer stage is bounded to 709 ps. The
functional ports keep the same budgets in shift mode.

7 Scan and test mode
====================

Every flip-flop is a scan flip-flop on one of 16 chains. ``scan_in[c]`` enters
chain ``c`` and ``scan_out[c]`` leaves it. Chains 0 to 14 are clocked by
``clk`` and chain 15 by ``axi_aclk``, and no chain crosses between the two
clocks, so the block holds no lockup latch (Pademelon-SCCA specification,
Section 12).

In shift mode ``scan_en`` is high, both resets are held high and both clocks
take the tester's clock at 200 MHz. The clock gates are open and the
SRAMs are disabled, so shift leaves the arrays unchanged. The scan ports get
1000 ps outside the block on each side in shift mode. In the functional mode
``scan_en`` must be held low.

``scan_en`` is timed in shift mode as an input on the shift clock. It may
change up to 1000 ps after a shift clock edge (counted from the mean clock
arrival at the ``clk`` registers) and must not change before it, and its
buffer tree reaches every scan enable, clock-gate test enable and SRAM
enable hold-off before the next edge at SS and FF. The settle time between
shift and capture is therefore one shift clock cycle: the tester changes
``scan_en`` after the last shift edge, and the next edge is the capture
edge. The same holds from capture back to shift.

8 Hand-off views and open items
===============================

The views that the build is to hand over are listed below with their state.

==========================================  ==================================
View                                        State
==========================================  ==================================
Synthesized netlist                         Built (``make synth``)
Placed DEF and its netlist                  Built (``make place``, and
                                            ``make equiv`` for the netlist)
Bump map and grid feed points               Built from the floorplan for
                                            sign-off
Routed DEF                                  Built (``make final``)
GDS                                         Built (``make gds``), copied by
                                            ``make handoff``
LEF abstract                                Built (``make handoff``)
Final netlist (Verilog)                     Built (``make handoff``)
Liberty timing model, SS and FF             Built (``make handoff``),
                                            functional mode
SPEF, SS and FF                             Built (``make handoff``)
SDC, functional and shift mode              Copied by ``make handoff``
Static IR result at workload power          Sign-off run R05, 1.44%
==========================================  ==================================

``make handoff`` writes the files below into the folder ``handoff`` of the
block's build folder. Every view describes the cell ``scca_top``.

======================================  ========================================
File                                    Contents
======================================  ========================================
``scca.lef``                            Abstract with every signal pin, the M9
                                        supply pins and each used layer blocked
                                        over the die
``scca.v``                              Final netlist without fill and tap cells
``scca_SS.lib``, ``scca_FF.lib``        Timing model at each corner, functional
                                        mode, on the extracted wires
``scca_SS.spef``, ``scca_FF.spef``      Extracted parasitics of the final layout
``scca_func.sdc``, ``scca_shift.sdc``   Constraints of each mode
``scca.gds``                            Copy of the final GDS
======================================  ========================================

Each corner's timing model and SPEF are written in a run with only that
corner's libraries loaded, because with both loaded the fast model takes the
slow clock-to-output delays. The port driving cells of the SDC are left out
of the models, since the model would count the clock port's driver into every
arc, and the chip's own drivers apply instead. The extraction rules hold one
model, so both SPEF files carry the same wires. In the functional models
``scan_en`` has no arcs, because it is held low, and neither have
``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]``, which drive no logic. The
router warns that the models leave out exceptions given with ``-to``, which
here are the bounds on the crossings between ``clk`` and ``axi_aclk``, so a
model can be tighter than the SDC. Both SDC files source the helper of the
sign-off command, which the chip's flow must also read.

The open items are listed below.

* The bench gained two detector windows after the sign-off run R07, so a
  whole run with the current bench has not been made.
* The SRAM has typical-only timing and power views, with a 10% timing
  derate, so every figure that rests on it is an estimate, and the kit has
  no SRAM layout, so LVS takes the SRAM as a black box.
* The outline is fixed with the RTL freeze (345.060 x 247.590 um) and is to
  join the specification's limits.
