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

8.1 Views
---------

``make handoff`` writes the views of the final layout into the folder
``handoff`` of the block's build folder. Every view describes the cell
``scca_top``. The files are listed below.

=====================================  ==========================================
File                                   Contents
=====================================  ==========================================
``scca.lef``                           Abstract with every signal pin, the M9
                                       supply pins and each used layer blocked
                                       over the die
``scca.v``                             Final netlist without fill and tap cells
``scca_SS.spef``, ``scca_FF.spef``     Extracted parasitics of the final layout
``scca_func_SS.lib`` and the other     Timing model of each mode at each
three of ``func``, ``shift``, SS, FF   corner, on the extracted wires
``scca_func_SS.sdc`` and the other     Constraints of each mode at each corner,
three of ``func``, ``shift``, SS, FF   in plain SDC
``scca_bumps.txt``                     Supply bumps: net, center, pad size and
                                       layer
``scca.gds``                           Copy of the final GDS
=====================================  ==========================================

The extraction rules hold one model, so both SPEF files carry the same wires.
The bump table is written by the generator of the sign-off bump map and holds
the 17 VDD and 17 VSS pads of 16 um on M9.

8.2 Constraints
---------------

The plain SDC files hold what the mode's own SDC sets, written back by the
timer, and do not source the helper of the sign-off command. A port budget
that the mode's SDC gives against the mean clock arrival (a reference
register) is written as a number against the clock. The number is the budget
plus the reference register's late arrival for ``-max`` and its early arrival
for ``-min``, for inputs and outputs alike, because the timer counts a
reference pin that way. The arrivals differ between corners and modes, so
each mode has one file for each corner. They are listed below in ps.

=======  ======  =================  =================
Mode     Corner  ``clk``            ``axi_aclk``
                 early, late        early, late
=======  ======  =================  =================
func     SS      295.1, 343.9       299.6, 344.7
func     FF      187.9, 215.1       191.6, 219.5
shift    SS      296.4, 342.6       299.6, 344.7
shift    FF      186.7, 214.9       191.6, 219.5
=======  ======  =================  =================

The numbers hold for the routed block with propagated clocks, as in the
files. ``make handoff-sdc`` reads each file with the hand-off netlist and
SPEF in a session of its own and compares the worst setup and hold slack of
every port, and of all paths, with those of the mode's own SDC on the same
netlist. It fails on a difference above 2 ps or on any warning while the file
is read.

8.3 Timing models
-----------------

Each model is written in a run of its own for its mode and corner, from the
hand-off netlist and that corner's SPEF, with the mode's SDC less its
``set_driving_cell`` lines. The model would otherwise count the clock port's
driver into every arc, and the chip's own drivers apply instead. Case analysis
is applied as the model is written, so ``scan_en`` has no arcs in either mode
while both SDC files hold it constant. Once the shift SDC gives ``scan_en`` an
input delay, the shift models carry its arcs. ``s_axi_awaddr[1:0]`` and
``s_axi_araddr[1:0]`` drive no logic and have no arcs.

A Liberty model holds no path exceptions. Those of the two SDC files are
listed below with their effect on the model.

=========================================  ==================================
Exception                                  In the model
=========================================  ==================================
``set_max_delay 709 -ignore_clock_latency  Left out. They bound paths between
-from clk -to axi_aclk``, and back         registers of the two clocks, which
                                           lie inside the block.
``set_false_path -hold`` between the       Left out, for the same paths.
clocks, both ways
``set_max_delay 709 -ignore_clock_latency  Replaced by setup arcs to the
-from {rst_n axi_aresetn}`` and            synchronizer's clock. These count
``set_false_path -hold`` from them         the clock's insertion delay, so
                                           they read about 270 ps (SS) and
                                           180 ps (FF) better than the bound.
``set_case_analysis`` on ``scan_en`` and   Applied when the model is written.
in shift mode on both resets
=========================================  ==================================

Every port's budget is set against the clock of the registers behind it (the
scan ports by chain), so no port path crosses between the clocks, and the
crossing exceptions leave the port arcs as they are. In the flat timing of
every mode and corner no port's worst path ends on a crossing bound. The
reset inputs must be bounded at the chip to 709 ps from the pin, as in
Section 6.

``make handoff-model`` places each model in a one-instance wrapper, times it
with the mode's budgets as numbers, and compares the slack at every port with
the flat timing of the routed block under the same budgets and without port
drivers. A model may read at most 2 ps better than the flat timing, since the
chip would then miss a failing path, and at most 20 ps worse, because the
router's hold arcs at the PHY port registers come out up to 19 ps above the
flat timing at SS. Ports whose flat worst path ends on an exception, and
ports that the flat timing does not reach, are listed and not compared. In
shift mode the chains behind clock gates are not reached, because OpenSTA
passes no clock through a gate whose enable is held.

8.4 Static IR drop at peak power
--------------------------------

``make ir-handoff`` takes each instance's power from the power check of the
sign-off command on the final layout, multiplies it by 1.25 and computes the
static drop of each rail from the bumps. Each SRAM draws its own Liberty power
on the workload (3.94 mW) plus the 6 mW that the sign-off command adds, so the
24 SRAMs draw 238.5 mW of the 292.5 mW. The results are listed below.

======  ==========  ==========  ==================  ===============================
Rail    Drop        Limit       Worst at (um)       Pin
======  ==========  ==========  ==================  ===============================
VDD     17.4 mV,    3.0%        (167.6, 44.1)       VDD of SRAM copy 0, bank 7
        2.76%
VSS     15.6 mV,    3.0%        (10.5, 203.5)       VSS of SRAM copy 1, bank 0
        2.48%
======  ==========  ==========  ==================  ===============================

The analysis takes 0.01 ohm a square on M8 and M9, while the sign-off
command takes the kit's resistances, so the two figures differ. At the
workload power the flow's figure on VDD is 2.21%, against 1.44% in sign-off.
A drop map of each rail (``VDD.png``, ``VSS.png``, 600 pixels wide, red at
the limit) is written beside the report.

The open items are listed below.

* The bench gained two detector windows after the sign-off run R07, so a
  whole run with the current bench has not been made.
* The SRAM has typical-only timing and power views, with a 10% timing
  derate, so every figure that rests on it is an estimate, and the kit has
  no SRAM layout, so LVS takes the SRAM as a black box.
* The outline is fixed with the RTL freeze (345.060 x 247.590 um) and is to
  join the specification's limits.
* The timing models give ``s_axi_wready`` a late clock-to-output arc from
  ``axi_aclk`` about 360 ps longer than the flat timing of the block (SS,
  934.6 ps against 575.2 ps at 5 fF), in both modes, so ``make
  handoff-model`` fails on it. The router's and OpenROAD's flat timing agree
  on that output. The model marks ``s_axi_wready`` as the same signal as
  ``s_axi_awready``, whose arcs agree with the flat timing, and the cause
  has not been found. The arc is pessimistic, so the chip's timing of ``s_axi_wready`` is
  safe but tighter than it needs to be.
