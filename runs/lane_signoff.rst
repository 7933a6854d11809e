.. =====================================================================
.. lane_signoff.rst
.. First whole sign-off of the routed lane
.. =====================================================================

====================
Lane sign-off, first
====================

The routed lane (commit ``372fab5``, lane RTL of ``ede0284``) was taken
through the whole sign-off with
``signoff run signoff/pit_lane.toml --out build/so_lane_full -j 8``.
It ran for 13 minutes. Twenty-six checks passed, among them equivalence,
the RTL match, gate-level simulation, mutants, coverage, DRC, LVS,
routing and timing in the three modes. Three failed, as the lines below
show (full excerpt in ``pit_lane_signoff.txt``).

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail latch: 8 latches not listed under [[allow]] what = "latch": scan_lockup_0, ...
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 0.49683 % (at most 0.4), 3.13 mV at u_buf_a0_hi.u_macro (9.44, 98.736)
         fail drop/VSS: 0.5046 % (at most 0.4), 3.18 mV at u_buf_a0_hi.u_macro (9.44, 98.352)
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for pit_lane

The eight latches are the lockup latches at the chain ends. They are now
listed under ``[[allow]]`` with their reason, and ``--only structure``
passes. The IR drop misses the lane's 0.4% share at about 0.50%, worst at
the middle of the west macro column, where the macros' M4 supply pins
are fed by M5 straps every 5.4 um. Halving that pitch left 46 routing
violations and was undone; the grid is being redesigned. The record
figures are written once the lane's figures stop moving.

The table below gives the main figures of the run.

.. table:: Lane sign-off figures

   ========================  ==============
   Figure                    Value
   ========================  ==============
   setup slack, worst mode   +32.9 ps
   hold slack, worst mode    +7.5 ps
   power, workload           68.8 mW
   synthesized cells         18,656
   cell area                 3,574.6 um2
   core area                 17,545 um2
   wire length               272,520 um
   ========================  ==============

A later partial run on the rebuilt lane (setup +46.8 ps, hold +10.7 ps,
routing, DRC, LVS, electrical, clocks and structure passing) is in the
same excerpt. The macros' timing rests on their typical-only view with a
10% derate, so the slack on paths that touch them is an estimate. The
kit ships no layout of the macro, so DRC and LVS took it as a black box
with its LEF pins.

IR drop fix
===========

The drop was traced by re-running the sign-off's IR analysis on the
routed database with one layer's resistance set to zero at a time. M6
added nothing, since every M6 strap is already a pin shape that the
sign-off feeds. Over the macros, the three 0.12 um M5 straps on each
macro's M4 pins carried most of it (3.13 mV fell to 2.18 mV with M5 at
zero). The cells drew 2.75 mV on VDD and 3.12 mV on VSS, mostly in the
clock and hold buffers at the west end of the south band, through the
thin rails and the narrow M2 to M5 via stacks. Widening the M5 straps to
0.216 um, the width of the kit's wide M4 to M5 via, mends both: each
macro pin gets two cuts and each rail stack six. Each candidate was
checked on the grid before rerouting, as the table below shows.

.. table:: Grid candidates, worst drop in mV (VDD / VSS)

   ==================================  ===============  ===============
   Candidate                           Macros           Cells
   ==================================  ===============  ===============
   0.12 um straps (before)             3.13 / 3.18      2.75 / 3.12
   0.216 um straps (chosen)            2.11 / 2.18      2.18 / 2.10
   0.216 um, rail stacks of 3 cuts     2.11 / 2.18      2.36 / 2.26
   0.312 um, rail stacks of 3 cuts     2.02 / 2.12      2.22 / 2.23
   0.408 um straps                     1.79 / 1.93      1.83 / 1.62
   ==================================  ===============  ===============

The rebuilt lane (commit ``31cc797``) measured 0.334% on VDD and 0.347%
on VSS, against the 0.4% share, with no routing violation, setup slack
+24.2 ps and hold +7.4 ps. A whole sign-off of it passed every measured
check; it failed only on the two pending rows that no longer had a
failure under them, which were then removed. Markers in rules that stock
blocks also break, which the sign-off does not judge, rose from 21,014 to
23,595, mostly V2.M3.AUX.2 at the wider rail stacks.

Sign-off pass
=============

A whole sign-off of the rebuilt lane with ``--record`` gave SIGNOFF PASS:
28 checks passed, and frozen, antenna, rebuilt, levels, faults and record
had nothing to judge (the record run writes ``runs/signoff.csv`` instead
of comparing it). Setup slack is +24.2 ps, hold +7.4 ps, power 68.8 mW
and IR drop 0.33% and 0.35%. The excerpt is in ``pit_lane_signoff.txt``.
