.. =====================================================================
.. rate_lane_rank.rst
.. Record of the lane choice by rank among the enabled lanes
.. =====================================================================

======================================
Lane choice with fewer drives or lanes
======================================

1. Fault
========

The home lanes of ``f76557f`` were the lanes whose number equals the
drive modulo the drive count. A run waited for one of them unless some
lane was down to two drive sectors of work, and a drive whose home lane
was disabled went round robin to any enabled lane. With four drives,
lanes 0 and 4 share drive 0 and lanes 1 and 5 drive 1, so each carries
half a drive's runs, is often down to two sectors, and takes the runs of
drives 2 and 3 while lanes 2 and 3 are full. With a lane fenced off,
its drive's runs spread over every lane. Each drive channel serves its
runs in issue order, so such a run waits on its channel behind the
home lane's earlier runs, and the lane's later runs wait behind it.

2. Repair
=========

The home lanes of drive ``d`` are now the enabled lanes whose rank among
the enabled lanes, modulo the drive count, is ``d`` (``2906281``). While
at least as many lanes as drives are enabled, every drive has one, and
a run waits for a home lane with a free slot, with no exception for a
lane with little work. With fewer enabled lanes than drives, every run
goes round robin to any enabled lane. The work counters and the run
sizes that the write switch carried for them are gone, and the top
synthesized to 47,498 cells against 47,679 before (sign-off size counts).

3. Figures
==========

The testbench's workload run (``75e06e3``) holds the cases below. Each
starts from a reset, and its figure is the least-squares slope of all
lanes' drive-sector times over the middle 60% of the case, times the
lanes that can be busy.

.. table:: Workload cases, cycles per drive sector per busy lane

   ==========================================  ===============  ===============
   Case                                        RTL ``5c55bbf``  RTL ``2906281``
   ==========================================  ===============  ===============
   four drives, 240 one-run commands           288.7            259.4
   five drives, 60 commands of 40 sectors      259.4            260.0
   six drives, lane 3 off, 300 one-run         317.9            260.0
   six drives, lane 5 off, 60 six-run          283.8            260.0
   six drives, lane 0 off, eight-sector runs   376.2            260.0
   ==========================================  ===============  ===============

Before the repair the five-drive case held the rate, since lanes 0 and
5 helped the other drives, and failed only the bench's lane-rule check.

A probe (``probes/lane_choice_probe.svh`` in a scratch copy of the
testbench, figures by ``probes/lane_choice_slope.py``) ran every drive
count and every fenced lane. On ``2906281`` every case of equal runs
gives 257.8 to 259.9, with one to five drives, with each single lane
off at three, four, five and six drives, and with two lanes off at six
drives. Before the repair the same cases gave up to 371.7 (lane 0 or
5 off, eight-sector runs). Commands whose first run has two drive
sectors and the rest one give 258.0 to 259.6 with two to five drives,
and 257.9 to 259.8 with two to five drives and lane 0, 2 or 4 off
(before: up to 353.5). Merged one-sector runs give 258.0 with lane 0
or 3 off and 257.7 with four drives.

4. Open: unequal runs on fewer lanes than drives
================================================

With six drives and one lane off, commands of 56 host sectors (seven
strips, a first run of two drive sectors) run below the lane rate in
the probe. Round robin over every lane lets the lanes' queues drift
apart by more than the spacing of a drive's runs, so a drive's next run
is reached before its previous one has left another lane. The rules
tried, each built in a scratch copy of the RTL:

.. table:: Seven-strip commands, six drives, one lane off (probe)

   ===================================================  ==================
   Lane choice with fewer lanes than drives              Cycles per sector
   ===================================================  ==================
   round robin over every enabled lane (built)          339.1
   least work among the enabled lanes                   353.5
   least work, only lanes that reach the run no         369.4
   earlier than the drive's last run ends
   round robin over lanes with four sectors of work     278.8
   or less
   rule before the repair (home lanes by number, the    272.3 to 312.9
   fenced lane's drive spread)
   ===================================================  ==================

None holds 260. The rule before the repair fails the equal-run cases
above. The shallow queues still miss, and were not run with merged
sectors at the drive DMA's stated latency, where a run's time in the
queue covers its old-sector read, so neither was kept.
The case is listed in ``signoff/pending`` (``rate_unequal_fewer_lanes``)
and is not in the testbench, whose runs must all pass.
