.. ============================================================================
.. README.rst          Table of runs of the SCCA block
.. ============================================================================

==============
Runs of SCCA
==============

Each run below was made from the commit named in its row, with the make
target given in its record. Slack is at SS in functional mode, in ps. A dash
means that the stage reached does not give the figure. Hold before the clock
tree is with ideal clocks and is not judged.

======  =======  ===========  ========  =========  =======  =========  =====  ===================  ==========================
Run     Commit   Stage        WNS       TNS        Hold     Overflow   DRC    Area                 Record
======  =======  ===========  ========  =========  =======  =========  =====  ===================  ==========================
R01     81877e4  synthesis    -339 est  -          -        -          -      102,712 cells        r01_first_synthesis.rst
R02     3b58f2a  placement    -1.9      -4.3       -7.2     -          -      62.9% of 82,446 um2  r02_first_placement.rst
======  =======  ===========  ========  =========  =======  =========  =====  ===================  ==========================
