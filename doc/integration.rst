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
1.50 GHz and ``axi_aclk`` from the fabric at 705 MHz, and is supplied by VDD
and VSS bumps over its whole outline.

This is release 3.1, the 1.50 GHz grade of the block. It is release 3.0
with two mends at the ports, which the chip sees: the AXI4-Lite slave takes
a write whose address and data are transferred in different cycles and
answers it one cycle after the later of the two (Pademelon-SCCA interface,
Section 2.5), and clearing a radio's enable keeps the record of a window
that has already ended (Pademelon-SCCA specification, Section 4.5). A
master that presents the address and data of a write together sees the
timing of release 3.0. The outline, the signal pins, the grid, the 24 SRAM
clock gates, the spare cells and the 16 scan chains are those of release
2.1, and the LEF abstract and the bump table are byte for byte the same
(specification, Section 14.1). The netlist, the layout and with them the
timing models, the plain SDC files and the SPEF of the hand-off are new,
from the constraints of 1.50 GHz (Section 8).

Release 3.0 laid out the RTL of release 2.1 again at the new clock on the
floorplan of release 2.0, whose outline, pins, bumps, grid and spare
lattice are those of releases 1.1 and 1.2. Release 3.1 lays out its mended
RTL on the same floorplan. Measured figures below that name no other run
come from the release run R30 of release 3.1 (runs/r30_release.rst): the
layout of the closure run R29 (runs/r29_closure.rst) with its final stage
run again, rebuilt from an empty clone of commit cb6b810, a whole run of the
sign-off command with the release bars, the project's own checks and the
hand-off views. Figures of release 3.0 come from its closure run R27
(runs/r27_closure.rst). Releases 3.1, 3.0, 2.1, 2.0, 1.2, 1.1 and 1.0
differ as the README lists. The open items are listed in Section 10.

2 Outline and pins
==================

The outline is fixed at RTL freeze and held by the specification's limits:
a die of 345.060 x 247.590 um (85,433 um2) around a core of 340.740 x
243.270 um (Pademelon-SCCA specification, Section 9.1).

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

VDD and VSS land on 16 um pads on M9, one on every site of a 50 um lattice
over the outline, with the two rails alternating (Pademelon-SCCA
specification, Section 10.1). The lattice has 7 x 5 sites with VDD on the
corners, so VDD has 18 pads and VSS 17. The grid is built to the 35 pads
below, so the chip's bumps over the block must sit on them. The table is the
hand-off file ``scca_bumps.txt``, written by ``flow/bumps.tcl`` (run R11),
which also writes the sign-off bump map. Centers are in um from the die's
southwest corner.

=====  ========  ========  =====  ===  =====  ========  ========  =====  =====
Net    x         y         Pad    Lyr  Net    x         y         Pad    Lyr
=====  ========  ========  =====  ===  =====  ========  ========  =====  =====
VDD     22.530    23.795   16.0   M9   VSS     72.530    23.795   16.0   M9
VDD    122.530    23.795   16.0   M9   VSS    172.530    23.795   16.0   M9
VDD    222.530    23.795   16.0   M9   VSS    272.530    23.795   16.0   M9
VDD    322.530    23.795   16.0   M9   VSS     22.530    73.795   16.0   M9
VDD     72.530    73.795   16.0   M9   VSS    122.530    73.795   16.0   M9
VDD    172.530    73.795   16.0   M9   VSS    222.530    73.795   16.0   M9
VDD    272.530    73.795   16.0   M9   VSS    322.530    73.795   16.0   M9
VDD     22.530   123.795   16.0   M9   VSS     72.530   123.795   16.0   M9
VDD    122.530   123.795   16.0   M9   VSS    172.530   123.795   16.0   M9
VDD    222.530   123.795   16.0   M9   VSS    272.530   123.795   16.0   M9
VDD    322.530   123.795   16.0   M9   VSS     22.530   173.795   16.0   M9
VDD     72.530   173.795   16.0   M9   VSS    122.530   173.795   16.0   M9
VDD    172.530   173.795   16.0   M9   VSS    222.530   173.795   16.0   M9
VDD    272.530   173.795   16.0   M9   VSS    322.530   173.795   16.0   M9
VDD     22.530   223.795   16.0   M9   VSS     72.530   223.795   16.0   M9
VDD    122.530   223.795   16.0   M9   VSS    172.530   223.795   16.0   M9
VDD    222.530   223.795   16.0   M9   VSS    272.530   223.795   16.0   M9
VDD    322.530   223.795   16.0   M9
=====  ========  ========  =====  ===  =====  ========  ========  =====  =====

Up to release 1.0 the VDD site at (172.530, 73.795) was left empty so that
both rails had 17 pads. The grid already held its M9 piece and vias, so
filling it changes no supply wire. The layout of R12 carries the new pad's
pin shapes.

The workload power of release 3.1 (runs R29 and R30, whose power tables
agree) is given below by part, at SS and 0.63 V, beside that of release 3.0
(run R27), both at 666 ps. The sign-off command's power check
simulates the bench's workload run on the final netlist with its parasitics
and adds the specification's 6 mW to each SRAM's own Liberty power. ``make
power-report`` sums its per-instance table. Shift power is an estimate by
the same timer with every net toggling in half of the 200 MHz cycles. The
timer still gives the SRAMs' clock pins the shift clock's activity, so in
release 2.0, whose SRAM clocks are closed in shift, the SRAMs' internal
power (12.97 mW of the 41.6 mW that the timer reports) is taken off.

=================  ============  ============  ============  ============
Part               Functional    Shift         Functional    Shift
                   3.1 (mW)      3.1 (mW,      3.0 (mW)      3.0 (mW,
                                 est.)                       est.)
=================  ============  ============  ============  ============
SRAM, own Liberty  4.4           4.7           4.4           4.7
SRAM allowance     144.0         -             144.0         -
Clock network      10.7          2.1           11.2          2.1
Registers          27.8          8.9           27.8          8.8
Logic              14.8          11.0          15.1          11.1
Total              201.7         26.6          202.5         26.8
=================  ============  ============  ============  ============

The sign-off command reports 201.7 mW for the functional mode of release
3.1, the sum of its table and the allowance, against the goal of 215 mW.
The part targets scale with the clock (Pademelon-SCCA specification,
Section 10.4): clock, registers and logic draw 53.3 mW against 57.6 mW,
and the SRAMs' own power is 4.4 mW against 5.14 mW. The ECO stage moves
cells with slack to a higher threshold voltage, which leaves 4.3% of the
cells in SLVT (3.6% in release 3.0, 18.9% in release 2.x). Release 1.2
drew 292.6 mW (run R12), with every SRAM clocked in every cycle. The specification's limit is a static drop of
3% per rail at 1.25 times the workload power, measured from the pads down.
Drop in the bumps, the package and the chip's supply network adds to the
block's, so it belongs to the chip's share of its limit. Section 8.4 gives
the result.

4 Clocks
========

The clocks are listed below. The functional periods are those that the
block is timed at.

============  ===========  ===========  ==========  ============================================
Clock         Functional   Functional   Shift       Source
              3.0          2.x
============  ===========  ===========  ==========  ============================================
``clk``       666 ps       709 ps       5000 ps     Core clock of the PHY and MAC interfaces
``axi_aclk``  1332 ps      1418 ps      5000 ps     Fabric's own source, asynchronous to ``clk``
============  ===========  ===========  ==========  ============================================

The fabric runs ``axi_aclk`` at 705 MHz (1418 ps). Release 3.0 times it at
1332 ps (751 MHz), twice the core period, which covers the fabric's clock.
In the functional mode the two clocks have no fixed phase relation.
Every crossing between them goes through a two-flop synchronizer or a toggle
handshake with held data (Pademelon-SCCA specification, Section 8.1). In
shift mode both ports take one tester clock, in phase.

The insertion delay of ``clk`` is at most 380 ps to every sink and its skew
at most 60 ps, at SS, so the MAC and the PHY can balance against it. The
figures of both clocks, from the clock tree check of the release run R30 on
the extracted wires, are listed below in ps beside those of release 3.0
(run R27). Insertion is the latest sink, skew spans every sink (SRAM clock
pins included), and the mean is taken over the registers.

============  ======  =========  =======  ==========================  =========  =======
Clock         Corner  Insertion  Skew     Mean register arrival       Insertion  Skew
                      3.1        3.1      3.1                         3.0        3.0
============  ======  =========  =======  ==========================  =========  =======
``clk``       SS      361.1      55.8     329.8 (22,230 registers)    359.4      52.3
``clk``       FF      236.7      49.1     206.7                       235.2      41.5
``axi_aclk``  SS      341.5      4.9      338.1 (748 registers)       322.5      3.3
``axi_aclk``  FF      213.5      5.8      210.9                       199.4      3.1
============  ======  =========  =======  ==========================  =========  =======

Release 3.1 keeps the tree of release 2.1 in structure and targets, and the
speed-up of the branches that the SRAM gates make late of release 3.0.
The insertion delay of ``clk`` at SS is over its target of 340 ps
(Pademelon-SCCA specification, Section 11.4) and within its limit, and its
skew is over the 45 ps target and within its limit. The clock paths of both
clocks carry a transition limit of 120 ps in both modes. The worst
clock-path slew at SS is 70.6 ps on ``clk``, at the output of the gate of
SRAM A11, and 54.3 ps on ``axi_aclk``. 59 pins of ``clk`` lie over the
60 ps target at SS and none at FF: the outputs and clock inputs of SRAM
gates, the input of the trunk's first buffer and leaf buffers.

Each SRAM's clock passes a clock gate of its own, placed beside its clock
pin, which is open only in the cycles in which the SRAM is accessed
(specification, Section 4.6). The SRAM clock pins arrive 18.1 ps after to
24.5 ps before the register mean at SS. A chip-level clock check sees the
SRAM clock pins as gated sinks of ``clk``.

The port budgets count from the mean clock arrival at the block's port
registers, not from the clock pin, so they hold as given when the PHY and MAC
registers at the far end are clocked at that arrival, the block's insertion
delay after its clock pin. The same holds for ``axi_aclk`` and the AXI4-Lite
master. The plain SDC files of the hand-off (Section 8.2) give these
arrivals as numbers.

5 Resets
========

Both resets are active low and asynchronous at the pins, on assertion and on
release. Each enters through a two-flop synchronizer in its own domain, and
every register resets synchronously, so both clocks must run during a reset.
The minimum lengths are listed below (Pademelon-SCCA specification,
Section 8.2), with their value in time. The time takes ``clk`` at 666 ps
and ``axi_aclk`` at the fabric's 1418 ps, not at the 1332 ps that the block
is timed at, so that it holds with the fabric's clock. The ``axi_aclk``
term sets both lengths, so they are those of release 2.x.

===============  ============================================  ==========
Reset            Minimum low time                              At speed
===============  ============================================  ==========
``rst_n``        16 ``clk`` cycles and 8 ``axi_aclk`` cycles   11.35 ns
``axi_aresetn``  16 ``axi_aclk`` cycles and 16 ``clk`` cycles  22.69 ns
===============  ============================================  ==========

Both resets must be asserted at power-up, because after ``rst_n`` alone the
register file's held settings are unknown and are sent to the core. From
then on each reset may be asserted alone, at any time, and the other domain
runs on.

* ``rst_n`` alone clears the core. ``tone_ready``, ``usig_ready`` and
  ``flag_valid`` are low from the fourth rising edge of ``clk`` after the pin
  falls at the latest. After the reset the register file sends the last
  committed settings to the core on its own, and the ready outputs stay low
  until the core has applied them. No software action is needed.
* ``axi_aresetn`` alone clears the AXI4-Lite slave, the staged and held
  settings and the statistics registers, and its ready and valid outputs are
  low from the fourth rising edge of ``axi_aclk`` after the pin falls at the
  latest. The core keeps the settings that it applied and runs on. Register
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
delay from the pin to the first synchronizer stage is bounded to 666 ps. The
functional ports keep the same budgets in shift mode.

The budgets are those of release 2.x. At the shorter periods of release 3.0
the share left inside the block is 43 ps smaller at the ``clk`` ports and
86 ps smaller at the AXI4-Lite ports.

7 Scan and test mode
====================

Every flip-flop is a scan flip-flop on one of 16 chains. ``scan_in[c]`` enters
chain ``c`` and ``scan_out[c]`` leaves it. No chain crosses between the two
clocks, so the block holds no lockup latch (Pademelon-SCCA specification,
Section 12). The chains of release 3.1 (run R29) are listed below. Each
chain inverts an even number of times, so a pattern leaves as it entered.

=========  ============  ====================
Chains     Clock         Flip-flops per chain
=========  ============  ====================
0 to 14    ``clk``       1,482
15         ``axi_aclk``  748
=========  ============  ====================

The scan shift check of R30 loads and unloads all 22,978 flip-flops of the
routed netlist through the 16 chains. A full load takes 1,482 shift cycles.

In shift mode ``scan_en`` is high, both resets are held high and both clocks
take the tester's clock at 200 MHz. The 25 lane and detector clock gates
are open. The 24 SRAM clock gates are closed, because their enable is the
chip enable, which ``scan_en`` holds off, so the SRAMs get no clock edge
and shift leaves the arrays unchanged. The scan ports get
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

8 Hand-off views
================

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
``scca_spares.txt``                    Spare cells and their tie sources:
                                       instance, cell, placed origin in um,
                                       orientation and state (free or tie in
                                       release 2.0)
``scca.gds``                           Copy of the final GDS
=====================================  ==========================================

The extraction rules hold one model, so both SPEF files carry the same wires.
The bump table is written by the generator of the sign-off bump map and holds
the 18 VDD and 17 VSS pads of 16 um on M9.

The LEF and the bump table of release 3.0 are byte for byte those of
release 2.1, because the outline, the pins, the bumps and the grid are
unchanged. Its timing models and plain SDC files are written from the
constraints of the 1.50 GHz grade (``clk`` at 666 ps, ``axi_aclk`` at
1332 ps, crossings and reset inputs bounded to 666 ps), and the chip must
time the block with them.

Against release 1.2 (runs R16 and R20) the LEF and the bump table of
release 2.0 are byte for byte the same. The spare table lists the same
spares at the same places and differs only in its source line and in the
seven spares that release 1.2 used, which are free again. The netlist, both
SPEF files, the timing models, the plain SDC files and the GDS changed. The
SDC files differ in their port delays, which follow the tree's arrivals
(Section 8.2).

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
func     SS      303.9, 355.8       315.0, 361.5
func     FF      191.3, 221.8       196.7, 225.1
shift    SS      303.9, 355.8       315.0, 361.5
shift    FF      191.3, 221.8       196.7, 225.1
=======  ======  =================  =================

The numbers are those of the release run R30 (release 3.1) and hold for
the routed block with propagated clocks, as in the files; they are read
from the files as the budget subtracted from each number. In R27 (release
3.0) they were 305.9 and 356.4 ps for ``clk`` and 298.4 and 343.4 ps for
``axi_aclk`` at SS. In R27 and R30 all four files passed.
``make handoff-sdc`` reads each file
with the hand-off netlist and
SPEF in a session of its own and compares the worst setup and hold slack of
every port, and of all paths, with those of the mode's own SDC on the same
netlist. It fails on a difference above 2 ps or on any warning while the file
is read.

8.3 Timing models
-----------------

Each model is written in a run of its own for its mode and corner, from the
hand-off netlist and that corner's SPEF, with the mode's SDC less its
``set_driving_cell`` lines. The model would otherwise count the clock port's
driver into every arc, and the chip's own drivers apply instead. The timer
that writes the models reads each input of a gate by its own Liberty arc,
as sign-off does. By default it reads two inputs that share a net as
switching together, which made AO32 gates fed so up to 18 ps faster than
their tables and the hold arc of ``s_axi_wdata[30]`` 33.7 ps pessimistic at
SS in release 3.1 (run R31). Case analysis
is applied as the model is written, so ``scan_en`` has no arcs in the
functional models, where it is held at 0, while the shift models carry its
setup and hold arcs, since the shift SDC times it as an input. The shift
models also carry ``scan_in`` and ``scan_out``. ``s_axi_awaddr[1:0]`` and
``s_axi_araddr[1:0]`` drive no logic and have no arcs.

A Liberty model holds no path exceptions. Those of the two SDC files are
listed below with their effect on the model.

================  ===========================================================
Exception         In the model
================  ===========================================================
Crossing bounds   ``set_max_delay 666`` and ``set_false_path -hold`` between
                  ``clk`` and ``axi_aclk`` are left out. They bound paths
                  between registers of the two clocks, which lie inside the
                  block.
Reset bounds      ``set_max_delay 666`` and ``set_false_path -hold`` from
                  ``rst_n`` and ``axi_aresetn`` become setup arcs to the
                  synchronizer's clock. These count the clock's insertion
                  delay, so they read about 270 ps (SS) and 180 ps (FF)
                  better than the bound.
Case analysis     ``set_case_analysis`` on ``scan_en`` (functional mode) and
                  on both resets (shift mode) is applied when the model is
                  written.
================  ===========================================================

Every port's budget is set against the clock of the registers behind it (the
scan ports by chain), so no port path crosses between the clocks, and the
crossing exceptions leave the port arcs as they are. In the flat timing of
every mode and corner no port's worst path ends on a crossing bound. The
reset inputs must be bounded at the chip to 666 ps from the pin, as in
Section 6.

``make handoff-model`` places each model in a one-instance wrapper, times it
with the mode's budgets as numbers, and compares the slack at every port with
the flat timing of the routed block under the same budgets and without port
drivers. A model may read at most 2 ps better than the flat timing, since the
chip would then miss a failing path, and at most 5 ps worse, since the chip
would then pay for time that the block has. Ports whose flat worst path
ends on an exception, and ports that the flat timing does not reach, are
listed and not compared. In R31, on the layout of release 3.1, every port
of the four models lay within 1.4 ps of the flat timing, and the hold arc
of ``s_axi_wdata[30]`` read 107.98 ps against 107.90 ps of flat timing at
SS. The models of release 3.1 as first written (R30) read that arc 33.7 ps
worse and failed this check, under a bound of 20 ps that release 3.1 then
had.

8.4 Static IR drop at peak power
--------------------------------

``make ir-handoff`` takes each instance's power from the power check of the
sign-off command on the final layout, multiplies it by 1.25 and computes the
static drop of each rail from the 35 pads. Each SRAM draws its own Liberty
power on the workload (0.18 mW, its clock gated to its accesses) plus the
6 mW that the sign-off command adds, so the SRAMs draw 148.4 mW of the
201.7 mW that the table sums to, and 252.2 mW is analysed. The results of
run R30 are listed below. They equal those of runs R27 (release 3.0) and
R20 (release 2.x) to the 0.01 mV, because the worst points lie at the SRAM
supply pins, whose power did not change.

======  ==============  =======  ==============  ============================
Rail    Drop            Limit    Worst at (um)   Pin
======  ==============  =======  ==============  ============================
VDD     8.8 mV, 1.39%   3.0%     (10.5, 44.1)    VDD of SRAM copy 0, bank 0
VSS     9.6 mV, 1.53%   3.0%     (10.5, 203.5)   VSS of SRAM copy 1, bank 0
======  ==============  =======  ==============  ============================

Release 1.2 drew 292.6 mW on the same grid, with every SRAM clocked in every
cycle (3.94 mW of own power each), and gave 2.23% and 2.46% at 1.25 times
that power (run R12). That is the drop to expect if every bank were
accessed in every cycle, since the SRAMs' own power is then that of
release 1.2. The grid, the bumps and the SRAMs' places are unchanged.

The sign-off command's IR check judges the workload power itself against
2.4%, which is 3% at 1.25 times that power. Both analyses before the fill
(run R11a, the same layout and power as R09) and after it (R11b) are listed
below, each as the share of the supply at the analysed power.

===========================  ======  =====================  =====================
Analysis                     Load    VDD                    VSS
===========================  ======  =====================  =====================
Own, R11a (34 pads)          1.25    2.76%, SRAM A7         2.48%, SRAM B0
Own, R11b (35 pads)          1.25    2.23%, SRAM A0         2.46%, SRAM B0
Sign-off command, R11a       1.00    1.44%, SRAM A7         0.79%, clock buffer
Sign-off command, R11b       1.00    0.68%, clock buffer    0.79%, clock buffer
Own, R12                     1.25    2.23%, SRAM A0         2.46%, SRAM B0
Sign-off command, R12        1.00    0.73%, clock buffer    0.83%, clock buffer
Own, R20 (release 2.0)       1.25    1.39%, SRAM A0         1.53%, SRAM B0
Sign-off command, R20        1.00    0.68%, clock buffer    0.80%, buffer
Own, R27 (release 3.0)       1.25    1.39%, SRAM A0         1.53%, SRAM B0
Sign-off command, R27        1.00    0.86%, clock buffer    0.86%, clock buffer
Own, R30 (release 3.1)       1.25    1.39%, SRAM A0         1.53%, SRAM B0
Sign-off command, R30        1.00    0.71%, clock buffer    0.81%, clock buffer
===========================  ======  =====================  =====================

The two analyses see the same grid. The router's database and the one that
the sign-off command reads from the DEF hold the same supply shapes and vias.
Both take the same layer and via resistances (0.400 ohm a square on M8 and
M9 in the own analysis, 0.401 in the sign-off command's), feed each rail at
the same points under the pads and load each instance with the same power.
They agree at the cells: the worst VSS cell is the clock buffer
``clkbuf_leaf_61_clk`` at (6.5, 120.4) um in both, at 4.80 mV in the own
analysis and 4.96 mV in the sign-off command's.

They part at the SRAMs. Before the fill, each SRAM takes its 15.8 mA through
the same 990 vias from its M4 pins to M5 in both, but the own solver's node
for an SRAM supply pin reads 1.8 to 10.6 mV (5.0 mV on average) above the
worst cell within 10 um of the SRAM on VSS, and 1.6 to 9.0 mV on VDD. The
sign-off command's solver, which divides the grid into twice the resistors
(1.70 million against 0.78 million a rail), puts no SRAM pin more than 1.6
mV above those cells. On VSS the own figure is mostly that step, at the
SRAMs on the west edge where the grid itself is low, so the figures differ
2.5 times. On VDD the worst place of both lay at SRAM A7 beside the empty
site, where the grid itself was worst, so they differed 1.5 times. After the
fill the sign-off command's worst VDD place is a clock buffer in the band,
and the two VDD figures at the workload power (1.79% and 0.68%) differ 2.6
times as well. With the SRAMs drawing no current the own analysis reads
0.71% and 0.75% at the workload power. Run R11 (runs/r11_ir_margin.rst)
gives each factor.

Neither figure at the SRAM pins can be checked against the SRAM, whose kit
views have no layout and no supply network. The hand-off figure is
therefore the own analysis's, the higher of the two. The drop maps of run
R20 are ``runs/r20_ir_vdd.png`` and ``runs/r20_ir_vss.png``, those of R12
``runs/r12_ir_vdd.png`` and ``runs/r12_ir_vss.png``, and those of R11b
``runs/r11_ir_vdd.png`` and ``runs/r11_ir_vss.png``.
``make ir-handoff-bad`` runs the same analysis without the two VDD bumps at
the southwest corner, on half of the power table and without a power
table, and each run fails as intended (run R11).

9 Spare cells
=============

The base layers hold 1,496 spare cells in 88 groups, for a logic change
made in metal alone after the base layers are made (Pademelon-SCCA
specification, Section 9.8). Every point of the band and the east strip lies
within 30 um (Manhattan) of a spare of each kind. The hand-off file
``scca_spares.txt`` lists each spare and each group's tie cell with its cell,
origin and orientation, as the flow reads them from the final database.
``runs/r12_spares.png`` shows the groups over the rows and SRAMs. Run R12
measured the farthest point of the standard-cell area from a spare of each
kind at 21.9 to 26.0 um.

A group holds two each of INVx2, NAND2x1, NOR2x1 and SDFHx1, and one each of
AOI21x1, OAI21x1, AOI22x1, OAI22x1, XOR2x1, XNOR2x1, BUFx8, TIEHIx1 and
TIELOx1, all LVT. Every input of a group's spares is on the net
``spare_gNN_tie_lo`` of its tie cell ``spare_gNN_tie``, and every output is
open. The spares are fixed and dont_touch in the final database.

9.1 Releases 1.2 and 2.0
------------------------

Release 1.2 changed the color class of release 1.1 in metal alone, with
seven spares of group 81 and new wire on M1 to M3 (commit d91d29e, run R16).
Release 2.0 is a new base layout in which every layer changes. Its RTL
holds the color class of release 1.2, so no spare is used: all 1,496 are
tied, open, fixed and dont_touch, and the hand-off spare table marks each
as free. They stand on the same lattice, and the spare check of run R20
found every kind within 25.95 um of every point of the standard-cell area.

9.2 Procedure
-------------

A change in metal on the 2.0 base is made as the change stage of release
1.2 made its change (``flow/change.tcl`` and ``make change`` at commit
d91d29e, described in this section of that commit). That stage holds the
gate table of the 1.2 change, so it is not part of release 2.0, and a new
change brings a stage of its own built on it, with the steps below.

#. Synthesize the new RTL and find the registers whose next state it
   changes, by comparing both netlists on the same register states.
#. Write the change as a table of spare gates, each with its kind and the
   base pins or earlier gates that feed its inputs, and the base pins that
   take a gate's output. Each gate takes the nearest free spare of its kind.
   Inputs left unused stay on the tie net.
#. For a spare flip-flop, connect CLK to the nearest leaf net of the clock
   tree and D to its data. SE and SI stay tied, which leaves it off the scan
   chains. The flip-flops have no reset pin, so a reset is built with a
   spare gate at D. A used flip-flop adds one load to a leaf buffer, so the
   insertion delay and skew of that leaf change by a few ps.
#. Clear dont_touch on the used spares and keep them fixed. Take off the
   wire that led to pins a net lost, and keep the rest.
#. Route the changed nets with every other net held as special wiring, so
   the router cannot move it. The router lays anew a net with wire above its
   top layer, so a changed net with wire above M3 is held too, and its new
   pins are joined to one of its M2 or M3 segments through a temporary block
   pin. Every layer above the change's stays unchanged.
#. Run the sign-off command with ``[frozen]`` against the final DEF of the
   release, ``keep`` at least ``base_layers``, ``ports``, ``pins``,
   ``pin_order``, ``outline`` and ``clock_tree``, and ``layers`` naming the
   held layers, then the whole sign-off and the project's own checks.

10 Open items
=============

The open items are listed below.

* The SRAM has typical-only timing and power views, with a 10% timing
  derate, so every figure that rests on it is an estimate: the SRAM read
  and write paths, the SRAM part of the power and the IR drop. The kit has
  no SRAM layout, so LVS takes the SRAM as a black box, and no LVS deck, so
  LVS traces the metal and vias to the cells' pins and extracts no device.
* Both SPEF files carry the same wires, because the extraction rules hold
  one model, and the sign-off command times the fast corner on them too.
* The LEF abstract blocks every used layer over the die, so the chip can
  route over the block only on M8 and M9 between the pads.
* Shift power is an estimate without a simulated shift workload.
* The hand-off views were checked against the block's own flat timing. They
  have not been read into a chip top.
* The insertion delay of ``clk`` at SS (361.1 ps) is over its target of
  340 ps, within its limit (Section 4). The tree reaches the middle of the
  band through a trunk of about 95 ps, with two repeaters that keep its
  slew near 60 ps, and five balanced levels follow.
* The skew of ``clk`` at SS (55.8 ps) is over its target of 45 ps, within
  its limit. The SRAM clock pins lead the register mean by 20 ps on
  purpose, and the registers behind the branches that the SRAM gates make
  late stay up to 31 ps after it (runs R27 and R29).
* The clock-path slew target of 60 ps is missed at 59 pins of ``clk`` at SS
  (up to 70.6 ps, at SRAM gates, the trunk's first buffer and leaf
  buffers) and at none at FF (specification, Section 11.4; run R30).
* The two IR analyses differ at the SRAM supply pins, and neither can be
  checked inside the SRAM (Section 8.4). The higher own figure is kept.
* The twelve runs of the bench took 49 s together in sign-off's simulator
  (run R32; 44 s in R30), over the 40 s that the design description and sign-off ask
  for, which sign-off reports as a note. The eleven runs of release 3.0
  took 41 to 43 s (runs R23 and R24), and the run times vary by up to 1 s a
  run between runs of the same bench on this machine.
* Only the port tests run at ``LANES = 9``. Of the eleven other tests, run
  there once, the workload run failed on its watchdog, which is sized for
  18 lanes. The gate-level runs have the netlist's 18 lanes.
* ``disable_hold`` clears the enable 300 cycles after window C's last
  beat, which puts C's closes in the store's wait on this RTL, and checks
  the window that starts after the enable is set again on radio 1 alone,
  since a detector job of radio 0 would add about 5,600 cycles to the run.
* Window records of both radios wait together only in the windows run's
  closing phase, so a decision unit that loads radio 1 first passes the
  backpressure and core reset runs and fails only the windows run (R23).
* The bench's check of the order of reports across radios has been seen to
  fail only on a damaged bench, since no RTL change was found that breaks
  that order without failing another check first.

11 What was run
===============

Run R31 rewrote the timing models of release 3.1 on the build of R30 with
each gate input timed alone, and ran the hand-off checks and ``make
handoff-model-bad`` there. The release run R32 ran ``make signoff`` in an
empty clone of release 3.1.1, which gave R30's netlist and final DEF and
R31's models byte for byte, SIGNOFF PASS with the release bars, and every
own and hand-off check; ``make handoff-model-bad`` and ``make
handoff-sdc-bad`` failed on each damage on its build.

The closure run R29 laid out the mended RTL of release 3.1 at eight
threads in ten trials and ran the whole sign-off command with its bench
and the further benches on the ninth, which failed on three slew pins
alone; the final stage of the tenth mends them. The release run R30 ran
``make signoff`` in an empty clone of release 3.1: the seed sweep (812
runs), the layout, the hand-off views, the sign-off command with the
release bars, the own checks and the hand-off checks, of which ``make
handoff-model`` failed at SS (Section 10); ``make ir-handoff``, ``make
frozen-views`` and ``make power-report`` ran on its build after it. The
tests of the two port faults ran at 18 and 9 lanes (``make port-cases``),
and failed on the RTL with each fault put back (``make port-cases-bad``),
in CI. CI passed from an empty clone of the release's code. The closure run R27 built the layout of release 3.0 at eight threads, ran
the whole sign-off command and a second run of its recorded checks, then
``make own-checks``, ``make handoff``, ``make handoff-sdc``, ``make
handoff-model``, ``make ir-handoff``, ``make frozen-views``, ``make
worst-endpoints``, ``make power-report`` and ``make picture`` on the same
build. ``make frozen-views-bad`` and ``make clock-line-bad`` failed on each
damage as intended. Run R25 timed the layout of release 2.1 at the new
periods, and run R26 read the worst path of each class at placement. The
release run R28 ran ``make signoff`` in an empty clone of release 3.0:
the seed sweep at the new clocks, the layout, the hand-off views, the
sign-off command with the release bars, the own checks and the hand-off
checks with ``make frozen-views``. The closure run R20 built the layout of
release 2.0 from an empty folder,
then ran the whole sign-off command with its bench and the further benches,
mutants, coverage, gate-level simulation, equivalence, DRC, LVS, power, IR
drop and timing of both modes at SS, TT and FF, and the power goal, then
``make own-checks``, ``make own-checks-bad``, ``make handoff``, ``make
handoff-sdc``, ``make handoff-model``, ``make ir-handoff``, ``make
worst-endpoints`` and ``make power-report``. The release run R21 ran ``make
signoff`` in an empty clone: the layout, the hand-off views, the sign-off
command with the release bars, the own checks and ``make handoff-sdc``,
``make handoff-model`` and ``make ir-handoff``. Run R17 measured the SRAM
access duty on the RTL. Release 2.1 (runs R22 to R24) changed the testbench
alone: R22 and R23 ran the seed sweeps of the old and new bench on the RTL,
and the release run R24 ran ``make signoff`` in an empty clone, which now
runs the whole seed sweep before the sign-off command and the clock gate
watchers on both netlists among the own checks. The views are built by
``make handoff`` and are not committed, so none is named for the sign-off
command's comparison of committed views. The damaged twins of the hand-off
checks (``make handoff-sdc-bad``, ``make handoff-model-bad``) and of ``make
ir-handoff`` (``make ir-handoff-bad``) ran on the build of R09 (run R11),
and again on the build of R20 during the work on release 2.1, and failed on
each damage as intended. Neither runs in CI. No view was read into a chip
top, no SRAM layout or corner views exist, and no shift workload was
simulated for power.
