.. ============================================================================
.. interface.rst         Port and register behaviour of Pademelon-SCCA
.. ============================================================================

=============================
Pademelon-SCCA interface
=============================

1 Overview
==========

This document states what is seen at the ports and registers of
``scca_top``, cycle by cycle, so that the block can be verified from it. The
function behind the ports (group matrices, detector, decision rules, record
fields and register map) is in the Pademelon-SCCA specification, Sections 3
to 7, and is not repeated here.

2 Streams
=========

2.1 Common rules
----------------

Every stream is valid/ready. A transfer happens at a rising edge of ``clk``
at which valid and ready are both high. The source may raise valid at any
time and must hold its payload until the transfer. The block's ready outputs
come from registers and do not depend on the valid input of the same cycle.
The block's ``flag_valid`` and ``flag_data`` do not change while a record
waits.

2.2 Tone stream
---------------

The interface behaviour is listed below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Condition
     - ``tone_ready``
   * - Core in reset
     - 0
   * - Core out of reset, no configuration applied yet
     - 0
   * - Within ``C - 1`` cycles after a transfer
     - 0 (one beat every ``C`` cycles; ``C = 2``)
   * - Within ``C + 1`` cycles, or up to ``2C - 1`` while the previous
       beat's slot runs, after the transfer of a beat that is not dropped
       and opens a group while another is open
     - 0 (the open group is first closed in a slot of its own, of ``C``
       cycles, which starts when the previous beat's slot ends)
   * - A close, or the discard of an open group, waits for an earlier
       close (specification, Section 4.3)
     - 0 until the earlier close is stored
   * - A close waits for the detector (specification, Section 4.4)
     - 0 from when the close reaches the bank controller, at most
       ``C + 8`` cycles after the beat that closed its group, until the
       detector has read the copy that the close writes
   * - Otherwise
     - 1

A beat of a disabled radio is transferred and dropped. It neither closes nor
changes the open group of the other radio, which closes on its own last beat
(``tone_index[4:0] = 31`` or ``tone_last``) or ahead of the next beat of
another group that is not dropped. An open group is discarded when its own
radio is disabled (specification, Section 4.5), in a close-only slot of its
own that holds ``tone_ready`` as a close does. A sustained stream of 32-tone
groups with one-symbol windows is accepted at one beat every two cycles,
750.8 M tones/s at 1.50 GHz (705 M tones/s at the 1.41 GHz of release 2.x).

2.3 U-SIG stream
----------------

``usig_ready`` is 1 whenever the core is out of reset and configured, so a
U-SIG can be transferred in every cycle. A U-SIG transferred at edge ``n``
shows in ``flag_obss`` and ``flag_reuse`` from edge ``n+4`` (sampled at
``n+5``). Two U-SIGs transferred at consecutive edges show at consecutive
edges.

A U-SIG whose ``usig_bss_color`` is 0 clears ``flag_obss`` and
``flag_reuse`` on the subchannels that it covers after edge ``n+4``, as an own
U-SIG does, until a later U-SIG of class SRG or foreign covers them
(specification, Section 6.5, from release 1.2). Its timing is that of any
U-SIG.

2.4 Flag stream
---------------

The flag port register loads a new record only when it is empty or its
record is transferred at the same edge; otherwise ``flag_valid`` and
``flag_data`` hold. The sequence field increases by one (modulo 256) from
each loaded record to the next, so a lost or repeated record shows as a gap
or a repeat. A U-SIG record is loaded ahead of a waiting window record. One
U-SIG record can stand for several U-SIGs; it carries the state after all of
them. With ``flag_ready`` held high a U-SIG transferred at edge ``n`` gives a
U-SIG record that is transferred at edge ``n+5``.

2.5 AXI4-Lite
-------------

The slave takes a write at the edge of the later of its address and data
transfers, or of both when they come together, and raises ``s_axi_bvalid``
in the next cycle. An address or data transfer that comes alone is held
until its partner arrives. While it is held, its own ready
(``s_axi_awready`` or ``s_axi_wready``) is low and the other is high. Both
are low while ``s_axi_bvalid`` is high. The slave takes a read when
``s_axi_arvalid`` is high and no read response is waiting, and raises
``s_axi_rvalid`` in the next cycle. Responses are OKAY (0) or SLVERR (2) as
the specification's register map states.

3 Requests that meet
====================

Where two requests meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A read of one register accepted at the edge that takes a write of it
     - The read returns the value from before the write.
   * - Two writes of one register
     - They are taken one at a time in the order accepted.
   * - A COMMIT while a transfer is pending or the core is in reset
     - STATUS[4] is set; the staged set at the end of the pending transfer
       (or at the end of the core reset) is sent. No set is ever applied in
       part.
   * - A SNAPSHOT while one is pending
     - Ignored.
   * - A store of one radio and a detector read of the other radio on one
       SRAM copy in the same cycle
     - The store goes first and the read one cycle later. They touch
       different words, so the results do not depend on the order.
   * - Two closes to one word in one window
     - Stored in the order of closing; the second adds to the first's sum.
       Never read stale.
   * - A U-SIG record against a waiting window record
     - The waiting record is transferred unchanged; the U-SIG record is
       loaded next, ahead of any other waiting window record.
   * - A window report and a U-SIG decided in the same cycle
     - The report is applied first and the U-SIG second, so the U-SIG wins
       on the subchannels that it covers in ``flag_obss``, ``flag_reuse`` and
       the U-SIG record. The window record shows the state before the U-SIG.
   * - A configuration transfer and a radio's window start in the same cycle
     - The window takes the newly applied values.
   * - The ends of both radios' windows while the detector is busy
     - Jobs run in the order that the windows ended.

4 Resets at the ports
=====================

The port behaviour during and after each reset is listed below; the minimum
lengths are in the specification, Section 8.2. An output that the table
gives as 0 in a reset falls at the fourth rising edge of its clock after the
reset pin falls at the latest, and a transfer in the edges before is taken
and then cleared with the reset (specification, Section 8.3).

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port group
     - ``rst_n`` low (core reset)
     - ``axi_aresetn`` low (AXI reset)
   * - ``tone_ready``, ``usig_ready``
     - 0, and 0 after the reset until a configuration is applied
     - unchanged
   * - ``flag_valid``, ``flag_obss``, ``flag_reuse``
     - 0
     - unchanged
   * - AXI ready and valid outputs
     - unchanged; STATUS[2] reads 1 and STATUS[3] 0
     - 0
   * - Applied configuration
     - cleared; the held set is sent again after the reset
     - kept by the core

Both resets may be asserted at any time. Two resets that overlap act as one
reset of both domains: the core takes the reset values of the register file
after both have ended.
