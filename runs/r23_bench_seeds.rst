.. ============================================================================
.. r23_bench_seeds.rst     Seed sweep of the release 2.1 bench
.. ============================================================================

============================================
R23: seed sweep of the release 2.1 testbench
============================================

Run R23 ran ``make seeds`` at commit cd1ad7a with the testbench of release
2.1 on the unchanged RTL of release 2.0: every run kind at the seed of the
design description, at the seeds of run R22 (101 to 132, and 101 to 164 of
the backpressure run) and at 32 fresh seeds a run kind, 747 runs in all, in
266 s at 12 runs side by side. The fresh seeds were drawn by
``scripts/seed_list.py`` and were not run while the bench was changed. Every
run carried the order counter of run R22, and ``runs/r23_counts.csv`` holds
each run's counts.

::

    seeds: PASS (747 runs, 11 run kinds, 266 s)

The bench changed in two steps. The scoreboard no longer forks a state for
every cycle at which a pending window report could happen. A report and a
U-SIG decision of the same radio give the same state in either order
(specification, Section 6.7), so a candidate state holds an open report as
the state without it and a list of the records that each possible report
cycle gives, and the state with the report is derived when the ports are
compared. A waiting record is loaded at the first free edge with no U-SIG
record due, so each such edge drops the older possibilities. States then
differ only by pending window starts, abandonments and color commits, and
the possible records by one radio's U-SIG decisions within one stall of the
flag port. The bench fails beyond 64 states or 256 possible records of a
radio; the sweep needed at most 10 and 99. Then the windows run gained a
closing phase in which window records of both radios wait together, in both
orders of their windows' ends, so that the rule of Section 6.3 that radio
0's record is loaded first is exercised.

The table below gives the counts of R22's runs (release 2.0's bench) beside
those of the same runs with release 2.1's bench, and of the fresh runs. Each
cell holds passed runs, then counts a, b and c summed over the runs, then the
longest stall d.

==============  ==========================  ==========================  ==========================
Run kind        2.0 bench, R22 seeds        2.1 bench, R22 seeds        2.1 bench, fresh seeds
==============  ==========================  ==========================  ==========================
workload        33/33, 8, 0, 47, 0          33/33, 8, 0, 47, 0          32/32, 12, 0, 45, 0
directed        33/33, 0, 0, 0, 23          33/33, 0, 0, 0, 23          32/32, 0, 0, 0, 23
backpressure    23/65, 102, 0, 182, 2545    65/65, 121, 0, 214, 2545    32/32, 85, 0, 119, 2526
windows         33/33, 24, 0, 137, 0        33/33, 24, 198, 137, 8344   32/32, 25, 192, 132, 8344
groups          33/33, 6, 0, 28, 0          33/33, 6, 0, 28, 0          32/32, 6, 0, 13, 0
obss            33/33, 33, 0, 231, 0        33/33, 33, 0, 231, 0        32/32, 32, 0, 224, 0
regs            33/33, 0, 0, 0, 0           33/33, 0, 0, 0, 0           32/32, 0, 0, 0, 0
core_reset      33/33, 3, 0, 18, 1088       33/33, 3, 0, 18, 1088       32/32, 4, 0, 13, 1176
axi_reset       33/33, 1, 0, 10, 0          33/33, 1, 0, 10, 0          32/32, 1, 0, 11, 0
both_reset      33/33, 0, 0, 3, 6           33/33, 0, 0, 3, 6           32/32, 0, 0, 13, 5
detector        33/33, 0, 0, 0, 4           33/33, 0, 0, 0, 4           32/32, 0, 0, 0, 4
==============  ==========================  ==========================  ==========================

No count falls at any seed. The runs that passed with the 2.0 bench give the
same counts with the new one, so the stimulus before the windows run's new
phase is unchanged. The backpressure run's counts rise because its failing
runs had stopped early.

Checks seen to fail
===================

These runs were made once, in scratch folders, and failed as intended.

* A copy of the bench with its bounds at 8 possible records and 6 states
  failed with ``holds 9 possible radio 1 window records, above its bound of
  8`` (backpressure, seed 2) and ``holds 8 decision states, above its bound
  of 6`` (directed, seed 1).
* Copies of the RTL with one window record bit flipped (radio 0 busy bit 0,
  radio 1 OBSS bit 0, radio 0 reuse bit 4) each failed at their first window
  record in the backpressure, windows and workload runs.
* A copy of the bench that files radio 1's window ends late failed the
  order check of Section 6.7, rule 3, in the backpressure and windows runs.
* A copy of the decision unit that loads radio 1's waiting record first
  failed the windows run at seed 3 and at seeds 101 to 132 (``radio 1
  window record loaded ahead of radio 0 window 3``). It still passes the
  backpressure runs at seeds 2 and 101 and the core_reset run at seed 7,
  which never have both records waiting. A copy that gives radio 1 priority
  only the second time both wait was caught as well.

Not covered
===========

No RTL change was found that breaks the job order across radios (Section
4.4) without breaking other checks first, so that check has been seen to
fail only on a damaged bench. When a report of one radio shows at the flag
port, the scoreboard does not also take the earlier-ended report of the
other radio as made, although reports come in the order that their windows
ended; this leaves it more states than the ports allow, not fewer.

Sign-off's bench, coverage and mutants
======================================

``signoff run signoff/scca.toml -j 8 --only lock,design,bench,mutants,coverage``
ran on the same bench and RTL in 16 minutes::

    PASS  bench        15 of 15 items passed, 571 s
            note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 762 s
            note: lines: 99.6% by the design's own bench alone, which is what binds at a release
            note: branches: 99.3% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 960 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

With the further benches (the gate watchers and the SRAM use checks) every
mutant was caught, 30 of 30 and 20 of 20 in control. The design's own bench
alone misses control mutant 108, which keeps lane 10's operand stage running
while idle and adds zero, so no port shows it; the gate watcher catches it.
The eleven runs took 43 s together, over the 40 s that the design
description allows. The same command before the windows run's new phase
gave 41 s, with the windows run at 4.3 s against 5.1 s now, and the other
runs differing by up to 1 s each between the two.
