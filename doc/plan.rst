.. ============================================================================
.. plan.rst              Pademelon-SCCA specification
.. ============================================================================

=================================
Pademelon-SCCA specification
=================================

1 Design
========

Pademelon-SCCA is the spatial clear-channel assessment (CCA) and overlapping-BSS
(OBSS) detector of a Wi-Fi 7 access point. One flat ASAP7 block serves radio 0
(320 MHz at 6 GHz, 16 subchannels of 20 MHz) and radio 1 (160 MHz at 5 GHz,
8 subchannels), with eight receive chains each. Release 3.0 runs it at
1.50 GHz, a faster grade of the 1.41 GHz design of releases 1.0 to 2.1 with
the same outline, pins and bumps (Section 14). It holds about 104,000
synthesized cells and 24 single-port 256x128 SRAMs. The plan's first
estimate was 85,000 cells, and Section 13 gives the corrected size.

For every tone the block forms the 8x8 Hermitian outer product of the
eight-chain vector and sums it over a group of 32 tones. Each group's matrix is
added into SRAM over a window of one to four symbols. At the end of a radio's
window that radio's two SRAM copies swap, and the detector estimates the
largest eigenvalue of every stored matrix by four power iterations and compares
it with the trace. The decision unit turns the results into per-subchannel
busy, OBSS and spatial-reuse flags for the MAC. The color unit classifies the
BSS color of each U-SIG, so the MAC learns of an OBSS PPDU within five cycles.

The sizing parameter is ``LANES`` (9, 12 or 18; planned at 18). A tone takes
``C = 36 / LANES`` cycles, so 18 lanes accept one tone every two cycles.
That is 750.8 M tones/s at 1.50 GHz (705 M tones/s at 1.41 GHz), against the
480 M tones/s that both radios need.

2 Ports
=======

The ports are listed below. All outputs are driven from registers, two of
them (``s_axi_awready`` and ``s_axi_wready``) through an AND gate. Every
stream uses valid/ready: a transfer happens on a rising clock edge at which
valid and ready are both high, and a payload that waits with valid high holds
until it is transferred.

=====================  ===  =====  ==========  =============================================================
Port                   Dir  Width  Clock       Function
=====================  ===  =====  ==========  =============================================================
clk                    in   1                  Core clock, 1.50 GHz (666 ps)
rst_n                  in   1      async       Core reset, active low
axi_aclk               in   1                  Register-file clock, 705 MHz (timed at 751 MHz), asynchronous
axi_aresetn            in   1      async       Register-file reset, active low
tone_valid             in   1      clk         Tone beat valid
tone_ready             out  1      clk         Tone beat accepted when high
tone_data              in   128    clk         Eight chains of 8-bit I/Q
tone_radio             in   1      clk         Radio of the beat
tone_index             in   12     clk         Tone number within the symbol
tone_last              in   1      clk         Last tone of the symbol
usig_valid             in   1      clk         U-SIG valid
usig_ready             out  1      clk         U-SIG accepted when high
usig_radio             in   1      clk         Radio that received the PPDU
usig_chan              in   4      clk         Lowest 20 MHz subchannel of the PPDU
usig_bw                in   3      clk         Bandwidth code
usig_bss_color         in   6      clk         BSS color (0: no BSS, class own, 6.5)
usig_punct             in   5      clk         Puncturing code
usig_sr                in   4      clk         Spatial reuse field
flag_valid             out  1      clk         Record valid
flag_ready             in   1      clk         Record accepted when high
flag_data              out  64     clk         Record (Section 6)
flag_obss              out  24     clk         Current OBSS state per subchannel
flag_reuse             out  24     clk         Current spatial-reuse permission per subchannel
s_axi_aw*              ...         axi_aclk    AXI4-Lite write address (12 bits)
s_axi_w*               ...         axi_aclk    AXI4-Lite write data (32 bits, 4 strobes)
s_axi_b*               ...         axi_aclk    AXI4-Lite write response
s_axi_ar*              ...         axi_aclk    AXI4-Lite read address (12 bits)
s_axi_r*               ...         axi_aclk    AXI4-Lite read data and response
scan_en                in   1                  Scan enable, 0 in functional mode
scan_in                in   16     clk         Scan chain inputs (shift mode)
scan_out               out  16     clk         Scan chain outputs (shift mode)
=====================  ===  =====  ==========  =============================================================

In the 24-bit subchannel vectors (``flag_obss``, ``flag_reuse`` and the U-SIG
record) bits 0 to 15 are radio 0's subchannels 0 to 15 and bits 16 to 23 are
radio 1's subchannels 0 to 7.

3 Tone stream
=============

3.1 Beat format
---------------

Chain ``c`` (0 to 7) of ``tone_data`` holds I in bits ``[16c+7:16c]`` and Q in
bits ``[16c+15:16c+8]``, both two's complement. ``tone_index`` counts tones
within the symbol: 0 to 4095 for radio 0 and 0 to 2047 for radio 1
(bit 11 is ignored for radio 1). ``tone_last`` marks the last tone of a symbol.

3.2 Acceptance
--------------

The block accepts at most one beat every ``C`` cycles (two cycles at 18 lanes).
``tone_ready`` is also low while the core is in reset, until the core has
applied a configuration after its reset (Section 8.4), while a group close
waits for the bank controller (Section 4.3), and while a close waits for the
detector (Section 4.4). A beat is accepted and dropped when its radio is
disabled at its transfer or when it leaves the tone port, which is at most
``2C`` cycles later unless a close ahead of it waits (Sections 4.3 and 4.4).

3.3 Groups
----------

A group is 32 consecutive tones of one radio with equal ``tone_index[11:5]``.
Its matrix word is ``tone_index[11:5]`` (0 to 127) for radio 0 and
``128 + tone_index[10:5]`` (128 to 191) for radio 1. The subchannel of a word is
``tone_index[11:8]`` for radio 0 and ``tone_index[10:8]`` for radio 1.

A group closes after an accepted beat with ``tone_index[4:0] = 31``, after a
beat with ``tone_last`` high, or, when neither happened, ahead of an accepted
beat of another radio or another word, which then opens the next group. A
group that closed early (a short or broken group) is stored like any other,
and a later beat of the same word in the same window adds to the same stored
matrix.

3.4 Group matrix
----------------

For a group the block forms

  ``R[i][j] = sum over the group's tones of x_i * conj(x_j)``

with ``x_c = I_c + j*Q_c``. The stored word holds the 8 real diagonal entries
and the 28 complex entries above the diagonal. Entry ``e`` is numbered as
follows: ``e = 0`` to ``7`` is ``R[e][e]``; ``e = 8`` to ``35`` runs through
``(i, j)`` with ``i < j`` in row order, (0,1), (0,2), ..., (0,7), (1,2), ...,
(6,7). Each component is a 24-bit two's complement number, so four symbols of
full-scale tones cannot overflow (a tone adds at most 2^15 to a component). A word that takes more than
128 full-scale tones in one window (repeated broken groups) can wrap, and its
detector result is then not specified.

The 1536-bit word is laid out as follows: real entry ``e < 8`` in bits
``[24e+23:24e]``; complex entry ``e >= 8`` with ``b = 192 + 48(e-8)``, real
part in ``[b+23:b]`` and imaginary part in ``[b+47:b+24]``. Bank ``k`` (0 to 11)
of a copy stores bits ``[128k+127:128k]`` at the word's address.

4 Windows, copies and the detector
==================================

4.1 Copies and windows
----------------------

The SRAMs form copy A and copy B of twelve banks each. Each radio has its own
window counter and copy select. Radio 0 owns words 0 to 127 and radio 1 words
128 to 191 in both copies. Each copy keeps a valid bit per word.

A radio's window starts when its copy select swaps, when the radio is enabled,
and when the core applies its first configuration after a reset. At its start
the window takes a snapshot of the applied window length ``W``, the energy and
OBSS-PD thresholds, ``TAU``, ``TR_MIN`` and ``NDOM`` (Section 7), and clears
that radio's valid bits in the copy that it writes. Radio ``r``'s window ends
at the close that follows its ``W``-th accepted ``tone_last`` beat of the
window, when that close reaches the bank controller, which can wait behind a
close that waits for the detector (Section 4.4). Its copy select then swaps,
and the next window starts, by the second edge after the next beat is
transferred. Later closes of radio ``r`` go to the other copy. Every close
carries the copy that is active for its radio when it reaches the bank
controller.

4.2 Storing a group
-------------------

At a close the group's 64 components are stored in the word of its copy: as a
plain write where the word's valid bit is clear, else as a read, a
component-wise 24-bit add (modulo 2^24) and a write. The valid bit is then set.
Closes are stored one at a time in the order that they closed, so a close never
reads a word that an earlier close has not yet written.

4.3 Close flow control
----------------------

A group close that is issued while the previous close has not been stored
holds the tone stream: ``tone_ready`` stays low until the earlier close is
stored. A close that does not wait for the detector is stored within ``8C``
cycles of the beat that closed its group, and ``tone_ready`` rises again
within ``2C`` cycles after that. With 32-tone groups the store finishes long
before the next close and the stream is never held.

4.4 Swap and detector
---------------------

At the end of radio ``r``'s window the detector is given the job of reading
every word of radio ``r`` in the copy that the window used, in ascending word
order, once each. A word whose valid bit is clear counts as an all-zero matrix
and is not read. The next window of radio ``r`` writes the other copy. A radio
waits at the start of a window only while the detector still has to read that
radio's words in the copy that the new window will write. Its first close in
the new window then holds the tone stream from when it reaches the bank
controller, at most ``C + 8`` cycles after the beat that closed its group,
until the detector has read that copy, and the statistic ``STAT_SWAP_HOLD``
counts the cycles. Jobs run one at a time, in the order that their windows
ended. A job starts only when the previous window record of the same radio
has been loaded into the flag port (Section 6.3), so a stopped flag stream
finally holds the tone stream, and nothing is lost.

One SRAM copy can serve a store for one radio and a detector read for the
other radio in the same cycle range. Each copy's port is therefore arbitrated:
a store goes first and the detector read waits one cycle. The outcome of both
is the same in either order, because they touch different words.

4.5 Enable
----------

Clearing a radio's enable takes effect when the configuration is applied:
the radio's later beats are accepted and dropped (Section 3.2), its open
group is discarded, and its window in progress is abandoned without a window
record and without the stores of its closes. A window is in progress until
its ending close reaches the bank controller (Section 4.1). A window that
has ended before the enable clears gives its record. Its stores are made in
full, the first with the window's clear of the valid bits, so its record is
built on its own words. Its job, and a job already given to the detector,
finish normally. Setting the enable starts a new window.

4.6 SRAM clocks
---------------

Each SRAM wrapper (``scca_sram``) passes ``clk`` to its macro through a clock
gate of its own (``scca_sram_clock_gate``). The gate's enable is the SRAM's
registered chip enable, held off while ``scan_en`` is high, and the macro's
chip enable pin receives the same signal. The gate latches its enable while
``clk`` is low and passes the rising edge that ends each cycle in which the
enable is high, and no other, so each SRAM is clocked exactly at its
accesses. The gate is closed throughout scan shift (Section 12.3).

The chip enable register resets low, so no SRAM is clocked from the fifth
rising edge after ``rst_n`` falls until its first access after the reset,
which the gate passes. An access issued before the reset reaches the bank
slices (Section 8.3) still takes place. At power-up the gates and the arrays
are unknown until then, which is harmless because the reset clears the valid
maps.

Between accesses the macro's read data (``rd_out``) keeps the value of its
last access, which is the word of a read and unknown after a write. The
store's read register in each bank slice still loads the read data in every
cycle, and the detector's hold register loads it only at a capture. A word
is used only in its planned cycle (the add of a store or the detector's
capture), and assertions in the bench check that no other cycle uses it.

5 Detector
==========

5.1 Result of a word
--------------------

For every word of a job the detector gives the raw trace
``T = sum of R[i][i]`` (27 bits, unsigned) and a dominance bit. The
computation below is exact integer arithmetic, and the reference model and the
RTL agree with it bit for bit. ``>>>`` is an arithmetic shift to the right
(rounding toward minus infinity), ``msb(v)`` is the position of the leading one
of a positive integer.

5.2 Normalization
-----------------

Let ``m = max R[i][i]``. If ``m = 0`` the shift is ``s = 0``, else
``s = msb(m) - 14``. Every component ``v`` (diagonal, real and imaginary parts)
becomes ``v >>> s`` for ``s >= 0`` and ``v << -s`` for ``s < 0``. Because the
matrix is positive semi-definite, ``|R[i][j]| <= m`` and every normalized
component fits in 16 bits (two's complement). ``tr_n`` is the sum of the
normalized diagonal.

5.3 Start vector
----------------

The start vector ``x0`` is real, with entries ``sgn_k * 2^14``. ``sgn_0 = +1``,
and for ``k = 1`` to ``7``, ``sgn_k = +1`` where
``sum over m < k of sgn_m * Re(R'[m][k]) >= 0`` and ``-1`` otherwise, with
``R'`` the normalized matrix. This makes ``x0^H R' x0 >= tr_n``, so the start
vector carries at least the average eigenvalue. It can still be orthogonal to
the dominant eigenvector when that vector is orthogonal to every such sign
vector (for example a source on two chains with opposite signs beside a
weaker source on all chains); the word is then judged by the next
eigenvalue. This case is a known limitation of the method.

5.4 Iterations
--------------

For ``t = 1`` to ``4``, ``y_t = R' x_(t-1)`` with full-precision sums (the
lower triangle is the conjugate of the upper one, and each component of
``y_t`` fits in 36 bits). For ``t = 1`` to ``3``, ``x_t`` is ``y_t``
normalized: with ``M`` the largest magnitude of any real or imaginary part of
``y_t``, ``x_t = 0`` if ``M = 0``, else every part ``v`` becomes ``v >>> b``
for ``b = msb(M) - 14 >= 0`` or ``v << -b`` for ``b < 0``.

5.5 Test
--------

With ``x = x_3`` and ``y = y_4``, ``p = Re(x^H y)`` (56 bits, signed) and
``q = x^H x`` (35 bits). The word is dominant when all of these hold:

* ``T >= TR_MIN``,
* ``q > 0``,
* ``p * 2^16 >= TAU * tr_n * q``.

An all-zero matrix is therefore never dominant. ``p / q`` estimates the largest
eigenvalue of ``R'``, so the last condition compares it with the fraction
``TAU / 2^16`` of the trace. The detector sustains one word every 56 cycles on
average, so both radios' 192 words take at most 10,752 cycles.

6 Decision unit and flag stream
===============================

6.1 Window results
------------------

For each subchannel ``s`` of a finished window the decision unit sums the raw
traces of its 8 words into the energy ``E_s`` and counts its dominant words
``D_s``. A window report applies the following rules, in subchannel order
with no interaction between subchannels.

* busy: ``E_s > ENERGY_THR``, or ``NDOM != 0`` and ``D_s >= NDOM``.
* A subchannel is marked old for this report while its old-window count
  (Section 6.2) is above zero. If it is not marked old and
  ``E_s < ENERGY_THR``, its OBSS state and reuse permission clear.
* ``low_s`` (the energy is below the OBSS-PD threshold) becomes
  ``E_s < OBSS_PD_THR`` if the subchannel is not marked old, and is left as it
  was otherwise.
* The window record's reuse bit is ``OBSS_s and SR_s and low_s`` where the
  subchannel is not marked old, and 0 where it is.

A window record's OBSS and reuse bits give the state after its report and
before a U-SIG decided in the same cycle. A U-SIG record can be loaded ahead
of a window record whose report came first (Section 6.3), so a window record
can be older than a U-SIG record of lower sequence number. The current state
is that of ``flag_obss`` and ``flag_reuse``, or of the latest U-SIG record.
Section 6.7 gives the orders that the ports fix.

The thresholds and ``NDOM`` are those of the reported window's snapshot.

6.2 Per-subchannel state
------------------------

Each of the 24 subchannels keeps an OBSS bit ``OBSS_s``, a reuse-allowed bit
``SR_s``, the bit ``low_s`` and an old-window count. A U-SIG updates every
subchannel that its mask covers (Section 6.4):

============  ===============  =======================================  ===============
Color class   OBSS_s           SR_s                                     old count
============  ===============  =======================================  ===============
own           0                0                                        0
SRG           1                1                                        windows open
foreign       1                ``usig_sr != 15``                        windows open
============  ===============  =======================================  ===============

Every U-SIG also clears ``low_s`` on the subchannels that it covers, so
energy measured before the PPDU never permits reuse over it.

"Windows open" is the number of the radio's windows that have started and not
yet been reported or abandoned, at the U-SIG's decision stage. At most six can
be open for one radio (one reported late while the detector reads it, two
queued, two ended at their closes and one in progress). Each later report of
that radio's window counts the old count down, and a report finds the
subchannel marked old while the count is above zero (the count falls after
the report). An abandonment counts it down only where the old count equals
the radio's number of open windows, because only then was the abandoned window
open at the U-SIG. A window that started after the U-SIG is never counted. In the same cycle a window report is applied before
a U-SIG. The current reuse permission of a subchannel is
``OBSS_s and SR_s and low_s and (old count = 0)``, and ``low_s`` is 0 after
reset.

6.3 Flag port
-------------

The flag port register holds one record. It loads a new record when it is
empty or its record is transferred in the same cycle. A U-SIG record has
priority: it is loaded when a U-SIG leaves the decision stage or one is owed,
and it then carries the state after every U-SIG and report so far. A U-SIG
that leaves the decision stage while the port is occupied sets the owed flag
instead; later U-SIGs add nothing more to wait for, because one record carries
the whole state. Otherwise a waiting window record is loaded, radio 0 first.
A record is never changed while it waits.

``flag_obss`` and ``flag_reuse`` are registered copies of the current
``OBSS_s`` and reuse permission, loaded in every cycle. A U-SIG accepted at
clock edge ``n`` passes the port register (``n``), the transport register
(``n+1``), color class and mask (``n+2``) and the decision stage (``n+3``),
and its state is in ``flag_obss`` and ``flag_reuse`` after edge ``n+4``,
sampled at edge ``n+5``, whatever ``flag_ready`` does. With ``flag_ready``
high its U-SIG record is transferred at edge ``n+5`` as well.

6.4 Subchannel mask
-------------------

A U-SIG covers ``n`` subchannels from ``usig_chan`` upwards, with ``n`` given
by ``usig_bw``:

========  ===============  ===
usig_bw   Bandwidth         n
========  ===============  ===
0         20 MHz            1
1         40 MHz            2
2         80 MHz            4
3         160 MHz           8
4         320 MHz-1         16
5         320 MHz-2         16
6, 7      reserved          0
========  ===============  ===

Subchannels above the radio's last (15 for radio 0, 7 for radio 1) are
dropped. ``usig_punct`` removes subchannels from the mask as follows, and any
other value removes none:

================================  =========================================
usig_punct ``p``                  Removed subchannels
================================  =========================================
``1 <= p <= n``, ``n >= 4``       ``usig_chan + p - 1``
``n+1 <= p <= n + n/2``, n >= 8   ``usig_chan + 2(p-n-1)`` and the next one
================================  =========================================

6.5 Color class
---------------

A U-SIG is of class own when ``usig_bss_color`` is 0 or equals
``OWN_COLOR``, SRG when it is not own and bit ``usig_bss_color`` of the SRG
color bitmap is set, and foreign otherwise. A U-SIG is classed with the
configuration that the core has applied when it reaches the class stage (edge
``n+2``, Section 6.3), and the same class serves its state update, its record
and ``STAT_USIG_OBSS``.

A BSS color of 0 identifies no BSS, so a PPDU that carries it cannot be shown
to come from an overlapping BSS. It is treated as an own PPDU whatever
``OWN_COLOR`` and the SRG bitmap hold, so bit 0 of the bitmap has no effect,
and on the subchannels that it covers the own row of Section 6.2 clears OBSS
and reuse. A U-SIG record whose last U-SIG had color 0 reads class 0 (Section
6.6), and ``STAT_USIG_OBSS`` does not count such a U-SIG. With ``OWN_COLOR``
at 0, color 0 is the only own color. This rule is new in release 1.2, whose
``ID`` is unchanged. Release 1.1 classed color 0 by the same rules as any
other color.

6.6 Records
-----------

Both kinds of record carry the kind in bits 63:62 and an 8-bit sequence
number in bits 61:54, which counts records loaded into the flag port from 0
after a core reset and wraps. The fields are listed below.

=======  ==================  ==============================================
Bits     Window record (01)  U-SIG record (10)
=======  ==================  ==============================================
15:0     busy, s = 0..15     OBSS of subchannels 0..15 (radio 0)
23:16    OBSS, s = 0..7      OBSS of subchannels 16..23 (radio 1)
31:24    OBSS, s = 8..15     reuse of subchannels 0..7
47:32    reuse, s = 0..15    reuse of subchannels 8..23
48       radio               0
50:49    0                   class of the last U-SIG (0 own, 1 SRG, 2 foreign; 6.5)
53:51    0                   0
61:54    sequence            sequence
63:62    01                  10
=======  ==================  ==============================================

A radio 1 window record has zeros in the bits of subchannels 8 to 15.

6.7 Order at the ports
----------------------

Window reports happen inside the decision unit, and the ports show a report
only through its window record and through ``flag_obss`` and ``flag_reuse``.
The cycle of a report is not fixed at the ports beyond the rules below and
the detector's bound of Section 5.5, and a testbench must accept every order
that they allow.

The rules that fix an order at the ports are listed below. An edge is free
when the port register is empty or its record is transferred at that edge
(Section 6.3).

====  =========================================================================
Rule  Order
====  =========================================================================
1     Every window that ends gives one window record, and an abandoned window
      gives none (Section 4.5). A radio's window records are loaded in the
      order that its windows ended. A core reset discards every pending
      report and waiting record, and the next record loaded has sequence 0.
2     A report comes after the clock edge that accepts the beat ending its
      window, and after the load of the previous window record of its radio
      (Section 4.4).
3     Reports come in the order that their windows ended (Section 4.4). A
      radio 1 window record is never loaded ahead of the record of an earlier
      radio 0 window. A radio 0 window record is loaded ahead of the record of
      an earlier radio 1 window only when both wait at the same free edge.
4     A window record waits from the edge after its report. At every free edge
      at which no U-SIG record is due, a waiting window record is loaded,
      radio 0 first (Section 6.3).
5     From the edge after the report, ``flag_obss`` and ``flag_reuse`` show the
      state after the report. A report and a U-SIG decided at the same edge
      are applied report first (Section 6.2).
6     A U-SIG transferred at edge ``n`` makes a U-SIG record due at edge
      ``n+4``. The record is loaded at the first free edge from ``n+4`` on,
      ahead of every waiting window record, and one record stands for every
      U-SIG due at its load, with the state after all U-SIGs and reports so
      far.
7     Records are transferred unchanged in the order that they were loaded,
      and each carries the sequence number of the one before plus one,
      modulo 256 (Section 6.6).
====  =========================================================================

Within these rules a report can fall before, between or after any U-SIG
decisions of its radio. Its window record then carries the OBSS and reuse bits
of the state after the U-SIG decisions ahead of the report (Section 6.1), so
different report cycles can give different records. A report and a U-SIG
decision of the same radio give the same ``OBSS_s``, reuse permission and old
count in either order. A U-SIG of class SRG or foreign decided first leaves
its subchannels old for the report, and one decided second overwrites what
the report changed. After an own U-SIG the two orders can leave ``low_s``
different, but ``OBSS_s`` is 0 in both and the next U-SIG of class SRG or
foreign that covers the subchannel clears ``low_s``, so the difference never
shows at the ports. The orders are told apart only by the window record, by a
U-SIG record loaded between the two decisions, by ``flag_obss`` and
``flag_reuse`` between them, and by the order of the records.

7 Register file
===============

7.1 Access
----------

The AXI4-Lite slave runs on ``axi_aclk`` with 12-bit byte addresses and
32-bit data. It takes one write and one read at a time and answers each in
the cycle after it is taken, and the address and data of a write can come
together or apart (Pademelon-SCCA interface, Section 2.5). A read accepted at
the edge that takes a write returns the register's value from before the
write.
Byte strobes are honored on read-write registers, and address bits 1:0
are ignored. A read or write of an address outside the map answers SLVERR
(read data 0); a write to a read-only register is ignored and answers OKAY.
COMMIT and SNAPSHOT read as 0 and act only on a write whose byte strobe 0 is
set.

7.2 Register map
----------------

The registers are listed below. Writes to the configuration registers go to a
staged set in the AXI domain, and reads return the staged value.

======  ================  ======  ===========  ==========================================
Offset  Name              Access  Reset        Fields
======  ================  ======  ===========  ==========================================
0x000   ID                RO      0x5CCA0001   Block identifier
0x004   CTRL              RW      0x00000003   [0] EN0, [1] EN1, [5:4] W - 1
0x008   OWN_COLOR         RW      0x00000000   [5:0] own BSS color
0x00C   SRG_BITMAP_LO     RW      0x00000000   SRG colors 0 to 31 (bit 0 reads back, no effect, 6.5)
0x010   SRG_BITMAP_HI     RW      0x00000000   SRG colors 32 to 63
0x014   ENERGY_THR        RW      0x00010000   Energy threshold
0x018   OBSS_PD_THR       RW      0x00040000   OBSS-PD threshold
0x01C   TAU               RW      0x00008000   [15:0] dominance fraction of the trace
0x020   TR_MIN            RW      0x00000100   Minimum raw trace of a dominant word
0x024   NDOM              RW      0x00000004   [3:0] dominant words for busy, 0 off
0x030   COMMIT            WO      -            [0] 1: send the staged set to the core
0x034   SNAPSHOT          WO      -            [0] 1: take a statistics snapshot
0x038   STATUS            RO      0x00000004   [0] commit pending, [1] snapshot pending,
                                               [2] core in reset, [3] core configured,
                                               [4] commit deferred
0x040   STAT_TONES        RO      0            Beats accepted, dropped ones included
0x044   STAT_DROPPED      RO      0            Beats dropped for a disabled radio
0x048   STAT_USIG         RO      0            U-SIGs accepted
0x04C   STAT_USIG_OBSS    RO      0            U-SIGs of class SRG or foreign (6.5)
0x050   STAT_WINDOWS0     RO      0            Window records of radio 0
0x054   STAT_WINDOWS1     RO      0            Window records of radio 1
0x058   STAT_SWAP_HOLD    RO      0            Cycles that a close waited for the detector
0x05C   STAT_RECORDS      RO      0            Records transferred on the flag stream
======  ================  ======  ===========  ==========================================

Bits outside a register's listed fields read 0 and are ignored on writes,
and ENERGY_THR, OBSS_PD_THR, SRG_BITMAP_LO, SRG_BITMAP_HI and TR_MIN hold all
32 bits. Statistics are 32-bit core counters that wrap and clear at a core
reset. The STAT registers show the last snapshot, and 0 after an AXI reset.

7.3 Commit
----------

A write of 1 to COMMIT copies the staged set into the held set and sends it to
the core by a toggle handshake. The held set does not change until the core
has acknowledged it. A commit written while a transfer is pending, or while
the core is in reset, sets STATUS[4]; the staged set is then copied and sent
as soon as the pending transfer ends or the core leaves reset. The core
applies OWN_COLOR, the SRG bitmap and the enables at once, and W, the
thresholds, TAU, TR_MIN and NDOM at each radio's next window start. It
applies a committed set within one ``axi_aclk`` and four ``clk`` cycles after
the COMMIT write is taken, and STATUS[0] falls within two ``clk`` and five
``axi_aclk`` cycles after that.

Whenever the core is out of reset, reports itself unconfigured and no
transfer is pending, the register file sends the held set on its own. After a
core reset alone the core therefore receives the last committed set, and after
both resets the reset values. A repeated send of the same set is harmless.
A deferred or automatic send starts within three ``axi_aclk`` cycles after
its condition holds. STATUS[2] and STATUS[3] follow the core within two
``clk`` and five ``axi_aclk`` cycles.

7.4 Snapshot
------------

A write of 1 to SNAPSHOT asks the core to copy all statistics at one clock
edge; the STAT registers take the copy when the acknowledgement returns, and
STATUS[1] is high until then. The core takes the copy within one
``axi_aclk`` and four ``clk`` cycles after the SNAPSHOT write is taken, and
the copy reaches the STAT registers within two ``clk`` and five ``axi_aclk``
cycles after that. Each counter counts its event at its own pipeline stage,
up to six cycles after the transfer, drop, class decision, record load or
hold cycle that it counts. One snapshot can therefore hold an event in one
counter and not yet in another, for example a dropped beat in STAT_TONES
and not yet in STAT_DROPPED, or a U-SIG in STAT_USIG and not yet in
STAT_USIG_OBSS. A snapshot request while one is pending is ignored, and a
snapshot taken while the core is in reset reads zeros.
STATUS[0] is also high while an automatic send is in flight.

8 Clocks, resets and test
=========================

8.1 Clocks
----------

The functional clocks that each speed grade is timed at are listed below.

============  ===================  ===================  =====================
Clock         Release 3.0          Releases 1.0 to 2.1  Source
============  ===================  ===================  =====================
``clk``       1.50 GHz (666 ps)    1.41 GHz (709 ps)    PHY and MAC clock
``axi_aclk``  751 MHz (1332 ps)    705 MHz (1418 ps)    Fabric, asynchronous
============  ===================  ===================  =====================

The fabric drives ``axi_aclk`` at 705 MHz from its own source, asynchronous
to ``clk``. Release 3.0 times it at 1332 ps, twice the core period, because
the testbench drives it at that rate, and this covers the fabric's clock.
Every ``axi_aclk`` register path therefore has 86 ps less than in release
2.1, twice the 43 ps taken from ``clk``. A time that this specification
counts in ``axi_aclk`` cycles is converted at the fabric's 1418 ps, the
slower of the two rates, so that it holds at either. In shift mode both
clocks run at 200 MHz in both grades. Every crossing uses a two-flop
synchronizer (``scca_sync``) or a toggle handshake with held data
(``scca_cdc_handshake``).

8.2 Resets
----------

Both resets are asynchronous at the pins and enter through a two-flop
synchronizer in their own domain. Registers reset synchronously, because
ASAP7's scan flops have no asynchronous reset. Data registers whose contents
are always qualified by a valid bit (lane results, slice data, record
payloads) have no reset. The minimum lengths cover the
synchronizers and the status crossings below.

============  ====================================  ==============================
Reset         Minimum low time                      Clears
============  ====================================  ==============================
rst_n         16 ``clk`` cycles and 8 ``axi_aclk``  Core: streams, windows, valid
              cycles                                maps, detector, decision,
                                                    applied configuration, counters
axi_aresetn   16 ``axi_aclk`` cycles and 16         AXI slave, staged and held
              ``clk`` cycles                        sets, STAT registers
============  ====================================  ==============================

Converted to time, the ``axi_aclk`` cycles count at 1418 ps (Section 8.1),
and the ``axi_aclk`` term then sets the length of both resets at either core
period.

8.3 Reset of one domain
-----------------------

A reset of one domain clears that domain alone, and the other domain sees it
through a synchronized status bit.

* While the AXI side is in reset, the core ignores the request toggle and
  copies it into its own seen flag, so a reset never reads as a transfer. The
  AXI side raises its status first and clears the toggle and the held set
  only eight ``axi_aclk`` cycles later, so a transfer that started just before
  the reset either completes with the whole held set or is not taken. The core
  keeps its applied configuration and runs on.
* While the core is in reset, a pending commit is abandoned (STATUS[0]
  falls) and STATUS[2] is high. After the core reset, ``tone_ready`` and
  ``usig_ready`` stay low until the register file has sent the held set again
  and the core has applied it.
* During either reset no port accepts a transfer behind it: ``tone_ready``,
  ``usig_ready`` and ``flag_valid`` are low while the core is in reset, and
  ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
  ``s_axi_rvalid`` are low while the AXI side is in reset. The reset reaches
  the logic through its synchronizer over a path of up to 666 ps, which can
  end inside the first stage's setup window, so these outputs fall at the
  fourth rising edge of their clock after the pin falls at the latest. A
  transfer in the cycles before is taken by logic that is not yet in reset
  and is then cleared with it.

8.4 After a core reset
----------------------

Valid maps, window counters, copy selects (copy A), the per-subchannel state,
the sequence number and the counters are zero. ``flag_obss`` and
``flag_reuse`` are zero. The first configuration applied starts a window on
each enabled radio.

8.5 Test
--------

Every flip-flop is a scan flop. The 16 chains are stitched by placement after
the floorplan, each inside one clock domain, so no lockup latch is needed, and
no chain ends on a synchronizer's first stage. Clock gates (``scca_clock_gate``)
take ``scan_en`` on their test enable. SRAM chip enables, and with them the
SRAM clocks, are held off while ``scan_en`` is high. In shift mode
``scan_in[c]`` enters chain ``c`` and chain ``c`` leaves on ``scan_out[c]``.

9 Floorplan
===========

9.1 Outline
-----------

The core is a rectangle 1.4 times as wide as it is tall, filled to 63%.
Utilization counts standard cells, tap cells and SRAMs over the core area. The
outline was sized at RTL freeze from the synthesized netlist: the area of the
cells, the growth of every flip-flop into its scan twin, an allowance of 8,000
BUFx4 buffers for the clock trees and hold repair, the tap cells and the
24 SRAMs, divided by 0.63, with the sides rounded to the placement site and
the row height. The die adds 2.16 um (eight rows) on every side.

The outline is now fixed. The floorplan takes the die and core below as
settings, adds up the same terms for the netlist in hand, and stops with an
error when they would fill the core outside 63% +/- 1.5%.

The terms of the frozen synthesis (run R06) are listed below.

================================  ==========
Term                              Area (um2)
================================  ==========
Standard cells                        15,824
Growth into scan flip-flops            1,672
Clock and hold buffers (8,000)           816
Tap cells                                232
SRAMs (24 of 16.72 x 84 um)           33,708
Placed area                           52,252
Core (placed area / 0.63)             82,892
================================  ==========

This gives a core of 340.740 x 243.270 um (82,892 um2) and a die of
345.060 x 247.590 um (85,433 um2).
Global placement runs at a target density of 0.60. The placed area, with the
buffer allowance added, must stay within 1.5 percentage points of 63% of the
core. From release 3.0 the final layout must stay within the same band,
counting every cell but fill and decap cells, because the clock tree stage
and the ECO can add more than the allowance. The figures of release 2.1 are
listed below against the upper bound of 64.5% (53,465 um2).

==========================================  ===========  ===========
Layout of release 2.1                       Utilization  Room (um2)
==========================================  ===========  ===========
Placed, with the buffer allowance           64.24%       213
Final                                       64.31%       159
==========================================  ===========  ===========

The final layout grew 54 um2 past the allowance. The room left is under 1%
of the standard-cell area at the end, so a faster grade must gain its time
by restructuring and threshold choice and recover area on paths with slack.
The repair after placement is set so that it does not spend area freely.

9.2 SRAM rows
-------------

The SRAM (``fakeram_256x128``) is 16.72 um wide and 84 um tall, with all its
pins on M4 along one long edge. In R0 the pins lie on the west edge, with the
clock, chip enable, write enable and address pins at the north end and the
data pins below them. Each clock pin is driven by the SRAM's own clock gate
(Section 4.6), which stands in the band 1 um from the pin (Section 11.2).

Copy A forms the south row, flush with the south core edge, and copy B the
north row, flush with the north core edge. Bank ``k`` of both copies stands at
the same x, and both rows start at the west core edge. Banks ``2j`` and
``2j+1`` face each other across a 10 um channel, and banks ``2j+1`` and
``2j+2`` abut back to back, so a row is 6 x (2 x 16.72 + 10) = 260.64 um long.
The floorplan stops with an error when the core is not at least 20 um longer
and 20 um taller than the rows need. Each macro is then moved off its core
edge by less than one M4 track, so that its pins lie on the M4 tracks.

The orientations below put every pin edge on a channel and the clock and
address pins of both rows next to the band.

=====  ===========  ===========  ========  ==================
Copy   Banks        Orientation  Pin edge  Clock pin
=====  ===========  ===========  ========  ==================
A      even         MY           east      north end (band)
A      odd          R0           west      north end (band)
B      even         R180         east      south end (band)
B      odd          MX           west      south end (band)
=====  ===========  ===========  ========  ==================

9.3 Channels and keep-outs
--------------------------

Each channel carries a placement blockage as tall as the macros beside it, and
the grid keeps M5 to M7 out of it (Section 10.2), so the channels hold the pin
escapes alone. Rows are cut around every SRAM with a halo of 1.08 um at its
sides and 0.54 um above and below it. Rows shorter than 14 um get no tap cells
and are removed, so no cell stands in a channel. Tap cells stand every 25 um
along each row, with an end cap at each row end. No other blockage is placed.

9.4 Band and east strip
-----------------------

Standard cells stand only in the band between the two rows and in the east
strip beside them. The band spans the core's full width and its east end is
part of the east strip. Their sizes at the first full synthesis are listed
below.

===========  ====================  ==============================================
Region       Size (um)             Contents after placement
===========  ====================  ==============================================
South row    260.64 x 84           Copy A, banks A0 to A11 west to east
North row    260.64 x 84           Copy B, bank B\ :sub:`k` above A\ :sub:`k`
Band         339.23 x 74.18        Tone input at the west end, lanes and bank
                                   slices in bank order
East strip   78.59 x 242.19        Detector, decision unit and register file,
                                   flag port registers at the east edge
===========  ====================  ==============================================

The flow sets no placement regions. Global placement arranges the logic by
timing and routability, and the bank and lane order above follows from the
connections to the SRAM pins. Section 9.5 gives the measured positions.

Regions were tried and dropped, for the reason that run R08 measured. After
flat synthesis only registers keep their module names (about 23,000 of
118,000 placed instances), so a region can hold a lane's or a slice's
registers but not its adders and multiplexers. The placer and the legalizer
treat every region as a fence that no other cell may enter. With regions for
the 18 lanes, the 12 bank slices and the two port groups, which between them
cover the band, the remaining cells had 13,961 um2 outside the fences for
16,690 um2 of cells. Global placement ended with 5.6 m of wire against 1.2 m
without regions and a worst slack of -2.9 ns against -0.15 ns, and
legalization stopped 283,872 sites short.

9.5 Bank and lane positions
---------------------------

The flow finds each SRAM by its master and takes the copy and the bank from
its instance name (``g_copy[c].g_bank[k].u_sram.u_macro``). It stops unless it
finds exactly one SRAM for each copy and bank. The bank table below gives each
bank's offset from the west core edge, its pin edge and its bits of the matrix
word (Section 3.4).

====  ===========  ========  ==============
Bank  Offset (um)  Pin edge  Word bits
====  ===========  ========  ==============
0       0.00       east      127:0
1      26.72       west      255:128
2      43.44       east      383:256
3      70.16       west      511:384
4      86.88       east      639:512
5     113.60       west      767:640
6     130.32       east      895:768
7     157.04       west      1023:896
8     173.76       east      1151:1024
9     200.48       west      1279:1152
10    217.20       east      1407:1280
11    243.92       west      1535:1408
====  ===========  ========  ==============

At ``LANES = 18`` lane ``l`` sums entries ``2l`` and ``2l+1``, and the layout
of Section 3.4 sends its sums to the banks listed below.

=========  ========  =======
Lanes      Entries   Banks
=========  ========  =======
0, 1       0 to 3    0
2          4, 5      0, 1
3          6, 7      1
4          8, 9      1, 2
5          10, 11    2
6          12, 13    3
7          14, 15    3, 4
8          16, 17    4, 5
9          18, 19    5
10         20, 21    6
11         22, 23    6, 7
12         24, 25    7, 8
13         26, 27    8
14         28, 29    9
15         30, 31    9, 10
16         32, 33    10, 11
17         34, 35    11
=========  ========  =======

The registers of each group were located on the placed design by
``scripts/report_groups.py`` (run R08, the same placement as R04 and R09).
The x positions below count from the west core edge. Every bank slice's registers
are centred within 6.5 um of their bank's span, and nine of the twelve
inside it. Twelve of the 18 lanes are centred within 4 um of the span of the
banks that their sums reach. Lanes 6, 9, 14, 16 and 17 sit 14 to 38 um west
of it, towards the tone broadcast, and lane 0 sits 17 um east of bank 0. The
tone and U-SIG port registers lie between 0.8 and 49.6 um of the west core
edge (10th to 90th percentile), and the flag port registers within 7.7 um of
the east core edge. The lane positions are listed below.

=====  =============  ================  ============
Lane   Centre x (um)  Banks x (um)      Outside (um)
=====  =============  ================  ============
0               34.1  0.0 to 16.7               17.4
1                7.7  0.0 to 16.7                0.0
2               43.6  0.0 to 43.4                0.1
3               44.6  26.7 to 43.4               1.2
4               34.2  26.7 to 60.2               0.0
5               63.8  43.4 to 60.2               3.6
6               55.4  70.2 to 86.9              14.7
7               89.8  70.2 to 103.6              0.0
8               94.7  86.9 to 130.3              0.0
9               99.9  113.6 to 130.3            13.7
10             127.1  130.3 to 147.0             3.2
11             155.2  130.3 to 173.8             0.0
12             159.7  157.0 to 190.5             0.0
13             172.6  173.8 to 190.5             1.2
14             175.0  200.5 to 217.2            25.4
15             210.5  200.5 to 233.9             0.0
16             193.6  217.2 to 260.6            23.6
17             205.7  243.9 to 260.6            38.2
=====  =============  ================  ============

9.6 Pins
--------

Pins are placed at the floorplan and again after the scan chains are
stitched (Section 12.2), inside the spans below. Pins on the west and east
edges are on M4, those on the north and south edges on M5. The spans are
given in die coordinates for the first full synthesis.

======================================  =====  ==========================================
Ports                                   Edge   Span (um)
======================================  =====  ==========================================
``clk``                                 west   2.16 to 6.16, at the southwest corner
``axi_aclk``                            south  2.16 to 6.16, at the southwest corner
``rst_n``, ``axi_aresetn``              south  2.16 to 14.16, at the southwest corner
``tone_*``, ``usig_*``                  west   86.16 to 160.34, the band's height
``flag_*``                              east   83.25 to 163.25, 80 um about mid-height
``s_axi_*``                             north  262.80 to 341.39, the east strip's width
``scan_en``, ``scan_in``, ``scan_out``  south  262.80 to 341.39, the east strip's width
======================================  =====  ==========================================

9.7 Layers
----------

Signals are routed on M2 to M7 and clock nets on M4 to M7. M1 and M2 carry
the row rails, and M8 and M9 carry the grid alone.

9.8 Spare cells
---------------

The base layers carry spare cells, so that a late logic change can be made
in metal alone. They stand in 88 groups on a lattice over the standard-cell
area, which is the band and the east strip, since the SRAM channels are
blocked to cells. The band is cut into 14 by 4 equal cells and each half of
the east strip beside the band into 4 by 4, none wider or taller than 25 um,
and a group sits at the middle of each cell in one row. The groups are
fixed before the final global placement, so the logic is placed round them
and no group is split. The spares are placed with the design, in a new base
layout, rather than added by an ECO to the routed layout of release 1.0. An
ECO could put a cell only where fill stood, so the groups would follow the
gaps rather than the lattice, and it would have to take out fill and reroute
round each new cell. Placed with the design, the groups stand where the
spread needs them, and the release is closed and signed off as a whole.
Release 1.0 stays buildable from its own commit. Each group holds the mix
below.

=========  ===================  =========  ========  ======================================
Kind       Cell                 Per group  In all    Use
=========  ===================  =========  ========  ======================================
``inv``    INVx2                2          176       Inversion, a polarity fix
``nand2``  NAND2x1              2          176       Gating, and with ``inv`` an AND
``nor2``   NOR2x1               2          176       Gating, and with ``inv`` an OR
``aoi21``  AOI21x1              1          88        A term added to an enable
``oai21``  OAI21x1              1          88        A term removed from an enable
``aoi22``  AOI22x1              1          88        A two-input select
``oai22``  OAI22x1              1          88        A two-input select, other polarity
``xor2``   XOR2x1               1          88        A compare or a parity bit
``xnor2``  XNOR2x1              1          88        A compare, other polarity
``buf``    BUFx8                1          88        A long or heavily loaded net
``sdff``   SDFHx1               2          176       A register or a pipeline stage
``tiehi``  TIEHIx1              1          88        A constant 1
``tielo``  TIELOx1              1          88        A constant 0
=========  ===================  =========  ========  ======================================

The 1,496 spares are about 1.2% of the standard cells. All are LVT, the
flavour of the flip-flops and most of the logic. Each group has a tie cell of
its own (TIELOx1, ``spare_gNN_tie``) that drives every input of its spares,
and every spare output is left open. Spares and tie nets are fixed and marked
dont_touch, so no repair sizes, moves or removes them. Instances are named
``spare_gNN_KIND_K``, with the group ``NN`` counted from the southwest of the
band.

The spare flip-flops have CLK, D, SE and SI tied low. They are off the clock
tree, so the tree's insertion delay, skew and power are those of the logic
alone. A flip-flop on the tree would be a sink that the tree builder
balances and clocks for nothing, and a change would still need metal from
it to its data. A change that uses one connects its CLK to the nearest leaf
net of the tree, which adds one load to that leaf buffer, and timing must be
run again. The kit's scan flip-flops have no reset pin, and the design's
resets are synchronous, so a reset is made with a spare gate at D. SE and SI
stay tied, so a used spare flip-flop stays off the chains unless the change
also stitches it in metal.

Every point of the standard-cell area must lie within 30 um (Manhattan) of
the nearest spare of each kind. This is the reach of a connection made on
M2 to M4 alone. At 30 um on M2, the most resistive of the three, a wire adds
1.4 kohm and 5.6 fF, an RC of about 4 ps and the input load of six NAND2x1
gates. A fix through a spare then costs its path one gate and a few tens of
ps at SS, which a small fix can afford at 666 ps. The delay of a longer wire
grows as the square of its length, and it crosses more of the band's busy
lower tracks. The lattice puts every point within 21.6 um of a group's middle,
and a group is 8.8 um long, so a kind lies at most 4.4 um from its middle.

A group and its tie cell take 2.4 um2, so the spares add 209 um2 (0.25% of
the core) to the placed area. The spread and the ties are checked on the
routed layout by ``make spares``.

A change in metal takes the spares nearest the logic that it changes, and
lists the ones that it used. An input that the change does not need stays
on the tie net, so an AOI21 or OAI21 with one input tied low serves as a
NAND2. After a change, the spares left must still meet the 30 um reach for
every kind, and every spare off the list must still be tied and open.
Release 1.2 used seven spares of group 81 (integration notes, Section 9),
and the reach of the spares left is that of release 1.1.

10 Power grid
=============

10.1 Bumps
----------

VDD and VSS bumps share one lattice of 50 um pitch over the whole die, VDD and
VSS alternating in both directions with VDD on the corners. Bumps of one rail
are therefore 70.7 um apart on the diagonals and 100 um apart along a row or
column. Each pad is a 16 um square landing on M9. Along each side the lattice
has the fewest sites that leave no point of the die more than half a pitch
from a site, and it is centered, so the corner sites sit inside the corners'
half-pitch squares. Every site carries a bump, so with an odd site count VDD
has one bump more than VSS.

The lattice of the frozen outline is listed below.

======================  =================================
Item                    Value
======================  =================================
Sites                   7 x 5
First site              (22.530, 23.795) um
Bumps                   18 VDD, 17 VSS
======================  =================================

The flow writes the bump map (rail, position and size of every bump) from the
outline, and with it the feed points for the grid analysis, 24 under every
pad (four along each M9 finger).

10.2 Straps
-----------

The straps are listed below. The pitch is that of one VDD and VSS pair, and
the VSS strap sits half a pitch from the VDD strap.

======  ==========  ===========  ==========  ===========================================
Layer   Direction   Width (um)   Pitch (um)  Where
======  ==========  ===========  ==========  ===========================================
M1, M2  along rows  0.018        row         Row rails
M5      vertical    0.120        2.160       Band and east strip
M6      horizontal  0.288        4.320       Band and east strip
M7      vertical    0.288        4.320       Band and east strip
M5      vertical    0.216        1.536       Each SRAM, 9 pairs, none within 2.5 um of
                                             the pin edge
M6      horizontal  0.288        1.536       Each SRAM
M7      vertical    0.288        1.536       Each SRAM
M8      horizontal  2.0          6.0         Whole die
M9      vertical    6 x 1.8      50          Under each bump column
======  ==========  ===========  ==========  ===========================================

In the band and the east strip a VDD and VSS pair of M5 straps, with its
spacing, covers 8 of the 45 M5 tracks in its pitch, and a pair on M6 or M7
covers 12 of 67.5 tracks, so the grid takes about 18% of the tracks of each
layer, under the 20% that the band allows. Over the SRAMs the M5 to M7 straps
are denser and reach the SRAM's M4 rails through M5. The core grid keeps
0.5 um clear of each SRAM, where the SRAM's own grid takes over, and keeps M5
to M7 out of the channels. M8 runs at the layer's maximum width.

M9 carries six fingers 1.8 um wide at a 2.84 um pitch under each bump column,
16 um across like the pad, because the rule deck allows M9 wires of at most
2 um. Along the column the fingers are cut into one piece for each bump, which
reaches half way to the next bump less 1 um and ends at the die edge at the
ends of the column. The pieces thus alternate VDD and VSS like the bumps, and
the empty site's piece is VDD. Via arrays (V8 cuts of 0.04 um at a 0.114 um
pitch) join each finger to every M8 strap of its own rail under its piece. The
V6 cuts stand in a single column, on a 0.34 x 0.08 um pitch, to keep the cut
spacing rule.

10.3 Load and IR drop
---------------------

The planned peak workload is 144 mW in the SRAMs (24 at 6 mW) and about
50 mW in the logic, 194 mW in all. At 0.63 V (SS) that is about 308 mA on each
rail, or about 18 mA per bump. The specification's limit is a static drop of
3% per rail at 1.25 times this power, which is 2.4% (15.1 mV) at the
workload's own power, the figure that sign-off measures. The design target is
2.0%.

The grid analysis loads each SRAM with its 6 mW and shares the logic's 50 mW
by area over the placed cells, or before placement over the tap cells, each
weighted by the length of row that it stands for. The grid is sized for this
load and is not thinned later for routing. The results are listed below.

======================  ======  ===============  ================
Figure                  Limit   Grid analysis    Sign-off
======================  ======  ===============  ================
Static drop on VDD      2.4%    1.35%            1.44%
Static drop on VSS      2.4%    1.20%            0.79%
======================  ======  ===============  ================

The grid analysis is that of this load on the placed design (run R03). The
sign-off figures are at the power of the simulated workload on the routed
design of the closure run (R09).

10.4 Workload power
-------------------

The workload power is that of the bench's workload run, simulated on the
routed design with its parasitics, at SS in the functional mode. It sums each
SRAM's own Liberty power, the allowance of 6 mW for each SRAM that sign-off
adds (144 mW in all), and the power of the clock network, registers and
logic. The shift power is estimated on the same design with every net
toggling in half of the 200 MHz cycles. The targets of release 3.0 and of
releases 2.0 and 2.1 are listed below with the figures of the closure run of
release 2.0 (R20), whose layout release 2.1 keeps, and those of release 1.2,
split by part as in run R12. Run R16 gave the same total.

====================================  ============  ============  ================  ==================
Part                                  Target 3.0    Target 2.x    Release 2.0 (mW)  Release 1.2 (mW)
                                      (mW)          (mW)
====================================  ============  ============  ================  ==================
SRAMs, own Liberty power              at most 5.14  at most 15    4.3               94.5
SRAM allowance                        144.0         144.0         144.0             144.0
Clock network, registers and logic    at most 57.6  at most 54.1  53.4              54.1
Workload power                        at most 215   at most 215   201.7             292.6
Shift power, estimate                 at most 41.8  at most 41.8  28.6              41.8
====================================  ============  ============  ================  ==================

The part targets of release 2.x sum to 213.1 mW, and the workload target
leaves 1.9 mW above them. The shift estimate of release 2.0 leaves out the SRAMs'
internal power, because their clocks are closed in shift. The SRAM's Liberty view charges 1.345 pJ
on every clock edge, whatever its chip enable. In release 1.2 the SRAM clocks
ran in every cycle, so each SRAM drew 3.94 mW, although each bank is accessed
in only a few cycles of every 64. With the gated clocks of Section 4.6 the
SRAMs' own power follows their access duty, the share of cycles in which the
chip enable is high. Run R17 measured the access duty on the workload run
at 1.693% for every bank of copy A and 0.846% for every bank of copy B, and
from it bounded the SRAMs' own power, with the SRAM gates' own power added,
at 4.83 mW. Where such a bound exceeds 15 mW, it becomes the target of the
SRAMs' own power, and the workload target rises by the same amount.

Dynamic power grows with the clock by the ratio of the periods, 709/666, so
release 3.0 scales the part targets with it. The 53.4 mW of clock network,
registers and logic of release 2.0 comes to 56.9 mW at 666 ps before any
repair cell is added, which is over the target of 54.1 mW, so the target
becomes 54.1 x 709/666 = 57.6 mW. The SRAMs' own power is held to the bound
of R17 at the new clock, 4.83 x 709/666 = 5.14 mW. With the allowance the
parts sum to 206.7 mW, 8.3 mW under the workload target. That target stays
at 215 mW, because the chip's supply and the grid analysis of Section 10.3
were sized for it. The shift clock does not change, and neither does the
shift target.

11 Clock tree
=============

11.1 Core clock
---------------

``clk`` enters on the west edge at the southwest corner. The tree is built on
M4 to M7 from LVT buffers (BUFx4, BUFx6f, BUFx8 and BUFx12f, with a BUFx12f
root) and sized with M5 wire parasitics. The tree builder clusters the leaf
sinks, aims at 45 ps of slew at the register pins and balances the branches
to a skew target of 35 ps. M5 estimates come out about 25% below the
extracted slew of the same nets, so the aim lies under the 60 ps target.

The trunk is the chain of single-load buffers from the ``clk`` port to the
first buffer that branches. It crosses the SRAM row and runs along the band.
A trunk net longer than 100 um gets a repeater of its driver's cell at its
middle, because the 167 um net from the root at the west end of the band to
the middle of the band gave 89 ps at its far end. The trunk's buffers are
swapped for their SLVT versions, which takes the same time off every sink,
and its nets are routed with double spacing on M4 to M7 at the least width,
because the width tables of M6 and M7 allow no double width.

Once the trees stand, every buffer of both trees whose worst sink slew at SS
exceeds 50 ps on placement estimates is made one size larger in its own
threshold flavour, up to a BUFx24, before and again after the SRAM gates
are placed.

The 25 clock gates of the first full synthesis (``scca_clock_gate``, an ICGx2
cell) stand below the buffers, one in each lane and seven in the detector.
The 24 SRAM gates are placed as Section 11.2 describes.

11.2 SRAM clock pins
--------------------

Each SRAM clock pin is driven by the SRAM's own gate (Section 4.6). The RTL
instantiates an ICGx6p67DC (LVT), and the layout may resize each gate to any
ICG cell whose Liberty tables give at most 60 ps of slew at the SRAM clock
pin at SS (Section 11.4).

The SRAM gates are taken off ``clk`` before the tree is built, since the tree
builder would give them a tree of their own far ahead of the registers. Once
the tree stands, each gate is placed 1 um into the band from its SRAM clock
pin, where release 1.x placed a buffer. The gate is fed from the tree net
within 25 um, or 40 um where none lies nearer, whose arrival plus the gate's
delay comes closest to 20 ps before the mean arrival at the registers at SS.
The cells that it may take are the ICGx5, ICGx5p33DC, ICGx6p67DC and
ICGx8DC in every threshold flavour whose slew at the SRAM clock pin stays
within 48 ps on placement estimates. The choice is made with a first guess
of 40 ps for the gate, made again with each cell's delay measured in place,
and made once more after the tree nets that feed the gates are resized. The
early arrival lets the SRAM inputs meet their 50 ps hold with fewer delay
cells, and the 20 ps lead counts within the skew target. In the closure
run of release 2.0 (R20) the SRAM clock pins arrived from 21.9 ps before to
2.5 ps after the register mean at SS on extracted parasitics. The taps lie
one tree level apart, about 30 ps, and the gates' delays span about 15 ps,
so a pin whose nearer taps are all too late or too early misses the lead.

The gate's enable path runs from the chip enable register in the bank slice
through the AND with the inverted ``scan_en`` to the gate. It is timed by the
clock-gating setup and hold checks of the gate cell against the gate's own
early clock. The chip enable register is clocked by the register clock, which
arrives about 20 ps after the gated edge at the SRAM clock pin and thus about
20 ps plus the gate's delay after the edge at the gate's clock input. This
helps the hold check and costs the setup check the same time plus the gate's
setup. The path holds one AND gate, so this cost is small against the
666 ps cycle.

11.3 AXI clock
--------------

``axi_aclk`` enters on the south edge at the southwest corner and has a tree
of its own. In shift mode both clock ports carry the tester's one clock, so
paths between the two trees are timed as synchronous there. BUFx4 delay
buffers are added at the root of the ``axi_aclk`` tree, one at a time, while
each narrows the gap between the two clocks' mean register arrivals at the
worse of SS and FF. The trunk of ``axi_aclk`` runs from the south edge to
the east strip, and its single-load nets longer than 100 um get a repeater
as those of ``clk`` do (Section 11.1). After the trees, setup and hold are repaired at SS and FF
together with a 15 ps hold margin.

11.4 Limits and targets
-----------------------

The limits and targets of ``clk`` at SS are listed below with the figures
of releases 2.0 and 1.2. Insertion delay and skew count over every sink,
SRAM clock pins included. The slew target holds at every clock-path pin of
both clocks in both modes. The insertion limit lets the MAC balance its own
tree against the block.

==========================================  ==========  ==========  =================  =================
Figure                                      Limit (ps)  Target      Release 2.0 (R20)  Release 1.2 (R16)
==========================================  ==========  ==========  =================  =================
Insertion delay to the latest sink          380         340         351.3              342.8
Skew over every sink                        60          45          43.5               48.7
SRAM clock pins ahead of the register mean              20          -2.5 to 21.9       -
Slew at any clock-path pin, both clocks     120         60          67.4               104.6
==========================================  ==========  ==========  =================  =================

In release 2.0 the insertion delay and the slew miss their targets, and
the skew meets its own. At SS 18 pins of ``clk`` lie between 60 and
63.3 ps, and one of ``axi_aclk`` is at 67.4 ps. Each is a wire of 75 to
220 um behind a driver of the largest size in the flow (BUFx24, ICGx8DC), an
SRAM gate output whose load pin stays under 48 ps, or the root's input at
the end of the 100 um port net from the ``clk`` pin. At FF every pin of
``clk`` is at 56.7 ps or less and ``axi_aclk`` reaches 60.0 ps. The latest
register of ``clk`` sees ten stages: the root, the trunk's two buffers and
two repeaters, and five balanced levels. The trunk takes about 95 ps from
the port to its branching point in the middle of the band. Without the
repeaters the insertion delay was 345.2 ps, but the trunk's far end then had
89 ps of slew, and without the builder's slew aim and the resizing the worst
pin had 94.5 ps. Run R20 gives the attempts in full.

The figures of release 1.2 are those of the tree of release 1.1 (R12), which
release 1.2 kept, on extracted parasitics. Insertion delay and skew miss
their targets by 2.8 and 3.7 ps. The SRAM lead of release 1.x was measured
on the first routed design alone (R04), at 9.3 to 25.9 ps. With the slew
limit in the constraints the tree builder makes fewer and deeper levels
(632 buffers in place of 783 in a trial layout), which put the insertion
delay up by about 25 ps against the layout of release 1.0 (334.8 ps, 41.6 ps
of skew in R09).

The slew limit is set on both clocks in the constraints of both modes, so
synthesis, every layout stage and sign-off read it at every corner. It stays
at 120 ps, far below the SRAM clock pin's own limit of 227 ps. The tree
builder aims at the 60 ps target at SS with M5 wire estimates. Sign-off
separately holds the slew at the clock pins to 60 ps at TT (41.6 ps in R09).

Some of the ICG cells that meet the target at an SRAM clock pin are listed
below, with the slew and delay that their Liberty tables give at SS into the
pin's 25 fF and about 1 um of wire, at 50 ps of input slew.

=============  ==========  ==========  ==========
Cell           Flavour     Slew (ps)   Delay (ps)
=============  ==========  ==========  ==========
ICGx8DC        LVT         42.5        38
ICGx6p67DC     LVT         50          40
ICGx8DC        RVT         52          51
ICGx5p33DC     SLVT        53          36
=============  ==========  ==========  ==========

An ICGx4 (LVT) would give 81 ps and the ICGx2 of the other gates about
150 ps. In release 1.x each SRAM clock pin was driven by a buffer chosen by
delay alone, which could be a BUFx4, so the slowest pin by design was an
SRAM clock pin.

On the layout of R12 the own clock check found the worst slew at SS to be
104.6 ps on ``clk``, at the output of the BUFx4 (RVT) that clocks SRAM bank
5 of copy 1, and 67.8 ps on ``axi_aclk``. At FF the worst was 79.2 ps on
``clk``, at the input of a buffer below the trunk, and 60.7 ps on
``axi_aclk``. Both modes gave the same figures. On the layout of R09 the
worst at SS had been 84.6 ps, at a BUFx4 (LVT) of an SRAM. The pins off the
SRAMs missed the target as well, so the tree stage of release 2.0 repairs
the slew of the clock nets at SS on extracted wire and drives the trunk and
the root harder.

11.5 Core cycle
---------------

Every register is a scan flip-flop, budgeted at 92 ps from clock to output and
24 ps of setup at SS. The 5% variation is applied late to the launch clock and
the data path and early to the capture clock, and counts on the clock only
below the last buffer that both share, taken here as about 120 ps, which costs
about 12 ps. The budget of one core cycle is derived below for both speed
grades.

================================================  ===========  ===========
Term                                              3.0 (ps)     2.x (ps)
================================================  ===========  ===========
Period                                            666          709
Setup uncertainty                                 -21          -21
Setup of the capture flip-flop                    -24          -24
Variation on the unshared clock branches          -12          -12
Left for the launch flip-flop and the path        609          652
Divided by the 1.05 late derate                   580          621
Clock to output of the launch flip-flop           -92          -92
Logic and wire                                    about 488    about 530
================================================  ===========  ===========

Release 2.x sized every pipeline stage to about 530 ps of logic and wire.
Release 3.0 keeps the pipeline, so every stage must fit in about 488 ps. The
lanes' 22-bit add and select loop, which no pipelining splits, must fit in
400 ps. The SRAM read takes 218 ps from clock to data in its typical-only
view, 240 ps with its 10% derate, and is captured in the next cycle. With the
SRAM clock 20 ps early this leaves about 370 ps for the read select and the
wires to the slice register (about 410 ps at 709 ps). Figures that rest on
the SRAM view are estimates.

The setup target of release 3.0 is +20 ps at SS, 3% of the period, and the
hold target +8 ps at FF. Release 2.x aimed at +21.5 and +8.1 ps. At 709 ps
release 2.1 has +53.9 ps of setup slack at SS, and the worst endpoints of
its classes (lane products, detector, bank store, ports and control) lie
between +53.9 and +66.8 ps (R20), so no single unit sets the clock. At the
new periods a path between ``clk`` registers loses 43 ps and one between
``axi_aclk`` registers 86 ps, and the crossings and reset inputs are bounded
to 666 ps (Section 11.6). The worst paths are therefore read by capture
clock (``clk``, ``axi_aclk``, crossings and reset inputs) as well as by
class.

11.6 Port budgets
-----------------

The port budgets are the specification's locked limits, given as the share of
the cycle outside the block, with 0 ps as the least outside delay. They count
from the mean clock arrival at the registers of the port's clock, which the
constraints read from the built tree, so the tree's insertion delay takes
nothing from them. The inside share is the period less the outside share. The
last column also takes off the uncertainty and the port register's setup
(inputs) or clock to output (outputs), before the 5% late derate.

The outside shares keep their values in release 3.0, because the output
delays of the PHY and of the fabric do not shrink with this block's clock.
The inside share of a ``clk`` port therefore shrinks by 43 ps and that of an
AXI4-Lite port by 86 ps. The budgets at 666 ps and 1332 ps are listed below,
with the inside share of release 2.x at 709 ps and 1418 ps.

==============================  ========  ============  ===========  =============  =============
Ports                           Clock     Outside (ps)  Inside (ps)  For wire (ps)  Inside, 2.x
                                                                                    (ps)
==============================  ========  ============  ===========  =============  =============
Tone and U-SIG inputs           clk       285           381          336            424
``tone_ready``, ``usig_ready``  clk       285           381          268            424
``flag_ready``                  clk       355           311          266            354
Flag outputs                    clk       355           311          198            354
AXI4-Lite inputs                axi_aclk  710           622          577            708
AXI4-Lite outputs               axi_aclk  710           622          509            708
==============================  ========  ============  ===========  =============  =============

Every input is driven by a BUFx4 (LVT) cell and every output drives 5 fF. The
reset inputs are asynchronous and bounded to 666 ps from the pin, and every
path between ``clk`` and ``axi_aclk`` is bounded to 666 ps in each direction.
Hold is not checked on either.

11.7 Clock gate closing
-----------------------

Each gated group holds its enable high only while it has work in its
pipeline, and the enable falls a fixed number of ``clk`` cycles after the last
cycle of that work. The table below gives that number for each gate. A lane's
work is a broadcast slot (``bc_valid`` or ``bc_close`` high at the lane), and
the lane gates also stay open through a core reset. A detector pair runs
while ``running`` is high, and a slot is loaded by the beats that it takes
from the bank controller, with three zero beats after an empty word.

==============  ==========================================  ==============================  =========
Gated group     Instance (enable)                           End of work                     Cycles
==============  ==========================================  ==============================  =========
MAC lane        ``g_lane[i].u_lane.u_gate`` (``gate_en``)   last broadcast slot or reset    4
Detector pipe   ``u_detector.u_gate_main`` (``main_en``)    last cycle of a pair            5
Matrix slot     ``g_gate[s].u_gate_slot`` (``slot_en[s]``)  last beat taken into slot s     3
y rows          ``g_gate[s].u_gate_y`` (``y_en[s]``)        last cycle of slot s's pair     0
x vector        ``g_gate[s].u_gate_x`` (``x_en[s]``)        last cycle of slot s's pair     0
==============  ==========================================  ==============================  =========

The last column is the last cycle in which the enable can still be high,
counted from the last cycle of the work, so a lane gate is closed from the
fifth cycle after its last slot. These figures follow from the RTL and
equal the largest values that the simulator showed in the eleven bench runs
of release 3.0.
The 24 SRAM gates are not in the table, because each follows its chip enable
cycle by cycle (Section 4.6).

At the ports, a lane slot follows the beat that the tone port issues, and
the port issues its last beat in the cycle before ``tone_ready`` can rise
again. The lane gates are therefore closed once ``tone_ready`` has been high
for eight cycles with no beat offered, unless a commit is in flight, because
a commit that clears an enable discards the open group with a close slot.
The detector finishes a job before its window record reaches the flag port,
so the seven detector gates are closed whenever every ended window has its
record loaded, and from the sixth cycle of a core reset on. In the bench
runs the detector gates closed at least 15 cycles before that record.

12 Scan
=======

12.1 Scan flip-flops
--------------------

Synthesis maps registers to plain flip-flops. After the floorplan every
flip-flop is swapped for its scan twin under the same name, with its scan
enable on ``scan_en``. The twins are listed below. A twin of a flip-flop with
a Q output alone drives its loads through an inverter from QN.

==============================  ===========================
Flip-flop                       Scan twin
==============================  ===========================
DFFHQNx1, DFFHQNx2, DFFHQNx3    SDFHx1, SDFHx2, SDFHx3
DFFHQx4                         SDFHx4 and an inverter
DFFLQNx1, DFFLQNx2, DFFLQNx3    SDFLx1, SDFLx2, SDFLx3
DFFLQx4                         SDFLx4 and an inverter
==============================  ===========================

The first full synthesis has 21,995 flip-flops, all swapped without an
inverter. The floorplan stops with an error on a flip-flop that has no twin.

12.2 Chains
-----------

The 16 chains are stitched after a first global placement with the pins
still free, and the pins and cells are then placed again. Every chain stays
inside one clock domain, so no lockup latch is needed. Chains are shared out
between the domains in proportion to their flip-flops, one at least, and
numbered in the order ``clk``, ``axi_aclk``. Chains 0 to 14 therefore hold
``clk`` flip-flops and chain 15 the ``axi_aclk`` flip-flops, which is how the
constraints time the scan ports. Within a domain the flip-flops are cut into
stripes by x, one stripe a chain. Each chain runs up the west half of its
stripe and down the east half in bins 2.7 um tall, so both its ends lie at its
south end.

A flip-flop whose data comes from a flip-flop of the other clock, or from a
reset port, is a synchronizer's first stage. It never ends a chain. Where the
last flip-flop of a chain is one, it is swapped with the one before it, and
the stitch stops with an error if the chain would still end on one.

At the first full synthesis chains 0 to 14 hold 1,415 to 1,420 flip-flops
each and chain 15 holds 700. In release 3.1 chains 0 to 14 hold 1,482 each
and chain 15 holds 748.

12.3 Test mode
--------------

Each of the 25 clock gates takes ``scan_en`` on its test enable, so every
gated clock of the logic runs during shift. The 24 SRAM gates have their test
enable tied low. Each SRAM wrapper holds the chip enable, and with it the
gate's enable, off while ``scan_en`` is high, so the SRAM clocks are closed
throughout shift and shift neither reads nor writes the arrays. In shift
mode both clocks run at 200 MHz from one tester clock, in phase, and both
resets are held high.

Shift replaces the contents of every flip-flop, so a store or detector read
in progress when ``scan_en`` rises is lost with the rest of the core's state.
When ``scan_en`` falls, each chip enable register holds the value shifted
into it, and the capture edge reads or writes an array wherever that value
is 1, as in release 1.x. The arrays and valid maps are therefore undefined
after test mode, and a core reset (Section 8.2) must follow it before the
tone stream is used.

``scan_en`` drives the scan enable of every flip-flop (21,995 at the first
full synthesis), the test enables of the 25 clock gates and the enable
hold-offs of the 24 SRAM wrappers. The flow builds no tree of its own for it.
The design repair after placement buffers the net to the slew and capacitance
limits of the libraries. The functional mode holds ``scan_en`` at 0. The
shift mode times it as an input on the shift clock, with an input delay of
0 to 1000 ps (a fifth of the period) from the mean clock arrival at the
``clk`` registers, to every scan enable, clock-gate test enable, SRAM gate
enable and SRAM chip enable at SS and FF. The tester therefore
changes ``scan_en`` at most 1000 ps after a shift edge, and one shift cycle
separates the last shift edge from the capture edge and the capture edge
from the next shift edge.

The scan ports get a fifth of the period of their chain's clock on each
side, which is 1000 ps in shift mode, and 133 ps (``clk``) and 266 ps
(``axi_aclk``) in the functional mode, where they carry nothing.

13 Size
=======

13.1 Synthesized size
---------------------

The first full synthesis at ``LANES = 18`` gives 103,678 cells, 24 of them
SRAMs and 25 clock gates, against about 85,000 planned. Its SLVT share is
10.4%, against the 28% limit. The larger units, synthesized alone in the same
run record (R01), are listed below next to the plan's estimates.

=================  ==================  ========  ==========
Unit               Module              Planned   Synthesis
=================  ==================  ========  ==========
Detector           ``scca_detector``   28,000    41,536
Bank controller    ``scca_bank_ctrl``  17,000    27,630
Register file      ``scca_axi_regs``   4,500     4,995
Decision unit      ``scca_decision``   3,000     2,775
Tone input         ``scca_tone_in``    2,000     1,235
Color unit         ``scca_color``      600       377
=================  ==================  ========  ==========

The detector and the bank controller account for the growth, about 24,000
cells together, while the other units came close to their estimates or under
them. The planned size is corrected to about 104,000 synthesized cells. Layout adds the clock tree and hold
buffers, for which the floorplan allows 8,000 (Section 9.1).

The synthesis of release 2.0 gives 106,908 cells, 24 of them SRAMs and 49
clock gates (the 25 above and the 24 SRAM gates).

13.2 Lane count
---------------

A tone takes ``36 / LANES`` cycles. The block's size at three allowed lane
counts, from the same run record, is listed below with the tone rate at
1.41 GHz and at 1.50 GHz.

=====  =============  ========  ================  ================
LANES  Cycles a tone  Block     Tone rate (M/s)   Tone rate (M/s)
                                at 1.41 GHz       at 1.50 GHz
=====  =============  ========  ================  ================
18     2              103,678   705               750.8
12     3              99,905    470               500.5
9      4              97,624    353               375.4
=====  =============  ========  ================  ================

Fewer lanes save at most 6,054 cells (5.8%), and they drop the tone rate
under the goal of either grade (705 M tones/s at 1.41 GHz, 750 M tones/s at
1.50 GHz). At 1.41 GHz they also drop it under the 480 M tones/s that both
radios need. ``LANES = 18`` is kept.

14 Speed grade 1.50 GHz
=======================

14.1 Drop-in frame
------------------

Release 3.0 is the 1.50 GHz grade of the block and replaces release 2.1 in
the chip without change beyond the clock. The items listed below stay those
of release 2.1.

====================================  ==============================================
Item                                  Held in release 3.0
====================================  ==============================================
Outline                               Frozen die and core (Section 9.1)
Signal pins                           426, on the spans of Section 9.6
LEF abstract and bump table           Byte for byte those of release 2.1
Power grid                            Straps and bumps of Section 10, not thinned
SRAM clock gates                      24, one per SRAM (Section 4.6)
Spare cells                           1,496 in 88 groups, each kind within 30 um
Scan chains                           16 (Section 12.2)
Port behaviour and register map       Sections 2 to 7
U-SIG to flag path                    Five cycles (Section 6.3)
Lane accumulate loop                  One cycle
Tone rate                             One tone vector every two cycles
====================================  ==============================================

The clocks change as Section 8.1 gives, and with them the core cycle and
port budgets (Sections 11.5 and 11.6), the power targets (Section 10.4) and
the bounds on crossings and reset inputs. The utilization band is also
judged on the final layout (Section 9.1). The clock tree keeps the structure
and targets of Section 11.

14.2 Closure
------------

The layout of release 2.1 is first timed at the new periods, and its worst
endpoint, failing endpoints and shortfall against +20 ps are recorded by
class and by capture clock. The netlist is then synthesized at the new
period and placed on the same floorplan, and each class is judged at
placement with scan flip-flops, clock gates, variation and uncertainty in.
A class is fixed at its cause: the synthesis target and structure, the
threshold plan within the SLVT limit, and placement. For timing, the RTL
changes only where a class cannot reach its margin at placement, and such a
change keeps the one-cycle accumulate loop and the five-cycle U-SIG path and
updates the pipeline tables of this specification. No uncertainty, derate
or budget is eased, and no exception is added without a proof or an
assertion. Detailed routing starts when the worst setup slack on the
repaired global routes is -35 ps or better and global routing shows no
overflow, and the last violations are fixed in the ECO stage on the routed
database.

14.3 Testbench and clock line
-----------------------------

The testbench (``scca_tb.sv`` and ``scca_tb_pkg.sv``) is the project's own. It
holds the tests of release 2.1 and two more, which ``make port-cases`` runs
at ``LANES = 18`` and ``LANES = 9``. ``split_writes`` makes AXI4-Lite writes
whose address comes before, after and with its data, also while the master
holds ``s_axi_bready`` low and across AXI resets with one half held or a
response waiting. ``disable_hold`` clears the enable of each radio while the
closes of an ended window wait for the detector, and checks the record of
radio 1's window after its enable is set again. The design description runs both in one run, ``port_cases``,
beside the eleven runs of release 2.1, since sign-off takes at most twelve.
The limits file, the SRAM model, the three case files and the three bench
monitors (``scca_gate_watch.sv``, ``scca_order_counts.sv`` and
``scca_sram_use.sv``) are locked and stay those of release 2.1. The
testbench's verdicts count cycles and do not depend on the period, and it
falls back to 0.709 ns when it is given no period. Every functional simulation
of the project (the seed sweeps, the check of the release 1.1 color rule, the
clock gate watchers, the SRAM clock, four-state and access duty runs)
therefore passes the core period of the design description to the testbench.
Its script compares the clock line that the testbench prints
(``clk ... ns axi_aclk ... ns``) with the design description and fails on a
difference. ``make clock-line-bad`` shows the check failing on a run at
another period. The scan shift simulation keeps the 200 MHz shift clock.
Note that the regs, core_reset and axi_reset runs draw ``axi_aclk`` within
0.4% of twice the core period, so their clock line gives 1.327 to 1.337 ns.

14.4 Verification bars
----------------------

The bars of the sign-off command apply. Against release 2.1, which reaches
1,531 of 1,537 lines and 536 of 540 branches and leaves control mutant 108
alone alive (R24), release 3.0 adds no unreached line or branch and no
surviving mutant. Release 3.1 reaches 1,544 of 1,550 lines and 546 of 550
branches (R29). The four branches that it leaves are those of release 3.0,
among them the drop of a store of the window in progress when an enable
clears, and by the design's own bench one control mutant survives, as in
release 3.0. A line, branch or mutant that no test of the testbench
reaches stays listed as a miss with its cause.

14.5 Release 3.1
----------------

Release 3.1 is release 3.0 with two changes at the ports, laid out again
with the items of Section 14.1 held. The AXI4-Lite
slave takes a write whose address and data are transferred in different
cycles (Section 7.1), and clearing an enable keeps the stores of a window
that has already ended (Section 4.5). A master that presents the address and
data of a write together sees the timing of release 3.0. The bars of Section
14.4 apply, with the two tests of Section 14.3 among the bench's runs.
Release 3.1.1 keeps the RTL, netlist and layout of release 3.1, writes the
hand-off timing models with each gate input timed by its own arc, and
extends the two port tests as Section 14.3 states. The bars of Section
14.4 apply.
