.. ============================================================================
.. design_review.rst     Faults found in the plan and their fixes
.. ============================================================================

==========================
Pademelon-SCCA plan review
==========================

1 Findings
==========

The architecture plan was worked through with concrete cases for ordinary
operation, limits and mode changes, and budgets. Each fault below is shown by
its failing case, and the specification (Pademelon-SCCA specification) carries
the fix. The last column names the testbench run (``+test=NAME``) or the flow
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - W = 1. Radio 0's last tone is accepted while radio 1 has sent 40 of
       its 64 groups. A shared swap waits for radio 1, whose groups wait
       behind radio 0's next beat, so the stream never moves again.
     - high
     - Per-radio window counter and copy select (Section 4.1). A disabled
       radio's beats are dropped; a cleared enable acts at once (4.5).
     - ``windows``
   * - R2
     - Two foreign 80 MHz PPDUs on subchannels 0-3 and 12-15 have the same
       bandwidth, puncturing and color, so one mask is wrong in 8 bits.
     - high
     - Port ``usig_chan``; the mask table shifts by it (6.4).
     - ``directed``
   * - R3
     - A window record is in the flag register with ``flag_ready`` low; a
       U-SIG accepted at edge n reaches the MAC only at edge n+6.
     - high
     - U-SIG records have priority and carry the whole state;
       ``flag_obss``/``flag_reuse`` give the state at edge n+5 whatever
       ``flag_ready`` does (6.3).
     - ``backpressure``, ``workload``
   * - R4
     - Own color 0x2A is set and ``rst_n`` pulses. A U-SIG of color 0x2A in
       the first cycle after reset is flagged OBSS.
     - high
     - ``tone_ready`` and ``usig_ready`` stay low until the held set is sent
       again and applied (8.3, 7.3).
     - ``core_reset``
   * - R5
     - 144 mW of SRAM over 43,790 um2 is 3.3 W/mm2; scaled from 1.3 % at
       1.6 W/mm2 the drop is 2.7 % against the 2.4 % limit.
     - high
     - Grid sized by static IR analysis of the first floorplan with each
       SRAM at 6 mW; not thinned later.
     - ``make ir`` on the placed design, run record R03
       (Pademelon-SCCA specification, Section 10.3)
   * - R6
     - 709 ps less 21 ps uncertainty, 92 ps clock to output, 24 ps setup
       and 12 ps derate leave about 530 ps, not 600.
     - high
     - Every stage is sized to about 530 ps.
     - placed timing, run record R02
   * - R7
     - Operand select, four 8x8 products and a 17-bit add in one cycle need
       36 % SLVT and 57 % more area.
     - high
     - Operands, products and the complex sum are registered ahead of the
       accumulate loop.
     - placed timing and SLVT share, run records R01 and R02
   * - R8
     - R = 0 gives 0 >= tau * 0 * 0, so an idle subchannel beside a strong
       one is busy.
     - medium
     - Dominance also needs T >= TR_MIN and x^H x > 0 (5.5).
     - ``directed``
   * - R9
     - An OBSS PPDU on subchannels 0-3, then an own PPDU on 8-15: records
       drop OBSS on 0-3 while the OBSS PPDU is still on air.
     - medium
     - Per-subchannel state, updated only where a U-SIG covers and cleared
       by low window energy (6.2).
     - ``obss``
   * - R10
     - The 64-bit color bitmap is written as two registers; a window start
       between them applies half of it.
     - medium
     - Staged set sent on COMMIT with its status (7.3).
     - ``regs``
   * - R11
     - After an odd number of transfers ``axi_aresetn`` clears the request
       toggle, which the core can read as a transfer of defaults.
     - medium
     - The core copies the toggle while the AXI side is in reset (8.3).
     - ``axi_reset``
   * - R12
     - Bank slices need about 17,000 cells and 3,312 SRAM inputs with 50 ps
       hold need about 16,500 buffers.
     - medium
     - Estimates corrected, about 8,000 buffers budgeted, SRAM clock pins
       scheduled about 20 ps early.
     - first synthesis, run record R01; hold at FF after routing, run
       records R04 and R05
   * - R13
     - Holding new-window beats until the last write lands costs about 8
       cycles a window: 704.5 M tones/s.
     - medium
     - Every store carries its own copy, so a radio swaps at once (4.1).
     - ``workload`` (FIGURE mtones_per_s)

2 Second set of cases
=====================

A second reading of the plan gave the cases below. Each held for the plan,
and the specification now carries the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - W = 4. An OBSS PPDU at 1.2 times the energy threshold starts after
       the window's first symbol and its U-SIG arrives in the fourth. The
       window sums to 0.9 of the threshold and its report clears OBSS for
       the rest of the PPDU; the U-SIG record permits reuse from an idle
       window's energy.
     - high
     - A U-SIG marks its subchannels old until a window that started after
       it reports; old reports neither clear OBSS nor permit reuse. An
       abandoned window counts down only if it was open at the U-SIG, and
       the count holds the six windows that a radio can have open (6.1,
       6.2).
     - ``obss``, ``windows``, ``groups``; ``directed`` case 0x0001
   * - S2
     - Two offset 50 um lattices put a bump every 35.4 um, twice the bumps
       that a 50 um pitch allows, so each bump carries about 22 mA, not 11.
     - high
     - One 50 um lattice, VDD and VSS alternating; the grid is sized on
       that map.
     - ``make ir`` on the placed design, run record R03
       (Pademelon-SCCA specification, Sections 10.1 and 10.3)
   * - S3
     - A window record waits with ``flag_ready`` low; the MAC copies it and
       raises ``flag_ready`` a cycle later, after a U-SIG record replaced
       it. The OBSS record is lost and the window record arrives twice.
     - high
     - A waiting record never changes; U-SIG records go next and carry the
       whole state; ``flag_obss`` and ``flag_reuse`` keep the five-cycle
       bound (6.3).
     - ``backpressure``
   * - S4
     - Chain 0 holds a spur (I = 100 on tone 0), chains 1 to 7 one common
       signal (I = 17 on tones 1 to 31). The start column 0 is orthogonal
       to the dominant eigenvector, and the estimate is 0.14 of the trace
       instead of 0.86.
     - high
     - Start vector of signs chosen so that x0^H R x0 >= tr(R) (5.3).
     - ``directed``; reference model checks against exact eigenvalues
   * - S5
     - A commit flips the request toggle on the AXI edge at which the
       synchronized AXI reset rises; the toggle crosses before the reset
       status and the core captures the held set as it clears.
     - medium
     - The AXI side raises its status first and clears the toggle and the
       held set eight cycles later; the minimum reset length covers it
       (8.2, 8.3).
     - ``axi_reset``, with the reset order checker beside it
       (``make reset-order``), which fails on the old clear timing

3 Release 1.2 cases
===================

Release 1.2 makes a U-SIG of BSS color 0 of class own (specification,
Section 6.5). Before the RTL was changed, the new text was read against the
rest of the specification with the cases below, the commonest first: color 0
with ``OWN_COLOR`` at 0 and not 0, with bit 0 of the SRG bitmap set, in the
cycle that a configuration is applied, after a core reset and at a window
report in the same cycle. The first three cases showed faults in the wording,
which the specification now carries fixed. The behaviour of the RTL was not
changed by them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - W = 1. A foreign U-SIG sets OBSS and SR on subchannel 3, and a later
       report sets ``low_3``. A color-0 U-SIG is decided in the cycle of the
       next report. The report goes first, so its window record shows OBSS
       and reuse at 1, and it is loaded after the U-SIG record with a higher
       sequence number. Read by sequence, the records grant reuse during the
       color-0 PPDU, against "neither sets OBSS nor grants reuse".
     - medium
     - The window record's bits are the state after its report and before a
       U-SIG decided in the same cycle, and can be older than a U-SIG record
       of lower sequence number. The current state is that of
       ``flag_obss``/``flag_reuse`` or of the latest U-SIG record (6.1,
       interface Section 3).
     - ``obss``: a color-0 U-SIG at nine offsets around a report, exactly
       one of which is decided with it
   * - T2
     - ``SRG_BITMAP_LO`` is written with all ones. The register table called
       bit 0 "unused", which reads as reserved, while Section 7.2 says reads
       return the staged value.
     - medium
     - Bit 0 is stored and reads back as written, and has no effect (7.2,
       6.5).
     - ``regs`` (byte strobes on every read-write register), ``obss``
       (read of ``SRG_BITMAP_LO``)
   * - T3
     - The flag port holds a record with ``flag_ready`` low. A color-0 U-SIG
       and then a foreign U-SIG are accepted. The one U-SIG record that
       carries both reads class 2, against "its record's class field reads
       0".
     - medium
     - A U-SIG record whose last U-SIG had color 0 reads class 0 (6.5,
       6.6).
     - ``directed`` case 5 of the scenario file, both orders
   * - T4
     - The reason given for the rule read as if color 0 changed nothing,
       while it clears OBSS, SR, the old count and ``low_s``.
     - low
     - Color 0 is treated as an own PPDU, which clears OBSS and reuse on the
       subchannels that it covers (6.5).
     - ``directed`` case 5
   * - T5
     - The interface description said the flags read 0 from edge ``n+4``,
       with no end.
     - low
     - Until a later SRG or foreign U-SIG covers the subchannels
       (interface 2.3).
     - ``directed`` cases 0x0092 to 0x0099 of the U-SIG mask file, which
       alternate foreign and SRG colors with color 0
   * - T6
     - ``ID`` stays 0x5CCA0001, so software cannot tell release 1.2 from
       1.1, and what ``OWN_COLOR`` = 0 now means was not stated.
     - low
     - Stated in 6.5: the ``ID`` is unchanged, and with ``OWN_COLOR`` at 0
       color 0 is the only own color. No new ``ID`` is taken, since that
       would change more than the color class.
     - ``directed`` case 5 (``OWN_COLOR`` = 0)
   * - T7
     - The stage at which the applied ``OWN_COLOR`` and SRG bitmap are
       sampled was not stated (older than release 1.2).
     - low
     - A U-SIG is classed with the configuration applied when it reaches
       the class stage, edge ``n+2`` (6.5).
     - ``obss``: colors 0 and 0x2A alternating through three commits

Two further points were read and left as they are: ``STAT_USIG`` counts at
acceptance and ``STAT_USIG_OBSS`` at the class stage, so a snapshot can take
one U-SIG into the first counter only (the bench lets the pipeline drain
before it compares them), and class 0 no longer tells the MAC whether a
PPDU is its own or has color 0, which is what the change asks for.

4 Release 2.0 cases
===================

Release 2.0 passes each SRAM's clock through a clock gate of its own, open
only in the SRAM's access cycles (specification, Section 4.6). Before the RTL
was committed, the new text was read against the rest of the specification,
with the RTL of the bank controller, the SRAM wrapper, its gate and the top
level, and the SRAM model, as the reference for present behaviour. The cases
were, the commonest first: a store's read and write, a detector read held
behind a store on the same copy, the first access after a core reset and
after an AXI reset, a swap of copies, ``scan_en`` rising and falling with a
store in flight, a radio disabled mid-window, and the timing of the gate
against the registers and the SRAM inputs. No simulation or layout was run
for this reading.

Most of these cases held. A store's read and its write are issued four cycles
apart, and the gate passes one edge for each. The read word is on ``rd_out``
in the DATA cycle and in the store's read register for the add, as planned,
and ``rd_out`` is unknown after the write. One SRAM is accessed in consecutive
cycles only by a store and a detector read, and the gate passes both edges. A
store never takes its copy's port in two consecutive cycles, so a detector
read held behind a store's read is granted in the store's READ cycle, and its
word reaches the capture one cycle after the store's word reaches the read
register, as in Section 4.4. After a core reset the gate's latch holds 0 and
the first access opens it, so no access is lost. An AXI reset does not reach
the chip enables (Section 8.3). A swap moves the stores to the other copy's
gates, and a detector job's first read still comes at least four cycles after
the write of its window's last close. A radio disabled between a store's read
and its write leaves the read alone, which the gate passes (Section 4.5). The
gate's clock input leads the register mean by about 20 ps plus the gate's
delay, so its clock-gating hold check gains and its setup check loses that
time, as Section 11.2 says. The SRAM inputs face their 50 ps hold against the
same 20 ps lead target as in release 1.x. The clock-gating check at the gate
is new, and the enable net that feeds it also carries the hold padding of the
SRAM chip enable. Sign-off's timing check covers both. The faults that were
found are listed below with the three found earlier for this release (P1 to
P3). The wording faults are fixed in the specification, and the checks
now carry the fixes of G5 and G6.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A register group beyond the SRAMs is gated through the existing
       ICGx2 wrapper. The locked gate watcher of the bench binds to every
       ICGx2 cell and knows only the 25 lane and detector gates, so the
       bench fails.
     - high
     - Release 2.0 gates the SRAMs alone, each through a wrapper of its own
       on a cell other than ICGx2 (4.6, 11.2). Further gating waits for a
       release in which the bench may change.
     - the bench's gate runs on the RTL and both netlists, unchanged
   * - P2
     - The SRAM gates alone do not reach the clock tree targets. The tree of
       release 1.1 also had 67.8 ps on ``axi_aclk`` at SS and 79.2 ps at FF
       at a buffer input below the ``clk`` trunk, and insertion delay and
       skew rose with the slew limit.
     - high
     - The worst clock-path pins off the SRAMs are listed per clock at SS on
       the first tree, and each is fixed at its cause in the tree stage.
       Insertion delay and skew get a step of their own (11.4).
     - the own clock check's slew, insertion and skew figures against the
       targets of Section 11.4. Run R20 gives the pins and causes and the
       tree attempts: skew met (43.5 ps), slew (63.3 ps on ``clk``, 67.4 ps
       on ``axi_aclk``) and insertion (351.3 ps) still over their targets
   * - P3
     - A gated SRAM holds its last read instead of going unknown, so a slice
       or the detector that takes the word a cycle late passes the bench and
       the four-state run.
     - high
     - Assertions at the use. A store adds only in its planned cycle after
       the read, and the detector's hold register loads only in the cycle
       after a granted read (4.6).
     - the SRAM use assertions (``tb/scca_sram_use.sv``, ``make
       sram-use``), each seen failing on a capture one cycle late
       (``make sram-use-bad``)
   * - G1
     - The text said the gate is open in the cycles in which the chip
       enable is high, without naming the edge. Read as the edge that starts
       such a cycle, a check of the SRAM clock pins expects every pulse one
       cycle early.
     - low
     - The gate latches its enable while ``clk`` is low and passes the
       rising edge that ends each cycle in which the enable is high, and no
       other (4.6).
     - ``make sram-clocks``, which takes the enable at the edge and counts
       the pulse that follows it
   * - G2
     - A store's write is in its port cycle as the core reset reaches the
       slices. The chip enable clears as late as the third rising edge after
       ``rst_n`` falls, and the gate passes that edge, against "the gate
       stays closed through a core reset". A check built on that sentence,
       such as the access-duty counter's rule of no access while the core
       reset is asserted, fails on a ``core_reset`` run whenever an access is
       in flight. At power-up the gates were not said to be unknown.
     - low
     - No SRAM is clocked from the fourth rising edge after ``rst_n`` falls
       until its first access after the reset. An access issued before
       still takes place, and the gates and arrays are unknown at power-up
       until then (4.6).
     - ``core_reset`` with the SRAM clock watch of ``make sram-clocks``
       (G5)
   * - G3
     - ``scan_en`` rises with a store in flight and falls again. The text
       said the store loses its remaining accesses and that the enable
       returns where the chip enable register is high, as if the store went
       on. In the netlist, shift replaces every flip-flop, so the store is
       gone, and the capture edge reads or writes an array wherever the
       shifted-in chip enable is 1. The RTL has no scan flip-flops and would
       run the store on, adding the held word of an earlier access. Nothing
       said that a core reset must follow test mode.
     - low
     - Shift loses every access in progress, a capture edge can read or
       write the arrays as in release 1.x, and a core reset must follow test
       mode before the tone stream is used (12.3).
     - no run, since the functional mode holds ``scan_en`` at 0. Sign-off's
       timing check in the shift mode times ``scan_en`` to every SRAM gate
       enable
   * - G4
     - The text said the read registers of the bank slices load the read
       data in every cycle. The detector's hold register loads it only at a
       capture.
     - low
     - The store's read register loads in every cycle and the hold register
       only at a capture (4.6).
     - the SRAM use assertions of P3
   * - G5
     - ``make sram-clocks`` runs the workload alone, in which every close is
       the first store of its word (run record R17). No store read, no
       read-modify-write, no detector read held behind a store and no core
       reset in traffic reaches a gated SRAM at gate level, so the first
       three cases above are seen on the RTL only.
     - low
     - The SRAM clock watch also runs the ``windows`` and ``core_reset``
       runs on the final netlist.
     - ``make sram-clocks`` on those runs
   * - G6
     - Section 11.2 says that the SRAM lead is measured in the closure run,
       against the 20 ps target of Section 11.4. The own clock check reports
       insertion delay, skew and slew but no lead, and the tree stage prints
       the lead on estimated parasitics alone, so the lead with the gate's
       delay in it is reported by no check on extracted parasitics.
     - low
     - The own clock check reports the SRAM clock pins' lead from the
       register mean at SS and FF on the routed design.
     - the own clock check (R20: 2.5 ps late to 21.9 ps early at SS)

5 Release 2.1 cases
===================

Release 2.1 keeps the RTL and the layout of release 2.0 and changes the
testbench: its scoreboard resolves the order of window reports from what the
flag port shows, a seed sweep runs every run kind at many seeds, and the
clock gate watchers follow the gates into both netlists. The plan was read
before the work began, with the cases listed in the findings V1 to V5 below.
After the scoreboard change, Section 6.7 of the specification, which states
the orders that the ports fix, was read against the interface document and
Sections 2 to 7 of the specification alone, without the RTL or the bench.
That reading worked through long ``flag_ready`` stalls with U-SIGs and window
records of both radios, window ends of both radios close together, a report
and a U-SIG at the same edge, an abandonment with a report pending and a
core reset with records waiting. Its findings are F1 to F10, and the text of
Sections 6.7 and of the interface carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The gate watcher in the design description's bench, so that the
       release bars catch control mutant 108, fails sign-off's design check,
       because that bench may reach nothing inside the design. Mutant 108
       keeps lane 10's operand stage running while idle and adds zero, so
       no port shows it.
     - high
     - The watchers stay further benches and own checks. The release figure
       stays 19 of 20 control mutants, 20 of 20 with the further benches.
     - the mutant check with and without the further benches
   * - V2
     - Four seeds of eleven run kinds in the design description make 44
       runs, over sign-off's twelve runs in 40 seconds, and the mutant and
       gate checks repeat them.
     - high
     - The design description keeps one run of each run kind. ``make
       seeds`` runs the sweep in the simulator, ``make seeds-ci`` four seeds
       a run kind in CI, and ``make signoff`` the whole sweep before the
       sign-off command.
     - CI's wall time and the sweep's counts (runs R22 and R23)
   * - V3
     - Holding U-SIGs back near window reports or shortening the output
       stalls bounds the scoreboard while every check stays, yet a U-SIG
       record ahead of a waiting window record is no longer exercised.
       Writing the design's report timing into the specification would make
       the bench a copy of the design.
     - high
     - The interleavings are counted on the 2.0 bench first, by a counter in
       the decision unit that does not depend on the bench, and the new
       bench reaches at least those counts at the same seeds with the same
       stimulus. Section 6.7 states only orders that the ports fix.
     - the counts of R22 against R23
   * - V4
     - The new bench on the whole RTL of release 1.1 fails every run at
       compile time, because that commit lacks the SRAM clock gate, which
       looks like eleven caught runs.
     - medium
     - ``make old-color`` takes only the color unit from release 1.1 and
       requires the eleven runs that send U-SIGs to fail first on the
       five-cycle check while the detector run passes.
     - ``make old-color`` and ``make old-color-bad`` in CI
   * - V5
     - The 24 SRAM gates are ICG cells too, so a bind to every ICG type
       finds 24 strays. Dropping the stray check lets a count of 25 pass
       with one gate missed and another counted twice, and a twin on the
       synthesized netlist, where no gate is resized, repeats the hole.
     - high
     - The watchers bind to every ICG type of the kit, name each gate by its
       RTL path, watch each of the 49 gates exactly once, fail on any other
       ICG cell and print each gate's cell. The twins run on the final
       netlist on lane 10's gate (ICGx8DC in the layout).
     - ``make clock-gates``, ``clock-gates-netlist`` and their twins
   * - F1
     - A core reset with records waiting: the windows ended but give no
       record, against the rule that every ended window gives one.
     - medium
     - Rule 1 says that a core reset discards pending reports and waiting
       records and that the next record has sequence 0.
     - text; the bench's model discards its pending reports at a core
       reset
   * - F2
     - The rules said nothing of the U-SIG record's own order, so a long
       stall with U-SIGs and waiting window records of both radios had no
       rule at the ports.
     - medium
     - Rule 6 gives the U-SIG record's due edge, its priority and that one
       record stands for every U-SIG due at its load.
     - the five-cycle and owed-record checks of every run
   * - F3
     - A window record that shows a U-SIG decided at the report's edge, or
       records out of sequence, broke no stated rule.
     - medium
     - Rule 5 applies a report ahead of a U-SIG of the same edge, and rule 7
       gives load order and sequence numbers.
     - the scoreboard's record and sequence checks
   * - F4
     - The closing text said that only the window record and the flags tell
       a report's order against a U-SIG apart, but a U-SIG record loaded
       between them and the order of records do too.
     - medium
     - The text names every port-visible difference.
     - text only
   * - F5 to F9
     - The text claimed that an abandonment does not commute with a report
       (by Section 6.2 it does), missed ``low_s`` after an own U-SIG, left
       "free edge" and the detector's bound unclear, and worded the radio 0
       overtaking rule loosely.
     - low
     - Reworded in Section 6.7, with the low_s case worked out. The
       bench's comment still says that an abandonment does not commute
       with a report; the bench keeps both orders there, which accepts
       each outcome that Section 6.2 gives.
     - text only
   * - F10
     - The interface said that an open group closes when its radio is
       disabled, and Section 4.5 that it is discarded.
     - low
     - The interface says discarded.
     - text only
   * - B1
     - The backpressure run of the 2.0 bench failed at 42 of 65 seeds on
       its set of possible window records (run R22), a fault of the bench:
       it forked a state for every cycle at which a report could fall.
     - high
     - The scoreboard holds an open report as the state without it and the
       records of its possible cycles, since a report and a U-SIG of the
       same radio commute (Sections 6.1, 6.2 and 6.7), and drops older
       possibilities at each free edge without a load (Section 6.3). It
       fails beyond 64 states or 256 records.
     - ``make seeds`` (R23, 747 of 747 runs), the bound seen to fail on a
       lowered copy
   * - B2
     - No run had window records of both radios waiting together (count b
       0 in all of R22's runs), so a decision unit that loads radio 1 first
       passed, and the scoreboard did not check the order of reports
       across radios.
     - medium
     - The scoreboard checks that order (Section 4.4, Section 6.7 rule 3),
       and the windows run ends with a phase in which both radios' records
       wait, in both orders of their windows' ends (Section 6.3, Section
       6.7 rules 3 and 4).
     - the windows run at every seed fails on a radio-1-first copy (R23)

6 Release 3.0 cases
===================

Release 3.0 runs the block at 1.50 GHz in the frame of release 2.1
(specification, Section 14). The plan was read once before the work began,
with its budgets recomputed at the new periods: the slack of each class and
capture clock, the room for area at placement and on the final layout, the
power parts at the faster clock, the simulations at the new period and the
verification bars against the held testbench. Its findings are S1 to S5,
and the specification carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``axi_aclk`` goes from 1418 to 1332 ps while the AXI4-Lite budget
       stays at 710 ps, so the inside share falls from 708 to 622 ps and
       every ``axi_aclk`` path loses 86 ps, not 43. Release 2.1's table of
       worst endpoints sorts by class alone, so an AXI path among the
       control paths at +66.8 ps lands at -19.2 ps, not +23.8 ps.
     - medium
     - The 86 ps loss is stated (8.1, 11.5, 11.6), and the first timing of
       the 2.1 layout at the new periods is read by class and by capture
       clock. A time counted in ``axi_aclk`` cycles keeps the fabric's
       1418 ps (8.1, 8.2).
     - the timing record of the 2.1 layout at the new periods, by class
       and capture clock (run R25)
   * - S2
     - The utilization check judged the placed area with the layout
       allowance alone. Release 2.1 grew 58 um2 past the allowance after
       placement (64.24% to 64.31%), and a faster clock makes the tree
       stage and the ECO repair more, so the final layout can pass 64.5%
       while the check passes.
     - medium
     - The check also fails on the final layout. Section 9.1 gives both
       room figures (215 um2 at placement with the allowance, 157 um2 on the
       final layout), and the repair after placement is set not to spend
       area freely.
     - the changed check, seen failing on a final DEF over the band
       (``make utilization-bad``)
   * - S3
     - Clock, registers and logic draw 53.4 mW at 709 ps, which comes to
       56.9 mW at 666 ps before any repair cell, so the 2.x part target of
       54.1 mW is missed by 2.8 mW before closure starts.
     - medium
     - The part targets scale with the period: 57.6 mW for clock, registers
       and logic, and 5.14 mW for the SRAMs' own power, R17's bound at the
       new clock. With the 144 mW allowance they sum to 206.7 mW, and the
       215 mW limit stays (10.4).
     - the power split of the closure and release runs
   * - S4
     - The held testbench counts cycles, so the seed sweep passes at
       0.709 ns as at 0.666 ns, and its verdict does not show the period.
       The scan shift run uses the 200 MHz shift clock, and forcing the
       design description's core clock on it would shift at 1.5 GHz.
     - medium
     - Every functional simulation passes the design description's core
       period to the testbench, and its script compares the clock line that
       the testbench prints with the design description and fails on a
       difference. The scan shift run keeps 200 MHz (14.3).
     - the clock-line guard, seen failing on a run at another period
       (``make clock-line-bad``)
   * - S5
     - An RTL change in a lane or the detector can remove two covered
       branches (536 of 540 becomes 532 of 536, 99.25%) or add an arm that
       the held testbench never reaches (99.08%), and a change in the lane
       file redraws its mutants, so a new control survivor gives 18 of 20.
       A bar of release 2.1's figures or better then calls for a better
       test that the held testbench cannot get.
     - medium
     - The bars are sign-off's, and against release 2.1 there is no new
       unreached line or branch and no new survivor. A miss that an RTL
       change brings stays listed with its cause, and the README says so
       (14.4).
     - the coverage and mutant checks of the release run, compared with
       R24's
