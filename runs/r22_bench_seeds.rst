.. ============================================================================
.. r22_bench_seeds.rst     Seed sweep of the release 2.0 bench
.. ============================================================================

============================================
R22: seed sweep of the release 2.0 testbench
============================================

Run R22 ran the testbench of release 2.0 (commit cb0e275) on its RTL in the
simulator, at the seeds of the design description and at seeds 101 to 132 of
every run kind and 101 to 164 of the backpressure run, 395 runs in all, with
the simulator's seed equal to ``+seed``. Each run carried the order counter
of ``tb/scca_order_counts.sv``, bound into the decision unit, so that the
counts depend on the RTL and the stimulus and not on the scoreboard that
checks them. ``scripts/order_counts.sh`` made the runs and wrote
``runs/r22_counts.csv``.

The counts are the following, each per run.

=====  =====================================================================
Count  What is counted
=====  =====================================================================
a      U-SIG records loaded while a window record of either radio waits
b      cycles in which window records of both radios wait
c      U-SIG decisions within 3 cycles of a window report of either radio
d      longest run of cycles with ``flag_valid`` high and ``flag_ready`` low
=====  =====================================================================

Every run kind passed at every seed except the backpressure run, which
failed at 42 of its 65 seeds (101, 103, 104, 106, 108, 109, 111, 113 to 116,
118, 119, 121 to 126, 129 to 134, 137, 138, 142, 143, 145, 147 to 154, 156,
157, 161 and 163), each with the same first failure:

::

    BENCH FAIL [1994163] backpressure: scoreboard: more than 64 possible window records

The table below sums the counts of each run kind (d is the longest stall of
all its runs). The failing runs stopped early, so their counts are partial.

==============  =====  ======  ====  ===  ====  =====
Run kind        Runs   Passed  a     b    c     d
==============  =====  ======  ====  ===  ====  =====
workload        33     33      8     0    47    0
directed        33     33      0     0    0     23
backpressure    65     23      102   0    182   2545
windows         33     33      24    0    137   0
groups          33     33      6     0    28    0
obss            33     33      33    0    231   0
regs            33     33      0     0    0     0
core_reset      33     33      3     0    18    1088
axi_reset       33     33      1     0    10    0
both_reset      33     33      0     0    3     6
detector        33     33      0     0    0     4
==============  =====  ======  ====  ===  ====  =====

Cause
=====

All 42 failures lie in the bench. The scoreboard forked a candidate state
for every cycle at which a pending window report could have happened and
kept, for each radio, a 64-bit set of the record values that the possible
report cycles give. A report's earliest cycle follows the window's end, but
the detector's job takes about 2,800 cycles, and under the backpressure
run's stalls of ``flag_ready`` (up to 2,545 cycles) every U-SIG of the radio
decided in that span gives another possible record. At seed 124, radio 1's
first window ended at cycle 402, the scoreboard allowed its report from
cycle 406 on, and the report came near cycle 3,230. At seed 101 one stall
held 65 different possible records. The old model also let records of both
radios wait together from cycle 975 at seed 124, which the job order of
Section 4.4 rules out. With the same RTL, the new scoreboard of release 2.1
(run R23) finds a report cycle that the ports allow for every window record
of these runs, with no record lost, duplicated or out of order, so no fault
of the design was found. The cap of 256 states seen at other seeds before
this run comes from the same per-cycle forks, multiplied by the window
starts of both radios.

Count b is 0 in every run: no stimulus of the 2.0 bench has window records
of both radios waiting at once, so the rule that radio 0 is loaded first
(Section 6.3) was never exercised.
