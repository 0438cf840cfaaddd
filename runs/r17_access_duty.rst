.. ============================================================================
.. r17_access_duty.rst     SRAM access duty and gated SRAM power
.. ============================================================================

===============================================
R17: SRAM access duty and gated SRAM power
===============================================

1 Run
=====

Run R17 counted the accesses of the 24 SRAMs on the RTL of release 2.0, in
which each SRAM's clock is gated to its access cycles. The RTL was the
working tree on commit c193a1d with ``rtl/scca_sram.sv`` (SHA-256
fd03dc62...) and ``rtl/scca_sram_clock_gate.sv`` (94987b62...). The counter
``tests/duty/scca_access_duty.sv`` ran beside the testbench as a second top,
in the simulator by ``tools/sim_rtl.sh``, on the workload run with seed 1
(``+test=workload +seed=1``), the run whose activity the sign-off power check
uses. The run passed.

::

    workload: 18432 beats, 631 U-SIG latency probes, 6 window records
    FIGURE mtones_per_s 705.2
    BENCH PASS
    SRAM access duty: 45387 clk edges, 45369 after the core reset, accesses from cycle 237 to 45157 of them

An access is a clk edge at which the macro's enable (``ce & ~scan_en``) is
high. Duty is taken over the 45,369 cycles after the core reset is released.

2 Access duty
=============

The 12 banks of a copy share the copy's enable and write enable, so their
counts are equal. The table gives them per copy. Pin edges are the edges on
the macro's inputs that carry internal power (``addr_in``, ``wd_in``,
``we_in``, ``ce_in``).

=======  =====  ========  =====  ======  ======  ===================
Copy     Banks  Accesses  Reads  Writes  Duty %  Pin edges per bank
=======  =====  ========  =====  ======  ======  ===================
A        0-11   768       384    384     1.693   30,868 to 41,816
B        0-11   384       192    192     0.846   28,310 to 39,258
=======  =====  ========  =====  ======  ======  ===================

Both copies were accessed in the same cycle in 12 cycles (0.026%), each of
them in all 12 banks of both copies, because the banks of a copy move
together.

The counts match the bank controller. The run sends 576 closes (18,432
beats in groups of 32). Each close is its word's first store in its window,
so it is one write and no read. The six detector jobs (three symbols on two
radios) read every stored word once, 576 reads. The copy alternates with
each window: radio 0's three windows of 128 words go to A, B and A, and
radio 1's windows of 64 words likewise, so A holds 384 words and B 192. The
counter fails the run if a bank's gated clock edges differ from its
accesses, if the banks of a copy differ, or if the bank totals differ from
the reads and writes that the controller issued. It was seen to fail on a
copy of the RTL with the SRAM gates held open and on one in which bank 5 of
copy A skipped its reads.

3 Gated SRAM power
==================

The SRAM's Liberty gives time in ns and capacitance in pF, so its internal
energy is in pJ, and leakage in uW. It holds one set of tables for every
corner. The ``clk`` pin has a rise and a fall energy of 1.345 pJ each with
no condition on ``ce_in``, so every clocked cycle costs 2.69 pJ. The inputs
``addr_in``, ``wd_in``, ``we_in`` and ``ce_in`` cost 0.013 pJ per edge, and
the leakage is 128.9 uW. The gate cell ``ICGx6p67DC_ASAP7_75t_L`` is taken
from the SS library (0.63 V, 100 C), in fF, ps, fJ and pW.

Release 1.2 clocked every SRAM in every cycle. At 1.4104 GHz that is
2.69 pJ x f = 3.794 mW, plus 0.129 mW of leakage and 0.016 mW on the inputs
(the edges of Section 2), 3.939 mW per SRAM. This is the 3.94 mW per SRAM
(94.5 mW for 24) that the sign-off power check reported for the SRAMs' own
Liberty power, or 2.79 pJ per cycle, of which 2.69 pJ is clock, 0.091 pJ
leakage and 0.011 pJ inputs.

The bound on the gated SRAMs is built up as follows. The 24 SRAMs made
13,824 accesses in 45,369 cycles, a summed duty of 0.3047. The gate terms
take each table's maximum over slew (5 to 320 ps) and load (up to the 92.16
fF limit of ``GCLK``), add the VDD and VSS tables, and charge ``GCLK`` with
92.16 fF although the SRAM pin is 25 fF, so they are high.

=====================  ==========================================  ========
Term                   Basis                                       mW
=====================  ==========================================  ========
SRAM clock             0.3047 x 2.69 pJ x 1.4104 GHz               1.156
SRAM leakage           24 x 128.9 uW                               3.094
SRAM inputs            928,872 edges x 0.013 pJ in 45,369 cycles   0.375
Gate ``CLK``           24 x (3.16 fJ internal + 2.28 fJ pin) x f   0.184
Gate ``GCLK``          0.3047 x (7.02 fJ internal + 36.6 fJ) x f   0.019
Gate leakage           24 x 113 nW                                 0.003
Total                                                              4.83
=====================  ==========================================  ========

The bound is 4.83 mW, under 15 mW, against 94.5 mW in release 1.2. The
open gate's ``CLK`` energy (3.16 fJ) is above the closed gate's (2.67 fJ),
so the bound charges it in every cycle.

4 Not measured
==============

The duty is an average over the whole run, and no window of it was counted
alone. At the sustained rate that the run reports (0.5 tones per cycle) one
close arrives every 64 cycles and the detector reads at the same rate, which
gives 3.1% for a bank of A and B together against the run's 2.54%. Only the
workload run with seed 1 was counted. The count is on the RTL, not on the
netlist with parasitics, and no power tool ran on it. The gate terms come
from the SS tables alone, and the clock tree up to the gates' ``CLK`` pins
and the 6 mW per SRAM that the sign-off power check adds are outside the
bound.
