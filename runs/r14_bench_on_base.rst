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
