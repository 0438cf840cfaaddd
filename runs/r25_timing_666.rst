.. ============================================================================
.. r25_timing_666.rst      Release 2.1 layout timed at 1.50 GHz
.. ============================================================================

==============================================
R25: the layout of release 2.1 timed at 666 ps
==============================================

1 Run
=====

Run R25 timed the final layout of release 2.1 (the R20 build, DEF SHA-256
8fbda0e4..., with the SS and FF parasitics that R20's sign-off run extracted)
against the functional constraints of commit ad33498, which set ``clk`` to
666 ps, ``axi_aclk`` to 1332 ps, and the crossings and reset inputs to 666 ps.
``scripts/worst_endpoints.tcl`` of commit cfa8b11 loaded one corner at a
time, took the worst path of every endpoint and sorted the endpoints by path
class and by capture group. An endpoint counts as under the target below
+20 ps of setup slack at SS or +8 ps of hold slack at FF. Nothing was
rebuilt.

2 Setup at SS
=============

The worst setup slack of each class and capture group at SS is listed below.

==============  ============  ==========  ================  ===========  ==============
Class           Capture       Worst (ps)  Under +20 ps      Failing      Short of +20
==============  ============  ==========  ================  ===========  ==============
lane products   clk           +10.9       5                 0            9.1
detector        clk           +11.3       9                 0            8.7
bank store      clk           +17.6       2                 0            2.4
port paths      clk           +19.0       1                 0            1.0
control         clk           +23.8       0                 0            0
port paths      axi_aclk      +81.7       0                 0            0
SRAM read       clk           +205.8      0                 0            0
SRAM gate       clk           +213.7      0                 0            0
port paths      reset inputs  +299.1      0                 0            0
control         crossings     +362.6      0                 0            0
control         axi_aclk      +631.6      0                 0            0
==============  ============  ==========  ================  ===========  ==============

Of 49,555 timed endpoints, 17 lie under +20 ps and none fails. Each ``clk``
class lost the 43 ps of the shorter period from its R20 figure, so the
lanes, the detector, the bank store and the ``clk`` ports are short of the
target by 1.0 to 9.1 ps at the netlist and layout of release 2.1.

The review of the plan expected an ``axi_aclk`` path in the control class
near -19 ps. No such path exists. The worst register-to-register path of
``axi_aclk`` keeps +631.6 ps, and the worst ``axi_aclk`` port path, which
lost the 86 ps of its inside share, keeps +81.7 ps. The control class's
+66.8 ps of release 2.1 was a ``clk`` path (``u_decision.test_busy_one``).

3 Hold at FF
============

Hold does not depend on the period. The worst hold slack at FF is +13.7 ps
(control, ``clk``), with every class and capture group at +13.7 ps or more,
so no endpoint is under +8 ps. At SS the worst hold slack is +33.9 ps.

4 Outcome
=========

The shortfall is spread over four ``clk`` classes and is under 10 ps in
each, so the layout of release 2.1 cannot simply be retimed. The block was
synthesized again at 666 ps and placed on the same floorplan (R26).
