.. =====================================================================
.. command_depth.rst
.. Command and run table depth against drive DMA latency
.. =====================================================================

===============================
Command and run table depth
===============================

Every issued run holds a run slot from its ``cmd_run`` transfer until
its acknowledgement, and every command holds an entry of the command
table until its status is taken. A merged run also reads its whole old
sector before its drive sector can leave. Six lanes at 260 cycles per
drive sector finish a run every 43 cycles, so the tables must hold all
runs that are in flight over the drive DMA's read and acknowledgement
latency, or the next run waits and the rate falls.

1. Cause
========

Design review R1 names 4 KB-aligned writes of eight host sectors, each a
command of one run. The workload measured one-sector runs only inside
commands of several runs, where the 16 run slots were shared by fewer
commands. A phase of commands of one run showed the eight-entry command
table binding at any latency, and the stated latency bound was 110 core
cycles (104 ns), shorter than one egress of 257 beats.

2. Fix
======

``3e9aebf`` took the command table to 16 entries. That let commands of
one run reach the rate at the bench's latencies, but the 16 run slots,
set by the 4-bit ``cmd_run_id``, still bound the merged rate at about
110 cycles. ``bc3fc56`` took the run id to 5 bits and both tables to 32
entries, with the run table's hazard search comparing four slots a
cycle, so that a merged sector was still checked in eight cycles. It
reached the rate up to 700 cycles of latency, but its per-command views
compare every slot with every command, and the top's synthesized cells
rose from 42,139 (16 entries, sign-off size check) to 51,061 (32
entries, ``scripts/count_top_units.py`` on the synthesized netlist of
``bc3fc56``), over the sign-off ceiling of 48,000 (1.5 times the 32,000
of the limits). The command table and the run table, with the cells
that feed them, grew from 7,380 to 16,147 cells. ``bc3fc56`` was therefore not kept: release 1.0 holds 16
open commands and 16 run slots, with the latency bound open in
``signoff/pending``.

``0103772`` keeps 32 run slots and 32 open commands with the 5-bit ids
of ``bc3fc56``, but drops the slot-by-command compare. The run table
retires one run a cycle, the lowest slot whose run is acknowledged and
done, and hands its command and status to the command table. The
command table keeps a 3-bit count of open runs for each command (a
command has at most six runs, one a drive): one more when a run of it
is issued, one less when one retires. A command is quiet when its count
is 0, and its status gathers the status of each retiring run, as
before. Runs end about every 43 cycles at the full rate, so one
retirement a cycle keeps up. The top's synthesized cells fell to 46,777
(``scripts/count_top_units.py``), under the ceiling of 48,000: the
command table took 3,148 cells and the run table 8,791, 11,939 together
against 16,147 at ``bc3fc56`` and 7,380 at 16 entries.

3. Results
==========

Each figure is the worst lane's mean from the workload run
(``+test=workload``) in the simulator, in core cycles per drive sector
per lane, at the RTL named. The slow-DMA phase of ``bc3fc56`` runs three
merged shapes at read 692 + acknowledgement 8 and at 400 + 300. The
other phases take ``+read_latency=N`` with an acknowledgement after 8
cycles.

.. table:: Rate against table depth and latency

   ==================================  ============  ============  ============  ============
   Case                                8 commands,   16 commands,  32 commands,  32 commands,
                                       16 slots      16 slots      32 slots      32 slots,
                                                                                 counters
   ==================================  ============  ============  ============  ============
   one-run plain, 100 + 8              463.8         260.0         260.0         260.0
   one-run merged, 100 + 8             551.3         258.0         258.0         258.0
   two-run merged, 692 + 8             --            469.8         258.0         258.0
   one-run merged, 692 + 8             --            459.7         258.0         258.0
   one-run merged, 400 + 300           --            459.7         258.0         258.0
   one-run merged, 900 + 8             --            --            283.0         283.0
   one-run merged, 1,200 + 8           --            --            333.0         333.0
   ==================================  ============  ============  ============  ============

The first column is the 16-entry RTL with its command table cut back to
eight in a scratch copy, the second is ``3e9aebf`` under the bench of
``bc3fc56`` with 4-bit ids, the third is ``bc3fc56`` and the fourth is
``0103772`` (the sign-off's bench, ``--only design,bench``). The last two
rows of the fourth column come from scratch copies of the bench with the
latency limit raised to 908 and 1,208 cycles, on the RTL of ``0103772``. The bound is
stated in doc/interface.rst section 2.4 as 700 core cycles (660 ns) of
read plus acknowledgement latency. Past it the rate falls steadily, as
the last two rows show.

Both levels were laid out on ``bc3fc56``: the lane signed off (SIGNOFF
PASS, 29 checks), and the top met timing (setup +3.0 ps, hold +10.0 ps,
``--only`` of slack and corners) but was over the cell ceiling above.
