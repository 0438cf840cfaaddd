.. ============================================================================
.. README.rst          Table of runs of the SCCA block
.. ============================================================================

==============
Runs of SCCA
==============

Each run below was made from the commit named in its row, with the make
target given in its record. Slack is at SS in functional mode, in ps. A dash
means that the stage reached does not give the figure, and "gp" marks the
worst slack that global placement estimated. Hold before the clock tree is
with ideal clocks and is not judged. From R09 on, hold is the worse of the
functional and shift modes at FF.

======  =======  ===========  ========  =========  =======  =========  =====  ===================  ==========================
Run     Commit   Stage        WNS       TNS        Hold     Overflow   DRC    Area                 Record
======  =======  ===========  ========  =========  =======  =========  =====  ===================  ==========================
R01     2cdb999  synthesis    -199 est  -          -        -          -      103,678 cells        r01_first_synthesis.rst
R02     2cdb999  placement    +22.4     0          -6.9     -          -      62.7% of 82,328 um2  r02_first_placement.rst
R03     9c517f2  placement    +22.1     0          -        -          -      62.8%, IR 1.35%      r03_static_ir.rst
R04     bc147c7  GDS          +27.4     0          +11.8    10 (res.)  0      63.8%                r04_first_route.rst
R05     bc147c7  sign-off     +31.6     0          +11.4    -          0      63.8%                r05_first_signoff.rst
R06     d93e0ff  RTL freeze   -         -          -        -          -      82,892 um2 core      r06_rtl_freeze.rst
R07     1b84abf  sign-off     +31.6     0          +11.4    -          0      63.8%, PASS          r07_signoff_pass.rst
R08     cc1de53  placement    -2900 gp  -          -        -          -      regions, no legal    r08_placement_regions.rst
R09     f81db6b  sign-off     +27.6     0          +10.6    -          0      63.8%, PASS          r09_closure.rst
R10     78da4aa  release      +27.6     0          +10.6    -          0      63.8%, PASS          r10_release.rst
R11a    e228b7b  IR on R09    -         -          -        -          -      IR 2.76%, 34 pads    r11_ir_margin.rst
R11b    581c866  IR on R09    -         -          -        -          -      IR 2.23%, 35 pads    r11_ir_margin.rst
R12     b5fc048  sign-off     +26.5     0          +13.1    -          0      64.0%, PASS          r12_closure.rst
R13     c1bbb6e  release      +26.5     0          +13.1    -          0      64.0%, PASS          r13_release.rst
R14     ccfe7a4  bench, 1.1   -         -          -        -          -      10 of 11 runs fail   r14_bench_on_base.rst
R15     5bf384a  sign-off     +26.5     0          +13.1    -          0      7 spares, PASS       r15_closure.rst
R16     d91d29e  release      +26.5     0          +13.1    -          0      7 spares, PASS       r16_release.rst
R17     d553115  duty, RTL    -         -          -        -          -      bound 4.83 mW        r17_access_duty.rst
R18     0226d0e  sign-off     +38.7     0          +14.4    -          0      stopped              r20_closure.rst
R19     47115ef  sign-off     +35.6     0          +13.0    -          0      stopped              r20_closure.rst
R20     97edfac  sign-off     +53.9     0          +13.7    -          0      64.3%, PASS          r20_closure.rst
R21     1a09538  release      +53.9     0          +13.7    -          0      64.3%, PASS          r21_release.rst
R22     cb0e275  seeds, 2.0   -         -          -        -          -      42 of 395 runs fail  r22_bench_seeds.rst
R23     cd1ad7a  seeds, 2.1   -         -          -        -          -      747 of 747 pass      r23_bench_seeds.rst
R24     bf94d6f  release      +53.9     0          +13.7    -          0      64.3%, PASS          r24_release.rst
R25     cfa8b11  STA at 666   +10.9     0          +13.7    -          -      17 under +20 ps      r25_timing_666.rst
R26     ad33498  placement    +21.0     0          -        -          -      64.28% placed        r26_placement_666.rst
R27     ba5f87d  sign-off     +21.0     0          +12.0    -          0      64.3%, PASS          r27_closure.rst
R28     58b7e37  release      +21.0     0          +12.0    -          0      64.3%, PASS          r28_release.rst
R29     f2ef884  sign-off     +21.7     0          +10.1    -          0      64.25%, slew FAIL    r29_closure.rst
R30     cb6b810  release      +21.0     0          +10.1    -          0      64.25%, PASS         r30_release.rst
R31     10544cd  hand-off     -         -          -        -          -      models in 1.4 ps     r31_handoff_models.rst
R32     ef0cb1e  release      +21.0     0          +10.1    -          0      64.25%, PASS         r32_release.rst
======  =======  ===========  ========  =========  =======  =========  =====  ===================  ==========================
