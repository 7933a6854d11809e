.. =====================================================================
.. release_1.1.rst
.. Clean-clone sign-off of release 1.1
.. =====================================================================

=====================
Release 1.1 sign-off
=====================

Release 1.1 is commit ``79966f8``. It holds 32 run slots and 32 open
commands with counters of open runs per command (``0103772``,
``runs/command_depth.rst``), and the testbench cases for the two
mutants that the new draws left alive (``817c925``, ``79966f8``,
``runs/bench_mutants.rst``). The repository was cloned into an empty
folder with an empty build folder, and ``make THREADS=8 signoff`` ran
there from 02:09 UTC on 2026-12-25. It built both levels from synthesis
to GDS, ran the lane's whole sign-off (SIGNOFF PASS) and wrote the
lanes' power for the top (``make lane-power``). During the top's
sign-off the disk filled with old scratch builds of the working
repository, and the top's ``drc``, ``gatesim`` and ``mutants`` stopped
with errno 28 (no space left); the target ended at 02:58. The scratch
builds were deleted, and in the same clone, with nothing rebuilt, the
two steps that the target runs last were run again: ``signoff run
signoff/pit_top.toml --record -j 8`` from 03:11 to 04:26 and ``make
THREADS=8 checks`` from 04:26 to 04:30, with 0 checks failed.

A first clean-clone ``make THREADS=8 signoff`` of ``796f297`` (the same
RTL and flow, before the second mutant case) ran uninterrupted from
23:52 to 01:52 UTC and ended with ``signoff: 0 parts failed`` and the
same verdicts and figures as below, but for the lane's mutant survivors
(``runs/bench_mutants.rst``). The second run's
layouts are byte-identical to it and to the working repository's
(``final.def`` sha256 ``7cfe4672`` for the lane, ``29502dbc`` for the
top), so the hand-off views and the SRAM clock figures taken there
stand for this release.

1. Verdicts
===========

The verdict lines of both levels are given below. Excerpts are in
``runs/pit_lane_signoff.txt`` and ``runs/pit_top_signoff.txt``, and the
recorded figures in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS pit_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pit_top (not signed off): 27 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record
         fail rule/M4.W.3: 2796 of 'M4 vertical width may not be an even integer multiple
              of its minimum width' ... [open: tool: ...]

The clone has no locked limits beside it, so both runs report ``lock``
as not applicable. ``signoff lock`` in the working repository at the
same commit passes (2 of 2 locked files unchanged). The top's only open
item is its ``tool:`` row in ``signoff/pending`` (``runs/top_drc_probe.rst``):
every one of the 2,796 markers lies on an SRAM supply pin inside a lane
(``make checks-sram-pins`` in the same run).

2. Figures
==========

The table below gives the main figures of the run.

.. table:: Release run figures

   =====================================  ==================  ==================
   Figure                                 pit_lane            pit_top
   =====================================  ==================  ==================
   setup slack, worst mode and corner     +20.9 ps                +24.5 ps
   hold slack, worst mode and corner      +9.9 ps                +3.5 ps
   static IR drop, VDD and VSS            0.33%, 0.35%        1.52%, 1.63%
   power at SS, merged phase              70.1 mW             449.0 mW
   synthesized cells (own)                18,710              46,777
   sector rate, plain and merged          260, 260 cycles     260, 260 cycles
   merged rate at 692 + 8 and 400 + 300   258 cycles          258 cycles
   =====================================  ==================  ==================

3. Project checks
=================

Every check passed, and each failing case was seen to fail. The table
below lists the figures.

.. table:: Project checks in the release run

   ===========================  ==============================================================
   Check                        Result
   ===========================  ==============================================================
   X after reset                13 outputs known in 2,000 samples, RTL and both netlists
   SLVT share                   lane 0.49%, top 4.81%
   hold buffers                 lane 4.66%, top 6.05% of cell area
   lane starting utilisation    48.06%
   channels                     10.776 to 10.824 um
   scan chains                  lane 601 to 602 flops, top 2,512 of its own in each chain
   scan shift with capture      lane 8 chains (1,935 cycles), top 6 chains (22,107 cycles)
   March C- over the TAP        48 macros pass, 2,562 core cycles
   flat timing                  SS setup +0.1 ps, hold +23.6 ps; FF setup +166.5 ps,
                                hold +3.5 ps, every mode
   SRAM pin markers             2,796 of 2,796 on SRAM supply pins
   ===========================  ==============================================================

The flat func-mode setup slack at SS, +0.1 ps, is on the path from
``u_lane5/scan_lockup_7`` to the port ``scan_out[5]``, whose output
budget the func constraints set; it is the thinnest margin of the
release.

4. Continuous integration
=========================

A clean clone of ``79966f8`` passed ``.ci/run`` with an empty HOME from
02:09 to 02:35 UTC (1,546 s), beside the release run: 8 steps passed, 0
failed.

5. Not covered
==============

The scan shift and BIST checks are zero-delay simulations, so shift hold
across the partitions rests on the sign-off's timing. The SRAM has a
typical-only timing view, so every figure on a path through it is an
estimate. The hand-off views were built and read back in the working
repository at ``c1cb4b4``, whose layouts are those of this run
(``make handoff``, ``make handoff-readback``, ``runs/handoff_readback.txt``,
doc/integration.rst section 1), not in the clone.
