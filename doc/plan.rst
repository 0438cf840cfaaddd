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
8 subchannels), with eight receive chains each. It runs at 1.41 GHz and holds
about 85,000 standard cells and 24 single-port 256x128 SRAMs.

For every tone the block forms the 8x8 Hermitian outer product of the
eight-chain vector and sums it over a group of 32 tones. Each group's matrix is
added into SRAM over a window of one to four symbols. At the end of a radio's
window that radio's two SRAM copies swap, and the detector estimates the
largest eigenvalue of every stored matrix by four power iterations and compares
it with the trace. The decision unit turns the results into per-subchannel
busy, OBSS and spatial-reuse flags for the MAC. The color unit classifies the
BSS color of each U-SIG, so the MAC learns of an OBSS PPDU within five cycles.

The sizing parameter is ``LANES`` (9, 12 or 18; planned at 18). A tone takes
``C = 36 / LANES`` cycles, so 18 lanes accept one tone every two cycles
(705 M tones/s against the 480 M tones/s that both radios need).

2 Ports
=======

The ports are listed below. All outputs are driven from registers. Every
stream uses valid/ready: a transfer happens on a rising clock edge at which
valid and ready are both high, and a payload that waits with valid high holds
until it is transferred.

=====================  ===  =====  ==========  ===========================================
Port                   Dir  Width  Clock       Function
=====================  ===  =====  ==========  ===========================================
clk                    in   1                  Core clock, 1.41 GHz
rst_n                  in   1      async       Core reset, active low
axi_aclk               in   1                  Register-file clock, 705 MHz, asynchronous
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
usig_bss_color         in   6      clk         BSS color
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
=====================  ===  =====  ==========  ===========================================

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
waits for the bank controller (Section 4.3), and while a swap waits for the
detector (Section 4.4). A beat of a disabled radio is accepted and dropped. A beat accepted within a
few cycles of an enable change can be taken under either setting.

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
window. Its copy select then swaps at once, and later closes of radio ``r`` go
to the other copy. Every close carries the copy that was active for its radio
when it closed.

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
stored. With 32-tone groups the store finishes long before the next close and
the stream is never held.

4.4 Swap and detector
---------------------

At the end of radio ``r``'s window the detector is given the job of reading
every word of radio ``r`` in the copy that the window used, in ascending word
order, once each. A word whose valid bit is clear counts as an all-zero matrix
and is not read. The next window of radio ``r`` writes the other copy. A radio
waits at the start of a window only while the detector still has to read that
radio's words in the copy that the new window will write: its first close in
the new window then holds the tone stream, and the statistic
``STAT_SWAP_HOLD`` counts the cycles. Jobs run one at a time, in the order
that their windows ended. A job starts only when the previous
window record of the same radio has been loaded into the flag port
(Section 6.3), so a stopped flag stream finally holds the tone stream, and
nothing is lost.

One SRAM copy can serve a store for one radio and a detector read for the
other radio in the same cycle range. Each copy's port is therefore arbitrated:
a store goes first and the detector read waits one cycle. The outcome of both
is the same in either order, because they touch different words.

4.5 Enable
----------

Clearing a radio's enable takes effect when the configuration is applied:
the radio's later beats are accepted and dropped, its open group is
discarded, its window in progress is abandoned without a window record, and
a job already given to the detector finishes normally. Setting the enable
starts a new window.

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
yet been reported or abandoned, at the U-SIG's decision stage. Each later
report or abandonment of that radio's window counts it down, and a report
finds the subchannel marked old while the count is above zero (the count
falls after the report). In the same cycle a window report is applied before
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

A U-SIG is of class own when ``usig_bss_color`` equals ``OWN_COLOR``, SRG when
it is not own and bit ``usig_bss_color`` of the SRG color bitmap is set, and
foreign otherwise. Own-color and SRG settings take effect as soon as the core
applies a configuration.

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
50:49    0                   class of the last U-SIG (0 own, 1 SRG, 2 foreign)
53:51    0                   0
61:54    sequence            sequence
63:62    01                  10
=======  ==================  ==============================================

A radio 1 window record has zeros in the bits of subchannels 8 to 15.

7 Register file
===============

7.1 Access
----------

The AXI4-Lite slave runs on ``axi_aclk`` with 12-bit byte addresses and
32-bit data. It accepts one write (address and data together) and one read at
a time and answers each in the cycle after acceptance. A read accepted in the
same cycle as a write returns the register's value from before the write.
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
0x00C   SRG_BITMAP_LO     RW      0x00000000   SRG colors 0 to 31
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
0x04C   STAT_USIG_OBSS    RO      0            U-SIGs of class SRG or foreign
0x050   STAT_WINDOWS0     RO      0            Window records of radio 0
0x054   STAT_WINDOWS1     RO      0            Window records of radio 1
0x058   STAT_SWAP_HOLD    RO      0            Cycles that a close waited for the detector
0x05C   STAT_RECORDS      RO      0            Records transferred on the flag stream
======  ================  ======  ===========  ==========================================

Statistics are 32-bit core counters that wrap and clear at a core reset. The
STAT registers show the last snapshot, and 0 after an AXI reset.

7.3 Commit
----------

A write of 1 to COMMIT copies the staged set into the held set and sends it to
the core by a toggle handshake. The held set does not change until the core
has acknowledged it. A commit written while a transfer is pending, or while
the core is in reset, sets STATUS[4]; the staged set is then copied and sent
as soon as the pending transfer ends or the core leaves reset. The core
applies OWN_COLOR, the SRG bitmap and the enables at once, and W, the
thresholds, TAU, TR_MIN and NDOM at each radio's next window start.

Whenever the core is out of reset, reports itself unconfigured and no
transfer is pending, the register file sends the held set on its own. After a
core reset alone the core therefore receives the last committed set, and after
both resets the reset values. A repeated send of the same set is harmless.

7.4 Snapshot
------------

A write of 1 to SNAPSHOT asks the core to copy all statistics at one clock
edge; the STAT registers take the copy when the acknowledgement returns, and
STATUS[1] is high until then. A snapshot request while one is pending is
ignored, and a snapshot taken while the core is in reset reads zeros.
STATUS[0] is also high while an automatic send is in flight.

8 Clocks, resets and test
=========================

8.1 Clocks
----------

``clk`` runs at 1.41 GHz (709 ps) and ``axi_aclk`` at 705 MHz (1418 ps) from
the fabric's own source, asynchronous to ``clk``. In shift mode both run at
200 MHz. Every crossing uses a two-flop synchronizer (``scca_sync``) or a
toggle handshake with held data (``scca_cdc_handshake``).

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
  the logic through its synchronizer, so these outputs fall at the third
  rising edge after the pin falls at the latest. A transfer in the cycles
  before is taken by logic that is not yet in reset and is then cleared with
  it.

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
take ``scan_en`` on their test enable. SRAM chip enables are held off while
``scan_en`` is high. In shift mode ``scan_in[c]`` enters chain ``c`` and
chain ``c`` leaves on ``scan_out[c]``.
