.. =====================================================================
.. release_1.0.rst
.. Clean-clone sign-off of release 1.0
.. =====================================================================

=====================
Release 1.0 sign-off
=====================

Release 1.0 is commit ``4751adc``. The repository was cloned into an
empty folder with an empty build folder, and ``make THREADS=8 signoff``
ran there from 20:43 to 22:25 UTC on 2026-12-24 (1 h 41 min). It built
both levels from synthesis to GDS, ran the lane's whole sign-off,
wrote the lanes' power for the top (``make lane-power``), ran the top's
whole sign-off and then the project's checks. It ended with
``signoff: 0 parts failed``.

The lane's layout came out byte-identical to the one built before in
the working repository (``final.def`` sha256 ``d3e98b2c``), and so did
the top's synthesized netlist.

1. Verdicts
===========

The verdict lines of both levels are given below. Excerpts are in
``runs/pit_lane_signoff.txt`` and ``runs/pit_top_signoff.txt``, and the
recorded figures in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS pit_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN pit_top (not signed off): 27 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record
         fail rule/M4.W.3: 2902 of 'M4 vertical width may not be an even integer multiple
              of its minimum width' ... [open: tool: ...]

The clone has no locked limits beside it, so both runs report ``lock``
as not applicable. ``signoff lock`` in the working repository at the
same commit passes (2 of 2 locked files unchanged). The top's only open
item is its ``tool:`` row in ``signoff/pending`` (``runs/top_drc_probe.rst``):
every one of the 2,902 markers lies on an SRAM supply pin inside a lane
(``make checks-sram-pins`` in the same run).

2. Figures
==========

The table below gives the main figures of the run.

.. table:: Release run figures

   =====================================  ==================  ==================
   Figure                                 pit_lane            pit_top
   =====================================  ==================  ==================
   setup slack, worst mode and corner     +24.2 ps            +5.4 ps
   hold slack, worst mode and corner      +7.4 ps             +10.3 ps
   static IR drop, VDD and VSS            0.33%, 0.35%        1.52%, 1.63%
   power at SS, merged phase              70.0 mW             447.3 mW
   synthesized cells (own)                18,656              42,139
   sector rate, plain and merged          260, 260 cycles     260, 260 cycles
   merged rate at 102 + 8 cycles of DMA   258 cycles          258 cycles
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
   SLVT share                   lane 0.73%, top 6.48%
   hold buffers                 lane 4.30%, top 5.99% of cell area
   lane starting utilisation    48.02%
   channels                     10.776 to 10.824 um
   scan chains                  lane 600 to 601 flops, top 2,170 to 2,171 of its own
   scan shift with capture      lane 8 chains (1,932 cycles), top 6 chains (21,054 cycles)
   March C- over the TAP        48 macros pass, 2,562 core cycles
   flat timing                  SS setup +10.8 ps, hold +26.5 ps; FF setup +178.2 ps,
                                hold +10.3 ps, every mode
   SRAM pin markers             2,902 of 2,902 on SRAM supply pins
   ===========================  ==============================================================

4. Not covered
==============

The scan shift and BIST checks are zero-delay simulations, so shift hold
across the partitions rests on the sign-off's timing. The SRAM has a
typical-only timing view, so every figure on a path through it is an
estimate. The hand-off views were built and read back in the working
repository at ``4751adc`` (``make handoff``, ``make handoff-readback``,
doc/integration.rst section 1), not in the clone.
