.. =====================================================================
.. rate_lane_rounds.rst
.. Record of the lane plan in rounds on fewer lanes
.. =====================================================================

==============================================
Lane choice with fewer enabled lanes than drives
==============================================

1. Fault
========

Up to ``87b11ad``, while fewer lanes than drives were enabled, every run
went round robin to any enabled lane with a free run slot. When runs
differ in drive sectors or in host sectors, the lanes drift apart, a lane
that is full for a moment is skipped, and a drive's next run lands on a
lane that reaches it before the drive's previous run has left another
lane. Each drive channel serves its runs in issue order, so that lane
waits, its later runs wait behind it, and the delay passes from lane to
lane.

2. Rules tried
==============

Each rule was built in a scratch copy of the RTL and run on the probes
of ``probes/lane_rounds_probe.svh``, in a scratch copy of the testbench
with the bench's own ``measure_block`` (slope over the middle 60% of the
case, times the lanes that can be busy):

- ``test_unequal_probe``: six drives with each single lane off, 50
  commands of 56 host sectors and 50 of 72 (seven and nine strips), and
  240 one-run commands of 7 host sectors or, in about half of them, 1 to
  7 at random, at read latency 0 and 692.
- ``test_lane_sets_probe``: two to six drives on 23 sets of one to five
  enabled lanes, with equal one-run commands, commands of one strip
  more than the drives (a first run of two drive sectors), and merged
  one-run commands at read latency 692.

The table below gives the range of each group, in cycles per drive
sector per busy lane.

.. table:: Lane choice with fewer lanes than drives (scratch bench)

   ==================================  =======  =======  =======  =======  =======
   Rule                                A56      A72      B        unequal  merged
   ==================================  =======  =======  =======  =======  =======
   round robin, full lanes skipped     345.0    352.0    258.1    260.0    257.9
   (``87b11ad``)                                         to 289.9 to 342.3 to 259.1
   strict turn, no lane skipped        260.0    260.0    257.9    260.0    257.9
   (``c38d4f5``)                                                  to 334.2 to 258.0
   earliest free lane, rounds of one   260.0    287.4    257.9    260.0    257.9
   drive sector                                                            to 258.0
   strict turn, skipping a lane two    260.0    260.0    257.9    260.0    257.9
   rounds ahead of another                                        to 285.3 to 258.0
   earliest free lane no earlier than  260.0    260.0    257.9    260.0    257.9
   the run's drive (built)                                                 to 258.0
   ==================================  =======  =======  =======  =======  =======

The strict turn fails where the run count of a command shares a factor
with the enabled lanes: seven-strip commands on six drives put the run of
two drive sectors on the same lane every time with two, three or four
lanes enabled (297.1 to 334.2), and on four drives with two lanes
(311.9). Planning by rounds alone balances the work but places a drive's
next run on a lane that reaches it before the drive's previous run ends.
Skipping a lane that runs ahead breaks the turn, and with it the drives'
order, as the round robin did. Skips at three and four rounds gave up to
293.4 and 298.1.

3. Repair
=========

The dispatcher keeps the round from which each lane and each drive is
free, one drive sector a round (``a7c68b9``). A run goes to the lane
free first among those free no earlier than its drive, or to the lane
free last, and waits for that lane's free slot. The interface
specification (section 7) gives the rule in full.

The first build kept 16-bit rounds and moved lanes and drives up to the
earliest drive and lane at each issue. Laid out at 1.15 GHz, the round
update missed setup by 174 ps at global route, and after registering
the update (``deb2a0d``) the choice of the next lane missed by 24.7 ps
after routing (``9890cb6`` registers the lanes free after the drive and
narrows the rounds to 12 bits).
The tops' sign-off then counted 49,870 and 50,046 cells against at most
48,000, since the rounds took about 2,600 cells. The built rule
(``7b0ccfa``) counts rounds modulo 16 with signed 4-bit differences, a
run as at most three rounds, and moves no lane or drive. The table
below gives the top's synthesized cells (buffers and ties aside) at each
step.

.. table:: Top cells after synthesis

   ===================================  ===========  ===========
   Dispatcher                           1.06 GHz     1.15 GHz
   ===================================  ===========  ===========
   round robin (``87b11ad``)            47,276       47,487
   12-bit rounds (``9890cb6``)          49,870       50,046
   4-bit rounds, moves to the issued    47,762       48,133
   run's start (tried)
   4-bit rounds (``7b0ccfa``, built)    47,533       47,958
   ===================================  ===========  ===========

Moving every lane and drive up to the issued run's start, the variant
tried, put the commands of 72 host sectors at 288.9. The built rule
gives the same figures as ``a7c68b9`` on every case of both probes:
257.9 to 260.0, but one. Two drives on lane 2 alone with three-strip
commands measure 260.0 and fail the bench's check, whose figure exceeds
260.0 by a rounding of the floating-point slope (260.0000 to four
places). One lane leaves no choice, and the RTL before the repair gives
the same figure.

4. Testbench
============

The workload run (``b098f91``) measures three of these cases with one
lane off each, and the bench's lane rule (check ``run_lane_rule``)
follows the plan in rounds, so that every run's lane is checked while
fewer lanes than drives are enabled.

.. table:: Workload cases on five lanes, cycles per drive sector per busy lane

   =======================================  ===========  ============  =======
   Case                                     ``87b11ad``  ``c38d4f5``   Built
   =======================================  ===========  ============  =======
   lane 1 off, 50 commands of 56 sectors    345.0        260.0         260.0
   lane 4 off, 50 commands of 72 sectors    352.0        260.0         260.0
   lane 2 off, 270 merged one-run commands  281.4        257.9         257.9
   at read latency 692
   ``run_lane_rule`` failures               547          120           0
   =======================================  ===========  ============  =======

The 1.15 GHz lane's sign-off on the built RTL passed the bench (14 of
14) with ``bench_sector_cycles`` 260 and ``bench_merged_sector_cycles``
260 (``pit_lane_1150_signoff.txt``). Runs of more than three drive
sectors count as three rounds. The probes hold such runs only in equal
lengths (eight drive sectors on strips of 64), where the plan is the
same; unequal runs longer than three drive sectors on fewer lanes than
drives were not run.
