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
