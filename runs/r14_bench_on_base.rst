.. ============================================================================
.. r14_bench_on_base.rst     Release 1.2 bench on the release 1.1 RTL
.. ============================================================================

==================================================
R14: bench of release 1.2 on the RTL of release 1.1
==================================================

Run R14 ran the testbench of release 1.2 (commit ccfe7a4, with the case
files regenerated at 41cbea5) in the simulator on the RTL of release 1.1,
that is ``rtl/`` with ``base/rtl/scca_color.sv`` in place of the color unit.
Each of the eleven runs of the design description ran once with its seed,
by ``tools/sim_rtl.sh``. The same bench passes all eleven runs on the RTL of
release 1.2, in the simulator and in sign-off's simulator (R15).

Ten runs fail, each at its first U-SIG of color 0 whose configuration does
not make color 0 own under the old rule, on the five-cycle check of the flag
port (the U-SIG's state must show in ``flag_obss`` and ``flag_reuse`` after
edge ``n+4``), and then on the scoreboard. The detector run passes, because
it sends no U-SIG.

==============  ============================================================
Run             First failure
==============  ============================================================
workload        edge 241: ``flag_obss 00ffe0 at edge +5 lacks class 0 on
                mask 000600``
directed        case 129 (0x0081): ``flag_obss 000020 at edge +5 lacks class
                0 on mask 000020``, then the case file's flag and record
                checks
backpressure    edge 227: ``flag_obss 300000 ... lacks class 0 on mask
                300000``
windows         edge 193: ``flag_obss 00c000 ... lacks class 0 on mask
                00c000``
groups          edge 492: ``flag_obss ffff81 ... lacks class 0 on mask
                00ff80``
obss            edge 27328: ``flag_obss ffffff ... lacks class 0 on mask
                0000ff``
regs            edge 30898: ``flag_obss 00000f ... lacks class 0 on mask
                00000f``
core_reset      edge 301: ``flag_obss 00fcf0 ... lacks class 0 on mask
                00fcf0``
axi_reset       edge 2456: ``flag_obss 00000f ... lacks class 0 on mask
                00000f``
both_reset      edge 208: ``flag_obss 7e0000 ... lacks class 0 on mask
                300000``
detector        passes (no U-SIG)
==============  ============================================================

The directed case of the change is case 5 of the scenario file: ``OWN_COLOR``
0x2A, bit 0 of the SRG bitmap set, and SRG (SR 15) and foreign (SR 4) PPDUs
on radio 1 whose subchannels were granted reuse, then color 0. The directed
run stops in the U-SIG mask file at case 129, before it reaches the scenario
file, so case 5 was replayed alone (``+file=scenarios.hex``). It fails at its
first color-0 U-SIG, which the old core classes SRG:

::

    BENCH FAIL directed: case 5: U-SIG accepted at edge 45279: flag_obss ff0000 at edge +5 lacks class 0 on mask 0f0000
    BENCH FAIL directed: case 5: ... record 8142f00000ff0000 (valid 1), case file expects obss f00000 reuse f00000 class 0

The bench stops a run at the first state that the ports rule out, so the
later checks of case 5 were not reached on the old core. The release 1.1
reference model gives what they would have met: ``STAT_USIG_OBSS`` 10 in
place of 8, and OBSS and reuse held on subchannels 16 to 19 after the second
color-0 U-SIG.

``make bench-on-base`` repeats the directed run on the base RTL, must see it
fail on the five-cycle check, and runs in CI.

On the RTL of release 1.2 the same eleven runs pass in the simulator, and in
sign-off's simulator in R15. The random U-SIG traffic draws color 0 with a
probability of 1/8 for each U-SIG, more where ``OWN_COLOR`` is 0, and every
run prints how many U-SIGs of color 0 it accepted. Those runs on the 1.2 RTL
accepted the counts below.

==============  ===================================  =====================
Run             Color 0 accepted of all U-SIGs       Of them drawn at random
==============  ===================================  =====================
workload        249 of 2,077                         249
backpressure    315 of 2,512                         315
windows         291 of 2,384                         291
groups          49 of 398                            49
obss            61 of 208                            11
core_reset      208 of 1,656                         207
both_reset      46 of 325                            33
axi_reset       27 of 189                            none
regs            1 of 20                              none
directed        11 of 4,420                          none
detector        no U-SIG                             none
==============  ===================================  =====================

A run whose random traffic draws no color 0 (axi_reset, regs, directed)
reaches it through its directed U-SIGs, and a run with U-SIGs that accepts
none of color 0 fails.
